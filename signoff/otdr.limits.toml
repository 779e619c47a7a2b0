# ============================================================================
# otdr.limits.toml    Carpolite-OTDR block limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 104000                  # twice the 52,000-cell estimate; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 2.0               # static drop per rail, the DSP grid's budget for this block

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.fakeram_256x64     = 4.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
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
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Die 196.51 x 131.76 um around a 192.19 x 127.44 um core: 52% starting
# utilization at 3:2, the slot in the DSP floorplan
[[goal]]
figure = "die_area_um2"
min    = 25880.0
max    = 25900.0
