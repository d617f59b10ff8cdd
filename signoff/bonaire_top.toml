# ============================================================================
# bonaire_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/bonaire_top.limits.toml"
design  = "designs/bonaire_top.json"
related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/top/synth/bonaire_top.v"
def   = "build/top/final/bonaire_top.def"
gds   = "build/top/final/bonaire_top.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "bonaire_slice"
lef  = "build/slice/views/bonaire_slice.lef"
gds  = "build/slice/final/bonaire_slice.gds"
lib  = { slow = "build/slice/views/bonaire_slice_slow.lib", fast = "build/slice/views/bonaire_slice_fast.lib", typical = "build/slice/views/bonaire_slice_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bonaire_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bonaire_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Port drivers, loads and shift-mode budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
