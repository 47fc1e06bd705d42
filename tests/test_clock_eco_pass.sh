#!/bin/sh
# scripts/clock_eco_pass.sh with a stand-in openroad on PATH (a shell script that writes the
# pass's outputs and counts its runs): a first run runs the pass, a second with the same inputs
# does not, a changed input or thread count runs it again, a missing input fails, and a pass that
# fails leaves no stamp.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin" "$work/scripts"
cat >"$work/bin/openroad" <<'STUB'
#!/bin/sh
echo run >>"$CLOCK_OUT.runs"
[ "${STUB_FAIL:-0}" = 1 ] && { echo "clock_layers: stand-in failure"; exit 1; }
echo db >"$CLOCK_OUT"; : >"$CLOCK_REPORT"; echo {} >"$CLOCK_REPORT.nets"; echo {} >"$CLOCK_REPORT.changed"
echo "clock_layers: stand-in pass"
STUB
chmod +x "$work/bin/openroad"
echo a >"$work/scripts/clock_layers.tcl"
echo b >"$work/scripts/clock_route.tcl"
echo in >"$work/in.odb"
export PATH="$work/bin:$PATH" CLOCK_IN="$work/in.odb" CLOCK_OUT="$work/out.odb" CLOCK_PASS=trunk \
    CLOCK_REPORT="$work/out.rpt"
pass() { sh "$root/scripts/clock_eco_pass.sh" "$work/scripts" "$work/pass.log" "$1" >"$work/last.txt" 2>&1; }
runs() { wc -l <"$work/out.odb.runs" | tr -d ' '; }
fail() { echo "FAIL: clock_eco_pass: $1"; cat "$work/last.txt"; exit 1; }
pass 4 || fail "first run failed"
[ "$(runs)" = 1 ] || fail "first run did not run the pass"
pass 4 || fail "second run failed"
[ "$(runs)" = 1 ] || fail "a pass with unchanged inputs ran again"
grep -q "is current" "$work/last.txt" || fail "a current pass was not reported as current"
echo in2 >"$work/in.odb"
pass 4 || fail "run after a changed input failed"
[ "$(runs)" = 2 ] || fail "a changed input did not run the pass again"
echo a2 >"$work/scripts/clock_layers.tcl"
pass 4; [ "$(runs)" = 3 ] || fail "a changed script did not run the pass again"
pass 8; [ "$(runs)" = 4 ] || fail "a changed thread count did not run the pass again"
CLOCK_REGIONS=nets pass 8; [ "$(runs)" = 5 ] || fail "a changed CLOCK_REGIONS did not run the pass again"
echo m >"$work/m.rpt"; echo {} >"$work/m.rpt.nets"; echo {} >"$work/m.rpt.changed"
CLOCK_MARKERS="$work/m.rpt" pass 8; [ "$(runs)" = 6 ] || fail "new marker reports did not run the pass again"
echo m2 >"$work/m.rpt"
CLOCK_MARKERS="$work/m.rpt" pass 8; [ "$(runs)" = 7 ] || fail "a changed marker report did not run the pass again"
echo {net1} >"$work/m.rpt.changed"
CLOCK_MARKERS="$work/m.rpt" pass 8; [ "$(runs)" = 8 ] || fail "a changed list of changed nets did not run the pass again"
rm "$work/m.rpt.changed"
if CLOCK_MARKERS="$work/m.rpt" pass 8; then fail "a missing list of changed nets passed"; fi
echo {} >"$work/m.rpt.changed"
rm "$work/m.rpt.nets"
if CLOCK_MARKERS="$work/m.rpt" pass 8; then fail "a missing marker net list passed"; fi
rm "$work/in.odb"
if pass 8; then fail "a missing input database passed"; fi
echo in3 >"$work/in.odb"
if STUB_FAIL=1 pass 8; then fail "a failing pass passed"; fi
[ ! -e "$work/out.odb.stamp" ] || fail "a failing pass left a stamp"
echo "ok: clock_eco_pass runs a pass only when its inputs change, and fails on a missing input or a failing pass"
