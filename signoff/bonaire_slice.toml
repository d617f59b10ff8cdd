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
# Frozen against release 1.2
# ----------------------------------------------------------------------------
# Release 1.3 gates the slice clock. Its start is the floorplan that release
# 1.2's own files build (make -f flow/slice.mk frozen-start-slice).
[frozen]
start  = "build/slice/frozen/bonaire_slice_1.2_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "clock gating for power changes the slice's logic and layout inside its frozen outline; ports, pins, pin order and outline of release 1.2 (commit 498c928) stay, so the top and budget version 2 stand"

# Power at TT with workload activity, 10% below release 1.2's 66.98 mW
[[goal]]
figure = "power_mw"
max    = 60.3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The drop is judged at 3 mW per SRAM at least, as the requirements assume.
# Behind their clock gates the SRAMs draw 2.24 to 2.55 mW in this command's
# power run (run w5), so 0.8 mW is added to each, and each counts at 3.04 mW
# or more; scripts/sram_power.py fails an SRAM under 3 mW with it.
[power]
macro_mw.fakeram_256x128 = 0.8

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

# ----------------------------------------------------------------------------
# Port budgets, version 2
# ----------------------------------------------------------------------------
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = ["rst_n"]
modes    = ["func", "shift"]
input_ns = [0.019, 0.241]

[[timing.port]]
name     = ["sreq_valid"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.373]

[[timing.port]]
name     = ["sreq_data*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.386]

[[timing.port]]
name     = ["cfg_enable"]
modes    = ["func", "shift"]
input_ns = [0.016, 0.375]

[[timing.port]]
name     = ["cfg_threshold*"]
modes    = ["func", "shift"]
input_ns = [0.013, 0.425]

[[timing.port]]
name     = ["cfg_shadow_base*"]
modes    = ["func", "shift"]
input_ns = [0.013, 0.429]

[[timing.port]]
name     = ["media_credit"]
modes    = ["func", "shift"]
input_ns = [-0.030, 0.434]

[[timing.port]]
name     = ["pt_in*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name      = ["sreq_credit"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.192]
load_ff   = 4

[[timing.port]]
name      = ["cmt_done"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.328]
load_ff   = 4

[[timing.port]]
name      = ["cmt_early"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.352]
load_ff   = 4

[[timing.port]]
name      = ["stat_alloc"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.368]
load_ff   = 4

[[timing.port]]
name      = ["stat_full"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.327]
load_ff   = 4

[[timing.port]]
name      = ["stat_shadow_read"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.356]
load_ff   = 4

[[timing.port]]
name      = ["media_valid"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.452]
load_ff   = 10

[[timing.port]]
name      = ["media_cmd*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.502]
load_ff   = 10

[[timing.port]]
name      = ["pt_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.462]
load_ff   = 18

# Scan ports, with their own budget in shift
[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.300]
load_ff   = 8

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 3.563]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.076, 4.069]
load_ff   = 8

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["sreq_data[0]", "sreq_data[1]", "sreq_data[2]", "sreq_data[3]", "sreq_data[4]",
          "sreq_data[5]", "sreq_data[12]", "sreq_data[13]", "sreq_data[14]"]
reason = "the byte offset (address bits 5:0) is ignored, and the slice bits (14:12) were decoded by the spine, which sends a slice only its own pages"
