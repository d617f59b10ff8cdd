# ============================================================================
# bonaire_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/bonaire_slice.limits.toml"
design  = "designs/bonaire_slice.json"

[files]
synth = "build/slice/synth/bonaire_slice.v"
def   = "build/slice/final/bonaire_slice.def"
gds   = "build/slice/final/bonaire_slice.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bonaire_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bonaire_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
