.. ===========================================================================
.. slice_backend.rst : clock tree, routing and sign-off of the slice
.. ===========================================================================

================================
Bonaire-SRE slice back end
================================

1 Runs
======

The placed slice was taken to GDS by ``make -f flow/slice.mk final-slice
views-slice picture-routed-slice`` on eight pinned cores. From the floorplan
on, a clean build takes about six minutes. Each stage saves its database in
``build/slice/orfs`` and a DEF of it in ``build/slice/def``. The targets and
their steps are listed in this table.

========================  ==================================================
Target                    Steps
========================  ==================================================
``cts-slice``             SRAM clock pins held off the tree, tree from the
                          east clock pin, each SRAM on a leaf buffer of its
                          own, wide rule on the trunk, SDC read again, setup
                          and hold repair at SS and FF, detailed placement
``grt-slice``             global route with the trunk on M5 and M6, repair,
                          routability check
``route-slice``           judged on the global route first, then detailed
                          route, extraction, threshold swaps on the tree,
                          repair on extracted wires, filler cells
``final-slice``           final DEF and netlist before extraction, GDS merge
                          with the pin shapes drawn on metal
``views-slice``           abstract LEF and one Liberty file per corner, each
                          in a session of its own
``picture-routed-slice``  ``runs/slice_routed.png``, the routed clock tree
========================  ==================================================

Three routed layouts were judged by the timing checks of the sign-off
(``--only slack,electrical,clocks,sdc,constrained,exceptions``), and the
third by one whole run (``signoff run signoff/bonaire_slice.toml -j 8``).

2 Clock tree
============

The tree is built from the clock pin at mid height on the east edge. The
clock pins of the eight SRAMs are taken off the clock net before the tree is
built, so that no macro tree forms, and each SRAM then gets a copy of the leaf
buffer that drives its nearest register, fed from the same net. The SRAMs end
within 7 ps of the mean arrival of the registers at SS and FF.

The trunk is routed on M5 and M6 under a rule of twice the spacing. Twice the
width is not a legal width on these layers of ASAP7, whose width tables go
from 0.024 to 0.12 um on M5 and from 0.032 to 0.16 um on M6, and the router
tapered such wires back to the least width on 5,185 um of the first route
(DRT-9973). The rule therefore takes the next legal width, 0.12 um on M5 and
0.16 um on M6. It is given to the trunk alone, because on the leaf nets it
loaded the leaves unevenly and spread the arrivals further.

The placement estimate that the tree is built on does not see the wide rule.
On the routed and extracted slice whole branches arrived up to 20 ps early or
late, and the registers at the ports lay up to 17.7 ps from the mean at SS.
After detailed routing, ``flow/slice/balance.tcl`` gives each buffer of the
tree, branches first, the threshold flavour (L, R or SL) that brings the mean
arrival below it nearest the mean of all registers at both corners. The
flavours share one layout, so no wire moves. On the second layout 74 swaps
took the spread at SS from 28.6 ps to 15.4 ps and the port registers from
17.7 ps to 8.2 ps of the mean. Sign-off reads 248 ps of insertion at SS,
24.3 ps of skew and the port registers within 13.6 ps of the mean.

3 Failing items and fixes
=========================

3.1 Port budgets in shift mode
------------------------------

The first timing run failed its sdc check. The port entries of the sign-off
configuration named the functional mode only, and the shift SDC sets the same
port delays and loads.

::

   FAIL  sdc          17 of 20 items passed, 722 s
         fail input_delay/shift: cfg_enable, cfg_shadow_base[0], cfg_shadow_base[10]
         and 109 more: no [[timing.port]] gives input_ns

Entries for the shift mode with the functional budgets were added to
``signoff/bonaire_slice.toml``, and the sdc check passed.

3.2 Static drop
---------------

On the first layout, with the platform's M5 pairs every 5.4 um, the flow's
own analysis read 3.25% of drop at SS, and the IR report of a whole sign-off
run read 2.49% at TT, against the slice's share of 1%. The worst nodes lay at
the end of the rows beside the SRAM corners, where the regular pitch left
4 um of rail fed from one side and the tree had gathered its leaf buffers.
The M5 pairs now stand every 3.6 um, and every row end that this pitch leaves
over a micron from a pair gets a pair of its own (four in this floorplan).
The flow's analysis then read 0.63%, and sign-off reads 0.37%. The pass-through
pins moved with the straps. One bit then had its two pins a track apart,
because the pin placer moved the north pin off a wide strap, and
``flow/slice/pins.tcl`` now keeps the pins clear of the straps by the spacing
of wide metal.

3.3 Hold at FF
--------------

The second layout failed hold at FF by 2.3 ps on two scan paths within way
unit 5, whose launch and capture leaves hang on different branches. The flow
had repaired hold on its own extraction to 5 ps and read +5.3 ps there.

::

   FAIL  slack        34 of 36 items passed, 153 s
         fail hold/func/FF: -0.002316 ns (at least 0), g_way[5].u_way/mask[62]$_DFFE_PP_/QN
         to g_way[5].u_way/hold_lines[61]$_DFFE_PP_/SI; 2 of 31780 endpoints miss

The repair on extracted wires now aims at 15 ps of hold. It added 1,812 hold
buffers on the third layout, and sign-off reads +14.3 ps.

3.4 Unread inputs
-----------------

The whole run failed its structure check on nine bits of ``sreq_data`` that
the slice never reads: the byte offset (address bits 5:0) and the slice bits
(14:12), which the spine has already decoded. They are listed under
``[[allow]]`` in the sign-off configuration, and the structure check passes.

4 Results
=========

The layouts are compared in this table. Slacks are sign-off's, setup at SS and
hold at FF. The first layout's tree was evened out on a first global route,
and the second layout's hold was repaired to 5 ps. The drop of the first
layout is that of a whole run's IR report, and the second was not run whole.

=======================================  ========  ========  ========  ==========  ======
Layout                                   Setup     Hold      Skew      Port skew   Drop
                                         (ps)      (ps)      (ps)      (ps)
=======================================  ========  ========  ========  ==========  ======
First, M5 pitch 5.4                      +27.2     +4.6      23.9      14.2        2.49%
Second, pitch 3.6 and swaps, hold 5 ps   +24.4     -2.3      22.8      12.7        n/a
Third, hold 15 ps, pins clear of straps  +19.9     +14.3     24.3      13.6        0.37%
=======================================  ========  ========  ========  ==========  ======

The stages of the third layout are given in this table. Up to detailed
routing the slacks are the flow's own, on estimated wires. Overflow is that
of global placement and of global routing, DRC the count of the router's
violations, and area the standard-cell area without the SRAMs and the 4,287
tap cells.

==================================  ========  ========  ========  ========  =====  ==========
Stage                               WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
                                                        (ps)
==================================  ========  ========  ========  ========  =====  ==========
Placement, ideal clocks             +20.7     0         -4.8      0.0995    n/a    6,953.5
Clock tree and repair               +20.0     0         +10.0     n/a       n/a    7,357.7
Global route and repair             -9.2      -9.2      +8.5      0         n/a    7,546.1
Detailed route, swaps and repair    +11.1     0         +15.2     n/a       0      7,641.8
Final, extracted by the flow        +11.8     0         +15.2     n/a       0      7,641.8
Sign-off                            +19.9     0         +14.3     n/a       0      7,641.8
==================================  ========  ========  ========  ========  =====  ==========

The global route ends with no edge short of tracks, and the router finds it
routable in detail. Against the capacity less the platform's 25% adjustment,
469 tracks on 459 gcell edges are over, all in the channel between the SRAM
rows and at its mouths. Global routes read setup 20 to 65 ps worse than the
extracted detailed route on this slice, so ``route-slice`` starts detailed
routing only when both corners are within a tenth of the period.

5 Failed or unchecked
=====================

The whole run ends in FAIL on two items. The structure check failed on the
unread inputs, and passes with the ``[[allow]]`` entry in its own run. The
record check has no row for the slice in ``runs/signoff.csv``, which only a
run with ``--record`` writes, and that run was not made.

Every slack through an SRAM rests on the SRAM's typical-only view. The port
budgets were not rebudgeted against flat timing of the top. The timing views
were written from the routed slice but were not yet read by the top's flow.
The routing check held the wide trunk to the LEF's spacing and not to the
rule's. The threshold swaps are judged at SS and FF only. The global-route
setup of the third layout, -9.2 ps, lies within the bar, but that of a trial
with the same grid read -51 ps, close to it.
