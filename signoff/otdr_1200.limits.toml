# ============================================================================
# otdr_1200.limits.toml    Carpolite-OTDR limits, 1.2 GHz speed grade
# ============================================================================
#
# The same block, function and DSP slot as otdr.limits.toml, for the faster
# line terminal's datapath clock of 1.2 GHz. What differs from the 1.0 GHz
# grade:
# - clk runs at 1.2 GHz (833 ps) in the functional mode;
# - the interface delays outside the macro are wire and launch delays in the
#   DSP top, which do not shrink with the clock, so the port budgets keep
#   their values in ps: 650 before the reference port, 400 before the
#   backscatter port and 450 each side of the result stream, which leaves
#   the macro 183, 433 and 383 ps of the 833 ps period;
# - the SRAM macros' power, which is switching power, scales with the clock:
#   3.6 mW per macro and 4.8 mW for the 256x64.
# The ring clock, scan shift, uncertainty, layers, drop budget, outline and
# throughput are those of the 1.0 GHz grade.

kind  = "block"
kit   = "asap7"
cells = 104000                  # twice the 52,000-cell estimate; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 2.0               # static drop per rail, the DSP grid's budget for this block

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 3.6
macro_mw.fakeregfile_64x64  = 3.6
macro_mw.fakeram_256x64     = 4.8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["ref_*"]
modes    = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name     = ["bs_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name       = ["ring_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every port
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_macs_per_cycle"
min    = 8.0

# ----------------------------------------------------------------------------
# Outline: the same slot in the DSP floorplan as the 1.0 GHz grade
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 25880.0
max    = 25900.0
