import importlib.util
import os
import shutil
import subprocess
import sys
import tempfile
import time
import unittest
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
# STAGE_STAMPS points the test at another copy of the script, such as a deliberately broken one.
SCRIPT = Path(os.environ.get("STAGE_STAMPS", PROJECT / "scripts" / "stage_stamps.py")).resolve()
SPEC = importlib.util.spec_from_file_location("stage_stamps", SCRIPT)
stage_stamps = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(stage_stamps)

STAGE_NAMES = [stage.name for stage in stage_stamps.STAGES]
DAY_NS = 86400 * 10**9


class StageStampsTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="stage_stamps_"))
        self.root = self.folder / "project"
        for name in stage_stamps.INPUT_FOLDERS:
            shutil.copytree(PROJECT / name, self.root / name, ignore=shutil.ignore_patterns("__pycache__", ".*"))
        self.flow_home = self.folder / "orfs"
        for name, text in [("platforms/asap7/config.mk", "export PLATFORM = asap7\n"),
                           ("platforms/asap7/lib/cells.lib", "library (cells) {}\n"),
                           ("Makefile", "synth:\n"), ("scripts/synth.tcl", "synth\n"), ("util/merge.py", "\n")]:
            (self.flow_home / name).parent.mkdir(parents=True, exist_ok=True)
            (self.flow_home / name).write_text(text)
        (self.flow_home / "platforms/asap7/lib/cells_link.lib").symlink_to("cells.lib")
        self.set_input_times(time.time_ns() - 2 * DAY_NS)
        work = self.folder / "work"
        self.results = work / "results/asap7/sundog_pcc/test"
        self.logs = work / "logs/asap7/sundog_pcc/test"
        self.platform = work / "platform/asap7"
        self.make_platform()
        self.build_flow()

    def tearDown(self):
        shutil.rmtree(self.folder)

    # HELPERS
    def run_stamps(self, *arguments, setting="DONT_USE_CELLS=*x1p*_ASAP7* SDF*", status=0):
        command = [sys.executable, str(SCRIPT), "--root", str(self.root), "--flow-home", str(self.flow_home),
                   "--results", str(self.results), "--platform", str(self.platform), "--setting", setting,
                   "--setting", "DISTANCE_UNITS=", *arguments]
        result = subprocess.run(command, capture_output=True, text=True)
        if status is not None:
            self.assertEqual(result.returncode, status, f"{' '.join(arguments)}: {result.stdout}{result.stderr}")
        return result

    def input_files(self):
        return [path for path in self.root.rglob("*") if path.is_file()]

    def set_input_times(self, moment):
        for path in self.input_files():
            os.utime(path, ns=(moment, moment))

    def result_path(self, name):
        folder, _, rest = name.partition("/")
        return self.logs / rest if folder == "logs" else self.results / name

    def make_results(self, name):
        """Stands in for ORFS: writes the stage's results and a log, a day old."""
        stage = stage_stamps.stage_named(name)
        log = next(pattern for pattern in stage.clean if pattern.startswith("logs/")).replace("*", "x.log")
        moment = time.time_ns() - DAY_NS
        for result in stage.results + [log]:
            path = self.result_path(result)
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(f"{name}\n")
            moment += 1000
            os.utime(path, ns=(moment, moment))

    def make_platform(self):
        """The Makefile's platform target, with a stand-in for tech/make_platform.tcl."""
        if self.run_stamps("current", "platform", status=None).returncode == 0:
            return False
        self.platform.mkdir(parents=True, exist_ok=True)
        (self.platform / "config.mk").write_text("export PLATFORM = asap7\n")
        self.run_stamps("record", "platform")
        return True

    def build_flow(self):
        """The Makefile's sequence for a first run to the final stage."""
        self.run_stamps("sync")
        for name in STAGE_NAMES[:STAGE_NAMES.index("cts") + 1]:
            self.make_results(name)
        self.run_stamps("record", "cts")
        self.make_results("shift_hold")
        self.run_stamps("record", "shift_hold")
        for name in STAGE_NAMES[STAGE_NAMES.index("grt"):]:
            self.make_results(name)
        self.run_stamps("record", "finish")

    def decisions(self, output):
        lines = dict(line.split(": ", 1) for line in output.splitlines())
        self.assertEqual(list(lines), STAGE_NAMES, output)
        return lines

    def stage_results(self, name):
        return [self.result_path(result) for result in stage_stamps.stage_named(name).results]

    def edit(self, name, text="\n"):
        with open(self.root / name, "a") as handle:
            handle.write(text)

    # SAME CONTENT
    def test_new_dates_keep_every_stage(self):
        self.set_input_times(time.time_ns())
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertEqual(set(lines.values()), {"kept"}, lines)

        # Every result newer than every input, each newer than the one before it
        order = [path for name in STAGE_NAMES for path in self.stage_results(name)]
        order = [path for index, path in enumerate(order) if path not in order[index + 1:]]
        times = [path.stat().st_mtime_ns for path in order]
        self.assertGreater(times[0], max(path.stat().st_mtime_ns for path in self.input_files()))
        for earlier, later, path in zip(times, times[1:], order[1:]):
            self.assertGreater(later, earlier, f"{path.name} is not newer than the result before it")
        for name in STAGE_NAMES:
            self.run_stamps("current", name, status=0)

    # CHANGED CONTENT
    def test_place_input_change_rebuilds_place_and_later(self):
        self.set_input_times(time.time_ns())
        self.edit("flow/global_place_pre.tcl")
        lines = self.decisions(self.run_stamps("sync").stdout)

        self.assertEqual(lines["synth"], "kept")
        self.assertEqual(lines["floorplan"], "kept")
        self.assertIn("changed flow/global_place_pre.tcl", lines["place"])
        for name in STAGE_NAMES[STAGE_NAMES.index("cts"):]:
            self.assertTrue(lines[name].startswith("rebuild, follows place"), lines[name])
        for name in ["synth", "floorplan"]:
            self.assertTrue(all(path.exists() for path in self.stage_results(name)), name)
            self.assertTrue((self.results / f"stamps/{name}.sha256").exists(), name)
            self.run_stamps("current", name, status=0)
        for name in STAGE_NAMES[STAGE_NAMES.index("place"):]:
            self.assertFalse(any(path.exists() for path in self.stage_results(name)), name)
            self.assertFalse((self.results / f"stamps/{name}.sha256").exists(), name)
            self.run_stamps("current", name, status=1)
        self.assertTrue((self.logs / "2_x.log").exists())
        self.assertFalse((self.logs / "3_x.log").exists())
        self.assertFalse((self.logs / "6_x.log").exists())

    def test_setting_change_rebuilds_synthesis(self):
        lines = self.decisions(self.run_stamps("sync", setting="DONT_USE_CELLS=*x1p*_ASAP7*").stdout)
        self.assertIn("changed setting DONT_USE_CELLS", lines["synth"])
        self.assertFalse(any(path.exists() for path in self.stage_results("synth")))

    def test_rtl_change_rebuilds_synthesis(self):
        self.edit("rtl/pcc_sync.sv")
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertIn("changed rtl/pcc_sync.sv", lines["synth"])

    def test_shift_step_change_keeps_tree(self):
        self.edit("constraints/shift.sdc")
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertEqual(lines["cts"], "kept")
        self.assertIn("changed constraints/shift.sdc", lines["shift_hold"])
        self.assertTrue((self.results / "4_1_cts.odb").exists())
        self.assertTrue((self.results / "4_cts.sdc").exists())
        self.assertFalse((self.results / "4_cts.odb").exists())
        self.assertTrue(lines["grt"].startswith("rebuild, follows shift_hold"), lines["grt"])

    def test_missing_result_rebuilds(self):
        (self.results / "3_place.odb").unlink()
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertEqual(lines["floorplan"], "kept")
        self.assertIn("no 3_place.odb", lines["place"])

    # BAD INPUTS
    def test_missing_input_fails(self):
        (self.root / "flow/pdn.tcl").unlink()
        result = self.run_stamps("sync", status=None)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("flow/pdn.tcl", result.stderr)
        for name in STAGE_NAMES:
            self.assertTrue(all(path.exists() for path in self.stage_results(name)), name)
        self.run_stamps("current", "floorplan", status=2)

    def test_unlisted_input_fails(self):
        (self.root / "flow/placement_extra.tcl").write_text("\n")
        result = self.run_stamps("sync", status=None)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("flow/placement_extra.tcl", result.stderr)

    def test_results_without_stamps_refused(self):
        shutil.rmtree(self.results / "stamps")
        result = self.run_stamps("sync", status=None)
        self.assertNotEqual(result.returncode, 0)
        self.assertTrue(all(path.exists() for path in self.stage_results("finish")))
        self.run_stamps("adopt", "finish")
        self.assertEqual(set(self.decisions(self.run_stamps("sync").stdout).values()), {"kept"})

    # RECORDING
    def test_record_refuses_input_changed_during_run(self):
        self.edit("flow/cts_pre.tcl")
        self.run_stamps("sync")
        self.make_results("cts")
        self.edit("flow/cts_post.tcl")
        result = self.run_stamps("record", "cts", status=None)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("flow/cts_post.tcl", result.stderr)
        self.assertFalse((self.results / "stamps/cts.sha256").exists())

    def test_record_needs_shift_step(self):
        self.edit("flow/cts_pre.tcl")
        self.run_stamps("sync")
        self.make_results("cts")
        self.run_stamps("record", "cts")
        self.make_results("shift_hold")
        self.make_results("grt")
        result = self.run_stamps("record", "grt", status=None)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("shift_hold", result.stderr)
        self.assertFalse((self.results / "stamps/grt.sha256").exists())

    # PLATFORM AND INSTALLED FLOW
    def test_platform_follows_content(self):
        self.set_input_times(time.time_ns())
        self.assertFalse(self.make_platform())
        self.edit("tech/asap7_tightening.tcl")
        self.assertTrue(self.make_platform())
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertEqual(lines["synth"], "rebuild, changed platform, 7 files deleted")

    def test_kit_change_rebuilds_platform_and_synthesis(self):
        with open(self.flow_home / "platforms/asap7/lib/cells.lib", "a") as handle:
            handle.write("\n")
        self.assertTrue(self.make_platform())
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertTrue(lines["synth"].startswith("rebuild, changed platform"), lines["synth"])

    def test_flow_script_change_rebuilds_synthesis(self):
        (self.flow_home / "scripts/synth.tcl").write_text("synth -flatten\n")
        lines = self.decisions(self.run_stamps("sync").stdout)
        self.assertTrue(lines["synth"].startswith("rebuild, changed orfs:scripts/synth.tcl"), lines["synth"])

    def test_missing_platform_stamp_fails(self):
        Path(f"{self.platform}.stamp").unlink()
        result = self.run_stamps("sync", status=2)
        self.assertIn("make platform", result.stderr)
        self.assertTrue(all(path.exists() for path in self.stage_results("synth")))


if __name__ == "__main__":
    unittest.main(verbosity=2)
