# Bonaire-SRE

Bonaire-SRE is the page-shadow redirection engine of a CXL persistent-memory
expansion controller. The first store to a 4 KB page in a persistence epoch
takes a shadow slot for that page and sets the bit of the stored line. Reads of
set lines are steered to the shadow page, and a commit folds every shadow page
back into the media. It is built in ASAP7 at 1.4 GHz as one hardened partition
(`bonaire_slice`, one per DDR5 subchannel) placed eight times, mirrored in two
columns around a spine (`bonaire_top`), with 64 SRAMs of 256 x 128 bits.

<img src="runs/top_routed.png" width="320" alt="Routed top level: two columns of four slices around the spine">

Release 1.2 adds engineering change 1, a software commit through the
AXI4-Lite registers (`COMMIT` at 0x018 and `STATUS` bit 4), to the signed-off
top of release 1.1 as a functional ECO (`runs/eco_1.rst`). The slice, the
ports, the pins and budget version 2 are unchanged. Release 1.2 is built from commit
`498c928`: in a clean clone the slice and the top after the ECO
(`bonaire_top_eco`) end in SIGNOFF PASS with the release bars, and every one
of the project's own scripts passes, the budget check included
(`runs/release_1.2.rst`, which lists the steps run by hand after the make
run stopped on the ECO's missing record row). `signoff/pending` is empty.
Release 1.1 (`028c1dc`) and release 1.0 (`f3cbc12`) are the earlier
releases.

## Targets and results

The figures come from the release 1.2 run of commit `498c928`
(`runs/release_1.2.rst`) unless the last column names another run. The slice
is that of release 1.0, and its figures equal that release's. Every slack
that crosses an SRAM, and every power and drop figure, rests on the macro's
typical-only views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 714 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.5 ps, hold +2.7 ps, SIGNOFF PASS | whole sign-off of the slice with `--release`, release 1.2 |
| Core clock, top | same | setup +4.0 ps, hold +7.7 ps, SIGNOFF PASS | whole sign-off of the ECO top with `--release`, release 1.2 |
| Flat timing, eight contexts | clean | worst port setup +34.2 ps at SS (`u_slice6`, `media_cmd[25]`), hold +8.7 ps at FF (`u_slice1`, `media_credit`), both modes | `scripts/flat_timing.py` on the ECO top, release 1.2 |
| Budget version 2 at every slice port | held | 72 of 72 limits, least margin 6.4 ps (`media_credit` minimum) | `make budget-check` on the ECO top, release 1.2 |
| ECO size | only the cells the change needs | 41 cells added, 7 removed, 57 resized, 435 moved, 1,214 nets rerouted, within the targets 45, 10, 64, 450, 1,300 | `frozen` check of the ECO's sign-off, release 1.2 |
| Cells, whole design | about 315,000 | 319,367 logic cells, all levels (8 x 38,310 + 12,887) | release 1.2 |
| Ways per slice | 4 to 12, planned 8 | 8, nearest to 315,000 cells | first synthesis, `runs/trial_synthesis.rst` |
| SRAMs | 64 | 64 (8 per slice) | release 1.2 |
| Read rate, one slice | 100% | 100% (slice and top benches) | release 1.2 |
| Store rate, new line bit | 50% | 50% (slice and top benches) | release 1.2 |
| Slice port to media port | 7 cycles at most | 6 cycles | slice bench, run `workload`, release 1.0 |
| Partition starting utilization | 63% | 62.8% at the floorplan, SRAMs counted | `scripts/check_utilization.py`, release 1.2 |
| Partition outline | about 1.2:1, fixed at RTL freeze; die area at most 28,250 um2 | 156.816 x 180.090 um (1.15:1), 28,241 um2, frozen | release 1.2 |
| Channels between partitions | 12 um at most | 11.86 to 11.91 um | `scripts/check_utilization.py`, release 1.2 |
| Die | | 383.7 x 790.6 um (303,314 um2) | release 1.2 |
| Skew, both levels | 120 ps at most | 27.1 ps at SS, 51.9 ps at FF | `scripts/clock_report.py` (48 items) on the ECO top, release 1.2 |
| Slice clock pins | within 15 ps of each other | 345.4 to 349.3 ps at SS, 3.8 ps apart | same |
| Slice port registers | within 15 ps of the mean | 12.4 ps (SS), 8.5 ps (FF) | same |
| Static IR drop | 1% slice, 2% top | slice 0.35%, top 1.90% (worst rail) | whole sign-off runs, release 1.2 |
| Power at TT, workload activity | | slice 67.0 mW, top 548.8 mW | same |
| SRAM power | 3 mW assumed | 3.93 to 3.97 mW each, no power added | `scripts/sram_power.py`, release 1.2 |
| SLVT share | 35% per level | slice 9.3% (placed), top 7.2% (routed ECO top; 4.1% placed in release 1.1) | `scripts/check_slvt_share.py`, release 1.2 |
| Pass-through registers | exactly one per partition | one on each of 1,728 bits | `scripts/check_pass_through.py`, release 1.2 |
| Scan chains | 16 per partition, 4 at the top, shift at 100 MHz | 16 slice chains (10,228 flops) and top chains 16 to 19 (4,399 flops) shift a pattern end to end | `scripts/scan_shift.py`, release 1.2 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20; top after the ECO 29 of 30 (one more drawn was equivalent) and 20 of 20, survivor top mutant 0 | whole sign-off runs, release 1.2 |
| Coverage | 90% of lines and branches | coverage check PASS on both levels | same |
| Router and deck violations | none | 0 and 0 at both levels | same |
| CI wall time | 30 minutes aimed at | 1,456 s, `.ci/run` on a fresh clone of `9c2f58d` with an empty home folder, with other runs on half the cores | `runs/README.rst`, section 2 |

## Status

RTL freeze is declared at commit `8dd158f`, the last commit that changed
`rtl/`. The partition outline is frozen with it (`SLICE_OUTLINE` in
`flow/slice/config.mk`). Later RTL changes need a reason from a report, a
review finding or a failing test.

Closed: the slice and the top after engineering change 1 signed off in
release 1.2, as both levels were in releases 1.0 and 1.1 (SIGNOFF PASS with
the release bars); the ECO's netlist proved equal to the patched RTL; flat timing of both levels on budget versions 1 and 2
(`runs/budget_v1.rst`, `runs/budget_v2.rst`); benches, mutants and coverage
at both levels; the four-state reset check; the scan shift simulation of every
chain; equivalence of the routed slice and the routed top with their RTL; the
early sign-off of both placed levels; the Murphi models; the hand-off views
(`make handoff`).

The top holds budget version 2 at every slice port in all eight placements
(`make budget-check`, run by `make signoff` after flat timing): its flow
repairs against budget views of the slice, and the top of commit `2c131c0`
keeps every limit of both modes with at least 6.8 ps left
(`runs/budget_hold_1.1.rst`, `doc/integration.rst`, section 7). The top of
release 1.0 missed 8 of those limits.

The ECO top keeps every limit too, least margin 6.4 ps; its repair moved the
`pt_out` maximum by -17 ps and the shift `scan_out` maximum by -23 ps, both
still held (`runs/eco_1.rst`, section 7). The ECO moved existing cells: no
free site of a new cell's width was left in the routed top, so 262 logic
cells shifted in their rows, and three clock buffers moved for a reason not
found (`runs/eco_1.rst`, sections 4 and 5).

Open, with no item in `signoff/pending`: the slice's hold at `media_credit` is
met at sign-off by 2.7 ps only (`runs/closure_v2.rst`). The minimums of the
media and south pass-through outputs keep 6.8 to 8.2 ps, and a rebuild of the
top moved them by up to 10 ps. Slice mutant 101 and top mutant 92, which
enable SRAMs in idle cycles, are now caught, since both benches check the
SRAM chip-enable rule of the specification, section 3.5, at the SRAM model's
pins (`runs/mutants_1.2.rst`). Top mutant 0 still survives the mutant runs. It
changes no slice output and no SRAM pin, which `make miter-proof` (outside CI,
about two minutes) proves from a start of zeros, 50 of 50 ports, while it
disproves a control mutant. The equivalence checker gave no answer on it.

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
