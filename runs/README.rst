.. ===========================================================================
.. README.rst : table of the Bonaire-SRE runs that decided something
.. ===========================================================================

================
Bonaire-SRE runs
================

1 Runs
======

Each run of the Bonaire-SRE flow that decided something, a failed one too,
has a row in the table below and a record in this folder. The rows follow the
order of the flow, and the runs of the clock tree, routing and sign-off are
added after those of placement.

The figures are taken at the stage that the run reached. WNS and TNS are the
setup figures at SS, and hold is the worst hold slack at FF, with ideal clocks
before a clock tree exists. Synthesis times its netlist with ideal clocks and
wire loads from fan-out alone, before any repair. Overflow is the final
overflow of global placement, DRC the count of the router's violations, and
area the standard-cell area of the level without its SRAMs, slices and tap
cells. "n/a" marks a figure that the stage does not give, and "not kept" one
that the run's reports no longer held when it was recorded. Every slack that
crosses an SRAM rests on the SRAM's typical-only timing view and is an
estimate. Where a run reports a WNS of 0, the table gives its worst slack,
which is positive. The runs are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 12 12 12 8 6 10

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Slice, first synthesis (38,089 cells, ``WAYS`` = 8)
     - Bonaire-SRE trial synthesis
     - synthesis
     - -50.0
     - -4,773.2
     - n/a
     - n/a
     - n/a
     - 5,764.0
   * - Top, first synthesis (12,795 cells besides the slices)
     - Bonaire-SRE trial synthesis
     - synthesis
     - -319.7
     - -138,610.2
     - n/a
     - n/a
     - n/a
     - 2,005.9
   * - Slice placement, first runs, no setup repair before detailed
       placement
     - Bonaire-SRE slice placement
     - detailed placement
     - about -19 to -35
     - not kept
     - not kept
     - not kept
     - n/a
     - not kept
   * - Slice placement with setup repair after global placement
     - Bonaire-SRE slice placement
     - detailed placement
     - +16.3
     - 0
     - -5.1
     - 0.097
     - n/a
     - 7,012.9
   * - Top placement, earlier run (-61.3 ps and -621.5 ps after global
       placement)
     - Bonaire-SRE top placement
     - detailed placement
     - +31.5
     - 0
     - -0.9
     - 0.098
     - n/a
     - 2,648.0
   * - Top placement
     - Bonaire-SRE top placement
     - detailed placement
     - +21.8
     - 0
     - -0.9
     - 0.099
     - n/a
     - 2,663.8
   * - Slice back end, first routed layout (shift mode without port
       budgets)
     - Bonaire-SRE slice back end
     - sign-off timing
     - +27.2
     - 0
     - +4.6
     - 0
     - 0
     - not kept
   * - Slice back end, second routed layout
     - Bonaire-SRE slice back end
     - sign-off timing
     - n/a
     - 0
     - -2.3
     - 0
     - 0
     - not kept
   * - Slice back end, third routed layout (signed off)
     - Bonaire-SRE slice back end
     - whole sign-off, SIGNOFF PASS
     - +19.9
     - 0
     - +14.3
     - 0
     - 0
     - 7,641.8
   * - Top back end, routed on the routed slice's views
     - Bonaire-SRE top back end
     - whole sign-off
     - +9.1
     - 0
     - +8.5
     - 0
     - 9,216
     - 3,785
   * - Top back end, trunk aimed 20 ps under the plan, denser M5, M8
       and M9 straps (commit ``e7c6a9d``)
     - Bonaire-SRE top back end
     - whole sign-off
     - +7.3
     - 0
     - +13.1
     - 0
     - 0
     - 4,729
   * - Flat timing of both routed levels in eight contexts, budget
       version 1 (commit ``e7c6a9d``)
     - Bonaire-SRE flat timing, budget version 1
     - flat timing
     - +16.5
     - 0
     - +13.1
     - n/a
     - n/a
     - n/a
   * - Slice on budget version 2, first build (v2a)
     - Bonaire-SRE closure on budget version 2
     - sign-off timing
     - -5.45 (flow), +7.3 (sign-off)
     - -42.5 (flow)
     - +8.8
     - n/a
     - 0
     - not kept
   * - Top on the v2b slice with delay-cell pads (v2b)
     - Bonaire-SRE closure on budget version 2
     - sign-off timing, hold fails
     - +9.0
     - 0
     - -17.3
     - n/a
     - 0
     - not kept
   * - Slice with media credit minimum -60 ps (v2c)
     - Bonaire-SRE closure on budget version 2
     - final report
     - -1.78
     - -1.8
     - -16.0
     - n/a
     - 0
     - not kept
   * - Top with a kept buffer at each credit pin (v2f)
     - Bonaire-SRE closure on budget version 2
     - global route, stopped
     - -11.6
     - not kept
     - +3.7
     - n/a
     - n/a
     - not kept
   * - Slice, budget version 2 (v2h, commit ``63df882``)
     - Bonaire-SRE closure on budget version 2
     - whole sign-off, SIGNOFF PASS
     - +14.5
     - 0
     - +2.7
     - n/a
     - 0
     - 7,513.4
   * - Top on the v2h slice (v2h, commit ``63df882``)
     - Bonaire-SRE closure on budget version 2
     - whole sign-off, SIGNOFF PASS
     - +12.9
     - 0
     - +12.0
     - n/a
     - 0
     - 4,403
   * - Flat timing of both v2h levels in eight contexts, budget version 2
     - Bonaire-SRE closure on budget version 2
     - flat timing
     - +9.2
     - 0
     - +20.5
     - n/a
     - n/a
     - n/a
   * - Release run from a clean clone of ``9775197``
     - Bonaire-SRE release 1.0 run
     - top equivalence, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release run from a clean clone of ``16c2b5d``, levels side by side
     - Bonaire-SRE release 1.0 run
     - whole sign-off, slice PASS, top FAIL
     - +12.9 (top)
     - 0
     - +12.0 (top)
     - n/a
     - 0
     - 4,403
   * - Release 1.0, slice (commit ``f3cbc12``, ``--release``)
     - Bonaire-SRE release 1.0 run
     - whole sign-off, SIGNOFF PASS
     - +14.5
     - 0
     - +2.7
     - n/a
     - 0
     - 7,513.4
   * - Release 1.0, top (commit ``f3cbc12``, ``--release``)
     - Bonaire-SRE release 1.0 run
     - whole sign-off, SIGNOFF PASS
     - +12.9
     - 0
     - +12.0
     - n/a
     - 0
     - 4,403
   * - Flat timing of release 1.0, eight contexts
     - Bonaire-SRE release 1.0 run
     - flat timing
     - +9.2
     - 0
     - +20.5
     - n/a
     - n/a
     - n/a
   * - Budget check on the layouts of release 1.0
     - Budget version 2 at the top: check, causes and budget views
     - flat timing, budget check FAIL (8 of 34 limits over)
     - +9.2
     - 0
     - +20.5
     - n/a
     - n/a
     - n/a
   * - Top on budget views, first offsets (b1)
     - Budget version 2 at the top: check, causes and budget views
     - global route, stopped (hold)
     - +6.7
     - 0
     - -31.6
     - n/a
     - n/a
     - not kept
   * - Top on budget views (b2)
     - Budget version 2 at the top: check, causes and budget views
     - sign-off timing FAIL (hold); budget check FAIL (2 limits)
     - +9.4
     - 0
     - -9.7
     - n/a
     - n/a
     - 4,007.6
   * - Top on budget views, register tree on the trunk (b4)
     - Budget version 2 at the top: check, causes and budget views
     - sign-off timing PASS; budget check FAIL (3 limits)
     - +12.8
     - 0
     - +1.2
     - n/a
     - n/a
     - 3,925.0
   * - Top on budget views, sign of the south minimums fixed (b5)
     - Budget version 2 at the top: check, causes and budget views
     - sign-off timing PASS; budget check FAIL (1 limit)
     - +7.0
     - 0
     - +12.5
     - n/a
     - n/a
     - 4,074.2
   * - Top with the maximums b5 missed (b6)
     - Budget version 2 at the top: check, causes and budget views
     - sign-off timing PASS; budget check FAIL (2 limits)
     - +6.0
     - 0
     - +5.0
     - n/a
     - n/a
     - not kept
   * - Top with the maximums b6 missed (b7)
     - Budget version 2 at the top: check, causes and budget views
     - whole sign-off FAIL (levels: slice GDS not judged); budget check FAIL (shift scan_out)
     - +8.7
     - 0
     - +10.3
     - n/a
     - 0
     - 4,161.4
   * - Top with the scan_out bound (b8, commit ``2c131c0``)
     - Budget version 2 at the top: check, causes and budget views
     - whole sign-off with ``--record``, SIGNOFF PASS; budget check PASS (72 of 72)
     - +3.6
     - 0
     - +7.0
     - n/a
     - 0
     - 4,029.8
   * - ECO, whole cones copied (e1)
     - Engineering change 1: software commit as an ECO
     - routed, ECO's own extraction; stopped (setup missed)
     - -269.3
     - -8,256.8
     - -23.3
     - n/a
     - 0
     - not kept
   * - ECO, lowest nets mended, other cells locked (e2)
     - Engineering change 1: software commit as an ECO
     - legalization failed (22 cells unplaced)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ECO, cells shift in their rows, independent patterns (e3)
     - Engineering change 1: software commit as an ECO
     - sign-off: slack PASS, equivalence FAIL (27 registers)
     - +1.7
     - 0
     - +0.4
     - n/a
     - 0
     - not kept
   * - ECO, repair held near the change (e4)
     - Engineering change 1: software commit as an ECO
     - routed, flow's final report
     - +3.1
     - 0
     - +5.7
     - n/a
     - 0
     - not kept
   * - ECO of release 1.2 (e5, commit ``9c2f58d``)
     - Engineering change 1: software commit as an ECO
     - sign-off without function checks, PASS; equivalence PASS; budget check PASS (72 of 72)
     - +4.0
     - 0
     - +7.7
     - n/a
     - 0
     - 4,033.8

   * - Clock-gated slice (g1)
     - Clock gating of the slice: run record
     - sign-off, PASS (recorded)
     - +7.8
     - 0
     - +9.2
     - n/a
     - 0
     - 7,241.9
   * - ECO of release 1.3 (g2)
     - Engineering change 1 in release 1.3: run record
     - sign-off, PASS (recorded); budget check 69 of 72
     - +10.2
     - 0
     - +12.8
     - n/a
     - 0
     - 4,196.6
   * - Top rebuilt with raised budget-view amounts, ECO (g3)
     - Engineering change 1 in release 1.3: run record
     - sign-off timing checks only, PASS; budget check 71 of 72 (``media_valid`` maximum 4.8 ps over)
     - +11.5
     - 0
     - +9.1
     - n/a
     - 0
     - not kept
   * - Top rebuilt with the ``media_valid`` offset, ECO of release 1.3 (g5)
     - Engineering change 1 in release 1.3: run record
     - sign-off, PASS (recorded); budget check 72 of 72
     - +17.5
     - 0
     - +6.3
     - n/a
     - 0
     - 4,170.7
   * - Release 1.3, slice and ECO top (commit ``b8966d3``, ``--release``)
     - Bonaire-SRE release 1.3 run
     - sign-off, PASS at both levels; every own script passes
     - +7.8 / +17.5
     - 0
     - +9.2 / +6.3
     - n/a
     - 0
     - 7,241.9 / 4,170.7
   * - Spare cells, eight clusters at each level (s1)
     - Spare cells of release 1.4: run record
     - routed; ECO stopped at its old targets
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - not kept
   * - Spare clusters to a reach of 40 um, tie-high spares (s2)
     - Spare cells of release 1.4: run record
     - routed; spare check failed at the top (44.0 um)
     - +6.3 / +11.0 (flow)
     - n/a
     - +15.3 / -1.2 (flow)
     - n/a
     - 0
     - not kept
   * - Every register queried for spares, first budget calibration (s3)
     - Spare cells of release 1.4: run record; Budget calibration of release 1.4: run record
     - sign-off slack; flat timing 16 of 16; budget check 68 of 72
     - +12.0 / +5.2
     - 0
     - +13.8 / +6.8
     - n/a
     - 0
     - see the sign-off row
   * - Top on the second budget calibration (c2)
     - Budget calibration of release 1.4: run record
     - global route, stopped by the flow's judge
     - -39.4 (views)
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
   * - Slice and ECO top with spare cells, whole sign-off recorded (s3)
     - Spare cells of release 1.4: run record
     - sign-off, PASS at both levels; budget check 68 of 72, SRAM power check failed
     - +12.0 / +5.4
     - 0
     - +13.8 / +6.9
     - n/a
     - 0
     - 7,361.5 / 4,265.3
   * - ECO on the top with the reset fix, first derivation (r1a)
     - Core reset into the AXI4-Lite slave and scan links: run record
     - ECO routed, stopped: its cone through ``before_q[1]`` missed setup
     - -33.6 (flow)
     - -3,010.0 (flow)
     - +0.1 (flow)
     - n/a
     - 0
     - not kept
   * - ECO top with the derivation held to changing registers (r1b)
     - Core reset into the AXI4-Lite slave and scan links: run record
     - sign-off stopped: setup -3.0 ps from ``req0_valid``, the ECO's repair stalled
     - -3.0
     - -3.0
     - n/a
     - n/a
     - 0
     - not kept
   * - Top with the reset fix and timed scan links, ECO top, whole sign-off recorded (r1)
     - Core reset into the AXI4-Lite slave and scan links: run record
     - sign-off, PASS at both levels; budget check 71 of 72, SRAM power check failed
     - +12.0 / +1.1
     - 0
     - +13.8 / +12.7
     - n/a
     - 0
     - 7,361.5 / 4,289.0
   * - Top on views that give the hold margin back where a port lacks room (w1)
     - Synchronizer wrapper and room between setup and hold: run record
     - routed, flow report: ``media_cmd`` outputs of ``u_slice3`` padded
     - -18.3 (flow)
     - -3,446.1 (flow)
     - not kept
     - n/a
     - not kept
     - not kept
   * - Top with the synchronizer wrapper, margin back where the calibration and
       guard band covered the flow (w2)
     - Synchronizer wrapper and room between setup and hold: run record
     - routed, flow report: top registers 15.3 ps ahead of the slices at FF
     - +8.6 (flow)
     - 0
     - -1.2 (flow)
     - n/a
     - 0
     - not kept
   * - Top with the register trees balanced at SS and FF (w3)
     - Synchronizer wrapper and room between setup and hold: run record
     - sign-off slack of the top, flat timing: budget 33 of 34 in func mode
     - +4.1
     - 0
     - +12.1
     - n/a
     - 0
     - not kept
   * - Top with the hold margin kept at ``media_valid`` (w4), its ECO top and
       closing round
     - Synchronizer wrapper and room between setup and hold: run record
     - sign-off slack and frozen check of the ECO top: 41 resized before the
       closing round, 1 after it
     - -0.9 (top) / +2.8 (ECO top)
     - 0
     - +7.4 (ECO top)
     - n/a
     - 0
     - not kept
   * - Top and ECO top rebuilt from the committed files, whole sign-off recorded (w5)
     - Synchronizer wrapper and room between setup and hold: run record
     - sign-off, PASS at both levels; budget check 72 of 72, SRAM power check failed
     - +12.0 / +2.8
     - 0
     - +13.8 / +7.4
     - n/a
     - 0
     - 7,361.5 / 4,322.2
   * - Slice and ECO top rebuilt from the committed files, judged with 0.8 mW
       added to each SRAM, whole sign-off recorded (m1)
     - SRAM power for the static drop: run record
     - sign-off, PASS at both levels; SRAM power check 8 of 8, static drop
       0.28% (slice) and 1.31% (top)
     - +12.0 / +2.8
     - 0
     - +13.8 / +7.4
     - n/a
     - 0
     - 7,361.5 / 4,322.2

2 Continuous integration
========================

CI runs ``.ci/run`` on a clean checkout of each landing, with an empty home
folder, and aims at 30 minutes. It runs ``make ci``: the benches, mutants and
coverage, the reference model's tests and trace replay, the flow of both
levels to GDS with the router and slack checks, the floorplan and own checks,
the early sign-off, the equivalence checks and the four-state reset check;
from release 1.2 also the ECO stage through routing with its router and
slack check, the ECO bench with its trace check, and the ECO's equivalence
and four-state checks.
The wall times of the landings are given in this table. The runs of
``0252294`` and ``c259e71`` are ``.ci/run`` on a fresh clone with an empty home
folder, ahead of their landing.

=====================  ===============  ==============  =======
Landing (last commit)  Wall time (s)    Aim (s)         Result
=====================  ===============  ==============  =======
``664768b``            848              1,800           passed
``1351b93``            872              1,800           passed
``0252294``            826              1,800           passed
``bab7834``            805              1,800           passed
``c259e71``            965              1,800           passed
``9c2f58d``            1,456            1,800           passed
``05e32e9``            976, stopped     1,800           failed
``2b07a67``            1,338            1,800           passed
``6376490``            1,417            1,800           failed
``b8966d3``            1,460            1,800           passed
``1b12dcf``            1,369, stopped   1,800           failed
``3208e6c``            1,999            1,800           passed
``882dba0``            1,082            1,800           passed
``acfa6da``            1,280            1,800           passed
``a7168a0``            1,419            1,800           passed
``01c4dcd``            2,937            1,800           passed
=====================  ===============  ==============  =======

The run of ``1b12dcf`` is ``.ci/run`` on a fresh clone with an empty home
folder, made beside a whole sign-off run on the same machine. It failed at
the slice floorplan check, which counted the 32 spare flops as scan flops
missing from the chains. ``make ci`` was then made again in the same clone
after the fix (``8540d6f``), not from an empty build folder, and failed at
the ECO targets: the ECO's synthesis in the working tree had been made on
older slice views, so its change list differed from the clean build's. Both
faults are mended, and a third ``make ci`` in that clone, at ``e522853``,
passed. The run of ``3208e6c`` is ``.ci/run`` on a fresh clone with an empty
home folder, made beside the whole sign-off of the ECO top and the top's
power run on the same machine, which took most of the cores; it passed, over
the aim.

The run of ``882dba0`` is ``.ci/run`` on a fresh clone with an empty home
folder, made while the ECO top's power run of run r1 took three cores. It is
the first with the reset-reach and race checks, and its router checks met
the open items of ``signoff/own_pending`` at their figures and endpoints.

The run of ``acfa6da`` is ``.ci/run`` on a fresh clone with an empty home
folder, with the machine otherwise idle. It is the first with the ECO's
closing round, which calls the sign-off command's ``parasitics`` check, and
its slice and ECO top DEFs equal those of run w5 byte for byte.

The run of ``a7168a0`` is the CI run of that landing. The run of
``01c4dcd`` is ``.ci/run`` on a fresh clone with an empty home folder and
``TOOL_CPUS=8-14``, made beside the sign-off of run m1, which held the other
cores and most of the time all of them; it passed, over the aim. It is the
first with the own-check recipes that run every check after a failure.

The run of ``9c2f58d`` is ``.ci/run`` on a fresh clone with an empty home
folder and ``TOOL_CPUS=8-14``, since the release run of release 1.2 and a
sign-off run held the other cores at the same time. It is the first with the
ECO stage, the ECO bench and the ECO's equivalence check in CI. ``9c2f58d``
differs from the released commit in documents, the hand-off script and its
test, and the ECO's row of ``runs/signoff.csv``.

The run of ``05e32e9`` is ``.ci/run`` on a fresh clone with an empty home
folder, made during the release 1.3 work. Every step passed but the ECO's
bench run, which the sign-off command stopped on two rows of
``signoff/pending`` whose keys named no check; the rows were moved to
``runs/mutants_1.3.rst``. The run was stopped after 976 s and not made again
on the later commits.

The run of ``2b07a67`` is the CI run of that landing. The runs of
``6376490`` and ``b8966d3`` are ``.ci/run`` on fresh clones with an empty
home folder and ``TOOL_CPUS=8-14``, beside the release run of release 1.3
on the other cores. The run of ``6376490`` failed at the router check: the
layout flow's extraction read -2.6 ps of hold at FF at the ``media_credit``
inputs of the rebuilt top, which flat timing and sign-off do not see; the
check stopped the layout steps after it. ``b8966d3`` lists that item in
``signoff/own_pending`` with its reason, and its run passed every step.
