# Bonaire-SRE

Bonaire-SRE is the page-shadow redirection engine of a CXL persistent-memory
expansion controller. The first store to a 4 KB page in a persistence epoch
takes a shadow slot for that page and sets the bit of the stored line. Reads of
set lines are steered to the shadow page, and a commit folds every shadow page
back into the media. It is built in ASAP7 at 1.4 GHz as one hardened partition
(`bonaire_slice`, one per DDR5 subchannel) placed eight times, mirrored in two
columns around a spine (`bonaire_top`), with 64 SRAMs of 256 x 128 bits.

![Routed top level: two columns of four slices around the spine](runs/top_routed.png)

Both levels are closed on budget version 2 of the slice ports, derived from
flat timing of version 1. The whole sign-off run of `bonaire_slice` ends in
SIGNOFF PASS on the layouts of commit `63df882`, and so does that of
`bonaire_top` on them (figures in `runs/signoff.csv`, excerpts in
`runs/signoff_slice.txt` and `runs/signoff_top.txt`). Flat timing across both levels is clean in
all eight contexts on both budget versions (`runs/budget_v1.rst`,
`runs/budget_v2.rst`). Every open item stands in `signoff/pending` with its
figure.

## Targets and results

The figures come from the runs named in the last column, at the commit that
adds this table or the one before it. Every slack that crosses an SRAM rests on
the macro's typical-only timing view with a 10% derate and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 714 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.5 ps, hold +2.7 ps, SIGNOFF PASS | whole sign-off of the slice, budget version 2, commit `63df882`, `runs/signoff.csv` |
| Core clock, top | same | setup +12.9 ps, hold +12.0 ps, SIGNOFF PASS | whole sign-off of the top, commit `63df882`, `runs/signoff.csv` |
| Cells, whole design | about 315,000 | 317,507 synthesized (8 x 38,089 + 12,795) | first synthesis, `runs/trial_synthesis.rst` |
| Ways per slice | 4 to 12, planned 8 | 8, nearest to 315,000 cells | same |
| SRAMs | 64 | 64 (8 per slice) | same |
| Read rate, one slice | 100% | 100% (slice and top benches) | `make bench` |
| Store rate, new line bit | 50% | 50% (slice and top benches) | `make bench` |
| Slice port to media port | 7 cycles at most | 6 cycles | slice bench, run workload |
| Partition starting utilization | 63% | 62.8% at the floorplan, SRAMs counted | `scripts/check_utilization.py` |
| Partition outline | about 1.2:1, fixed at RTL freeze; die area at most 28,250 um2 | 156.816 x 180.090 um (1.15:1), 28,241 um2, frozen | whole sign-off of the slice, commit `63df882` |
| Channels between partitions | 12 um at most | 11.86 to 11.91 um | `scripts/check_utilization.py` |
| Die | | 383.7 x 790.6 um | `make floorplan-top` |
| Insertion delay, both levels | 650 ps at most | 620.2 ps at SS, 403.9 ps at FF, 44 items pass | `scripts/clock_report.py` on sign-off's parasitics, commit `63df882` |
| Skew, both levels | 120 ps at most | 26.0 ps at SS, 46.9 ps at FF | same |
| Slice port registers | within 15 ps of the mean | 12.4 ps (SS), 8.5 ps (FF) | same |
| Static IR drop | 1% slice, 2% top | slice 0.35%, top 1.90% (VSS) | whole sign-off runs, commit `63df882` |
| SRAM power | 3 mW assumed | 3.93 to 3.94 mW each (Liberty, typical-only view, an estimate), no power added | `scripts/sram_power.py` on the slice's whole run, commit `63df882` |
| SLVT share | 35% per level | slice 9.3%, top 4.3% (placed), commit `63df882` | `scripts/check_slvt_share.py` |
| Pass-through registers | exactly one per partition | one on each of 1,728 bits | `scripts/check_pass_through.py`, commit `63df882` |
| Scan chains | 16 per partition, 4 at the top, shift at 100 MHz | 16 slice chains (10,228 flops) and top chains 16 to 19 (4,396 flops) shift a pattern end to end | `scripts/scan_shift.py`, commit `63df882` |
| Mutants | 26 of 30 and 14 of 20 | slice 30 and 19, top 29 and 19 (three survivors in all, each changing no port trace) | whole sign-off runs, commit `63df882` |
| Coverage | 90% of lines and branches | slice 99.7% and 99.1%, top 99.8% and 99.1% | whole sign-off runs, commit `63df882` |
| Flat timing, eight contexts | clean | budget version 2: worst port setup +9.2 ps at SS, hold +20.5 ps at FF, shift hold +59.9 ps; version 1: +16.5 and +32.7 ps | `make flat-timing budget-record`, commits `63df882` and `e7c6a9d`, `runs/budget_v2.rst`, `runs/budget_v1.rst` |

## Status

RTL freeze is declared at commit `8dd158f`, the last commit that changed
`rtl/`. The partition outline is frozen with it (`SLICE_OUTLINE` in
`flow/slice/config.mk`). Later RTL changes need a reason from a report, a
review finding or a failing test.

Closed: the rebudget from flat timing to budget version 2 and the whole
sign-off of both levels on it (SIGNOFF PASS, figures in `runs/signoff.csv`); flat
timing with both budget versions (`runs/budget_v1.rst`, `runs/budget_v2.rst`); benches, mutants and coverage at both levels; the
four-state reset check; the scan shift simulation of every chain; equivalence
of the routed slice and the routed top with their RTL; the early sign-off of both placed levels; the Murphi models.

Open: release 1.0. `make handoff` collects the views of both levels with a
manifest, but the release run (`make signoff` from a clean checkout, then
`signoff run --release` on each level) has not been made, so no release is
named yet. The slice's hold at `media_credit` is met at sign-off by 2.7 ps
only (`runs/closure_v2.rst`). `signoff/pending` is empty.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the benches, mutants and coverage through the sign-off command, the
reference model's tests and its replay of every bench trace, the flow of both
levels at full size to GDS, the check of router violations and final slack,
the floorplan and own checks, the early sign-off, the
equivalence checks and the four-state reset check. `make signoff` rebuilds
every level from a clean checkout to GDS and runs the whole sign-off command on
each, then the own checks. `make model` runs the Murphi models of the protocol
and of the slice pipeline (outside CI, about four minutes).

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
