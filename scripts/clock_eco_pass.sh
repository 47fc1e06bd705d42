#!/bin/sh
# One pass of the clock-layer ECO (make clock-eco), judged by the content of its inputs.
#
#   scripts/clock_eco_pass.sh SCRIPT_DIR LOG THREADS
#
# The pass reads CLOCK_IN and the scripts clock_layers.tcl and clock_route.tcl in SCRIPT_DIR, and,
# where set, the marker reports in CLOCK_MARKERS with their lists of routed and changed nets; it
# writes CLOCK_OUT, CLOCK_REPORT, CLOCK_REPORT.nets and CLOCK_REPORT.changed. A stamp beside CLOCK_OUT holds the SHA-256 of each input,
# the pass settings and the thread count (the router repeats exactly at a fixed count). When the
# stamp matches and the outputs exist, the pass is current and does not run again; a pass that
# fails leaves no stamp.
set -eu
dir=$1
log=$2
threads=$3
for name in CLOCK_IN CLOCK_OUT CLOCK_PASS CLOCK_REPORT; do
    eval "value=\${$name:-}"
    [ -n "$value" ] || { echo "clock_eco_pass: $name is not set"; exit 1; }
done
stamp=$CLOCK_OUT.stamp
want=$(mktemp)
trap 'rm -f "$want"' EXIT
{
    for file in "$CLOCK_IN" "$dir/clock_layers.tcl" "$dir/clock_route.tcl"; do
        [ -s "$file" ] || { echo "clock_eco_pass: $file is missing" >&2; exit 1; }
        echo "input $(basename "$file") $(sha256sum "$file" | cut -d' ' -f1)"
    done
    for file in ${CLOCK_MARKERS:-}; do
        for part in "$file" "$file.nets" "$file.changed"; do
            [ -e "$part" ] || { echo "clock_eco_pass: $part is missing" >&2; exit 1; }
            echo "markers $(basename "$part") $(sha256sum "$part" | cut -d' ' -f1)"
        done
    done
    echo "pass $CLOCK_PASS"
    echo "regions ${CLOCK_REGIONS:-}"
    echo "threads $threads"
} >"$want"
if [ -s "$CLOCK_OUT" ] && [ -e "$CLOCK_REPORT" ] && [ -e "$CLOCK_REPORT.nets" ] \
        && [ -e "$CLOCK_REPORT.changed" ] && [ -e "$stamp" ] \
        && cmp -s "$stamp" "$want"; then
    echo "clock_layers: $(basename "$CLOCK_OUT") is current (inputs unchanged, $stamp)"
    grep '^clock_layers:' "$log" || true
    exit 0
fi
rm -f "$stamp"
if ! openroad -no_init -threads "$threads" -exit "$dir/clock_layers.tcl" >"$log" 2>&1; then
    tail -20 "$log"
    exit 1
fi
grep '^clock_layers:' "$log"
cp "$want" "$stamp"
