.. ===========================================================================
.. release_1.3.rst : release run of Bonaire-SRE 1.3
.. ===========================================================================

=============================
Bonaire-SRE release 1.3 run
=============================

1 Run
=====

Release 1.3 is commit ``b8966d3``: the clock-gated slice (run g1,
``runs/clock_gating.rst``) and the top rebuilt on its views with engineering
change 1 applied again (run g5, ``runs/eco_1_release_1.3.rst``). Every record
row was committed before the run: the slice's from run g1, the ECO top's
from run g5 (``runs/signoff.csv``).

A fresh clone of ``b8966d3``, with an empty ``build/`` folder, ran::

    make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVEL_JOBS=13

from 05:57:58 to 07:15:36 UTC (4,657.6 s, 77 min 38 s, exit status 0). The
clone was not changed during the run. It rebuilt the slice, the top and the
ECO, the release 1.2 floorplan for the slice's ``[frozen]`` table, and the
Murphi models of both trees, judged both levels with the release bars, and
ran every own script. ``make handoff`` followed in the same clone.

Two earlier starts were stopped and are not the release run. One, at
``6376490``, was stopped after 25 minutes, when the CI run of that commit
failed at the router check (``runs/README.rst``, section 2); ``b8966d3``
lists that item with its reason and changes no built input. The other, at
``b8966d3`` in a clone outside the project's work folder, was stopped after
the slice's sign-off, since the sign-off command's ``lock`` check found
nothing to compare there and was not applicable. The release run's clone
stands where that check compares the lock, and it passed at both levels.

2 Verdicts
==========

::

    SIGNOFF PASS bonaire_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both ``report.json`` files give ``"release": true`` and nothing not run. The
``lock`` and ``record`` checks passed at both levels (17 recorded figures
each), the slice's ``[frozen]`` table against release 1.2's floorplan
(ports, pins, pin order, outline) and the ECO top's against the rebuilt top
(ports, pins, pin order, outline, placement, clock tree, with the listed
exceptions) among them. The layouts equal those of the recorded runs: the
slice's figures equal run g1's and the ECO top's DEF equals run g5's byte for
byte.

Every own script passed; the run's log holds no FAIL line. Their results are
listed here.

- Murphi models: release tree, messages 4,190,850 and pipeline 5,196,572
  states; patched tree, messages 5,981,756 and pipeline 5,196,572 states; no
  error.
- Equivalence of the routed slice, the routed top and the ECO top with their
  RTL: EQUIVALENT, each.
- Four-state reset check: slice control outputs known in cycles 1 to 2,507,
  every clock gate's enable from cycle 3; top 5 to 3,064, gate enables from
  cycle 8; ECO top 5 to 3,064, its new registers from cycle 5, gate enables
  from cycle 8.
- Utilization: the slice's floorplan 60.8%, below the 63% target, WAIVED
  with its stated reason (the frozen outline, the hold multiplexers that the
  gates removed); placed 62.3%; channels 11.86 to 11.91 um.
- SLVT share: slice 10.5%, placed top 5.0%, ECO top 10.9%.
- Pass-through registers: one on each of 1,728 bits.
- Flat timing of the ECO top: 16 and 16 items clean, func and shift, SS and
  FF, in all eight contexts.
- Budget version 2: 72 of 72 limits; least margins 1.3 ps at the
  ``media_valid`` minimum (slice 7, FF) and 4.9 ps at the ``media_credit``
  minimum (slice 1, FF).
- Clock report, 48 items: registers of both levels 569.0 to 614.6 ps after
  ``clk`` at SS (at most 650), slice clock pins 344.4 to 352.4 ps (8.0 ps
  apart), skew 45.7 ps at SS and 61.2 ps at FF (at most 120); in the slice,
  port registers within 9.6 ps of the mean at SS.
- SRAM power: 2.909 to 3.310 mW each, with 0.1 mW added, at least the 3 mW
  assumed.
- Scan shift: 16 slice chains (10,236 flops) and top chains 16 to 19 (4,399
  flops) shift a pattern end to end; the chain check of the ECO top passes.
- Power script (``make power-check``): workload 48.06 mW against 60.3,
  idle 21.14 mW against 33.46 (half of release 1.2's 66.93).

3 Figures against release 1.2
=============================

==============================  ===============  ===============  ==================  ==================
Figure                          Slice 1.2        Slice 1.3        ECO top 1.2         ECO top 1.3
==============================  ===============  ===============  ==================  ==================
Setup slack, SS                 +14.5 ps         +7.8 ps          +4.0 ps             +17.5 ps
Hold slack, FF                  +2.7 ps          +9.2 ps          +7.7 ps             +6.3 ps
Power, TT, workload (sign-off)  66.98 mW         49.35 mW         548.84 mW           407.77 mW
Power, TT, workload (script)    67.05 mW         48.06 mW         not measured        not measured
Power, TT, idle (script)        66.93 mW         21.14 mW         not measured        not measured
Static IR drop, worst rail      0.351%           0.293%           1.904%              1.404%
Standard-cell area              7,513.4 um2      7,241.9 um2      4,033.8 um2         4,170.7 um2
Logic cells                     38,310           32,516           12,887 (top)        12,844 (top)
Cells, all levels               n/a              n/a              319,367             272,972
ECO cells added, removed        n/a              n/a              41, 7               138, 19
ECO cells resized, moved        n/a              n/a              57, 435             1, 0
ECO nets rerouted               n/a              n/a              1,214               275
Mutants caught, all             100%             100%             29 of 30            28 of 30
Mutants caught, control         100%             100%             100%                19 of 20
==============================  ===============  ===============  ==================  ==================

The sign-off power of the slice includes 0.1 mW added to each SRAM, so that
the drop is judged at 3 mW per SRAM at least. The top's power is the eight
slices' (394.8 mW of macro power in its report) and its own cells'. The
top's idle power is not measured: the power script runs the slice alone.
The ECO top's surviving mutants (3, 105 and 0) are listed with their causes
in ``runs/mutants_1.3.rst``.

4 Hand-off and CI
=================

``make handoff`` in the same clone: 23 items pass, and the manifest names
``b8966d3`` in a clean working tree. It holds the new slice's abstract,
Liberty views of SS, FF and TT (each written alone at its corner), netlist,
GDS and SPEF; the ECO top's GDS, netlist and SPEF; both levels' SDC; both
port budgets, unchanged.

``.ci/run`` on a fresh clone of ``b8966d3`` with an empty home folder passed
in 1,460 s, with ``TOOL_CPUS=8-14`` while the stopped start at ``b8966d3`` held the
other cores (``runs/README.rst``, section 2).

5 Not done
==========

- The top's idle power is not measured, and the slice's idle figure rests on
  59 cycles of one bench run.
- The layout flow's extraction reads -2.6 ps of hold at FF at the
  ``media_credit`` inputs of the rebuilt top; it is listed in
  ``signoff/own_pending`` with its reason (flat timing keeps 4.9 ps there).
