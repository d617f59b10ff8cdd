.. ===========================================================================
.. release_1.1.rst : release run of Bonaire-SRE 1.1
.. ===========================================================================

=============================
Bonaire-SRE release 1.1 run
=============================

1 Run
=====

Release 1.1 is commit ``028c1dc``: the slice of release 1.0, unchanged, and
the top built on budget views (run b8). A fresh clone of ``220226d``, with an
empty ``build/`` folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_LEVEL_JOBS=14`` from 08:09:34 to 09:25:10 UTC (75 min 36 s, exit
status 0). During the slice's sign-off the clone was advanced to ``028c1dc``,
which adds only the top's row of ``runs/signoff.csv`` from the whole run of
b8; no built input changed. ``make handoff`` followed in the same clone: 23
items pass, and the manifest names ``028c1dc`` in a clean working tree.

2 Verdicts and figures
======================

::

    SIGNOFF PASS bonaire_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bonaire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files give ``"release": true`` and nothing not run. The
record check passed at both levels. Every own script passed, with no FAIL
line in the run's log: equivalence of both levels (EQUIVALENT), the
four-state checks (slice cycles 1 to 2,507, top 5 to 3,064), utilization,
SLVT share (slice 9.3%, top 4.1%), pass-through registers (1,728), flat
timing in both modes (16 and 16 items), the budget check (72 of 72, least
6.8 ps at ``pt_out`` of ``u_slice7`` at FF), the clock report (48 items,
slice clock pins 3.9 ps apart at SS, skew 27.4 ps at SS and 51.9 ps at FF),
SRAM power (3.931 to 3.974 mW) and the scan shift of every chain.

==============================  =================  ================
Figure                          ``bonaire_slice``  ``bonaire_top``
==============================  =================  ================
Setup slack, SS                 +14.5 ps           +3.6 ps
Hold slack, FF                  +2.7 ps            +7.0 ps
Power, TT, workload activity    66.98 mW           548.83 mW
Static IR drop, worst rail      0.351%             1.904%
Standard-cell area              7,513.4 um2        4,029.8 um2
Cells, all levels               38,310             319,324
Mutants caught, all             100%               96.7%
Mutants caught, control         95%                95%
==============================  =================  ================

The slice's figures equal release 1.0's. The top's equal its whole run of
b8 (``runs/signoff.csv``). Against release 1.0 the top's setup slack fell
from +12.9 to +3.6 ps and its hold from +12.0 to +7.0 ps, in exchange for
keeping budget version 2 at every slice port.

3 Not done
==========

``.ci/run`` was not run on a fresh clone of this commit before its landing.
