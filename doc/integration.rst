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

The slice outline is 156.816 x 180.090 um, which is 2,904 sites by 667 rows
and 3,267 M5 pitches wide, so that the mirrored copies stay on the top's
grids. It is fixed at RTL freeze, which is still ahead, and until then the
outline and the die follow each new synthesis. The channels between the rows
are 11.862 um and 11.910 um. Each slice's pass-through pins lie straight below
those of the slice north of it. The media ports of a slice lie on the die edge
beside it.

3 Clocks and resets
===================

``clk`` has a period of 714 ps. ``csr_clk`` must come from the chip's clock
controller as ``clk`` divided by two, with its rising edges aligned to those
of ``clk`` at the top's ports, because the crossings between the two are timed
as synchronous paths and have no synchronizer. In test mode the controller
bypasses the divider, and both clocks run at 10 ns in phase. The tree inside
``bonaire_top`` reaches its registers about 580 ps after the clock ports
(Bonaire-SRE specification, section 8.4), and the port budgets count from that
arrival. The chip's registers on the other side of each port must be clocked
to the same arrival for the budgets to hold.

``rst_n`` may be asserted at any time and is released through a synchronizer
inside the block. It must also reset the far ends of the request, commit and
media channels, which share it. Each media controller returns its first credit
no earlier than Bonaire-SRE interface, section 5.1 allows, since a slice leaves
reset some cycles after the port. The request ports accept again about 271
cycles after the release of ``rst_n``, once every slice has cleared its SRAMs
and returned its first credit. ``csr_rst_n`` may be asserted alone and
resets only the AXI4-Lite slave. The outcome of each reset is specified in
Bonaire-SRE interface, section 10.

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
whole die and are fed from bump points on M9, placed as a flip-chip array would
place them. The static drop is held to 3% of the supply on each rail from those
points down, 1% in the slice and 2% in the top, and the chip's drop above the
bumps is outside this share. Each SRAM draws about 3.9 mW at 1.4 GHz by its
typical-only view, about 250 mW for the 64, an estimate. The power of the
whole block is measured on the activity of the workload run at sign-off and
entered here when that run has been made.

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
specification, section 6.2. The budgets of the slice's ports, and how they
hold in all eight placements, are derived in section 8.7 of that document. A
media controller keeps its channel at one command per cycle only if it returns
each credit within the loop given in section 8.9.
