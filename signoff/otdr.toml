# ============================================================================
# otdr.toml    Sign-off configuration of the otdr macro
# ============================================================================

include = "signoff/otdr.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation results
# ----------------------------------------------------------------------------

[files]
synth = "build/otdr/1_synth.v"
def   = "build/otdr/6_final.def"
gds   = "build/otdr/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/otdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/otdr_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after the first placement"
