# Bonaire-SRE

Bonaire-SRE is the page-shadow redirection engine of a CXL persistent-memory
expansion controller. The first store to a 4 KB page in a persistence epoch
takes a shadow slot for that page and sets the bit of the stored line. Reads of
set lines are steered to the shadow page, and a commit folds every shadow page
back into the media. It is built in ASAP7 at 1.4 GHz as one hardened partition
(`bonaire_slice`, one per DDR5 subchannel) placed eight times, mirrored in two
columns around a spine (`bonaire_top`), with 64 SRAMs of 256 x 128 bits.

<img src="runs/top_routed.png" width="320" alt="Routed top level: two columns of four slices around the spine">

The releases are listed in the table below, each with its run record. Work
after release 1.3 adds spare cells to the base layers of both levels
(Bonaire-SRE specification, section 14), and makes the AXI4-Lite slave take
the core reset through a synchronizer of its own (`runs/axil_reset_1.4.rst`),
which now stands in a wrapper, and holds budget version 2 at every slice port
again (`runs/budget_window_1.4.rst`). It is not yet released.

| Release | Commit | What changed | Run record |
|---|---|---|---|
| 1.0 | `f3cbc12` | first signed-off slice and top on budget version 2 | `runs/release_1.0.rst` |
| 1.1 | `028c1dc` | top rebuilt, budget version 2 held at every slice port | `runs/release_1.1.rst` |
| 1.2 | `498c928` | engineering change 1, a software commit through the AXI4-Lite registers, as a functional ECO of the routed top | `runs/release_1.2.rst`, `runs/eco_1.rst` |
| 1.3 | `b8966d3` | slice clock gating (66.98 to 49.35 mW a slice at TT), top rebuilt on it, engineering change 1 applied again without moving a cell | `runs/release_1.3.rst` |

## Targets and results

Where the last column names run s3 (the layouts with spare cells after release 1.3), run r1 (the top rebuilt with the reset fix, `runs/axil_reset_1.4.rst`) or run w5 (the top rebuilt with the synchronizer wrapper and the budget room, `runs/budget_window_1.4.rst`), the figure is from that run. The other figures come from the release run of release 1.3 (`runs/release_1.3.rst`):
the whole sign-off of the clock-gated slice and of the ECO top with the
release bars, and the project's own scripts on those layouts, unless the
last column names another run. The release run's figures equal those of the
recorded runs g1 and g5 (`runs/signoff.csv`). Every slack that crosses an
SRAM, and every power and drop figure, rests on the macro's typical-only
views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 714 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +12.0 ps, hold +13.8 ps, gating checks included, SIGNOFF PASS (+7.8 and +9.2 in release 1.3) | whole sign-off of runs s3, r1 and w5, recorded |
| Core clock, top | same | setup +2.8 ps, hold +7.4 ps, SIGNOFF PASS (ECO top; +1.1 and +12.7 on run r1, +17.5 and +6.3 in release 1.3) | whole sign-off of run w5, recorded |
| Flat timing, eight contexts | clean | 16 of 16 items in each mode, SS and FF | `make flat-timing-eco`, run w5 |
| Budget version 2 at every slice port | held | 72 of 72 limits, at least 4.6 ps left (`media_credit` minimum at `u_slice1`); 71 of 72 on run r1 | `make budget-check-eco`, run w5 |
| ECO size | targets derived from the change list | 142 cells added, 20 removed, 2 resized, 0 moved, 381 nets rerouted, within 146, 20, 24, 0, 429 | `frozen` check of the ECO's sign-off, run w5 |
| Cells, whole design | about 315,000 | 272,972 logic cells, all levels (8 x 32,516 + 12,844); 319,367 before clock gating | release 1.3 run |
| Ways per slice | 4 to 12, planned 8 | 8, nearest to 315,000 cells | first synthesis, `runs/trial_synthesis.rst` |
| SRAMs | 64 | 64 (8 per slice) | release 1.3 run |
| Read rate, one slice | 100% | 100% (slice and top benches) | release 1.3 run |
| Store rate, new line bit | 50% | 50% (slice and top benches) | release 1.3 run |
| Slice port to media port | 7 cycles at most | 6 cycles | slice bench, run `workload`, release 1.3 run |
| Partition starting utilization | 63% | 62.8% at RTL freeze; 60.8% with clock gating in the frozen outline, waived | `scripts/check_utilization.py`, release 1.3 run |
| Partition outline | about 1.2:1, fixed at RTL freeze; die area at most 28,250 um2 | 156.816 x 180.090 um (1.15:1), 28,241 um2, frozen | `[frozen]` check of the slice, release 1.3 run |
| Channels between partitions | 12 um at most | 11.86 to 11.91 um | `scripts/check_utilization.py`, release 1.3 run |
| Die | | 383.7 x 790.6 um (303,314 um2) | release 1.3 run |
| Insertion delay, both levels | 650 ps at most | registers 520.4 to 579.6 ps after `clk` at SS (569.0 to 614.6 in release 1.3) | `scripts/clock_report.py` (48 items) on the ECO top, run w5 |
| Skew, both levels | 120 ps at most | 59.3 ps at SS, 47.0 ps at FF | same |
| Slice clock pins | within 15 ps of each other | 338.2 to 345.2 ps at SS, 7.0 ps apart | same |
| Slice port registers | within 15 ps of the mean | 9.6 ps (SS) | slice layout flow's clock report, release 1.3 run |
| Static IR drop | 1% slice, 2% top | slice 0.28%, top 1.31% (worst rails), judged with each SRAM at 3.04 mW or more | whole sign-off of run m1 |
| Power at TT, workload activity | slice at most 60.3 mW | slice 45.94 mW in sign-off, 6.4 mW of it added to the SRAMs for the drop (49.35 in release 1.3, 66.98 in release 1.2), 47.90 mW by the power script; ECO top 380.46 mW in sign-off (407.8 in release 1.3), 160.19 mW by the power script | whole sign-off and own checks of run m1 |
| Power at TT, idle activity | slice at most half of release 1.2's | slice 11.21 mW against 66.93 mW over the bench's idle stretch of 1,200 cycles (run s3, `make power-check`); in release 1.3 21.14 mW from the cycles the bench counted as idle; the top is not measured idle, estimated at 169 to 182 mW (535 to 549 in release 1.2) from its parts (`runs/clock_gating.rst`, section 6) | `make power-check`, release 1.3 run |
| SRAM power | 3 mW assumed | 2.24 to 2.55 mW each behind the gates, 0.8 mW added for the drop, so 3.04 to 3.35 mW counted | `scripts/sram_power.py`, run m1 |
| SLVT share | 35% per level | slice 10.5% (placed, release 1.3 run), top 9.2% (routed ECO top, run w5) | `scripts/check_slvt_share.py` |
| Pass-through registers | exactly one per partition | one on each of 1,728 bits | `scripts/check_pass_through.py`, release 1.3 run |
| Scan chains | 16 per partition, 4 at the top, shift at 100 MHz | 16 slice chains (10,236 flops) and top chains 16 to 19 (4,399 flops) shift a pattern end to end | `scripts/scan_shift.py`, release 1.3 run |
| Spare cells | clusters within reach of the logic, for a metal-only change | 8 clusters in the slice and 26 in the top, every register within 40 um of one and 77 um of a second, 480 cells a slice and 1,560 in the top, apart from the logic's cells | `scripts/check_spares.py`, run w5 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20; ECO top 29 of 30 (one more was equivalent) and 20 of 20, survivor in `runs/mutants_1.4.rst` | whole sign-off of run w5 |
| Coverage | 90% of lines and branches | slice 99.7% and 99.1%, ECO top 99.8% and 99.4% | whole sign-off of run w5 |
| Router and deck violations | none | 0 and 0 at both levels | release 1.3 run |
| CI wall time | 30 minutes aimed at | 1,280 s, `.ci/run` on a fresh clone of `acfa6da` with an empty home folder | `runs/README.rst`, section 2 |

## Status

RTL freeze is declared at commit `8dd158f`. The frozen RTL was changed three
times since: for release 1.3, with the power report of release 1.2's slice as
the reason (clock gating), after it in the top alone, where a reset's
asynchronous assertion reached registers that it does not reset (the
AXI4-Lite slave and the request skid buffers), and in the slave alone, whose
synchronizer the requirements put behind a wrapper (`sync_level`, same
behaviour). The partition outline stays frozen (`SLICE_OUTLINE` in
`flow/slice/config.mk`), and the slice's sign-off checks its ports, pins, pin
order and outline against release 1.2's floorplan (`[frozen]`, start built by
`make -f flow/slice.mk frozen-start-slice`).

Closed after release 1.3, not yet released:

* Spare cells in the base layers of both levels, placed by query to a reach
  of 40 um from every register (8 clusters in the slice, 26 in the top on run
  w5, 52 cells each), held by the spare check (`scripts/check_spares.py`) in CI and
  in `make signoff`; the plan and its review are in the specification,
  section 14, and the design review, S1 to S13 (`runs/spares_1.4.rst`).
* The slice and the ECO top with spares signed off on runs s3, r1, w5 and m1
  (SIGNOFF PASS at both levels, recorded in `runs/signoff.csv`). The own
  scripts of run m1 pass but for the slice's scan shift, which timed out
  there while another build shared its cores and passed 16 of 16 when made
  again (`runs/sram_power_1.4.rst`, section 3).
* The whole ECO top's idle power measured at TT by one netlist simulation
  of the top (`make power-top`): 101.47 mW on run s3, 101.81 mW on run r1
  and 101.77 mW on run w5, against release 1.3's estimate of 169 to 182 mW
  (`runs/clock_gating.rst`, section 7).
* Mutants 3 and 105 of the ECO top are caught by the benches' SRAM clock
  check (29 of 30 and 20 of 20, `runs/mutants_1.4.rst`).
* Both benches end their workload run with a checked idle stretch of 1,200
  cycles (specification, section 13.6), and the slice's idle power is
  measured over it: 11.21 mW at TT by the power script (21.14 mW over 59
  idle cycles in release 1.3).
* The budget calibration is made by `make budget-calibration-top`, and the
  per-miss amounts are removed (`runs/budget_calibration_1.4.rst`).
* The AXI4-Lite slave sees the core reset through a two-flop synchronizer on
  `csr_clk` (the `sync_level` wrapper), and no register of either level takes
  a reset's asynchronous assertion unless that reset resets it on its own
  clock. Outside the synchronizer wrappers no register takes another clock's
  reset or a register of an unrelated clock (`make reset-reach`, in CI). The
  race bench `make race-check` sweeps the assertion over 34 `csr_clk`
  edges and catches the old slave's hang and lost writes
  (`make race-check-mutant`); the interface, sections 7.1 and 10, gives the
  timing of the readies and responses. The top's layout flow now times and
  repairs the scan links into the slices. Run r1 rebuilt the top and the ECO
  top on it (`runs/axil_reset_1.4.rst`).
* The router check (`scripts/check_route.py`) holds each open item of
  `signoff/own_pending` to its listed figure and endpoint, with a key for
  each top.
* The AXI4-Lite slave's synchronizer stands in a wrapper of its own
  (`sync_level`), and `make reset-reach` fails on a register outside the
  synchronizer wrappers that takes another clock's reset or a register of an
  unrelated clock.
* The budget check holds all 72 limits of budget version 2 on the ECO top of
  run w5, with at least 4.6 ps left (`runs/budget_window_1.4.rst`). The
  layout flow's budget views leave every port room between its setup and
  hold (`scripts/budget_window.py`, which fails a port without room), the
  top's register trees are balanced to the slices' registers at SS and at
  FF, and `make eco` ends with a closing round on sign-off's own parasitics
  (`flow/eco/close.tcl`).
* The interface states a least `rst_n` width of 8 cycles, the commands that
  may follow a core reset's assertion, the `SHADOW_BASE` rule, the
  `commit_req` ignored right after a reset, and the register rules it left
  unsaid; the specification states the SRAM power basis once (section 8.5).
* Sign-off adds 0.8 mW to each SRAM for the static drop (0.1 mW before), so
  that each SRAM, at 2.24 to 2.55 mW behind its clock gate, counts at 3.04 mW
  or more. On run m1 the SRAM power check passes 8 of 8, and the drop of both
  levels, judged on that power, is within its limits (`runs/sram_power_1.4.rst`).

Open:

* The budget calibration (`flow/top/budget_calibration.tsv`) is still that
  of commit `8dd0a92`. A second calibration did not converge (run c2),
  because a port's gap is taken from its worst flat path, which for
  `sreq_credit` is not the modelled arc. The room check takes its spread and
  hold gaps from run r1's layouts.
* Release 1.4 is not made: no release run, hand-off or release record.
* A plain `make signoff` on a fresh clone of `e9200c2` gave SIGNOFF PASS at
  both levels and passed every own check of the slice; its
  ECO top's own checks had not finished when it was recorded, so its exit
  status is not shown (`runs/sram_power_1.4.rst`, section 4).
* No trial metal-only change has been made, so the routing reach of the spare
  outputs is not shown (design review S10); the top's port strips, the
  `csr_clk` domain and a list of used spares for the spare check are not
  served (S4, S7, S8).
* The ECO top's mutant 0 survives, with its miter proof
  (`runs/mutants_1.4.rst`).
* The ECO's netlist change is derived by simulation; the sign-off
  equivalence check proves the result.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the benches, mutants and coverage through the sign-off command, the
reference model's tests and its replay of every bench trace, the flow of both
levels at full size to GDS, the check of router violations and final slack
(with the open items of `signoff/own_pending`),
the floorplan and own checks, the early sign-off, the
equivalence checks, the four-state reset check, the reset-reach check of
both levels' RTL (`make reset-reach`) and the core reset race check of the
AXI4-Lite slave (`make race-check`, with the slave of `093d7a5` as the mutant
it must catch), and for the ECO its stage
through routing and its closing round on the parasitics of the sign-off
command's `parasitics` check, with the router and slack check, the spare-cell check, its
bench, trace check, equivalence, four-state and reset-reach checks. The spare-cell check
(`scripts/check_spares.py`) holds each level's routed spares to the mix of
`flow/spares.tsv`, tied, open and off the scan chains, and in the places that
detailed placement gave them (for the ECO top, the places of the routed top). `make signoff` rebuilds every level from a
clean checkout to GDS, the ECO included, runs the equivalence and four-state
checks, the whole sign-off command on the slice and then the top after the
ECO, and the own checks (`SIGNOFF_FLAGS=--release` adds the release bars; a
new level's row of `runs/signoff.csv` must first be written by a run with
`--record`, which cannot be combined with `--release`). Within each recipe
of own checks every check runs even after one before it failed, and
`make signoff` exits with an error if any level or check failed. `make handoff`
collects the hand-off views of a built tree with their manifest. `make model` runs the Murphi models of the protocol
and of the slice pipeline (outside CI, about four minutes).

`make power-slice` (outside CI, about three minutes) simulates the slice
bench's workload run on the routed slice netlist and gives the power at TT by
part (SRAMs, flops, clock gates, clock tree, hold buffers, other logic) under
two activities of that run: the workload after the reset and the SRAM clear,
and the cycles in which the bench counts the slice as idle. `POWER_NETLIST`,
`POWER_SPEF` and `POWER_OUT` choose another build. The table is written to
`build/power/summary.txt`.

Required tools: the installed `signoff` command (sign-off of every level; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and KLayout, Yosys with `read_slang` (the reset-reach check
and the miter proof), Verilator, Python 3 with pytest, and rumur for
`make model`. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the file lists |
| `tb/` | Slice and top testbenches, four-state reset benches, the SRAM model |
| `model/` | Python reference model and the bench trace checker |
| `murphi/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Layout configuration and scripts of each level |
| `signoff/` | Sign-off configurations, locked limits, the sign-off command's pending list (`pending`) and the own checks' open items (`own_pending`) |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off excerpts and layout pictures |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
