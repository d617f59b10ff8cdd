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

# ----------------------------------------------------------------------------
# Port budgets, version 1
# ----------------------------------------------------------------------------
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = ["rst_n", "sreq_valid", "sreq_data*", "cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name      = ["sreq_credit", "cmt_*", "stat_*"]
modes     = ["func"]
output_ns = [0.0, 0.200]
load_ff   = 4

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
name     = ["media_credit"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["media_valid", "media_cmd*"]
modes     = ["func"]
output_ns = [0.0, 0.400]
load_ff   = 10

[[timing.port]]
name     = ["pt_in*"]
modes    = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name      = ["pt_out*"]
modes     = ["func"]
output_ns = [0.0, 0.340]
load_ff   = 18

# ----------------------------------------------------------------------------
# Port budgets in scan shift, the functional ones kept
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["rst_n", "sreq_valid", "sreq_data*", "cfg_*"]
modes    = ["shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name      = ["sreq_credit", "cmt_*", "stat_*"]
modes     = ["shift"]
output_ns = [0.0, 0.200]
load_ff   = 4

[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 0.300]
load_ff   = 8

[[timing.port]]
name     = ["media_credit"]
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["media_valid", "media_cmd*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]
load_ff   = 10

[[timing.port]]
name     = ["pt_in*"]
modes    = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name      = ["pt_out*"]
modes     = ["shift"]
output_ns = [0.0, 0.340]
load_ff   = 18


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["sreq_data[0]", "sreq_data[1]", "sreq_data[2]", "sreq_data[3]", "sreq_data[4]",
          "sreq_data[5]", "sreq_data[12]", "sreq_data[13]", "sreq_data[14]"]
reason = "the byte offset (address bits 5:0) is ignored, and the slice bits (14:12) were decoded by the spine, which sends a slice only its own pages"
