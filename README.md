# Bonaire-SRE

Bonaire-SRE is the page-shadow redirection engine of a CXL persistent-memory
expansion controller. The first store to a 4 KB page in a persistence epoch
takes a shadow slot for that page and sets the bit of the stored line. Reads of
set lines are steered to the shadow page, and a commit folds every shadow page
back into the media. It is built in ASAP7 at 1.4 GHz as one hardened partition
(`bonaire_slice`, one per DDR5 subchannel) placed eight times, mirrored in two
columns around a spine (`bonaire_top`), with 64 SRAMs of 256 x 128 bits.

<img src="runs/top_routed.png" width="320" alt="Routed top level: two columns of four slices around the spine">

Release 1.3 gates the slice clock for power (Bonaire-SRE specification,
section 13, and `runs/clock_gating.rst`). 68 clock gates behind one wrapper
take the slice from 66.98 to 49.35 mW at TT with workload activity in
sign-off, and its idle power from 66.93 to 21.14 mW by the project's power
script. The slice keeps its outline, ports, pins and pin order, and budget
version 2. The top is rebuilt on the new slice views, and engineering change 1
is applied to it again without moving any cell of the routed top
(`runs/eco_1_release_1.3.rst`). Both levels end in SIGNOFF PASS in runs
recorded with `--record` (the slice and `bonaire_top_eco`). The release run of
release 1.3, one `make signoff SIGNOFF_FLAGS=--release` in a clean clone,
has not been made yet, so release 1.3 is not named.

Release 1.2 (`498c928`) added engineering change 1, a software commit through
the AXI4-Lite registers (`COMMIT` at 0x018 and `STATUS` bit 4), to the
signed-off top of release 1.1 as a functional ECO (`runs/eco_1.rst`,
`runs/release_1.2.rst`). Release 1.1 (`028c1dc`) and release 1.0 (`f3cbc12`)
are the earlier releases.

## Targets and results

The figures come from the whole sign-off runs recorded with `--record` of
the clock-gated slice and of the ECO top of release 1.3 (`runs/signoff.csv`)
and the project's own scripts on those layouts, unless the last column names
another run. Every slack that crosses an SRAM, and every power and drop
figure, rests on the macro's typical-only views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 714 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +7.8 ps, hold +9.2 ps, gating checks included, SIGNOFF PASS | whole sign-off of the slice, release 1.3 work |
| Core clock, top | same | setup +17.5 ps, hold +6.3 ps, SIGNOFF PASS | whole sign-off of the ECO top (run g5), release 1.3 work |
| Flat timing, eight contexts | clean | 16 of 16 items in each mode, SS and FF | `make flat-timing-eco` on the ECO top, release 1.3 work |
| Budget version 2 at every slice port | held | 72 of 72 limits, least margin 1.3 ps (`media_valid` minimum) | `make budget-check-eco` on run g5, release 1.3 work |
| ECO size | targets derived from the change list | 138 cells added, 19 removed, 1 resized, 0 moved, 275 nets rerouted, within 143, 19, 24, 0, 396 | `frozen` check of the ECO's sign-off, release 1.3 work |
| Cells, whole design | about 315,000 | 272,972 logic cells, all levels (8 x 32,516 + 12,844); 319,367 before clock gating | release 1.3 work |
| Ways per slice | 4 to 12, planned 8 | 8, nearest to 315,000 cells | first synthesis, `runs/trial_synthesis.rst` |
| SRAMs | 64 | 64 (8 per slice) | release 1.2 |
| Read rate, one slice | 100% | 100% (slice and top benches) | release 1.2 |
| Store rate, new line bit | 50% | 50% (slice and top benches) | release 1.2 |
| Slice port to media port | 7 cycles at most | 6 cycles | slice bench, run `workload`, release 1.0 |
| Partition starting utilization | 63% | 62.8% at RTL freeze; 60.8% with clock gating in the frozen outline, waived | `scripts/check_utilization.py`, release 1.3 work |
| Partition outline | about 1.2:1, fixed at RTL freeze; die area at most 28,250 um2 | 156.816 x 180.090 um (1.15:1), 28,241 um2, frozen | release 1.2 |
| Channels between partitions | 12 um at most | 11.86 to 11.91 um | `scripts/check_utilization.py`, release 1.2 |
| Die | | 383.7 x 790.6 um (303,314 um2) | release 1.2 |
| Insertion delay, both levels | 650 ps at most | registers 565.5 to 609.8 ps after `clk` at SS (596.7 to 623.8 in release 1.2) | `scripts/clock_report.py` (48 items) on the ECO top, release 1.3 work |
| Skew, both levels | 120 ps at most | 44.2 ps at SS, 56.4 ps at FF | same |
| Slice clock pins | within 15 ps of each other | 341.0 to 347.5 ps at SS, 6.6 ps apart | same |
| Slice port registers | within 15 ps of the mean | 11.6 ps (SS) | same |
| Static IR drop | 1% slice, 2% top | slice 0.29%, top 1.40% (worst rail) | whole sign-off runs, release 1.3 work |
| Power at TT, workload activity | slice at most 60.3 mW | slice 49.35 mW (66.98 in release 1.2), top 407.8 mW (548.8) | same |
| Power at TT, idle activity | slice at most half of release 1.2's | slice 21.14 mW against 66.93 mW, from the cycles the bench counts as idle; the top is not measured idle | `make power-check`, release 1.3 work |
| SRAM power | 3 mW assumed | 2.91 to 2.95 mW each behind the gates, 0.1 mW added for the drop | `scripts/sram_power.py`, release 1.3 work |
| SLVT share | 35% per level | slice 10.5% (placed), top 8.3% (routed ECO top) | `scripts/check_slvt_share.py`, release 1.3 work |
| Pass-through registers | exactly one per partition | one on each of 1,728 bits | `scripts/check_pass_through.py`, release 1.3 work |
| Scan chains | 16 per partition, 4 at the top, shift at 100 MHz | 16 slice chains (10,236 flops) and top chains 16 to 19 (4,399 flops) shift a pattern end to end | `scripts/scan_shift.py`, release 1.3 work |
| Mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20; ECO top 28 of 30 (one more was equivalent) and 19 of 20, survivors in `runs/mutants_1.3.rst` | whole sign-off runs, release 1.3 work |
| Coverage | 90% of lines and branches | coverage check PASS on both levels | same |
| Router and deck violations | none | 0 and 0 at both levels | same |
| CI wall time | 30 minutes aimed at | 1,456 s, `.ci/run` on a fresh clone of `9c2f58d` with an empty home folder, with other runs on half the cores | `runs/README.rst`, section 2 |

## Status

RTL freeze is declared at commit `8dd158f`. The frozen RTL was changed once
since, for release 1.3, with the power report of release 1.2's slice as the
reason (clock gating). The partition outline stays frozen (`SLICE_OUTLINE` in
`flow/slice/config.mk`), and the slice's sign-off checks its ports, pins, pin
order and outline against release 1.2's floorplan (`[frozen]`, start built by
`make -f flow/slice.mk frozen-start-slice`).

Closed in the release 1.3 work: the clock-gated slice and the ECO top signed
off (SIGNOFF PASS, recorded); equivalence of the routed slice, the routed top
and the ECO top with their RTL by the project's own check (which folds the
tree builder's copies of clock gates into their gates, so those copies are
taken, not proved, there; sign-off's own equivalence checks prove them); the
four-state reset check with every clock gate's enable known after the reset;
flat timing in eight contexts; the clock report across both levels (48
items); the scan shift simulation of every chain; both power goals of the
slice (`make power-check`); the early sign-off of both placed levels.

Open:

* The release run of release 1.3 (`make signoff SIGNOFF_FLAGS=--release`
  in a clean clone of the release commit, then `make handoff`) has not been
  made, for want of time after the sign-off records, so release 1.3 is not
  named and the figures above are those of the recorded runs.
* The top's budget views rest on a calibration of release 1.0, which the
  gated slice made stale at the media ports; their amounts were raised from
  each rebuilt top's misses (`flow/top/budget_adjust.tsv`,
  `runs/eco_1_release_1.3.rst`, section 6). The budget check holds 72 of 72,
  with 1.3 ps left at the `media_valid` minimum.
* The layout flow's own extraction reads -2.6 ps of hold at FF at the
  `media_credit` inputs of the rebuilt top and of the ECO top, where flat
  timing with sign-off's parasitics keeps 4.9 ps on budget version 2 and
  sign-off's worst hold is +6.3 ps. The router check lists it as open
  (`signoff/own_pending`, with the reason); the flow cannot pad these paths
  within their maximum.
* The ECO top's surviving mutants (3 and 105, the SRAM gate held open, and 0)
  are listed with their causes in `runs/mutants_1.3.rst`; their better tests wait for
  the bench, which is locked for release 1.3.
* The slice's idle power rests on 59 idle cycles of one bench run, and the
  top's idle power is not measured.
* The ECO's netlist change is derived by simulation; the sign-off
  equivalence check proves the result, and caught one wrong derivation
  (`runs/eco_1_release_1.3.rst`, section 6).

## Release 1.2

Release 1.2 is commit `498c928`. The change is a set of patches in
`eco/` (RTL, reference model, Murphi message model and top bench) that
`make eco-tree` applies to a copy of the tree, so that release 1.1 still
builds from its own files with `make`. `make eco` synthesizes the patched
RTL, derives the netlist change (`scripts/eco_patch.py`: 8 nets of the routed
top get new drivers, 35 cells added, 7 removed), applies it to the routed top
of release 1.1 with `flow/eco/eco.tcl`, routes and repairs incrementally and
finishes the top (`runs/eco_1.rst`, picture `runs/eco_north.png`). Its
sign-off configuration is `signoff/bonaire_top_eco.toml`, with the locked
limits of the top and a `[frozen]` table against release 1.1's routed top.
`make budget-margins-eco` sets the ECO's budget margins beside run b8's. The
release run and its figures are in `runs/release_1.2.rst`.

## Release 1.1

Release 1.1 is commit `028c1dc`. A fresh clone with an empty `build/` ran
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVEL_JOBS=14` in 75 minutes 36
seconds: both levels end in SIGNOFF PASS with the release bars, every own
script passes, the budget check included, and `make handoff` passes
(`runs/release_1.1.rst`). The slice is the one of release 1.0; the top keeps
budget version 2 at every slice port. Its setup slack is +3.6 ps and its hold
+7.0 ps, 548.8 mW at TT.

## Release 1.0

Release 1.0 is commit `f3cbc12`. It was made from a fresh clone with an empty
`build/` by

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVEL_JOBS=14
    make handoff

which rebuilt both levels to GDS, ran the equivalence and four-state checks,
the whole sign-off of each level with the release bars (`signoff run
--release`) and the own scripts, in 69 minutes 50 seconds, and then wrote the
hand-off views with their manifest to `build/handoff` (22 views and both
budget records, all present). The run, its figures and two earlier attempts
that failed are recorded in `runs/release_1.0.rst`; the notes for chip
integration are in `doc/integration.rst`. Nothing generated is committed
except the run records and layout pictures under `runs/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the benches, mutants and coverage through the sign-off command, the
reference model's tests and its replay of every bench trace, the flow of both
levels at full size to GDS, the check of router violations and final slack,
the floorplan and own checks, the early sign-off, the
equivalence checks and the four-state reset check, and for the ECO its stage
through routing with the router and slack check, its bench, trace check,
equivalence and four-state checks. `make signoff` rebuilds every level from a
clean checkout to GDS, the ECO included, runs the equivalence and four-state
checks, the whole sign-off command on the slice and then the top after the
ECO, and the own checks (`SIGNOFF_FLAGS=--release` adds the release bars; a
new level's row of `runs/signoff.csv` must first be written by a run with
`--record`, which cannot be combined with `--release`). `make handoff`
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
platform, OpenROAD and KLayout, Verilator, Python 3 with pytest, and rumur for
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
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off excerpts and layout pictures |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
