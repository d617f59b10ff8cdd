.. ===========================================================================
.. release_1.2.rst : release run of Bonaire-SRE 1.2
.. ===========================================================================

=============================
Bonaire-SRE release 1.2 run
=============================

1 Run
=====

Release 1.2 is commit ``498c928``: the slice of release 1.0,
unchanged, and the top of release 1.1 (run b8) after engineering change 1
(``runs/eco_1.rst``). A fresh clone of ``9c2f58d``, with an empty ``build/``
folder, ran ``make -j 3 signoff SIGNOFF_FLAGS="--release --record"
SIGNOFF_LEVEL_JOBS=13`` from 16:51:30 UTC. It rebuilt the slice, the top of
release 1.1 and the ECO, and passed the Murphi models of both trees (release
tree: messages 4,190,850 and pipeline 5,196,572 states; patched tree:
messages 5,981,756 and pipeline 5,196,572 states; no error), the equivalence
checks of the slice, the top and the ECO top (EQUIVALENT each) and the
four-state checks (slice cycles 1 to 2,507, top 5 to 3,064, the ECO's new
registers known from cycle 5). Both sign-off runs then stopped with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``: ``--record`` cannot be combined with ``--release``, and
the ECO top had no row in ``runs/signoff.csv`` yet. The own checks that read
the sign-off runs failed for want of them. The make run was stopped at
17:13.

The rest was run by hand in the same clone, on the layouts that run had
built:

- ``signoff run signoff/bonaire_slice.toml --release -j 5``, 17:14 to
  17:40: SIGNOFF PASS.
- ``make own-checks own-checks-slice-signoff``: every step passes.
- ``signoff run signoff/bonaire_top_eco.toml --release -j 9``, 17:46 to
  18:45:22: SIGNOFF PASS bonaire_top_eco: 31 passed; not applicable: antenna, rebuilt, faults. The clone was advanced to ``498c928`` during this
  run; that commit adds the ECO top's row of ``runs/signoff.csv`` from the run
  below, documents, the hand-off script and its test, and no built input.
- That row is written by a whole run with ``--record`` of the same ECO layout
  in the development tree (the flow repeats exactly: the same change list and
  the same final setup and hold). At 18:29 all its checks that had ended
  passed, the mutants included (29 of 30 and 20 of 20, top mutant 0 the
  survivor); it ended at 18:33 in SIGNOFF PASS (30 passed).
- ``make own-checks-signoff-eco``, on the parasitics of the release run of the
  ECO top: every step passes (utilization, SLVT share, pass-through 1,152,
  floorplan, flat timing 16 + 16, budget check 72 of 72, clock report 48,
  SRAM power 8, chain trace, scan shift of chains 16 to 19).

So ``make signoff SIGNOFF_FLAGS=--release`` did not end in one piece; its
steps ran, in the same clone and on the same build, as listed.

2 Verdicts and figures
======================

::

    SIGNOFF PASS bonaire_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures are given in this table. The ECO top's come from its sign-off
run without functional checks (run e5), its mutants from the ``--record``
run.

==============================  =================  ====================
Figure                          ``bonaire_slice``  ``bonaire_top_eco``
==============================  =================  ====================
Setup slack, SS                 +14.5 ps           +4.0 ps
Hold slack, FF                  +2.7 ps            +7.7 ps
Power, TT, workload activity    66.98 mW           548.84 mW
Static IR drop, worst rail      0.351%             1.904%
Standard-cell area              7,513.4 um2        4,033.8 um2
Cells added, removed            n/a                41, 7
Cells resized, moved            n/a                57, 435
Nets rerouted                   n/a                1,214
Mutants caught, all             100%               29 of 30
Mutants caught, control         100%               100%
==============================  =================  ====================

Against release 1.1 the top's setup slack rose from +3.6 to +4.0 ps and its
hold from +7.0 to +7.7 ps. Budget version 2 holds at all 72 limits, least
6.4 ps at the ``media_credit`` minimum.

3 Hand-off and CI
=================

``make handoff`` in the same clone: 23 items pass, and the manifest names ``498c928`` in a clean working tree; the top's GDS, netlist and SPEF are the ECO top's. ``.ci/run`` on a fresh clone of
``9c2f58d`` with an empty home folder passed in 1,456 s, with
``TOOL_CPUS=8-14`` while the release run held the other cores; it was not
run on the later commits, which add documents, the hand-off script and its
test.
