# ============================================================================
# config.mk    Flow settings by stage
# ============================================================================

export DESIGN        = otdr
export FLOW_TOP      = otdr
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR      = flow
export FLOW_THREADS  = 8

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export OTDR_CLK_PERIOD = 833
export FLOW_SDC      = constraints/otdr_func.sdc
export SHIFT_SDC     = constraints/otdr_shift.sdc
CROSSINGS_SDC        = constraints/otdr_crossings.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FP_FROZEN_AREA    = 12807
export FP_UTILIZATION    = 0.52
export FP_ASPECT         = 1.5
export FP_CORE_WIDTH     = 192.186
export FP_CORE_HEIGHT    = 127.44
export FP_CORE_MARGIN    = 2.16
export FP_PINS           = flow/pins.tsv
export FP_REFERENCE      = tests/cases/floorplan_release20/reference.txt
export FP_REFERENCE_SPAN = 35
export FP_RING_CORNER    = 25
export FP_SPINE_GAP      = 4
export FP_MACRO_HALO     = 1.08
export FP_CHANNEL_MIN    = 14
export FP_TAP_DISTANCE   = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_STRAP_WIDTH      = 0.62
export PDN_STRAP_PITCH      = 8
export PDN_STACK_COLUMNS    = 2

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

export SIGNAL_LAYERS         = M2-M7
export PLACE_DENSITY         = 0.60
export PLACE_SEED            = 1
export PLACE_MAX_FANOUT      = 24
export PLACE_REFERENCE_REACH = 20
export PLACE_RESULT_WIDTH    = 10
export PLACE_RESULT_MARGIN   = 4
export PLACE_PADDED_UNITS    = u_fft.* u_nec.* u_block_former.*
export PLACE_PADDING         = 1
export SCAN_CHAINS           = 8
export SCAN_COLUMN_WIDTH     = 10
export SCAN_SYNC_FIRST       = *.meta$$* *.meta_n$$*
export SCAN_RESET_FLOPS      = *$$_SDFF*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_PREFIX          = spare_
export SPARE_COLUMNS         = 8
export SPARE_ROWS            = 5
export SPARE_CLUSTERS        = 40
export SPARE_MIN_UNIT        = 200
export SPARE_REACH           = 25
export SPARE_REACH_MARGIN    = 2
export SPARE_SRAM_STRIP      = 4
export SPARE_PIN_CLEARANCE   = 4
export SPARE_ROOT_CLEARANCE  = 8
export SPARE_CLOCK_CLEARANCE = 1
export SPARE_CELLS           = INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 \
                               AND2x2 1 SDFHx1 2 DFFASRHQNx1 1
export SPARE_UNIT_CLUSTERS   = ring_node 2 seq 2
export SPARE_ADDER_UNITS     = lane*
export SPARE_ADDER_CELLS     = AO22x1 1
export SPARE_ADDER_FLAVOUR   = L

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

export CTS_BUFFERS       = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_SL
export CTS_ROOT_INSET    = 8
export CTS_UNIT_GATE     = ICGx4_ASAP7_75t_SL
export CTS_BANK_GATE     = ICGx3_ASAP7_75t_SL
export CTS_BANK_SINKS    = 128
export CTS_SRAM_GATE     = ICGx5_ASAP7_75t_SL
export CTS_SRAM_TAP      = BUFx8_ASAP7_75t_SL
export CTS_SRAM_ROOT_TAP = BUFx16f_ASAP7_75t_SL
export CTS_SRAM_LEVELS   = 2
export CTS_SRAM_REACH    = 30
export CTS_SRAM_ROOT_TAPS = u_range_sum.*
export CTS_SRAM_LEAD     = 40
export CTS_MAX_SKEW      = 30
export CTS_CLUSTER_SIZE  = 24
export CTS_SETUP_MARGIN  = 10
export CTS_HOLD_MARGIN   = 5

# Reference port window, in ps
export REF_PORTS           = ref_valid ref_i[*] ref_q[*]
export REF_HOLD_CELL       = BUFx2_ASAP7_75t_SL
export REF_HOLD_BIAS       = 0.2
export REF_HOLD_SETUP_COST = 16
# Release 2.1's window at sign-off, the offsets of the ECO stage's
# extraction from sign-off's for the tree of ICGx3 bank gates (run
# recover-02), and the finer step of resized buffers (specification
# section 12.3)
export REF_HOLD_GOAL       = 2.4
export REF_SETUP_BIAS      = -6
export REF_SETUP_GOAL      = 5
export REF_SETUP_FLOOR     = 1
export REF_TUNE_MARGIN     = 1
export REF_TUNE_ROUNDS     = 4
export REF_TUNE_CELLS      = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GRT_ADJUSTMENT    = 0.3
export GRT_SETUP_MARGIN  = 5
export GRT_HOLD_MARGIN   = 5
export DRT_REPAIR_ROUNDS = 3
export FILL_CELLS        = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

export FLOW_TIMING_STOP    ?= 1
export ECO_SETUP_MARGIN     = 5
export ECO_HOLD_MARGIN      = 9
export ECO_HOLD_TARGET      = 14
export ECO_HOLD_SETUP_FLOOR = 100
export ECO_HOLD_CELL        = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

export VT_FLOOR_MARGIN      = 0.5
export VT_SETUP_TARGET      = 5
