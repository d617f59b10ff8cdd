.. ===========================================================================
.. spares_1.4.rst : spare cells in the base layers of both levels
.. ===========================================================================

==========================================
Spare cells of release 1.4: run record
==========================================

1 Summary
=========

The layout flow places spare-cell clusters at both levels after global
placement (Bonaire-SRE specification, section 14). Three builds decided the
placement rule, each a full ``make flow-top`` from an empty build folder on
eight threads. The spares of every build kept their masters and places from
detailed placement to the final layout, and the router left 0 violations at
both levels. The figures of each build are given in this table, the
distances being those that the flow prints.

=====  ===================================  ==========  =============  ==================  ==================
Run    Rule                                 Clusters    Nearest (um)   Flow final, slice   Flow final, top
=====  ===================================  ==========  =============  ==================  ==================
s1     8 clusters, scan flops queried       8 and 8     39.6 and 87.0  n/a                 n/a
s2     reach 40 um, scan flops queried,     8 and 21    39.6 and 32.5  +6.3 / +15.3 ps     +11.0 / -1.2 ps
       tie-high spares
s3     reach 40 um, every register          8 and 17    39.6 and 39.9  +6.3 / +15.3 ps     +7.8 / -9.5 ps
       queried
=====  ===================================  ==========  =============  ==================  ==================

The flow's final figures are setup at SS and hold at FF on the router's own
extraction, read by ``scripts/check_route.py``. Run s1 was not read by that
script, and its ECO stopped at the targets of the old change list. The top's
hold of runs s2 and s3 lies on the ``media_credit`` inputs and is the open
row of ``signoff/own_pending`` (Bonaire-SRE budget calibration of release
1.4).

2 Placement rule
================

Run s1 placed eight clusters at each level by k-means over the scan flops.
In the top, the row stations' registers stretch along the spine (row 1 from
y = 306 to 589 um), and registers of row 1 were 87.0 um from a cluster, about
180 um of wire for a change there. Twelve clusters, tried next in a build that
was stopped after placement, still left 62.2 um, because k-means spends
clusters on the dense north strip. The flow therefore adds clusters until no
register is beyond ``SPARE_REACH`` (40 um). The slice keeps eight.

The spare check's first run on s2 failed at the top's ``u_csr_reset``
synchronizer, 44.0 um from a spare: the query took scan flops only, and the
reset synchronizers are ``DFFASRHQN`` cells. Run s3 queries every register.

3 Spare check of run s3
=======================

``scripts/check_spares.py`` on the final layouts of run s3 against their
placed layouts passed 18 of 18 items in the slice and 27 of 27 in the top.
These lines are from its output.

::

    ok    bonaire_slice 8 clusters placed, at least 8 asked, numbered 0 to 7
    ok    bonaire_slice every one of 10236 registers within 40 um of a spare: farthest 38.3 um (g_way[7].u_way/mask[13]$_DFFE_PP_), 69.2 um to a second cluster
    ok    bonaire_top 17 clusters placed, at least 8 asked, numbered 0 to 16
    ok    bonaire_top every one of 4402 registers within 40 um of a spare: farthest 38.2 um (g_row[0].u_station.down_data_out[74]$_DFF_P_), 74.6 um to a second cluster

The check measures to the nearest spare cell, the flow to the register at
which a cluster stands, so their distances differ by the spread of a
cluster. No slice spare of run s3 lies more than 5.2 um from its cluster's
mean.

4 Pictures
==========

``make spare-pictures`` (``scripts/spare_picture.py``) draws the final
layouts of run s3 with the logic in grey, the SRAMs and slices in blue and
each spare cluster in red: ``runs/slice_spares.png`` and
``runs/top_spares.png`` (the ECO top).

5 Sign-off of run s3
====================

The whole sign-off of the slice and of the ECO top built on run s3's top,
each with ``--record``, ended in SIGNOFF PASS. The own scripts of that run
gave these results.

* Passed: utilization, SLVT share, pass-through registers (1,728 bits), the
  spare check at all three levels, the floorplan checks, flat timing (16 of
  16 in each mode), the clock report (48 of 48), the top's chains, and the
  slice's power goals (``make power-check``, run on the same slice before
  the sign-off).
* Failed: the budget check of the ECO top, 68 of 72, with the
  ``media_valid`` minimum at ``u_slice2`` 5.1 ps over the budget in both
  modes (Bonaire-SRE budget calibration of release 1.4), and the SRAM power
  check, whose SRAMs read 2.24 to 2.55 mW with the 0.1 mW added, under the 3
  mW assumed for the static drop.
* Not run in that make, which stopped at the SRAM power check: the scan
  shift simulations. Both were run after it by hand on the same layouts and
  passed, 16 of 16 slice chains (10,236 flops) and the ECO top's chains 16
  to 19.

6 Not done
==========

No trial metal-only change was made on either level, so the reach of every
spare output pin through the routing above it, and the antenna and DRC
results of such a change, are not shown (design review S10).
