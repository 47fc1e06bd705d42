#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path


@dataclass
class Stage:
    name: str
    inputs: list
    results: list = field(default_factory=list)
    clean: list = field(default_factory=list)
    installed: list = field(default_factory=list)
    built_by_orfs: bool = True


# STAGES
# Inputs are project files that the stage reads, directly or through a hook script; installed
# inputs are folders of the flow's own files. Results are the files that ORFS's rules name, in
# the order of those rules, and clean patterns cover everything that the stage writes. A name
# beginning with logs/ or reports/ is in that folder of the variant.
PLATFORM = Stage("platform", ["tech/make_platform.tcl", "tech/asap7_tightening.tcl", "constraints/derate.tcl"],
                 installed=["kit"])

STAGES = [
    Stage("synth",
          ["rtl/*.sv", "flow/config.mk", "flow/synth.tcl", "constraints/func.sdc"],
          ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb",
           "1_synth.sdc"],
          ["1_*", "mem*.json", "clock_period.txt", "logs/1_*", "reports/synth_*"],
          installed=["orfs"]),
    Stage("floorplan",
          ["flow/floorplan_plan.tcl", "flow/pin_order.txt", "flow/io_pins.tcl", "flow/scan_swap.tcl",
           "flow/scan_domains.tcl", "flow/macros.tcl", "flow/tapcell.tcl", "flow/pdn.tcl"],
          ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb",
           "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
          ["2_*", "logs/2_*", "reports/2_*"]),
    Stage("place",
          ["flow/global_place_pre.tcl", "flow/global_place_post.tcl", "flow/scan_stitch.tcl", "flow/flow_guards.tcl",
           "flow/resize_pre.tcl", "flow/detail_place_post.tcl"],
          ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb", "scan_chains.txt",
           "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
          ["3_*", "scan_chains.txt", "logs/3_*", "reports/3_*"]),
    Stage("cts",
          ["flow/cts_pre.tcl", "flow/cts_post.tcl"],
          ["4_1_cts.odb", "4_cts.sdc"],
          ["4_*", "logs/4_*", "reports/4_*"]),
    # The Makefile's shift-mode step reads 4_1_cts.odb and replaces the 4_cts.odb that ORFS copied
    # from it. 4_cts.sdc is touched again after 4_cts.odb, which ORFS's rule makes it follow.
    Stage("shift_hold",
          ["flow/shift_hold.tcl", "constraints/shift.sdc", "flow/eco_supply.tcl"],
          ["4_cts.odb", "4_cts.sdc"],
          ["4_cts.odb", "4_2_*", "logs/4_2_*"],
          built_by_orfs=False),
    Stage("grt",
          ["flow/global_route_pre.tcl", "flow/global_route_post.tcl"],
          ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
          ["5_1_*", "route.guide", "logs/5_1_*", "reports/5_1_*"]),
    Stage("route",
          [],
          ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
          ["5_2_*", "5_3_*", "5_route.*", "logs/5_2_*", "logs/5_3_*", "reports/5_route*"]),
    Stage("finish",
          ["flow/final_report_pre.tcl"],
          ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "logs/6_report.log", "6_final.odb", "6_final.def",
           "6_final.v", "6_final.spef", "6_1_merged.gds", "6_final.gds"],
          ["6_*", "logs/6_*", "reports/6_*"]),
]

# Every file in these folders is an input of some stage or is named here. The ECO scripts are read
# by make eco and make clock-eco on a finished variant, which copy them into that variant's results
# and have no stage stamps.
INPUT_FOLDERS = ["rtl", "flow", "constraints", "tech"]
NOT_STAGE_INPUTS = ["flow/eco.tcl", "flow/eco_swap.tcl", "flow/floorplan_image.py", "flow/clock_layers.tcl", "flow/clock_route.tcl"]

# Installed folders, under FLOW_HOME. The kit is the one that tech/make_platform.tcl copies.
INSTALLED = {
    "kit": ["platforms/asap7"],
    "orfs": ["Makefile", "scripts", "util"],
}


class StampError(Exception):
    pass


def digest(data):
    return hashlib.sha256(data).hexdigest()


def visible(parts):
    return not any(part.startswith(".") or part == "__pycache__" for part in parts)


# INPUTS
def input_files(root, flow_home, stage):
    """Labels and paths of the stage's inputs, sorted by label."""
    files = {}
    for pattern in stage.inputs:
        if any(character in pattern for character in "*?["):
            matches = [path for path in root.glob(pattern) if path.is_file()]
            if not matches:
                raise StampError(f"{stage.name}: no file matches {pattern}")
        else:
            matches = [root / pattern]
            if not matches[0].is_file():
                raise StampError(f"{stage.name}: input {pattern} does not exist")
        files.update((path.relative_to(root).as_posix(), path) for path in matches)

    for name in stage.installed:
        if flow_home is None:
            raise StampError(f"{stage.name}: FLOW_HOME is not set (--flow-home)")
        for entry in INSTALLED[name]:
            top = flow_home / entry
            if top.is_file():
                files[f"{name}:{entry}"] = top
                continue
            if not top.is_dir():
                raise StampError(f"{stage.name}: installed input {top} does not exist")
            for folder, subfolders, names in os.walk(top, followlinks=True):
                subfolders[:] = [sub for sub in subfolders if visible([sub])]
                for file_name in names:
                    path = Path(folder) / file_name
                    if visible([file_name]):
                        if not path.is_file():
                            raise StampError(f"{stage.name}: installed input {path} is not a readable file")
                        files[f"{name}:{path.relative_to(flow_home).as_posix()}"] = path
    return sorted(files.items())


def check_coverage(root):
    listed = {root / name for name in NOT_STAGE_INPUTS}
    for stage in [PLATFORM] + STAGES:
        listed.update(path for label, path in input_files(root, None, Stage(stage.name, stage.inputs)))
    for folder in INPUT_FOLDERS:
        for path in sorted((root / folder).rglob("*")):
            if path.is_file() and visible(path.relative_to(root).parts) and path not in listed:
                raise StampError(f"{path.relative_to(root)} is an input of no stage; add it to a stage in "
                                 f"scripts/stage_stamps.py, or to NOT_STAGE_INPUTS if no stage reads it")


def stage_body(root, flow_home, stage, previous=None, previous_name=None, settings=None):
    """The text whose hash is the stage's key: the earlier key, the inputs' hashes and the settings."""
    lines = [f"stage {stage.name}"]
    if previous is not None:
        lines.append(f"previous {previous} {previous_name}")
    for label, path in input_files(root, flow_home, stage):
        lines.append(f"file {digest(path.read_bytes())} {label}")
    for name, value in sorted((settings or {}).items()):
        lines.append(f"setting {digest(value.encode())} {name}")
    return "\n".join(lines) + "\n"


def changes(stored, body):
    """Names of the entries that differ between two bodies."""
    def entries(text):
        found = {}
        for line in text.splitlines()[1:]:
            kind, value, *name = line.split()
            found[" ".join(name) if kind in ("file", "previous") else f"{kind} {' '.join(name)}"] = value
        return found
    old, new = entries(stored), entries(body)
    names = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


# FOLDERS
class Folders:
    def __init__(self, results, platform):
        self.results = results
        parts = results.parts
        if len(parts) < 5 or parts[-4] != "results":
            raise StampError(f"{results} is not a folder WORK/results/PLATFORM/DESIGN/VARIANT")
        self.logs = Path(*parts[:-4], "logs", *parts[-3:])
        self.reports = Path(*parts[:-4], "reports", *parts[-3:])
        self.stamps = results / "stamps"
        self.platform = platform

    def file(self, name):
        folder, _, rest = name.partition("/")
        return {"logs": self.logs, "reports": self.reports}.get(folder, self.results) / \
            (rest if folder in ("logs", "reports") else name)

    def stamp(self, stage):
        if stage is PLATFORM:
            return Path(f"{self.platform}.stamp")
        return self.stamps / f"{stage.name}.sha256"

    def started(self, stage):
        if stage is PLATFORM:
            return Path(f"{self.platform}.started")
        return self.stamps / "started.json"

    def missing_results(self, stage):
        if stage is PLATFORM:
            return [] if (self.platform / "config.mk").is_file() else [f"{self.platform}/config.mk"]
        return [name for name in stage.results if not self.file(name).is_file()]


def read_stamp(folders, stage):
    """The stored body, or None where there is no stamp or it does not hold the key of its own text."""
    path = folders.stamp(stage)
    if not path.is_file():
        return None
    key, _, body = path.read_text().partition("\n")
    return body if key == f"key {digest(body.encode())}" else None


def write_stamp(folders, stage, body):
    path = folders.stamp(stage)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"key {digest(body.encode())}\n{body}")


def chain_bodies(root, flow_home, folders, settings):
    """Bodies of the flow stages; synthesis follows the platform as last recorded."""
    platform = read_stamp(folders, PLATFORM)
    if platform is None:
        raise StampError(f"{folders.stamp(PLATFORM)} holds no key (make platform)")
    bodies = {}
    previous, previous_name = digest(platform.encode()), PLATFORM.name
    for stage in STAGES:
        body = stage_body(root, flow_home, stage, previous, previous_name, settings if stage is STAGES[0] else None)
        bodies[stage.name] = body
        previous, previous_name = digest(body.encode()), stage.name
    return bodies


def stage_named(name):
    for stage in [PLATFORM] + STAGES:
        if stage.name == name:
            return stage
    raise StampError(f"no stage {name}")


# COMMANDS
def sync(root, flow_home, folders, settings):
    check_coverage(root)
    bodies = chain_bodies(root, flow_home, folders, settings)
    if not folders.stamps.is_dir():
        made = [name for stage in STAGES for name in stage.results if folders.file(name).is_file()]
        if made:
            raise StampError(f"{folders.results} holds results ({made[0]}, ...) but no stamps, so their inputs are "
                             f"unknown; record them with 'adopt STAGE' if they match these inputs, or remove them "
                             f"(make clean-flow)")

    # Decide
    kept = []
    reasons = {}
    for stage in STAGES:
        stored = read_stamp(folders, stage)
        missing = folders.missing_results(stage)
        if len(kept) < STAGES.index(stage):
            reasons[stage.name] = f"follows {STAGES[len(kept)].name}"
        elif stored is None:
            reasons[stage.name] = "no stamp"
        elif stored != bodies[stage.name]:
            reasons[stage.name] = f"changed {changes(stored, bodies[stage.name])}"
        elif missing:
            reasons[stage.name] = f"no {missing[0]}"
        else:
            kept.append(stage)

    # Touch kept results in stage order, after every input
    newest = max(path.stat().st_mtime_ns for stage in STAGES for label, path in input_files(root, flow_home, stage))
    moment = max(time.time_ns(), newest + 1)
    for stage in kept:
        for name in stage.results:
            moment += 1_000_000
            os.utime(folders.file(name), ns=(moment, moment))

    # Delete the rest
    for stage in STAGES[len(kept):]:
        deleted = 0
        for pattern in stage.clean:
            folder, _, rest = pattern.partition("/")
            base = {"logs": folders.logs, "reports": folders.reports}.get(folder)
            for path in base.glob(rest) if base else folders.results.glob(pattern):
                if path.is_file() or path.is_symlink():
                    path.unlink()
                    deleted += 1
        folders.stamp(stage).unlink(missing_ok=True)
        if deleted:
            reasons[stage.name] += f", {deleted} files deleted"

    folders.stamps.mkdir(parents=True, exist_ok=True)
    folders.started(STAGES[0]).write_text(json.dumps(bodies, indent=1) + "\n")
    for stage in STAGES:
        print(f"{stage.name}: " + ("kept" if stage in kept else f"rebuild, {reasons[stage.name]}"))


def current(root, flow_home, folders, settings, stage):
    """Whether the stage's stamp holds its present key and its results exist. Where the platform is
    not current, its key at the start of the run is kept for record."""
    if stage is PLATFORM:
        body = stage_body(root, flow_home, PLATFORM)
        if read_stamp(folders, PLATFORM) == body and not folders.missing_results(PLATFORM):
            return True
        folders.started(PLATFORM).parent.mkdir(parents=True, exist_ok=True)
        folders.started(PLATFORM).write_text(body)
        return False
    body = chain_bodies(root, flow_home, folders, settings)[stage.name]
    return read_stamp(folders, stage) == body and not folders.missing_results(stage)


def record(root, flow_home, folders, settings, stage, adopt=False):
    """Writes the stamps of the stage and of the earlier stages that the same ORFS call builds, with
    the keys that their inputs had when sync ran."""
    if stage is PLATFORM:
        stages = [PLATFORM]
        bodies = {PLATFORM.name: stage_body(root, flow_home, PLATFORM)}
        started_path = folders.started(PLATFORM)
        started = {PLATFORM.name: started_path.read_text()} if started_path.is_file() else None
    else:
        stages = STAGES[:STAGES.index(stage) + 1]
        bodies = chain_bodies(root, flow_home, folders, settings)
        started_path = folders.started(stage)
        started = json.loads(started_path.read_text()) if started_path.is_file() else None
    if not adopt and started is None:
        raise StampError(f"no {started_path}, so the inputs at the start of the run are unknown")

    written = []
    for earlier in stages:
        body = bodies[earlier.name]
        if not adopt and started.get(earlier.name) != body:
            raise StampError(f"{earlier.name}: inputs changed while the flow ran "
                             f"({changes(started.get(earlier.name, ''), body)}); run make again")
        missing = folders.missing_results(earlier)
        if missing:
            raise StampError(f"{earlier.name}: no {missing[0]}")
        if earlier is stage or earlier.built_by_orfs or adopt:
            write_stamp(folders, earlier, body)
            written.append(earlier.name)
        elif read_stamp(folders, earlier) != body:
            raise StampError(f"{earlier.name} has no current stamp, so its step has not run on these results")
    print(("adopted: " if adopt else "recorded: ") + " ".join(written))


def main():
    parser = argparse.ArgumentParser(description="Keeps or rebuilds flow stages by the content of their inputs.")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--flow-home", type=Path, default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--results", type=Path, required=True, help="the variant's results folder")
    parser.add_argument("--platform", type=Path, required=True, help="the folder that tech/make_platform.tcl writes")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a variable given to ORFS outside flow/config.mk; part of the synthesis key")
    parser.add_argument("command", choices=["sync", "current", "record", "adopt"])
    parser.add_argument("stage", nargs="?")
    arguments = parser.parse_args()

    try:
        settings = {}
        for setting in arguments.setting:
            name, equals, value = setting.partition("=")
            if not equals or not name:
                raise StampError(f"setting '{setting}' is not NAME=VALUE")
            settings[name] = value
        root = arguments.root.resolve()
        flow_home = arguments.flow_home and Path(arguments.flow_home).resolve()
        folders = Folders(arguments.results.resolve(), arguments.platform.resolve())
        if arguments.command == "sync":
            if arguments.stage:
                raise StampError("sync takes no stage")
            sync(root, flow_home, folders, settings)
            return 0
        if not arguments.stage:
            raise StampError(f"{arguments.command} needs a stage")
        stage = stage_named(arguments.stage)
        if arguments.command == "current":
            return 0 if current(root, flow_home, folders, settings, stage) else 1
        record(root, flow_home, folders, settings, stage, adopt=arguments.command == "adopt")
        return 0
    except (StampError, OSError, ValueError) as error:
        print(f"stage_stamps: ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
