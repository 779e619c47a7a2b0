# ============================================================================
# otdr_1200.toml    Sign-off of the otdr macro, 1.2 GHz grade
# ============================================================================

include = "signoff/otdr_1200.limits.toml"
design  = "build/eco/design_1200.json"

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
