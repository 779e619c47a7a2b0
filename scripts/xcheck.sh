#!/bin/sh
# ============================================================================
# xcheck.sh    Four-state reset simulation of the netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-build/otdr/6_final.v}
out=${2:-build/checks/xcheck}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out" || fail "cannot write $out"

models=$(sh "$root/scripts/cell_models.sh" "$out/cells") || fail "cell models"
libraries=""
for model in $models; do
  libraries="$libraries -l $model"
done

# Every register and memory word starts unknown
log=$out/xcheck.log
# shellcheck disable=SC2086
timeout 300 sh "$root/tools/sim.sh" -g $libraries xcheck_tb "$netlist" \
  "$root/tests/xcheck/xcheck_tb.sv" > "$log" 2>&1
result=$?
grep "XCHECK" "$log"
if [ $result -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  fail "$netlist (exit $result), see $log"
fi
echo "XCHECK PASS: $netlist"
