.. ===========================================================================
.. integration.rst : Bonaire-SRE notes for chip integration
.. ===========================================================================

================================
Bonaire-SRE integration notes
================================

1 Levels and views
==================

Bonaire-SRE enters the chip as the block ``bonaire_top``, a die area of
383.67 x 790.56 um in ASAP7 that holds eight placements of the hardened
partition ``bonaire_slice`` around the spine. The partition routes on M1 to
M6 and the top on M1 to M7. M8 and M9 carry the top's power grid. The views
handed over for each level are listed in this table.

============  ==========================================  ==========================================
View          ``bonaire_slice``                           ``bonaire_top``
============  ==========================================  ==========================================
Abstract LEF  pins and blockages on M1 to M6, supply      pins and blockages on M1 to M7, supply
              pins on the M6 straps                       pins on the M9 straps
Liberty       slow (SS, 0.63 V, 100 C), fast (FF,         the same corners
              0.77 V, 0 C) and typical (TT, 0.7 V, 25 C)
GDS           the partition                               the top with the eight partitions merged
Netlist       after layout, scan chains stitched          after layout, slices as instances
SPEF          one per corner                              one per corner
SDC           ``func`` and ``shift`` modes                ``func`` and ``shift`` modes
============  ==========================================  ==========================================

Each Liberty view is written in a session with its corner alone, from an SDC
without driving cells on the clock port, because a session with several
corners gives the fast view the slow clock-to-output and hides hold misses at
the next level. The SRAMs have a typical-only timing view, which carries a
10% derate, so every SRAM arc in these views is an estimate. For flat timing
across both levels, the top's SPEF is read with each slice's SPEF attached to
its instance.

2 Placement of the slices
=========================

The placements are listed in this table. Row 0 is the northern row.

=============  ======  ===  ===========  ===============
Instance       Column  Row  Orientation  Media channel
=============  ======  ===  ===========  ===============
``u_slice0``   west    0    R0           ``media0_*``
``u_slice1``   west    1    R0           ``media1_*``
``u_slice2``   west    2    R0           ``media2_*``
``u_slice3``   west    3    R0           ``media3_*``
``u_slice4``   east    0    MY           ``media4_*``
``u_slice5``   east    1    MY           ``media5_*``
``u_slice6``   east    2    MY           ``media6_*``
``u_slice7``   east    3    MY           ``media7_*``
=============  ======  ===  ===========  ===============

The slice outline is 156.816 x 180.090 um (28,241 um2), which is 2,904 sites
by 667 rows and 3,267 M5 pitches wide, so that the mirrored copies stay on the
top's grids. It was frozen at RTL freeze (commit ``8dd158f``). The slice's
pass-through pins lie on M5 on its north and south edges. Its other pins lie
on M4, the requests, commit, configuration, statistics, scan and the clock (at
mid height) on the spine-facing edge and the media channel on the outer
edge. The channels
between the rows are 11.862 um and 11.910 um (``scripts/check_utilization.py``). Each slice's pass-through pins lie straight below
those of the slice north of it. The media ports of a slice lie on the die edge
beside it.

3 Clocks and resets
===================

``clk`` has a period of 714 ps. ``csr_clk`` must come from the chip's clock
controller as ``clk`` divided by two, with its rising edges aligned to those
of ``clk`` at the top's ports, because the crossings between the two are timed
as synchronous paths and have no synchronizer. In test mode the controller
bypasses the divider, and both clocks run at 10 ns in phase. The tree inside
``bonaire_top`` reaches the slice clock pins 344.4 to 346.3 ps after the
clock port at SS, where budget version 2 assumes 350 ps, and the registers of
both levels 594.2 to 620.2 ps after it (project clock report on sign-off's
parasitics, release 1.0, commit ``f3cbc12``). The port budgets count from the mean of
those arrivals. The chip's registers on the other side of each port must be clocked
to the same arrival for the budgets to hold.

``rst_n`` may be asserted at any time, must stay asserted for at least 8
cycles of ``clk``, and is released through a synchronizer inside the block. It
must also reset the far ends of the request, commit and media channels, which
share it. The slices may still send media commands in the first cycles of the
reset, which the media controller drops (Bonaire-SRE interface, section 10).
Each media controller returns its first credit no earlier than cycle 16 after
the release of ``rst_n`` (Bonaire-SRE interface, section 5.1), and the top
bench's ``core_reset`` run returns credits from that cycle with a three-buffer
controller. The request ports accept again from cycle 271 after the release
of ``rst_n`` (Bonaire-SRE specification, section 4), once every slice has cleared
its SRAMs and returned its first credit. The top bench requires the ready
between 256 and 400 cycles after the release in each of its reset runs.
``csr_rst_n`` may be asserted alone and resets only the AXI4-Lite slave. The
outcome of each reset is specified in Bonaire-SRE interface, section 10.

4 Pass-through bus
==================

The data mover's 576-bit write-data bus, from the link layer north of
Bonaire-SRE to its staging buffer south of it, crosses each column on
``pt_west_in`` to ``pt_west_out`` and ``pt_east_in`` to ``pt_east_out``. Each
word passes one register in the top's north station and one in each of the
four slices, five in all, and appears at the south port five cycles after it
enters at the north (Bonaire-SRE interface, section 6). The data mover's
command timing must count these five cycles. The bus is not reset. In shift
mode its registers are part of the scan chains and carry scan data.

The bus runs on M5 over the SRAMs of each column. Its pins lie on M5 at a
spacing of 0.255 um along the north edge above each column and the south edge
below it, with equal x positions.

5 Power
=======

The supply nets are ``VDD`` and ``VSS``. The top's M8 and M9 straps cover the
whole die and are fed from bump points on M9, placed as a flip-chip array
would place them. The static drop is held to 3% of the supply on each rail
from those points down, 1% in the slice and 2% in the top, and the chip's drop
above the bumps is outside this share. The slice's supply pins are its M6
straps (102 shapes for each net), which the top's grid joins from above.
The SRAM power on which sign-off judges the drop, the SRAM power check, and
the power and drop of the delivered layouts are given in Bonaire-SRE
specification, section 8.5.

6 Scan
======

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz in phase. In
functional mode ``scan_en`` must be held at 0. There are 20 chains. Top
chains 0 to 15 run through the matching chain of every slice, from slice 0 to
slice 7. Chains 16 to 18 hold the top-level ``clk`` registers and chain 19
the ``csr_clk`` registers, so that no chain mixes clocks. The chains are stitched
in the layout and the RTL ties ``scan_out`` to 0, so test patterns are made
from the netlist after layout. ASAP7's scan flop has only an inverted output,
and the stitched netlist gives the polarity of each chain.

7 Port budgets
==============

The top's ports, their edges and their budgets are listed in Bonaire-SRE
specification, section 6.2. Every top port has a minimum delay of 0 ps. The
views and sign-off of both levels hold budget version 2 of the slice's ports,
derived in section 8.7 of that document, with 350 ps of clock latency at the
slice pin. Its values are the time outside the slice, before an input pin or
after an output pin, counted from the mean arrival of the slice's registers in
a period of 714 ps. They are given in this table.

====================  =====================  ========  ========
Ports                 Group                  Max (ps)  Min (ps)
====================  =====================  ========  ========
``rst_n``             spine inputs           241       19
``sreq_valid``        spine inputs           373       0
``sreq_data``         spine inputs           386       0
``cfg_enable``        spine inputs           375       16
``cfg_threshold``     spine inputs           425       13
``cfg_shadow_base``   spine inputs           429       13
``sreq_credit``       spine outputs          192       0
``cmt_done``          spine outputs          328       0
``cmt_early``         spine outputs          352       0
``stat_alloc``        spine outputs          368       0
``stat_full``         spine outputs          327       0
``stat_shadow_read``  spine outputs          356       0
``media_credit``      media inputs           434       -30
``media_valid``       media outputs          452       0
``media_cmd``         media outputs          502       0
``pt_in``             pass-through inputs    390       0
``pt_out``            pass-through outputs   462       0
``scan_en``           scan enable            300       0
``scan_in``           scan, functional mode  300       0
``scan_out``          scan, functional mode  300       0
``scan_in``           scan, shift mode       3,563     0
``scan_out``          scan, shift mode       4,069     76
====================  =====================  ========  ========

The top holds budget version 2 at every slice port in all eight placements,
in functional and shift mode: its layout flow repairs against budget views
of the slice, which carry each port's slack on the budget, and
``make budget-check`` judges the top's outside delay in flat timing of both
levels against the maximum at SS and the minimum at FF. The least margin
left at each port, over every bit and placement, is given in this table
(flat timing of the ECO top of run w5, ``runs/budget_window_1.4.rst``).

====================  ===============  ===============
Ports                 Max margin (ps)  Min margin (ps)
====================  ===============  ===============
``rst_n``             22.2             13.3
``sreq_valid``        79.4             27.3
``sreq_data``         101.8            21.5
``cfg_enable``        100.9            45.6
``cfg_threshold``     103.9            40.9
``cfg_shadow_base``   94.2             31.0
``sreq_credit``       74.2             60.5
``cmt_done``          115.5            55.8
``cmt_early``         124.3            49.6
``stat_alloc``        108.8            59.2
``stat_full``         104.0            50.8
``stat_shadow_read``  138.8            65.7
``media_credit``      19.5             4.6
``media_valid``       22.7             6.6
``media_cmd``         18.6             12.5
``pt_in``             125.9            31.6
``pt_out``            31.1             14.3
``scan_in``, shift    109.4            12.6
``scan_out``, shift   202.3            19.2
====================  ===============  ===============

The scan ports carry no functional path at the top and are judged in shift
mode. In shift mode the maximums of the media ports and of the south
pass-through outputs are the chip's, since their top ports carry the shift
budget of 3,300 ps. The smallest margins are at the minimums of the media
ports, whose window between maximum and minimum is hardly wider than their
paths' spread. A new placement of the top is closed against these budgets,
with views that leave each port room between its setup and hold, and the
budget check then confirms it. A media controller keeps
its channel at one command per cycle only if it returns each credit within
the loop given in section 8.9 of the specification.

8 Changes in release 1.2
========================

Release 1.2 adds engineering change 1 to the top as an ECO of the routed top
of release 1.1. The register map gains ``COMMIT`` (0x018, write-only, bit 0
``START``), with which device firmware commits an epoch without
``commit_req``, and ``STATUS`` bit 4, which shows a software commit held
(Bonaire-SRE interface, sections 4, 7.2 and 9.8). The ports, pins, pin order,
outline, views of the slice, clocks and budget version 2 are unchanged. Top
chains 17 and 18 carry one and two more flops (1,417 and 1,418), and the
polarity of chain 17 changed, so test patterns are made again from the
netlist of release 1.2.
The margins of section 7 are those of release 1.1; the top of release 1.2
keeps every limit, with the changes listed in the ECO's run record
(``runs/eco_1.rst``, section 7).

9 Changes in release 1.3
========================

Release 1.3 gates the slice clock (Bonaire-SRE specification, section 13).
The slice keeps the ports, pins, pin order and outline of release 1.2, which
its sign-off checks against release 1.2's floorplan, and budget version 2,
the register map and the clocks are unchanged. For chip integration the
slice's power and timing views change.

* Power at TT with workload activity falls from 66.98 to 49.35 mW a slice in
  sign-off (0.8 mW of it the 0.1 mW added to each SRAM for the drop,
  Bonaire-SRE specification, section 8.5), and
  idle power from 66.93 to 21.14 mW by the project's power script. Eight
  slices draw about 141 mW less at workload.
* The slice's registers are clocked about 17 ps earlier after its clock pin
  at SS (mean 612.6 ps against 629.2 ps in the flow's routed report), so
  the Liberty views' arcs change. The top is rebuilt on them, and its
  netlist and layout change with them.
* Scan chains keep their number and ports. Every clock gate opens in shift
  (its test enable is ``scan_en``), and 68 gates with 384 copies made by the
  tree builder stand in the slice's netlist.

The ECO of engineering change 1 is applied again to the rebuilt top, now
without moving any cell of the routed top (``runs/eco_1_release_1.3.rst``).

10 Changes after release 1.3
============================

The work after release 1.3 places spare cells in the base layers of both
levels (Bonaire-SRE specification, section 14). The ports, pins, pin order,
outline, budget version 2, the register map and the clocks are unchanged. For
chip integration the GDS and the power views of both levels change.

* Each slice holds 8 clusters of 52 spare cells and 64 tie cells, 480 cells
  and 49.6 um2, and the top 26 clusters, 1,560 cells and 161.0 um2 (run w5). The
  spares are fixed cells with tied inputs and open outputs. A later change
  that uses them changes the metal layers only.
* The spare flops are sinks of the ``clk`` trees of both levels, and their
  clock pins draw about 0.09 mW in each slice and, counted from run r1's
  0.18 mW for 15 clusters, about 0.3 mW in the top.
* The top is rebuilt with its spares, and engineering change 1 is applied to
  it again, with targets from its new change list.
* The AXI4-Lite slave takes the core reset through the synchronizer wrapper
  ``sync_level`` (instance ``u_axil.u_core_sync``, flops ``stage_q`` and
  ``q``), which a crossing check of the chip can find by its module name.
* The top's register trees are balanced to the slices' registers at SS and
  at FF. On the ECO top of run w5 the registers of both levels arrive 520.4
  to 579.6 ps after ``clk`` at SS, with 59.3 ps of skew at SS and 47.0 ps at
  FF.
