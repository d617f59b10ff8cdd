# Bonaire-SRE

Bonaire-SRE is the page-shadow redirection engine of a CXL persistent-memory
expansion controller. The first store to a 4 KB page in a persistence epoch
takes a shadow slot for that page and sets the bit of the stored line. Reads of
set lines are steered to the shadow page, and a commit folds every shadow page
back into the media. It is built in ASAP7 at 1.4 GHz as one hardened partition
(`bonaire_slice`, one per DDR5 subchannel) placed eight times, mirrored in two
columns around a spine (`bonaire_top`), with 64 SRAMs of 256 x 128 bits.

![Placed top level: two columns of four slices around the spine](runs/top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size on the designed floorplan. Clock trees, routing, GDS and the whole
sign-off runs are the next work (see Status).

## Targets and results

The measured figures below come from the runs named in the last column, all at
commit `8dd158f` or later. SRAM timing rests on the macro's typical-only view
with a 10% derate, so every slack that crosses an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 714 ps at SS 0.63 V 100 C, 5% OCV | placed slice WNS +16 ps, placed top WNS +21.8 ps (ideal clocks) | `make place-slice`, `make place-top` |
| Cells, whole design | about 315,000 | 317,507 synthesized (8 x 38,089 + 12,795) | `make synth-slice synth-top` |
| Ways per slice | 4 to 12, planned 8 | 8 (nearest to 315,000 cells) | same |
| SRAMs | 64 | 64 (8 per slice) | same |
| Read rate, one slice | 100% | 100% (slice and top benches) | `make bench` |
| Store rate, new line bit | 50% | 50% (slice and top benches) | `make bench` |
| Slice port to media port | 7 cycles at most | 6 cycles | slice bench, run workload |
| Partition starting utilization | 63% | 62.8% at the floorplan, 65.1% placed | `make place-slice` |
| Partition outline | about 1.2:1 | 156.8 x 180.1 um (1.15:1) | `make floorplan-slice` |
| Channels between partitions | 12 um at most | 11.86 to 11.91 um | `scripts/check_top_floorplan.py` |
| Die | | 383.7 x 790.6 um | `make floorplan-top` |
| Pass-through registers | exactly one per partition | one per slice in RTL | top bench, run passthrough |
| Insertion delay, skew | 650 ps, 120 ps across both levels | not measured yet (no clock tree) | |
| Static IR drop | 1% slice, 2% top (3% in all) | not measured yet | |
| SLVT share | 35% per level | not measured yet | |
| Setup and hold, flat | clean in all eight contexts | not run yet (no routed layout) | |

## Status

Closed at both levels: `signoff run --only lock,design,bench` and mutants
(slice), the four-state reset check, equivalence of the placed netlists with
the RTL, and the early sign-off of constraints and taps on the placed layouts.
Coverage passes at the slice. Open: clock trees, routing, GDS, the whole
sign-off runs, flat timing and the budget rework. Every open item stands in
`signoff/pending`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the benches and mutants through the sign-off command, the reference
model's tests and its replay of every bench trace, the flow of both levels at
full size as far as it goes, the floorplan checks, the early sign-off, the
equivalence checks and the four-state reset check. `make signoff` rebuilds
every level from a clean checkout and runs the whole sign-off command on each.
`make model` runs the Murphi models of the protocol and the slice pipeline
(outside CI).

Required tools: the installed `signoff` command (sign-off of every level; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Python 3 with pytest, and rumur for `make model`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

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
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
