#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh -- strict antenna check of one GDS level
# ============================================================================
# Usage: antenna_strict.sh LEVEL GDS TOPCELL OUT_DIR
set -u

level=${1:-}
gds=${2:-}
topcell=${3:-}
out_dir=${4:-}
deck_dir=${ANTENNA_DECK_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks}
time_limit=${ANTENNA_TIMEOUT:-7200}
threads=${ANTENNA_THREADS:-1}
allowed_ratio=${ANTENNA_ALLOWED_RATIO:-200}
klayout=${KLAYOUT:-klayout}
python=${PYTHON:-python3}
script_dir=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL  antenna-strict ${level:-?}: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "$level" ] && [ -n "$gds" ] && [ -n "$topcell" ] && [ -n "$out_dir" ] \
  || fail "usage: antenna_strict.sh LEVEL GDS TOPCELL OUT_DIR"
[ -f "$deck_dir/antenna.drc" ] || fail "missing kit deck $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "missing GDS $gds"
command -v "$klayout" > /dev/null || fail "no $klayout on PATH"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# The deck resolves a relative report path against the GDS folder
gds=$(realpath "$gds")
out_dir=$(realpath "$out_dir")

deck=$out_dir/strict.drc
report=$out_dir/antenna.lyrdb
log=$out_dir/klayout.log
summary=$out_dir/summary.rpt
rm -f "$deck" "$report" "$log" "$summary"

# ----------------------------------------------------------------------------
# Strict copy of the kit deck
# ----------------------------------------------------------------------------
# The kit deck takes a net's diode flag from the whole net, so a gate whose
# driver or diode joins only on a higher metal is judged against Ant.e. The
# copy clears a step's ratio only where that step's partial net already holds
# more than 0.16 um2 of diffusion, and judges every net against Ant.b and
# Ant.d. The JSON rule values are still read from the kit's folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" \
  || fail "cannot write $deck"

# Each edit must have taken, or the copy is no stricter than the kit deck
grep -q "put('has_diode', 0)" "$deck" \
  && [ "$(grep -c '{ "d" => diode, var =>' "$deck")" -eq 1 ] \
  && [ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$deck")" -eq 1 ] \
  && grep -q "^script_dir = '$deck_dir'" "$deck" \
  || fail "kit deck $deck_dir/antenna.drc no longer takes the strict edits"

# ----------------------------------------------------------------------------
# Batch run
# ----------------------------------------------------------------------------
# The flow may write a new GDS while the deck runs, so the input is noted first
input="$(stat -c '%s bytes, %y' "$gds"), md5 $(md5sum < "$gds" | cut -c1-32)"
start=$(date +%s)
timeout "$time_limit" "$klayout" -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$report" -rd threads="$threads" -rd run_mode=deep > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "antenna-strict $level: klayout ran $seconds s on $gds ($topcell, $input), exit $status" > "$out_dir/run.txt"

cat "$out_dir/run.txt"

[ "$status" -eq 124 ] && fail "timed out after $time_limit s, see $log"
[ "$status" -eq 0 ] || fail "klayout exit $status after $seconds s, see $log"
[ -s "$report" ] || fail "no report $report, see $log"

# ----------------------------------------------------------------------------
# Summary and verdict
# ----------------------------------------------------------------------------
"$python" "$script_dir/antenna_report.py" --level "$level" --report "$report" \
  --gds "$gds" --topcell "$topcell" --allowed-ratio "$allowed_ratio" \
  --seconds "$seconds" > "$summary" 2> "$out_dir/summary.err"
status=$?
cat "$summary"

case $status in
  0) echo "PASS  antenna-strict $level: no violation in $seconds s, summary in $summary" ;;
  1) fail "violations listed in $summary" ;;
  *) fail "report $report not parsed (exit $status), see $out_dir/summary.err" ;;
esac
