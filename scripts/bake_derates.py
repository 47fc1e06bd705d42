#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    print(f"bake_derates: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True, help="SDF written by write_sdf, without derates")
    parser.add_argument("--factors", required=True, help="JSON of the corner's derates")
    parser.add_argument("--clock-cells", required=True, help="instances in the clock network, one a line")
    parser.add_argument("--disabled", required=True,
                        help="arcs that the timer disables: instance, from pin, to pin and condition, tab-separated")
    parser.add_argument("--edge-arcs", required=True,
                        help="arcs of the pin pairs that reach one output transition from both input transitions: "
                             "instance, from pin, to pin, condition, input and output transition, min and max delay in ps, "
                             "tab-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.factors) as handle:
        factors = json.load(handle)
    with open(args.clock_cells) as handle:
        clock_cells = {line.strip() for line in handle if line.strip()}
    if not clock_cells:
        fail(f"{args.clock_cells} lists no clock cell")

    # CONDITIONS
    # The SDF and the timer write a condition each in its own syntax, so each is reduced to the
    # pins it depends on and its truth table over them.
    keys = {}

    def condition_key(text):
        text = text.strip()
        if text == "":
            return None
        if text in keys:
            return keys[text]
        names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text)))
        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*", lambda match: f"v[{names.index(match.group(0))}]", text)
        for old, new in (("!", " not "), ("~", " not "), ("&&", " and "), ("||", " or "),
                         ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
            expression = expression.replace(old, new)
        if not re.fullmatch(r"(\s|v\[\d+\]|not|and|or|\(|\))*", expression):
            fail(f"cannot read the condition '{text}'")
        code = compile(expression.strip(), "condition", "eval")
        table = {}
        for number in range(2 ** len(names)):
            values = [bool(number >> bit & 1) for bit in range(len(names))]
            table[tuple(values)] = bool(eval(code, {}, {"v": values}))
        used = [index for index in range(len(names))
                if any(table[values] != table[values[:index] + (not values[index],) + values[index + 1:]] for values in table)]
        reduced = tuple(sorted({tuple(values[index] for index in used) for values, result in table.items() if result}))
        keys[text] = (tuple(names[index] for index in used), reduced)
        return keys[text]

    disabled = set()
    with open(args.disabled) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"cannot read '{line.strip()}' in {args.disabled}")
            instance_name, start, end, condition = fields
            disabled.add((instance_name, start, end, condition_key(condition)))

    # EDGE-SPECIFIC IOPATHS
    # The pin pairs that reach one output transition from both input transitions (the XOR and
    # XNOR cells; write_liberty_view.tcl lists their arcs) get one IOPATH for each input edge,
    # with that edge's arcs' delays, instead of the merge below, which would put the larger late
    # and the smaller early delay of both input transitions on both.
    edge_arcs = {}
    with open(args.edge_arcs) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[4] not in ("rise", "fall") or fields[5] not in ("rise", "fall"):
                fail(f"cannot read '{line.strip()}' in {args.edge_arcs}")
            instance_name, start, end, condition, from_edge, to_edge = fields[:6]
            try:
                low, high = float(fields[6]), float(fields[7])
            except ValueError:
                fail(f"cannot read the delays of '{line.strip()}' in {args.edge_arcs}")
            if (instance_name, start, end, condition_key(condition)) in disabled:
                continue
            edge_arcs.setdefault((instance_name.replace("\\", ""), start, end), []).append((from_edge, to_edge, low, high))
    edge_pairs_written = set()

    def cell_factors(celltype, instance):
        kind = "clock" if instance in clock_cells else "data"
        if celltype in factors["lib_cells"]:
            entry = factors["lib_cells"][celltype]
            return entry["early"], entry["late"]
        return factors["cell"]["early"][kind], factors["cell"]["late"][kind]

    # SCALING
    # The first value of a triple is the early (min) delay and the last the late (max) one.
    def scaled(triples, early, late):
        values = []
        for triple in triples:
            if triple is None:
                values.append(None)
                continue
            low = triple[0] * early
            values.append((low, triple[1] * late))
        return values

    def text(values):
        return " ".join("()" if value is None else f"({value[0]:.4f}::{value[1]:.4f})" for value in values)

    # A triple is (min:typ:max), with typ left out; an empty one stands for an arc that is missing.
    def triples_of(line):
        found = []
        for inside in re.findall(r"\(([^()]*)\)", line):
            if inside.strip() == "":
                found.append(None)
                continue
            parts = inside.split(":")
            if len(parts) != 3 or parts[0] == "" or parts[2] == "":
                fail(f"cannot read the triple ({inside}) in: {line.strip()}")
            found.append((float(parts[0]), float(parts[2])))
        if not any(found):
            fail(f"no delay in: {line.strip()}")
        return found

    def merge(first, second):
        if first is None or second is None:
            return first or second
        return (min(first[0], second[0]), max(first[1], second[1]))

    # The kit's Liberty has conditional arcs without sdf_cond, which OpenSTA writes with COND but
    # cannot match when it reads them back. Each pin pair gets one IOPATH instead, with the
    # smallest early and the largest late delay of the arcs that the timer has enabled; an IOPATH
    # without COND is put on every arc of the pair, so the earliest and latest arrivals are those
    # of the enabled arcs. Arcs that case analysis disables (the clock muxes) are left out.
    counts = {"IOPATH": 0, "merged COND": 0, "disabled arcs left out": 0, "INTERCONNECT": 0, "dropped checks": 0,
              "edge-specific pin pairs": 0}
    timescale_ps = None
    edge_names = {"rise": "posedge", "fall": "negedge"}

    def edge_iopaths(instance, start, end, triples, early, late):
        # The SDF's early and late delay of each output transition must each be one of the
        # listed arcs' to it, within the rounding of the SDF's 4 digits: the listed arcs and the
        # SDF then describe the same delays in the same unit.
        arcs = edge_arcs[(instance, start, end)]
        for index, to_edge in enumerate(("rise", "fall")):
            if index >= len(triples) or triples[index] is None:
                continue
            written = triples[index]
            for side in (0, 1):
                if not any(abs(arc[2 + side] / timescale_ps - written[side]) <= 0.6e-4
                           for arc in arcs if arc[1] == to_edge):
                    fail(f"{instance} {start} -> {end} {to_edge}: the SDF's delay {written} is not the listed arcs'")
        lines = []
        for from_edge in ("rise", "fall"):
            values = []
            for to_edge in ("rise", "fall"):
                value = None
                for edge_from, edge_to, low, high in arcs:
                    if (edge_from, edge_to) == (from_edge, to_edge):
                        value = merge(value, (low / timescale_ps, high / timescale_ps))
                values.append(value)
            if any(values):
                lines.append(f"    (IOPATH ({edge_names[from_edge]} {start}) {end} {text(scaled(values, early, late))})\n")
        return lines
    celltype = None
    instance = None
    check_depth = 0
    pending_cond = None
    paths = None
    clock_seen = set()
    with open(args.sdf) as source, open(args.out, "w") as target:
        for line in source:
            stripped = line.strip()
            # Timing checks are left to the Liberty views, as in a session without SDF.
            if check_depth:
                check_depth += stripped.count("(") - stripped.count(")")
                continue
            if stripped.startswith("(TIMINGCHECK"):
                check_depth = stripped.count("(") - stripped.count(")")
                counts["dropped checks"] += 1
                continue
            match = re.match(r"\(TIMESCALE\s+(1|10|100)\s*(ps|ns|us)\)", stripped)
            if match:
                timescale_ps = int(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]
            match = re.match(r'\(CELLTYPE "([^"]+)"\)', stripped)
            if match:
                celltype = match.group(1)
                instance = None
            match = re.match(r"\(INSTANCE\s*([^)]*)\)", stripped)
            if match:
                instance = match.group(1).replace("\\", "")
            if stripped == "(ABSOLUTE":
                paths = {}
            elif stripped.startswith("(COND"):
                if stripped.count("(") - stripped.count(")") != 1:
                    fail(f"COND not followed by its IOPATH on the next line: {stripped}")
                pending_cond = condition_key(stripped[len("(COND"):])
                counts["merged COND"] += 1
                continue
            elif stripped.startswith("(IOPATH"):
                if celltype is None or instance is None or paths is None:
                    fail(f"IOPATH outside a cell's delays: {stripped}")
                match = re.match(r"\(IOPATH\s+(\([^()]*\)|\S+)\s+(\S+)\s+(.*)$", stripped)
                if not match:
                    fail(f"cannot read: {stripped}")
                key = (match.group(1), match.group(2))
                triples = triples_of(match.group(3))
                start = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", key[0]).replace("\\", "")
                if (instance, start, key[1].replace("\\", ""), pending_cond) in disabled:
                    pending_cond = None
                    counts["disabled arcs left out"] += 1
                    continue
                if key in paths:
                    # A single triple stands for both output transitions.
                    if len(paths[key]) == 1 and len(triples) == 2:
                        paths[key] = paths[key] * 2
                    if len(triples) == 1 and len(paths[key]) == 2:
                        triples = triples * 2
                    if len(paths[key]) != len(triples):
                        fail(f"{instance} {key}: arcs with {len(paths[key])} and {len(triples)} delays")
                    triples = [merge(a, b) for a, b in zip(paths[key], triples)]
                paths[key] = triples
                pending_cond = None
                counts["IOPATH"] += 1
                continue
            elif stripped.startswith("(INTERCONNECT"):
                match = re.match(r"(\(INTERCONNECT\s+\S+\s+\S+)\s+(.*)$", stripped)
                if not match:
                    fail(f"cannot read: {stripped}")
                head = match.group(1)
                values = scaled(triples_of(match.group(2)), factors["net"]["early"], factors["net"]["late"])
                line = f"    {head} {text(values)})\n"
                counts["INTERCONNECT"] += 1
            elif stripped == ")" and paths is not None:
                early, late = cell_factors(celltype, instance)
                for (start, end), triples in paths.items():
                    pair = (instance, start.replace("\\", ""), end.replace("\\", ""))
                    if pair in edge_arcs:
                        if timescale_ps is None:
                            fail(f"{args.sdf} has no TIMESCALE before its first IOPATH")
                        target.writelines(edge_iopaths(*pair, triples, early, late))
                        edge_pairs_written.add(pair)
                        counts["edge-specific pin pairs"] += 1
                        continue
                    target.write(f"    (IOPATH {start} {end} {text(scaled(triples, early, late))})\n")
                if paths and instance in clock_cells:
                    clock_seen.add(instance)
                paths = None
            elif "::" in stripped and not stripped.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
                fail(f"delay of unknown kind: {stripped}")
            if pending_cond is not None:
                fail(f"COND without IOPATH before: {stripped}")
            target.write(line)
    if check_depth or paths is not None:
        fail(f"{args.sdf} ends inside a block")
    if not counts["IOPATH"] or not counts["INTERCONNECT"]:
        fail(f"{args.sdf} has no IOPATH or no INTERCONNECT delay")
    unused = set(edge_arcs) - edge_pairs_written
    if unused:
        fail(f"{len(unused)} pin pairs in {args.edge_arcs} have no IOPATH in the SDF, for example {sorted(unused)[:3]}")
    missing = clock_cells - clock_seen
    if missing:
        fail(f"{len(missing)} clock cells have no delay in the SDF, for example {sorted(missing)[:3]}")
    counts["clock cells"] = len(clock_seen)
    print("bake_derates: " + ", ".join(f"{value} {key}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
