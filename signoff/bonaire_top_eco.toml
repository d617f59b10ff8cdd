# ============================================================================
# bonaire_top_eco.toml : sign-off of the top after engineering change 1
# ============================================================================

include = "signoff/bonaire_top_eco.limits.toml"
design  = "designs/bonaire_top_eco.json"
related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/eco/synth/bonaire_top.v"
def   = "build/eco/final/bonaire_top.def"
gds   = "build/eco/final/bonaire_top.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed top before the change
# ----------------------------------------------------------------------------
# Placement and the clock tree are kept. The ECO removes the 20 cells whose
# logic it replaces or whose OR chains it rebuilds as trees, and its three
# new scan flops are sinks of register tree leaves.
# The fill around new and repaired cells is taken out and laid again.
[frozen]
start  = "build/top/final/bonaire_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_18975_", "_19618_", "_19624_", "_19665_", "_19667_", "_19687_", "_22865_", "_24748_", "_24751_",
          "_25118_", "remap17201", "_19625_", "_19626_", "_19627_", "_19628_", "_19629_", "_19630_", "_19631_",
          "_19633_", "_19764_",
          "u_north.u_csr_file.select_commit_q$_DFF_P_", "u_north.u_sequencer.soft_commit_q$_SDFF_PP0_",
          "u_north.u_sequencer.soft_held_q$_SDFF_PP0_"]
reason = "engineering change 1 changes the register file, the commit sequencer and the status read path of the routed top; it removes the 20 cells of the routed top whose logic it replaces or whose OR chains it rebuilds as trees, since the change feeds a later term into their heads, and its three new registers are scan flops on leaves of the register tree"

# Targets of the ECO, from its change list by scripts/eco_targets.py, which
# make eco runs against these goals: 116 cells added and 20 removed, 30 repair
# buffers and 24 resized cells allowed, no cell moved, and 429 nets (282 of
# the change, its new scan flops and removed cells, and 108 of the repair,
# with 10% for wires that the router moves aside).
[[goal]]
figure = "cells_added"
max    = 146

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_resized"
max    = 24

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 429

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
report = "build/signoff/bonaire_slice/report.json"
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

# The functional SDC keeps the request budget on scan_in, whose paths it
# then takes out of that mode.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.320]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the AXI4-Lite slave answers every transfer OKAY"

[[allow]]
what   = "unread_input"
names  = ["req0_data[47]", "req1_data[47]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]",
          "s_axil_araddr[1]", "s_axil_wdata[31]"]
reason = "the skid buffers clear the commit marker bit of host requests, the CSR file is addressed by word, and its widest register is the 31-bit shadow base page"

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "csr_rst_n"]
reason = "asserted asynchronously and released through the two-flop synchronizers at the north end of the spine"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump feed points on the M9 straps, written by flow/top/bump_sources.py from
# build/top/final/bonaire_top.def (release 1.1), which the ECO keeps.
[power]
sources.VDD = [
  ["M9", 10.48, 15.60], ["M9", 10.48, 21.60], ["M9", 10.48, 27.60], ["M9", 53.68, 15.60],
  ["M9", 53.68, 21.60], ["M9", 53.68, 27.60], ["M9", 96.88, 15.60], ["M9", 96.88, 21.60],
  ["M9", 96.88, 27.60], ["M9", 140.08, 15.60], ["M9", 140.08, 21.60], ["M9", 140.08, 27.60],
  ["M9", 183.28, 15.60], ["M9", 183.28, 21.60], ["M9", 183.28, 27.60], ["M9", 226.48, 15.60],
  ["M9", 226.48, 21.60], ["M9", 226.48, 27.60], ["M9", 269.68, 15.60], ["M9", 269.68, 21.60],
  ["M9", 269.68, 27.60], ["M9", 312.88, 15.60], ["M9", 312.88, 21.60], ["M9", 312.88, 27.60],
  ["M9", 356.08, 15.60], ["M9", 356.08, 21.60], ["M9", 356.08, 27.60], ["M9", 10.48, 58.80],
  ["M9", 10.48, 64.80], ["M9", 10.48, 70.80], ["M9", 53.68, 58.80], ["M9", 53.68, 64.80],
  ["M9", 53.68, 70.80], ["M9", 96.88, 58.80], ["M9", 96.88, 64.80], ["M9", 96.88, 70.80],
  ["M9", 140.08, 58.80], ["M9", 140.08, 64.80], ["M9", 140.08, 70.80], ["M9", 183.28, 58.80],
  ["M9", 183.28, 64.80], ["M9", 183.28, 70.80], ["M9", 226.48, 58.80], ["M9", 226.48, 64.80],
  ["M9", 226.48, 70.80], ["M9", 269.68, 58.80], ["M9", 269.68, 64.80], ["M9", 269.68, 70.80],
  ["M9", 312.88, 58.80], ["M9", 312.88, 64.80], ["M9", 312.88, 70.80], ["M9", 356.08, 58.80],
  ["M9", 356.08, 64.80], ["M9", 356.08, 70.80], ["M9", 10.48, 102.00], ["M9", 10.48, 108.00],
  ["M9", 10.48, 114.00], ["M9", 53.68, 102.00], ["M9", 53.68, 108.00], ["M9", 53.68, 114.00],
  ["M9", 96.88, 102.00], ["M9", 96.88, 108.00], ["M9", 96.88, 114.00], ["M9", 140.08, 102.00],
  ["M9", 140.08, 108.00], ["M9", 140.08, 114.00], ["M9", 183.28, 102.00], ["M9", 183.28, 108.00],
  ["M9", 183.28, 114.00], ["M9", 226.48, 102.00], ["M9", 226.48, 108.00], ["M9", 226.48, 114.00],
  ["M9", 269.68, 102.00], ["M9", 269.68, 108.00], ["M9", 269.68, 114.00], ["M9", 312.88, 102.00],
  ["M9", 312.88, 108.00], ["M9", 312.88, 114.00], ["M9", 356.08, 102.00], ["M9", 356.08, 108.00],
  ["M9", 356.08, 114.00], ["M9", 10.48, 145.20], ["M9", 10.48, 151.20], ["M9", 10.48, 157.20],
  ["M9", 53.68, 145.20], ["M9", 53.68, 151.20], ["M9", 53.68, 157.20], ["M9", 96.88, 145.20],
  ["M9", 96.88, 151.20], ["M9", 96.88, 157.20], ["M9", 140.08, 145.20], ["M9", 140.08, 151.20],
  ["M9", 140.08, 157.20], ["M9", 183.28, 145.20], ["M9", 183.28, 151.20], ["M9", 183.28, 157.20],
  ["M9", 226.48, 145.20], ["M9", 226.48, 151.20], ["M9", 226.48, 157.20], ["M9", 269.68, 145.20],
  ["M9", 269.68, 151.20], ["M9", 269.68, 157.20], ["M9", 312.88, 145.20], ["M9", 312.88, 151.20],
  ["M9", 312.88, 157.20], ["M9", 356.08, 145.20], ["M9", 356.08, 151.20], ["M9", 356.08, 157.20],
  ["M9", 10.48, 188.40], ["M9", 10.48, 194.40], ["M9", 10.48, 200.40], ["M9", 53.68, 188.40],
  ["M9", 53.68, 194.40], ["M9", 53.68, 200.40], ["M9", 96.88, 188.40], ["M9", 96.88, 194.40],
  ["M9", 96.88, 200.40], ["M9", 140.08, 188.40], ["M9", 140.08, 194.40], ["M9", 140.08, 200.40],
  ["M9", 183.28, 188.40], ["M9", 183.28, 194.40], ["M9", 183.28, 200.40], ["M9", 226.48, 188.40],
  ["M9", 226.48, 194.40], ["M9", 226.48, 200.40], ["M9", 269.68, 188.40], ["M9", 269.68, 194.40],
  ["M9", 269.68, 200.40], ["M9", 312.88, 188.40], ["M9", 312.88, 194.40], ["M9", 312.88, 200.40],
  ["M9", 356.08, 188.40], ["M9", 356.08, 194.40], ["M9", 356.08, 200.40], ["M9", 10.48, 231.60],
  ["M9", 10.48, 237.60], ["M9", 10.48, 243.60], ["M9", 53.68, 231.60], ["M9", 53.68, 237.60],
  ["M9", 53.68, 243.60], ["M9", 96.88, 231.60], ["M9", 96.88, 237.60], ["M9", 96.88, 243.60],
  ["M9", 140.08, 231.60], ["M9", 140.08, 237.60], ["M9", 140.08, 243.60], ["M9", 183.28, 231.60],
  ["M9", 183.28, 237.60], ["M9", 183.28, 243.60], ["M9", 226.48, 231.60], ["M9", 226.48, 237.60],
  ["M9", 226.48, 243.60], ["M9", 269.68, 231.60], ["M9", 269.68, 237.60], ["M9", 269.68, 243.60],
  ["M9", 312.88, 231.60], ["M9", 312.88, 237.60], ["M9", 312.88, 243.60], ["M9", 356.08, 231.60],
  ["M9", 356.08, 237.60], ["M9", 356.08, 243.60], ["M9", 10.48, 274.80], ["M9", 10.48, 280.80],
  ["M9", 10.48, 286.80], ["M9", 53.68, 274.80], ["M9", 53.68, 280.80], ["M9", 53.68, 286.80],
  ["M9", 96.88, 274.80], ["M9", 96.88, 280.80], ["M9", 96.88, 286.80], ["M9", 140.08, 274.80],
  ["M9", 140.08, 280.80], ["M9", 140.08, 286.80], ["M9", 183.28, 274.80], ["M9", 183.28, 280.80],
  ["M9", 183.28, 286.80], ["M9", 226.48, 274.80], ["M9", 226.48, 280.80], ["M9", 226.48, 286.80],
  ["M9", 269.68, 274.80], ["M9", 269.68, 280.80], ["M9", 269.68, 286.80], ["M9", 312.88, 274.80],
  ["M9", 312.88, 280.80], ["M9", 312.88, 286.80], ["M9", 356.08, 274.80], ["M9", 356.08, 280.80],
  ["M9", 356.08, 286.80], ["M9", 10.48, 318.00], ["M9", 10.48, 324.00], ["M9", 10.48, 330.00],
  ["M9", 53.68, 318.00], ["M9", 53.68, 324.00], ["M9", 53.68, 330.00], ["M9", 96.88, 318.00],
  ["M9", 96.88, 324.00], ["M9", 96.88, 330.00], ["M9", 140.08, 318.00], ["M9", 140.08, 324.00],
  ["M9", 140.08, 330.00], ["M9", 183.28, 318.00], ["M9", 183.28, 324.00], ["M9", 183.28, 330.00],
  ["M9", 226.48, 318.00], ["M9", 226.48, 324.00], ["M9", 226.48, 330.00], ["M9", 269.68, 318.00],
  ["M9", 269.68, 324.00], ["M9", 269.68, 330.00], ["M9", 312.88, 318.00], ["M9", 312.88, 324.00],
  ["M9", 312.88, 330.00], ["M9", 356.08, 318.00], ["M9", 356.08, 324.00], ["M9", 356.08, 330.00],
  ["M9", 10.48, 361.20], ["M9", 10.48, 367.20], ["M9", 10.48, 373.20], ["M9", 53.68, 361.20],
  ["M9", 53.68, 367.20], ["M9", 53.68, 373.20], ["M9", 96.88, 361.20], ["M9", 96.88, 367.20],
  ["M9", 96.88, 373.20], ["M9", 140.08, 361.20], ["M9", 140.08, 367.20], ["M9", 140.08, 373.20],
  ["M9", 183.28, 361.20], ["M9", 183.28, 367.20], ["M9", 183.28, 373.20], ["M9", 226.48, 361.20],
  ["M9", 226.48, 367.20], ["M9", 226.48, 373.20], ["M9", 269.68, 361.20], ["M9", 269.68, 367.20],
  ["M9", 269.68, 373.20], ["M9", 312.88, 361.20], ["M9", 312.88, 367.20], ["M9", 312.88, 373.20],
  ["M9", 356.08, 361.20], ["M9", 356.08, 367.20], ["M9", 356.08, 373.20], ["M9", 10.48, 404.40],
  ["M9", 10.48, 410.40], ["M9", 10.48, 416.40], ["M9", 53.68, 404.40], ["M9", 53.68, 410.40],
  ["M9", 53.68, 416.40], ["M9", 96.88, 404.40], ["M9", 96.88, 410.40], ["M9", 96.88, 416.40],
  ["M9", 140.08, 404.40], ["M9", 140.08, 410.40], ["M9", 140.08, 416.40], ["M9", 183.28, 404.40],
  ["M9", 183.28, 410.40], ["M9", 183.28, 416.40], ["M9", 226.48, 404.40], ["M9", 226.48, 410.40],
  ["M9", 226.48, 416.40], ["M9", 269.68, 404.40], ["M9", 269.68, 410.40], ["M9", 269.68, 416.40],
  ["M9", 312.88, 404.40], ["M9", 312.88, 410.40], ["M9", 312.88, 416.40], ["M9", 356.08, 404.40],
  ["M9", 356.08, 410.40], ["M9", 356.08, 416.40], ["M9", 10.48, 447.60], ["M9", 10.48, 453.60],
  ["M9", 10.48, 459.60], ["M9", 53.68, 447.60], ["M9", 53.68, 453.60], ["M9", 53.68, 459.60],
  ["M9", 96.88, 447.60], ["M9", 96.88, 453.60], ["M9", 96.88, 459.60], ["M9", 140.08, 447.60],
  ["M9", 140.08, 453.60], ["M9", 140.08, 459.60], ["M9", 183.28, 447.60], ["M9", 183.28, 453.60],
  ["M9", 183.28, 459.60], ["M9", 226.48, 447.60], ["M9", 226.48, 453.60], ["M9", 226.48, 459.60],
  ["M9", 269.68, 447.60], ["M9", 269.68, 453.60], ["M9", 269.68, 459.60], ["M9", 312.88, 447.60],
  ["M9", 312.88, 453.60], ["M9", 312.88, 459.60], ["M9", 356.08, 447.60], ["M9", 356.08, 453.60],
  ["M9", 356.08, 459.60], ["M9", 10.48, 490.80], ["M9", 10.48, 496.80], ["M9", 10.48, 502.80],
  ["M9", 53.68, 490.80], ["M9", 53.68, 496.80], ["M9", 53.68, 502.80], ["M9", 96.88, 490.80],
  ["M9", 96.88, 496.80], ["M9", 96.88, 502.80], ["M9", 140.08, 490.80], ["M9", 140.08, 496.80],
  ["M9", 140.08, 502.80], ["M9", 183.28, 490.80], ["M9", 183.28, 496.80], ["M9", 183.28, 502.80],
  ["M9", 226.48, 490.80], ["M9", 226.48, 496.80], ["M9", 226.48, 502.80], ["M9", 269.68, 490.80],
  ["M9", 269.68, 496.80], ["M9", 269.68, 502.80], ["M9", 312.88, 490.80], ["M9", 312.88, 496.80],
  ["M9", 312.88, 502.80], ["M9", 356.08, 490.80], ["M9", 356.08, 496.80], ["M9", 356.08, 502.80],
  ["M9", 10.48, 534.00], ["M9", 10.48, 540.00], ["M9", 10.48, 546.00], ["M9", 53.68, 534.00],
  ["M9", 53.68, 540.00], ["M9", 53.68, 546.00], ["M9", 96.88, 534.00], ["M9", 96.88, 540.00],
  ["M9", 96.88, 546.00], ["M9", 140.08, 534.00], ["M9", 140.08, 540.00], ["M9", 140.08, 546.00],
  ["M9", 183.28, 534.00], ["M9", 183.28, 540.00], ["M9", 183.28, 546.00], ["M9", 226.48, 534.00],
  ["M9", 226.48, 540.00], ["M9", 226.48, 546.00], ["M9", 269.68, 534.00], ["M9", 269.68, 540.00],
  ["M9", 269.68, 546.00], ["M9", 312.88, 534.00], ["M9", 312.88, 540.00], ["M9", 312.88, 546.00],
  ["M9", 356.08, 534.00], ["M9", 356.08, 540.00], ["M9", 356.08, 546.00], ["M9", 10.48, 577.20],
  ["M9", 10.48, 583.20], ["M9", 10.48, 589.20], ["M9", 53.68, 577.20], ["M9", 53.68, 583.20],
  ["M9", 53.68, 589.20], ["M9", 96.88, 577.20], ["M9", 96.88, 583.20], ["M9", 96.88, 589.20],
  ["M9", 140.08, 577.20], ["M9", 140.08, 583.20], ["M9", 140.08, 589.20], ["M9", 183.28, 577.20],
  ["M9", 183.28, 583.20], ["M9", 183.28, 589.20], ["M9", 226.48, 577.20], ["M9", 226.48, 583.20],
  ["M9", 226.48, 589.20], ["M9", 269.68, 577.20], ["M9", 269.68, 583.20], ["M9", 269.68, 589.20],
  ["M9", 312.88, 577.20], ["M9", 312.88, 583.20], ["M9", 312.88, 589.20], ["M9", 356.08, 577.20],
  ["M9", 356.08, 583.20], ["M9", 356.08, 589.20], ["M9", 10.48, 620.40], ["M9", 10.48, 626.40],
  ["M9", 10.48, 632.40], ["M9", 53.68, 620.40], ["M9", 53.68, 626.40], ["M9", 53.68, 632.40],
  ["M9", 96.88, 620.40], ["M9", 96.88, 626.40], ["M9", 96.88, 632.40], ["M9", 140.08, 620.40],
  ["M9", 140.08, 626.40], ["M9", 140.08, 632.40], ["M9", 183.28, 620.40], ["M9", 183.28, 626.40],
  ["M9", 183.28, 632.40], ["M9", 226.48, 620.40], ["M9", 226.48, 626.40], ["M9", 226.48, 632.40],
  ["M9", 269.68, 620.40], ["M9", 269.68, 626.40], ["M9", 269.68, 632.40], ["M9", 312.88, 620.40],
  ["M9", 312.88, 626.40], ["M9", 312.88, 632.40], ["M9", 356.08, 620.40], ["M9", 356.08, 626.40],
  ["M9", 356.08, 632.40], ["M9", 10.48, 663.60], ["M9", 10.48, 669.60], ["M9", 10.48, 675.60],
  ["M9", 53.68, 663.60], ["M9", 53.68, 669.60], ["M9", 53.68, 675.60], ["M9", 96.88, 663.60],
  ["M9", 96.88, 669.60], ["M9", 96.88, 675.60], ["M9", 140.08, 663.60], ["M9", 140.08, 669.60],
  ["M9", 140.08, 675.60], ["M9", 183.28, 663.60], ["M9", 183.28, 669.60], ["M9", 183.28, 675.60],
  ["M9", 226.48, 663.60], ["M9", 226.48, 669.60], ["M9", 226.48, 675.60], ["M9", 269.68, 663.60],
  ["M9", 269.68, 669.60], ["M9", 269.68, 675.60], ["M9", 312.88, 663.60], ["M9", 312.88, 669.60],
  ["M9", 312.88, 675.60], ["M9", 356.08, 663.60], ["M9", 356.08, 669.60], ["M9", 356.08, 675.60],
  ["M9", 10.48, 706.80], ["M9", 10.48, 712.80], ["M9", 10.48, 718.80], ["M9", 53.68, 706.80],
  ["M9", 53.68, 712.80], ["M9", 53.68, 718.80], ["M9", 96.88, 706.80], ["M9", 96.88, 712.80],
  ["M9", 96.88, 718.80], ["M9", 140.08, 706.80], ["M9", 140.08, 712.80], ["M9", 140.08, 718.80],
  ["M9", 183.28, 706.80], ["M9", 183.28, 712.80], ["M9", 183.28, 718.80], ["M9", 226.48, 706.80],
  ["M9", 226.48, 712.80], ["M9", 226.48, 718.80], ["M9", 269.68, 706.80], ["M9", 269.68, 712.80],
  ["M9", 269.68, 718.80], ["M9", 312.88, 706.80], ["M9", 312.88, 712.80], ["M9", 312.88, 718.80],
  ["M9", 356.08, 706.80], ["M9", 356.08, 712.80], ["M9", 356.08, 718.80], ["M9", 10.48, 750.00],
  ["M9", 10.48, 756.00], ["M9", 10.48, 762.00], ["M9", 53.68, 750.00], ["M9", 53.68, 756.00],
  ["M9", 53.68, 762.00], ["M9", 96.88, 750.00], ["M9", 96.88, 756.00], ["M9", 96.88, 762.00],
  ["M9", 140.08, 750.00], ["M9", 140.08, 756.00], ["M9", 140.08, 762.00], ["M9", 183.28, 750.00],
  ["M9", 183.28, 756.00], ["M9", 183.28, 762.00], ["M9", 226.48, 750.00], ["M9", 226.48, 756.00],
  ["M9", 226.48, 762.00], ["M9", 269.68, 750.00], ["M9", 269.68, 756.00], ["M9", 269.68, 762.00],
  ["M9", 312.88, 750.00], ["M9", 312.88, 756.00], ["M9", 312.88, 762.00], ["M9", 356.08, 750.00],
  ["M9", 356.08, 756.00], ["M9", 356.08, 762.00],
]
sources.VSS = [
  ["M9", 5.08, 37.20], ["M9", 5.08, 43.20], ["M9", 5.08, 49.20], ["M9", 48.28, 37.20],
  ["M9", 48.28, 43.20], ["M9", 48.28, 49.20], ["M9", 91.48, 37.20], ["M9", 91.48, 43.20],
  ["M9", 91.48, 49.20], ["M9", 134.68, 37.20], ["M9", 134.68, 43.20], ["M9", 134.68, 49.20],
  ["M9", 177.88, 37.20], ["M9", 177.88, 43.20], ["M9", 177.88, 49.20], ["M9", 221.08, 37.20],
  ["M9", 221.08, 43.20], ["M9", 221.08, 49.20], ["M9", 264.28, 37.20], ["M9", 264.28, 43.20],
  ["M9", 264.28, 49.20], ["M9", 307.48, 37.20], ["M9", 307.48, 43.20], ["M9", 307.48, 49.20],
  ["M9", 350.68, 37.20], ["M9", 350.68, 43.20], ["M9", 350.68, 49.20], ["M9", 5.08, 80.40],
  ["M9", 5.08, 86.40], ["M9", 5.08, 92.40], ["M9", 48.28, 80.40], ["M9", 48.28, 86.40],
  ["M9", 48.28, 92.40], ["M9", 91.48, 80.40], ["M9", 91.48, 86.40], ["M9", 91.48, 92.40],
  ["M9", 134.68, 80.40], ["M9", 134.68, 86.40], ["M9", 134.68, 92.40], ["M9", 177.88, 80.40],
  ["M9", 177.88, 86.40], ["M9", 177.88, 92.40], ["M9", 221.08, 80.40], ["M9", 221.08, 86.40],
  ["M9", 221.08, 92.40], ["M9", 264.28, 80.40], ["M9", 264.28, 86.40], ["M9", 264.28, 92.40],
  ["M9", 307.48, 80.40], ["M9", 307.48, 86.40], ["M9", 307.48, 92.40], ["M9", 350.68, 80.40],
  ["M9", 350.68, 86.40], ["M9", 350.68, 92.40], ["M9", 5.08, 123.60], ["M9", 5.08, 129.60],
  ["M9", 5.08, 135.60], ["M9", 48.28, 123.60], ["M9", 48.28, 129.60], ["M9", 48.28, 135.60],
  ["M9", 91.48, 123.60], ["M9", 91.48, 129.60], ["M9", 91.48, 135.60], ["M9", 134.68, 123.60],
  ["M9", 134.68, 129.60], ["M9", 134.68, 135.60], ["M9", 177.88, 123.60], ["M9", 177.88, 129.60],
  ["M9", 177.88, 135.60], ["M9", 221.08, 123.60], ["M9", 221.08, 129.60], ["M9", 221.08, 135.60],
  ["M9", 264.28, 123.60], ["M9", 264.28, 129.60], ["M9", 264.28, 135.60], ["M9", 307.48, 123.60],
  ["M9", 307.48, 129.60], ["M9", 307.48, 135.60], ["M9", 350.68, 123.60], ["M9", 350.68, 129.60],
  ["M9", 350.68, 135.60], ["M9", 5.08, 166.80], ["M9", 5.08, 172.80], ["M9", 5.08, 178.80],
  ["M9", 48.28, 166.80], ["M9", 48.28, 172.80], ["M9", 48.28, 178.80], ["M9", 91.48, 166.80],
  ["M9", 91.48, 172.80], ["M9", 91.48, 178.80], ["M9", 134.68, 166.80], ["M9", 134.68, 172.80],
  ["M9", 134.68, 178.80], ["M9", 177.88, 166.80], ["M9", 177.88, 172.80], ["M9", 177.88, 178.80],
  ["M9", 221.08, 166.80], ["M9", 221.08, 172.80], ["M9", 221.08, 178.80], ["M9", 264.28, 166.80],
  ["M9", 264.28, 172.80], ["M9", 264.28, 178.80], ["M9", 307.48, 166.80], ["M9", 307.48, 172.80],
  ["M9", 307.48, 178.80], ["M9", 350.68, 166.80], ["M9", 350.68, 172.80], ["M9", 350.68, 178.80],
  ["M9", 5.08, 210.00], ["M9", 5.08, 216.00], ["M9", 5.08, 222.00], ["M9", 48.28, 210.00],
  ["M9", 48.28, 216.00], ["M9", 48.28, 222.00], ["M9", 91.48, 210.00], ["M9", 91.48, 216.00],
  ["M9", 91.48, 222.00], ["M9", 134.68, 210.00], ["M9", 134.68, 216.00], ["M9", 134.68, 222.00],
  ["M9", 177.88, 210.00], ["M9", 177.88, 216.00], ["M9", 177.88, 222.00], ["M9", 221.08, 210.00],
  ["M9", 221.08, 216.00], ["M9", 221.08, 222.00], ["M9", 264.28, 210.00], ["M9", 264.28, 216.00],
  ["M9", 264.28, 222.00], ["M9", 307.48, 210.00], ["M9", 307.48, 216.00], ["M9", 307.48, 222.00],
  ["M9", 350.68, 210.00], ["M9", 350.68, 216.00], ["M9", 350.68, 222.00], ["M9", 5.08, 253.20],
  ["M9", 5.08, 259.20], ["M9", 5.08, 265.20], ["M9", 48.28, 253.20], ["M9", 48.28, 259.20],
  ["M9", 48.28, 265.20], ["M9", 91.48, 253.20], ["M9", 91.48, 259.20], ["M9", 91.48, 265.20],
  ["M9", 134.68, 253.20], ["M9", 134.68, 259.20], ["M9", 134.68, 265.20], ["M9", 177.88, 253.20],
  ["M9", 177.88, 259.20], ["M9", 177.88, 265.20], ["M9", 221.08, 253.20], ["M9", 221.08, 259.20],
  ["M9", 221.08, 265.20], ["M9", 264.28, 253.20], ["M9", 264.28, 259.20], ["M9", 264.28, 265.20],
  ["M9", 307.48, 253.20], ["M9", 307.48, 259.20], ["M9", 307.48, 265.20], ["M9", 350.68, 253.20],
  ["M9", 350.68, 259.20], ["M9", 350.68, 265.20], ["M9", 5.08, 296.40], ["M9", 5.08, 302.40],
  ["M9", 5.08, 308.40], ["M9", 48.28, 296.40], ["M9", 48.28, 302.40], ["M9", 48.28, 308.40],
  ["M9", 91.48, 296.40], ["M9", 91.48, 302.40], ["M9", 91.48, 308.40], ["M9", 134.68, 296.40],
  ["M9", 134.68, 302.40], ["M9", 134.68, 308.40], ["M9", 177.88, 296.40], ["M9", 177.88, 302.40],
  ["M9", 177.88, 308.40], ["M9", 221.08, 296.40], ["M9", 221.08, 302.40], ["M9", 221.08, 308.40],
  ["M9", 264.28, 296.40], ["M9", 264.28, 302.40], ["M9", 264.28, 308.40], ["M9", 307.48, 296.40],
  ["M9", 307.48, 302.40], ["M9", 307.48, 308.40], ["M9", 350.68, 296.40], ["M9", 350.68, 302.40],
  ["M9", 350.68, 308.40], ["M9", 5.08, 339.60], ["M9", 5.08, 345.60], ["M9", 5.08, 351.60],
  ["M9", 48.28, 339.60], ["M9", 48.28, 345.60], ["M9", 48.28, 351.60], ["M9", 91.48, 339.60],
  ["M9", 91.48, 345.60], ["M9", 91.48, 351.60], ["M9", 134.68, 339.60], ["M9", 134.68, 345.60],
  ["M9", 134.68, 351.60], ["M9", 177.88, 339.60], ["M9", 177.88, 345.60], ["M9", 177.88, 351.60],
  ["M9", 221.08, 339.60], ["M9", 221.08, 345.60], ["M9", 221.08, 351.60], ["M9", 264.28, 339.60],
  ["M9", 264.28, 345.60], ["M9", 264.28, 351.60], ["M9", 307.48, 339.60], ["M9", 307.48, 345.60],
  ["M9", 307.48, 351.60], ["M9", 350.68, 339.60], ["M9", 350.68, 345.60], ["M9", 350.68, 351.60],
  ["M9", 5.08, 382.80], ["M9", 5.08, 388.80], ["M9", 5.08, 394.80], ["M9", 48.28, 382.80],
  ["M9", 48.28, 388.80], ["M9", 48.28, 394.80], ["M9", 91.48, 382.80], ["M9", 91.48, 388.80],
  ["M9", 91.48, 394.80], ["M9", 134.68, 382.80], ["M9", 134.68, 388.80], ["M9", 134.68, 394.80],
  ["M9", 177.88, 382.80], ["M9", 177.88, 388.80], ["M9", 177.88, 394.80], ["M9", 221.08, 382.80],
  ["M9", 221.08, 388.80], ["M9", 221.08, 394.80], ["M9", 264.28, 382.80], ["M9", 264.28, 388.80],
  ["M9", 264.28, 394.80], ["M9", 307.48, 382.80], ["M9", 307.48, 388.80], ["M9", 307.48, 394.80],
  ["M9", 350.68, 382.80], ["M9", 350.68, 388.80], ["M9", 350.68, 394.80], ["M9", 5.08, 426.00],
  ["M9", 5.08, 432.00], ["M9", 5.08, 438.00], ["M9", 48.28, 426.00], ["M9", 48.28, 432.00],
  ["M9", 48.28, 438.00], ["M9", 91.48, 426.00], ["M9", 91.48, 432.00], ["M9", 91.48, 438.00],
  ["M9", 134.68, 426.00], ["M9", 134.68, 432.00], ["M9", 134.68, 438.00], ["M9", 177.88, 426.00],
  ["M9", 177.88, 432.00], ["M9", 177.88, 438.00], ["M9", 221.08, 426.00], ["M9", 221.08, 432.00],
  ["M9", 221.08, 438.00], ["M9", 264.28, 426.00], ["M9", 264.28, 432.00], ["M9", 264.28, 438.00],
  ["M9", 307.48, 426.00], ["M9", 307.48, 432.00], ["M9", 307.48, 438.00], ["M9", 350.68, 426.00],
  ["M9", 350.68, 432.00], ["M9", 350.68, 438.00], ["M9", 5.08, 469.20], ["M9", 5.08, 475.20],
  ["M9", 5.08, 481.20], ["M9", 48.28, 469.20], ["M9", 48.28, 475.20], ["M9", 48.28, 481.20],
  ["M9", 91.48, 469.20], ["M9", 91.48, 475.20], ["M9", 91.48, 481.20], ["M9", 134.68, 469.20],
  ["M9", 134.68, 475.20], ["M9", 134.68, 481.20], ["M9", 177.88, 469.20], ["M9", 177.88, 475.20],
  ["M9", 177.88, 481.20], ["M9", 221.08, 469.20], ["M9", 221.08, 475.20], ["M9", 221.08, 481.20],
  ["M9", 264.28, 469.20], ["M9", 264.28, 475.20], ["M9", 264.28, 481.20], ["M9", 307.48, 469.20],
  ["M9", 307.48, 475.20], ["M9", 307.48, 481.20], ["M9", 350.68, 469.20], ["M9", 350.68, 475.20],
  ["M9", 350.68, 481.20], ["M9", 5.08, 512.40], ["M9", 5.08, 518.40], ["M9", 5.08, 524.40],
  ["M9", 48.28, 512.40], ["M9", 48.28, 518.40], ["M9", 48.28, 524.40], ["M9", 91.48, 512.40],
  ["M9", 91.48, 518.40], ["M9", 91.48, 524.40], ["M9", 134.68, 512.40], ["M9", 134.68, 518.40],
  ["M9", 134.68, 524.40], ["M9", 177.88, 512.40], ["M9", 177.88, 518.40], ["M9", 177.88, 524.40],
  ["M9", 221.08, 512.40], ["M9", 221.08, 518.40], ["M9", 221.08, 524.40], ["M9", 264.28, 512.40],
  ["M9", 264.28, 518.40], ["M9", 264.28, 524.40], ["M9", 307.48, 512.40], ["M9", 307.48, 518.40],
  ["M9", 307.48, 524.40], ["M9", 350.68, 512.40], ["M9", 350.68, 518.40], ["M9", 350.68, 524.40],
  ["M9", 5.08, 555.60], ["M9", 5.08, 561.60], ["M9", 5.08, 567.60], ["M9", 48.28, 555.60],
  ["M9", 48.28, 561.60], ["M9", 48.28, 567.60], ["M9", 91.48, 555.60], ["M9", 91.48, 561.60],
  ["M9", 91.48, 567.60], ["M9", 134.68, 555.60], ["M9", 134.68, 561.60], ["M9", 134.68, 567.60],
  ["M9", 177.88, 555.60], ["M9", 177.88, 561.60], ["M9", 177.88, 567.60], ["M9", 221.08, 555.60],
  ["M9", 221.08, 561.60], ["M9", 221.08, 567.60], ["M9", 264.28, 555.60], ["M9", 264.28, 561.60],
  ["M9", 264.28, 567.60], ["M9", 307.48, 555.60], ["M9", 307.48, 561.60], ["M9", 307.48, 567.60],
  ["M9", 350.68, 555.60], ["M9", 350.68, 561.60], ["M9", 350.68, 567.60], ["M9", 5.08, 598.80],
  ["M9", 5.08, 604.80], ["M9", 5.08, 610.80], ["M9", 48.28, 598.80], ["M9", 48.28, 604.80],
  ["M9", 48.28, 610.80], ["M9", 91.48, 598.80], ["M9", 91.48, 604.80], ["M9", 91.48, 610.80],
  ["M9", 134.68, 598.80], ["M9", 134.68, 604.80], ["M9", 134.68, 610.80], ["M9", 177.88, 598.80],
  ["M9", 177.88, 604.80], ["M9", 177.88, 610.80], ["M9", 221.08, 598.80], ["M9", 221.08, 604.80],
  ["M9", 221.08, 610.80], ["M9", 264.28, 598.80], ["M9", 264.28, 604.80], ["M9", 264.28, 610.80],
  ["M9", 307.48, 598.80], ["M9", 307.48, 604.80], ["M9", 307.48, 610.80], ["M9", 350.68, 598.80],
  ["M9", 350.68, 604.80], ["M9", 350.68, 610.80], ["M9", 5.08, 642.00], ["M9", 5.08, 648.00],
  ["M9", 5.08, 654.00], ["M9", 48.28, 642.00], ["M9", 48.28, 648.00], ["M9", 48.28, 654.00],
  ["M9", 91.48, 642.00], ["M9", 91.48, 648.00], ["M9", 91.48, 654.00], ["M9", 134.68, 642.00],
  ["M9", 134.68, 648.00], ["M9", 134.68, 654.00], ["M9", 177.88, 642.00], ["M9", 177.88, 648.00],
  ["M9", 177.88, 654.00], ["M9", 221.08, 642.00], ["M9", 221.08, 648.00], ["M9", 221.08, 654.00],
  ["M9", 264.28, 642.00], ["M9", 264.28, 648.00], ["M9", 264.28, 654.00], ["M9", 307.48, 642.00],
  ["M9", 307.48, 648.00], ["M9", 307.48, 654.00], ["M9", 350.68, 642.00], ["M9", 350.68, 648.00],
  ["M9", 350.68, 654.00], ["M9", 5.08, 685.20], ["M9", 5.08, 691.20], ["M9", 5.08, 697.20],
  ["M9", 48.28, 685.20], ["M9", 48.28, 691.20], ["M9", 48.28, 697.20], ["M9", 91.48, 685.20],
  ["M9", 91.48, 691.20], ["M9", 91.48, 697.20], ["M9", 134.68, 685.20], ["M9", 134.68, 691.20],
  ["M9", 134.68, 697.20], ["M9", 177.88, 685.20], ["M9", 177.88, 691.20], ["M9", 177.88, 697.20],
  ["M9", 221.08, 685.20], ["M9", 221.08, 691.20], ["M9", 221.08, 697.20], ["M9", 264.28, 685.20],
  ["M9", 264.28, 691.20], ["M9", 264.28, 697.20], ["M9", 307.48, 685.20], ["M9", 307.48, 691.20],
  ["M9", 307.48, 697.20], ["M9", 350.68, 685.20], ["M9", 350.68, 691.20], ["M9", 350.68, 697.20],
  ["M9", 5.08, 728.40], ["M9", 5.08, 734.40], ["M9", 5.08, 740.40], ["M9", 48.28, 728.40],
  ["M9", 48.28, 734.40], ["M9", 48.28, 740.40], ["M9", 91.48, 728.40], ["M9", 91.48, 734.40],
  ["M9", 91.48, 740.40], ["M9", 134.68, 728.40], ["M9", 134.68, 734.40], ["M9", 134.68, 740.40],
  ["M9", 177.88, 728.40], ["M9", 177.88, 734.40], ["M9", 177.88, 740.40], ["M9", 221.08, 728.40],
  ["M9", 221.08, 734.40], ["M9", 221.08, 740.40], ["M9", 264.28, 728.40], ["M9", 264.28, 734.40],
  ["M9", 264.28, 740.40], ["M9", 307.48, 728.40], ["M9", 307.48, 734.40], ["M9", 307.48, 740.40],
  ["M9", 350.68, 728.40], ["M9", 350.68, 734.40], ["M9", 350.68, 740.40], ["M9", 5.08, 771.60],
  ["M9", 5.08, 777.60], ["M9", 5.08, 783.60], ["M9", 48.28, 771.60], ["M9", 48.28, 777.60],
  ["M9", 48.28, 783.60], ["M9", 91.48, 771.60], ["M9", 91.48, 777.60], ["M9", 91.48, 783.60],
  ["M9", 134.68, 771.60], ["M9", 134.68, 777.60], ["M9", 134.68, 783.60], ["M9", 177.88, 771.60],
  ["M9", 177.88, 777.60], ["M9", 177.88, 783.60], ["M9", 221.08, 771.60], ["M9", 221.08, 777.60],
  ["M9", 221.08, 783.60], ["M9", 264.28, 771.60], ["M9", 264.28, 777.60], ["M9", 264.28, 783.60],
  ["M9", 307.48, 771.60], ["M9", 307.48, 777.60], ["M9", 307.48, 783.60], ["M9", 350.68, 771.60],
  ["M9", 350.68, 777.60], ["M9", 350.68, 783.60],
]
