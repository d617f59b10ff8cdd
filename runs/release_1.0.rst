.. ===========================================================================
.. release_1.0.rst : release run of Bonaire-SRE 1.0
.. ===========================================================================

=============================
Bonaire-SRE release 1.0 run
=============================

1 Run
=====

Release 1.0 is built from commit ``f3cbc12``, on budget version 2 of the
slice ports, with ``signoff/pending`` empty. A fresh clone of that commit,
with an empty ``build/`` folder, ran one command:

::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVEL_JOBS=14

It rebuilt the Murphi models, both levels to GDS, the equivalence and
four-state reset checks, then the whole sign-off of the slice and of the top
with the release bars (``signoff run --release``, in which an open item
fails), and the project's own scripts. ``make handoff`` followed in the same
clone. The steps and their wall times are given in this table.

=======================================  ===========  ==========
Step                                     Ended (UTC)  Wall time
=======================================  ===========  ==========
Start                                    01:15:24     n/a
Murphi models                            01:19:15     3 min 51 s
Slice to GDS and views                   01:24:09     4 min 54 s
Top to GDS                               01:26:24     2 min 15 s
Equivalence and four-state checks        01:27:30     about 1 min
Whole sign-off of the slice, release     01:44:48     about 17 min
Whole sign-off of the top, release       02:20        about 35 min
Own scripts                              02:25:13     about 5 min
Total, exit status 0                     02:25:13     69 min 49 s
=======================================  ===========  ==========

The layout steps were short because the router's stages found their inputs
unchanged from earlier builds of the same content. The peak resident memory
of the run was 14.6 GB.

2 Verdicts
==========

Both levels end in SIGNOFF PASS with the release bars. The summary lines of
the two runs are these.

::

    SIGNOFF PASS bonaire_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files give ``"release": true`` and nothing in
``not_run``. The record check passed at both levels (17 of 17 items), so
every main figure lies within 2% of ``runs/signoff.csv``. The top's drc
check ran its deck on 624 of the die's 3,120 windows, as in every run of the
command, and passed. Each of the 30 figures recorded in ``runs/signoff.csv``
from the whole runs of commit ``63df882`` is equal to this run's to the six
digits recorded. The main figures are given in this table.

==============================  ===========================  ===========================
Figure                          ``bonaire_slice``            ``bonaire_top``
==============================  ===========================  ===========================
Setup slack, SS                 +14.549 ps                   +12.906 ps
Hold slack, FF                  +2.738 ps                    +11.950 ps
Power, TT, workload activity    66.98 mW                     549.21 mW
Static IR drop, worst rail      0.351%                       1.905%
Die area                        28,241.0 um2                 303,314.2 um2
Standard-cell area              7,513.4 um2                  4,403.1 um2
Synthesized cells               38,387                       12,854
Cells, all levels               38,310                       319,324
Mutants caught, all             30 of 30 (100%)              29 of 30 (96.7%)
Mutants caught, control         19 of 20 (95%)               19 of 20 (95%)
Line and branch coverage        99.66% and 99.15%            99.76% and 99.08%
Skew at port registers          10.8 ps                      12.2 ps
Router and deck violations      0 and 0                      0 and 0
==============================  ===========================  ===========================

Power, drop and every slack that crosses an SRAM rest on the SRAM's
typical-only view and are estimates.

3 Own scripts
=============

Every own script that ``make signoff`` runs passed. Their results are given in
this table.

====================================  ========  =====================================================
Script                                Items     Result
====================================  ========  =====================================================
``check_utilization.py``              8 of 8    slice 62.8% at the floorplan, channels 11.862 to
                                                11.910 um
``check_slvt_share.py``               2 of 2    slice 9.3%, top 4.3% against 35%
``check_pass_through.py``             1,728     one register on every pass-through bit
``flat_timing.py``, func              16 of 16  worst setup +9.2 ps at SS (``u_slice4``,
                                                ``media_credit``), hold +20.5 ps at FF
``flat_timing.py``, shift             16 of 16  worst hold +20.5 ps at FF
``clock_report.py``                   48 of 48  registers of both levels 594.2 to 620.2 ps at SS,
                                                skew 26.0 ps (46.9 at FF), slice clock pins 344.4
                                                to 346.3 ps (spread 2.0 ps), port registers within
                                                12.4 ps of the mean
``sram_power.py``                     8 of 8    3.931 to 3.974 mW for each SRAM, an estimate
``scan_shift.py``, slice              16 of 16  every chain shifts a pattern end to end
``scan_shift.py``, top chains 16-19   4 of 4    same
Four-state reset check, slice         pass      control outputs known in cycles 1 to 2,507
Four-state reset check, top           pass      control outputs known in cycles 5 to 3,064
Equivalence, slice and top            pass      routed netlists equal to the RTL with scan_en at 0
====================================  ========  =====================================================

The flat timing of this run, recorded again with ``make budget-record
BUDGET_VERSION=2``, gives ``runs/budget_v2.tsv`` with every slack row equal to
the committed one. Only the header line naming the top's sign-off folder
differs.

4 Hand-off
==========

``make handoff`` in the same clone wrote ``build/handoff`` with its manifest,
which names commit ``f3cbc12`` and a clean working tree. All 22 views and
both budget records are present and pass their checks (23 items).

5 Earlier attempts
==================

Two earlier release runs, from clean clones of commits ``9775197`` and
``16c2b5d``, did not end in SIGNOFF PASS at both levels, and each led to a
change of ``make signoff``. A third, from commit ``4a5428a``, was stopped in
its first minute to add the clock report's check of the slice clock pins'
spread. A run of ``make signoff`` started by mistake in the working copy,
whose ``build/`` held the layouts of commit ``63df882``, passed the slice's
whole sign-off and was stopped during the top's, since it was not a clean
checkout.

The first stopped in the top's equivalence check. ``make signoff`` had the
equivalence and four-state checks as prerequisites, and their make include
looks for the slice's abstract and the last netlists when make reads it. From
an empty ``build/`` it found none, and the top's check read a DEF without
the slice's LEF (``ODB-0421``). They now run in a make of their own after the
layouts.

The second judged the two levels side by side to save time. The slice passed,
and the top failed levels, power, ir and record, because those checks read the
slice's ``report.json``, which the slice's run had not yet written
(``there is no file build/signoff/bonaire_slice/report.json``). The slice is
judged first again, on more cores. Its own scripts all passed, with the
figures of section 3.

6 Not run
=========

The separate plain whole sign-off of each level was not repeated ahead of the
release bars: the release run is the whole run with those bars added. The
top's drc check samples windows, and the other 2,496 windows were not run
(``--seed`` draws others). No fault of the project's own is listed, so the
faults check had nothing to plant.
