#!/bin/sh
# ============================================================================
# scan_shift.sh    Scan shift simulation through every chain
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-build/otdr/6_final.v}
chains=${2:-build/otdr/scan_chains.txt}
out=${3:-build/checks/scan_shift}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$out" || fail "cannot write $out"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# One line an element: chain, position from scan_in, instance. Lockup
# latches add no shift stage, so only the flops count.
lengths=$(awk '
  NF == 0 { next }
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 > 7 || $2 != next_position[$1] + 0 {
    printf "unparsed line %d: %s\n", NR, $0 > "/dev/stderr"
    bad = 1
    next
  }
  {
    next_position[$1] = $2 + 1
    if ($3 !~ /^scan_lockup_/) flops[$1]++
  }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in flops)) bad = 1
      printf " +length%d=%d", chain, flops[chain]
    }
    if (bad) exit 1
  }' "$chains") ||
  fail "$chains does not list chains 0 to 7 element by element"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

models=$(sh "$root/scripts/cell_models.sh" "$out/cells") || fail "cell models"
libraries=""
for model in $models; do
  libraries="$libraries -l $model"
done

# ring_clk runs level with clk, then 2 ns behind and 2 ns ahead of it, so
# that every lockup latch is seen to hold against a late and an early capture.
status=0
for skew in 0 2000 -2000; do
  log=$out/scan_shift_skew$skew.log
  # shellcheck disable=SC2086
  timeout 300 sh "$root/tools/sim.sh" -g $libraries scan_shift_tb "$netlist" \
    "$root/tests/scan/scan_shift_tb.sv" $lengths +ring_skew_ps=$skew > "$log" 2>&1
  result=$?
  echo "ring_clk skew $skew ps:"
  grep "SCAN" "$log" | sed 's/^/  /'
  if [ $result -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
    echo "  run failed (exit $result), see $log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  fail "$netlist"
fi
echo "SCAN SHIFT PASS: $netlist"
