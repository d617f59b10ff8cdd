.. ===========================================================================
.. budget_window_1.4.rst : synchronizer wrapper and budget room, run record
.. ===========================================================================

=====================================================================
Synchronizer wrapper and room between setup and hold: run record
=====================================================================

1 Summary
=========

The AXI4-Lite slave took the core reset onto ``csr_clk`` through two
registers written in the slave. They now stand in a wrapper of their own,
``sync_level`` (``rtl/sync_level.sv``), with the same behaviour, and
``make reset-reach`` fails on a register outside a synchronizer wrapper that
takes another clock's reset or a register of an unrelated clock. On the RTL
before the change it fails on ``u_axil.core_seen_q``::

    CROSSING   u_axil.core_seen_q (D) on csr_clk, asserted on clk
    FAIL bonaire_top: 1 register words or block pins take an asynchronous reset assertion that does not reset them or comes from another clock

On the top of run r1 the flow's budget views left the ``media_credit``
inputs of the slices in rows 0 to 2 no room between setup and hold, and the
budget check missed the ``media_credit`` maximum at ``u_slice6`` by 12.8 ps.
Three causes were found in turn, in trial layouts w1 to w4, and mended:

* The views and the repair's two margins took more of the budget's width
  than the top has to spare at ``media_credit``. ``scripts/budget_window.py``
  now judges the room of every port, and the fast view gives the hold repair
  its margin back at ports whose calibration alone covered the flow's hold
  error at every placement of run r1.
* The clock balance tuned the top's register trees at SS alone, and left
  them 15 ps ahead of the slices' registers at FF on trial w2. The trees are
  now balanced at both corners.
* The ECO's repair judged on the flow's extraction, which read 8.5 ps more
  setup than sign-off at a request input, and left 41 cells of the routed top
  at faster threshold voltages against an allowance of 24. A closing round
  of the ECO (``make eco-close``) now times the ECO top on sign-off's own
  parasitics.

Run w5 rebuilds the top from the committed files and applies engineering
change 1 again. The budget check holds all 72 limits on its ECO top, and
the whole sign-off of both levels ends in SIGNOFF PASS.

2 Room between setup and hold
=============================

A port's room is the budget's width (maximum less minimum) less what the two
views take (calibration and guard band at each corner), less the flow's two
repair margins of 10 ps, less the spread that the top spends from the
maximum at SS to the minimum at FF. The spread is the least over the eight
placements of each bit, from flat timing of a signed-off top
(``flow/top/budget_spread.tsv``, from the ECO top of run r1). The ports with
the least room are given in this table.

================  ==========  ==========  ==========  ==========  ===============
Port              Width (ps)  Taken (ps)  Spread      Room (ps)   Hold margin
================  ==========  ==========  ==========  ==========  ===============
``media_credit``  464.0       30.8        436.7       -3.5        taken back
``pt_out``        462.0       48.5        413.6       -0.1        taken back
``media_valid``   452.0       29.4        403.1       +19.5       kept
``media_cmd``     502.0       36.8        438.7       +26.5       taken back
================  ==========  ==========  ==========  ==========  ===============

With the hold margin back, ``media_credit`` has +6.5 ps and ``pt_out``
+9.9 ps. Every other port has 39 ps or more.

The first rule (trial w1) took the margin back only where the room was
short. It met the ``media_credit`` inputs (flow setup +11.6 to +18.9 ps,
hold +10.9 to +17.7 ps) but then padded the ``media_cmd`` outputs of
``u_slice3`` with three hold buffers, and the flow read -18.3 ps of setup at
``media3_cmd[79]``. The calibration keeps each port's worst placement, so at
the other rows the fast view already overstates the flow's hold error, by up
to 18.9 ps at ``media_cmd`` on run r1 (``flow/top/budget_gaps.tsv``). The
margin is now taken back where the calibration alone lay above the flow's
hold error at every placement: ``cfg_*``, ``media_cmd``, ``media_credit``,
``pt_out``, ``rst_n``, ``sreq_data`` and ``sreq_valid``. It stays at
``media_valid`` (1.3 ps below at one placement), ``cmt_*``, ``stat_*`` and
``sreq_credit``. Trial w3 took it back at ``media_valid`` too, on a rule
that counted the guard band, and flat timing missed the ``media_valid``
minimum by 0.9 ps at ``u_slice1``.

3 Clock balance at both corners
===============================

The top's register trees take delay pads at their roots, and the pads'
threshold voltages were tuned to the slices' registers at SS alone. The
balance after routing is given in this table (top registers less slice
registers, flow's extraction).

=========  ================================  ===================================
Trial      At SS (ps)                        At FF (ps)
=========  ================================  ===================================
w2         +3.2 (two RVT pads of four)       -15.3
w3         +3.7 (SLVT pads, tuned for the    -6.4
           worse corner)
w4, w5     +6.2 (five SLVT pads)             -6.6
=========  ================================  ===================================

On trial w2 the 15 ps at FF came off the hold of every media input. The
flow's routed repair read -2.8 ps at ``u_slice2/media_credit`` and could
not pad those inputs within its setup margin.

4 Closing round of the ECO
==========================

On the top of trial w4 the flow read +7.6 ps of setup from ``req1_valid`` to
``u_north.g_lane[1].u_skid.data_q[17]``, where sign-off of the base top read
-0.9 ps. The flow and sign-off count the port delays from different
registers near the mean clock arrival. The ECO's repair then took the
change's own path from -40.5 ps to +7.6 ps on the flow's extraction, and
sign-off counted 41 resized cells against the goal of 24.

``make eco`` now extracts the ECO top with the sign-off command's
``parasitics`` check and runs ``flow/eco/close.tcl`` on those parasitics
with the slice's own views. It puts each cell that the repair moved to
another threshold voltage back where setup and hold stay at 2 ps, then swaps
cells of the worst path one threshold voltage faster until they reach it::

    ECO close: sign-off parasitics, setup -1.94 ps, hold 7.08 ps, floor 2.0 ps
    ECO close: 40 cells back at their threshold voltage, 1 kept, setup -1.94 ps, hold 7.08 ps
    ECO close: 1 cells one threshold voltage faster, setup 2.02 ps, hold 7.08 ps

The router's timer on sign-off's parasitics read 1.1 ps less setup than
sign-off itself on this top.

5 Run w5
========

Run w5 is ``make flow-top`` and ``make eco`` from an empty top build
folder with ``TOOL_CPUS=0-7``. It repeats the layout of trial w4, and its
figures are given in this table beside run r1.

============================================  ==================  ==================
Figure                                        Run r1              Run w5
============================================  ==================  ==================
Top, flow setup at SS                         -14.1 ps at         +7.6 ps at
                                              ``u_slice6/         ``data_q[17]`` of
                                              media_credit``      lane 1
Top, flow hold at FF                          +0.1 ps             +4.5 ps at
                                                                  ``u_slice1/media_credit``
ECO top, flow setup at SS                     -14.1 ps            +9.1 ps
Budget check, ECO top                         71 of 72            72 of 72
Least margin, ``media_credit`` max / min      -12.8 / +11.7 ps    +19.5 / +4.6 ps
Least margin, ``media_valid`` max / min       +12.5 / +6.5 ps     +22.7 / +6.6 ps
Least margin, ``media_cmd`` max / min         +8.6 / +12.6 ps     +18.6 / +12.5 ps
Least margin, ``pt_out`` max / min            +13.8 / +21.8 ps    +31.1 / +14.3 ps
Spare clusters in the top                     15                  26
Farthest register, nearest / second cluster   35.8 / 81.2 um      31.7 / 52.7 um
============================================  ==================  ==================

The spare placement adds clusters until no register is more than 40 um from
its nearest. On the top of run w5 it needed 26, where 17 clusters still
left a register 49.3 um away.

6 Sign-off and own checks
=========================

The whole sign-off of the slice and then of the ECO top, each with
``--record`` and ``-j 11``, ended in SIGNOFF PASS at both levels (excerpts
in ``runs/signoff_slice_w5.txt`` and ``runs/signoff_top_eco_w5.txt``). The
slice was judged again because its rebuilt GDS differed from the one judged
before, and the ECO top's ``levels`` check had failed on it. The figures are
given in this table beside run r1.

=================================  ==================  ==================
Figure                             Run r1              Run w5
=================================  ==================  ==================
Slice setup / hold                 +12.0 / +13.8 ps    +12.0 / +13.8 ps
ECO top setup at SS                +1.1 ps             +2.8 ps
ECO top hold at FF                 +12.7 ps            +7.4 ps
ECO top standard-cell area         4,289.0 um2         4,322.2 um2
ECO top power at TT                335.7 mW            335.7 mW
Cells added, removed, resized      123, 18, 0          142, 20, 2
Nets rerouted                      278 (416 allowed)   381 (429 allowed)
Static drop, slice / top           0.28% / 1.15%       0.28% / 1.15%
Mutants, ECO top                   29 of 30, 20 of 20  29 of 30, 20 of 20
Lines, branches, ECO top           99.8%, 99.4%        99.8%, 99.4%
=================================  ==================  ==================

The own checks on run w5 gave these results:

* ``make equiv``, ``make equiv-eco``, ``make fourstate`` and
  ``make fourstate-eco`` pass at all three levels.
* Flat timing of the ECO top (``make flat-timing-eco``): 16 of 16 items in
  each mode.
* Budget check (``make budget-check-eco``): 72 of 72 limits, the least being
  4.6 ps at the ``media_credit`` minimum (``u_slice1``) and 6.6 ps at the
  ``media_valid`` minimum (``u_slice5``). On run r1 it held 71 of 72.
* Clock report: 48 of 48 items. Top registers 546.0 to 572.8 ps at SS, slice
  clock pins 338.2 to 345.2 ps (7.0 ps apart), skew across both levels
  59.3 ps at SS and 47.0 ps at FF.
* Spare checks of the top and the ECO top, scan shift of the slice's 16
  chains and of the ECO top's chains 16 to 19, utilization, SLVT share
  (top 9.2%), pass-through registers and floorplan checks pass.
* The slice's power check: idle 11.21 mW, workload 47.90 mW. The ECO top's
  power at TT by ``make power-top``: workload 160.19 mW, idle 101.77 mW.
* The SRAM power check fails as on runs s3 and r1: each SRAM reads 2.24 to
  2.55 mW with the 0.1 mW added, under 3 mW.

7 Failed or unchecked
=====================

* The base top, the ECO's start, is not signed off on its own. Its sign-off
  timing reads -0.9 ps from ``req1_valid`` to ``data_q[17]`` of lane 1,
  which the ECO's closing round mends on the ECO top.
* The closing round judges func mode at SS and FF only. Sign-off judges TT
  and shift mode as well.
* The room check takes the spread and the hold gaps from run r1's layouts,
  not from the layout it builds.
* The SRAM power check fails as on runs s3 and r1.
