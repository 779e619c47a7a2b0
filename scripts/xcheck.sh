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

# ----------------------------------------------------------------------------
# Registers with a reset
# ----------------------------------------------------------------------------

# Synthesis names every register that the RTL resets with $_SDFF. A wrapper
# around the testbench reads each one's output at the first falling edge of
# clk after both resets are released, so that an unknown state is seen even
# where it never reaches a port.
registers=$out/xcheck_registers.sv
awk '
  BEGIN {
    print "module xcheck_registers;"
    print "  xcheck_tb tb ();"
    print "  int checked = 0;"
    print "  int unknown = 0;"
    print "  initial begin"
    print "    wait (tb.core_armed && tb.ring_armed);"
    print "    @(negedge tb.clk);"
  }
  $2 ~ /^\\.*\$_SDFF/ {
    name = substr($2, 2)
    printf "    checked++;\n"
    printf "    if ($isunknown(tb.dut.\\%s .QN)) begin\n", name
    printf "      $display(\"XCHECK register %s unknown after reset\");\n", name
    printf "      unknown++;\n"
    printf "    end\n"
  }
  END {
    print "    if (checked > 0 && unknown == 0) begin"
    print "      $display(\"XCHECK REGISTERS PASS: %0d registers with a reset known after reset\", checked);"
    print "    end else begin"
    print "      $error(\"XCHECK REGISTERS FAIL: %0d of %0d registers with a reset unknown after reset\", unknown, checked);"
    print "    end"
    print "  end"
    print "endmodule"
  }' "$netlist" > "$registers" || fail "cannot write $registers"
grep -q 'checked++' "$registers" || fail "no register with a reset in $netlist"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every register and memory word starts unknown
log=$out/xcheck.log
# shellcheck disable=SC2086
timeout 300 sh "$root/tools/sim.sh" -g $libraries xcheck_registers "$netlist" \
  "$root/tests/xcheck/xcheck_tb.sv" "$registers" > "$log" 2>&1
result=$?
grep "XCHECK" "$log"
if [ $result -ne 0 ] || ! grep -q "^XCHECK PASS" "$log" || ! grep -q "^XCHECK REGISTERS PASS" "$log"; then
  fail "$netlist (exit $result), see $log"
fi
echo "XCHECK PASS: $netlist"
