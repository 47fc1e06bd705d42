#!/bin/sh
# TRIAL: one clock-layer pass with every net that it does not route given wires of type FIXED.
#
#   scripts/trials/fixed_trial.sh WORK_DIR THREADS   (CLOCK_IN, CLOCK_PASS and the pass's other
#                                                     settings as for flow/clock_layers.tcl)
#
# Copies flow/clock_layers.tcl and flow/clock_route.tcl into WORK_DIR and patches the copy of
# clock_preroute::pass: after the other nets' guides are set aside, their wires are re-encoded as
# FIXED (scripts/trials/fixed_wires.tcl); after the router, as ROUTED again, and each is compared,
# entry by entry, with its encoding before the pass. The log line "fixed_trial: N of M fixed nets
# changed by the router" is the result. Writes WORK_DIR/6_1_clock_trial.odb and its report.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
threads=$2
mkdir -p "$work"
cp "$root/flow/clock_layers.tcl" "$root/flow/clock_route.tcl" "$work/"
python3 - "$work/clock_route.tcl" "$root/scripts/trials/fixed_wires.tcl" <<'PY'
import sys
path, helper = sys.argv[1], sys.argv[2]
text = open(path).read()
old = "    set saved [set_aside $others]\n"
new = old + f'''    source {{{helper}}}
    set fixed_raw [dict create]
    set t0 [clock milliseconds]
    set skipped 0
    foreach net $others {{
        if {{[$net getWire] eq "NULL"}} continue
        set before [fixed_wires::raw [$net getWire]]
        if {{[fixed_wires::retype $net FIXED]}} {{
            dict set fixed_raw [$net getName] [list $net $before]
        }} else {{
            incr skipped
        }}
    }}
    puts "fixed_trial: [dict size $fixed_raw] nets fixed, $skipped left routed, [expr {{[clock milliseconds] - $t0}}] ms"
'''
old2 = "    set failed [catch {detailed_route -output_drc $report {*}$args} message]\n"
new2 = old2 + '''    set changed {}
    dict for {name item} $fixed_raw {
        lassign $item net before
        if {[$net getWire] eq "NULL"} { lappend changed $name; continue }
        fixed_wires::retype $net ROUTED
        if {[fixed_wires::raw [$net getWire]] ne $before} { lappend changed $name }
    }
    puts "fixed_trial: [llength $changed] of [dict size $fixed_raw] fixed nets changed by the router: [lrange $changed 0 9]"
'''
if text.count(old) != 1 or text.count(old2) != 1:
    sys.exit("fixed_trial: clock_route.tcl no longer has the lines that the trial patches")
open(path, "w").write(text.replace(old, new).replace(old2, new2))
PY
CLOCK_OUT="$work/6_1_clock_trial.odb" CLOCK_REPORT="$work/clock_trial.rpt" \
    openroad -no_init -threads "$threads" -exit "$work/clock_layers.tcl" >"$work/clock_trial.log" 2>&1 \
    || { tail -20 "$work/clock_trial.log"; exit 1; }
grep -E '^(clock_layers|clock_preroute|fixed_trial):' "$work/clock_trial.log"
