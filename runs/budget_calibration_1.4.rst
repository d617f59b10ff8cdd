.. ===========================================================================
.. budget_calibration_1.4.rst : calibration of the top's budget views
.. ===========================================================================

==============================================
Budget calibration of release 1.4: run record
==============================================

1 Summary
=========

The top is laid out against budget views of the slice: the slice's own
timing views with each port's slack on budget version 2 added to its arcs,
less a calibration per port for the amount by which the flow's slack on
these views lies above the flat slack on the budget. Up to release 1.3 the
calibration came from release 1.0, and amounts were added to it after each
miss (``flow/top/budget_adjust.tsv``: ``media_cmd`` 32, ``media_valid`` 35,
``pt_out`` 12 and ``sreq_credit`` 13 ps). The budget check held 72 of 72
limits, with 1.3 ps left at the ``media_valid`` minimum.

``make budget-calibration-top`` now writes ``flow/top/budget_calibration.tsv``
from a built top and its flat timing. For each port and each of the eight
placements it takes the flow's slack on the views, takes back the offset that
those views carried, and subtracts the flat slack on the budget. The table
keeps each port's worst placement, and the views carry a guard band of 4 ps
at SS and 2 ps at FF on top of it. The per-miss amounts are removed, and the
adjustment table holds none: no path report showed an amount that the
calibration cannot capture. The flow SDC no longer lowers the
``media_credit`` minimum input delay by 12 ps, which the calibration now
measures.

The top of run s3, built on a calibration from an earlier top of this
release, misses one limit, and the calibration was made again from it. The
result of a top built on that second calibration is given in section 5.

2 Causes of the gap
===================

The flow's figures and flat timing differ per port for these reasons, read
from path reports of the flow's final database and of flat timing on the
top of commit ``8dd0a92``.

* Reference register. The flow counts a port's delay from the mean clock
  arrival at a top register (``credit_q[22]``, 562.9 ps at SS), flat timing
  from the registers inside the slice (549.6 ps in ``u_slice1``). The flow
  reads the ``media_credit`` input about 13 ps late.
* Reconvergence credit. On the slice's outputs flat timing gives 47.2 ps of
  common-path credit at slice 1 and 24.9 ps at slice 2, against 18.8 ps in
  the flow at every slice. The gaps of ``media_valid`` and ``media_cmd``
  therefore swing by about 27 ps between rows, which one view per slice
  cannot follow. The worst placement's gap is taken.
* Other path. The worst flat path through ``sreq_credit`` starts at a row
  station's register and runs through ``rst_n``, not from the slice's own
  register, so its setup gap (95 to 149 ps at SS) is not a gap of the
  modelled arc.
* Flow-only hold repair. The 12 ps that the flow SDC took from the
  ``media_credit`` minimum made the flow pad those inputs beyond what flat
  timing needs. Without it the flow reads -9.5 ps of hold at
  ``media1_credit`` on run s3, where sign-off reads +6.8 ps as the top's worst
  hold and the budget check keeps 3.5 ps at the ``media_credit`` minimum. The
  row ``route_hold_bonaire_top`` of ``signoff/own_pending`` stays, with this
  difference.

3 Guard band
============

The gap of one port differs between the two placements of a row only by the
wires of the row's mirror image. Its standard deviation over all ports was
3.2 ps at SS and 1.5 ps at FF on the top of ``8dd0a92``, and 2.4 ps and 1.6
ps on the top of run s3 (``d1b0e58``). The guard band is the nearest whole
picosecond above the larger of them: 4 ps at SS and 2 ps at FF. The
calibration script fails when a spread exceeds it.

4 Run s3
========

Run s3 (the spare-cell build of ``runs/spares_1.4.rst``) was laid out on the
calibration from ``8dd0a92`` with no per-miss amount. Its figures are these.

* Sign-off ``--only slack``: slice setup +12.0 ps and hold +13.8 ps, top
  +5.2 ps and +6.8 ps.
* Flat timing: 16 of 16 items in each mode.
* Budget check: 68 of 72. The ``media_valid`` minimum at ``u_slice2`` uses
  -4.9 ps against 0, in func and shift. Its calibration was -3.1 ps at FF,
  and the top of run s3 measures +8.1 ps there.

The least margins of the budget check before and after are given in this
table for the ports that were closest in release 1.3.

=================  =====  ======  ===========================  ======================
Port               Limit  Corner  Release 1.3, ECO top (ps)    Run s3, top (ps)
=================  =====  ======  ===========================  ======================
``media_valid``    min    FF      1.3                          -4.9 (``u_slice2``)
``media_credit``   min    FF      4.9                          3.5
``pt_out``         min    FF      6.2                          2.5
``media_cmd``      min    FF      11.3                         6.9
``media_credit``   max    SS      15.8                         17.5
``media_cmd``      max    SS      18.1                         25.8
``media_valid``    max    SS      31.4                         34.2
``pt_out``         max    SS      39.9                         25.1
``sreq_credit``    max    SS      not among the least          1.9
=================  =====  ======  ===========================  ======================

5 Second calibration
====================

The calibration made from run s3 (``make budget-calibration-top`` on
``d1b0e58``) changes by up to 100 ps at some ports, so it has not reached a
fixed point: ``sreq_credit`` goes from 68.2 to 148.9 ps at SS, and
``cmt_done``, ``cmt_early``, ``stat_alloc`` and ``stat_full`` from about 0 to
-30 to -40 ps. A top built on it (run c2, eight threads, from an empty build
folder) was stopped by the flow's judge after global route, with -39.4 ps of
setup at SS on the views against its bar of -10 ps. Its failing path was not
read. The largest change of that
calibration is the 148.9 ps of ``sreq_credit``, whose gap is set by a flat
path through ``rst_n`` from a row station (section 2) and not by the
modelled arc, so the calibration should take its gap from the modelled
arc's own path and not from the port's worst flat path. That change is not
made. The calibration in the repository stays the first one, run s3's top
misses the ``media_valid`` minimum by 4.9 ps, and the budget is not yet held
without per-miss amounts.
