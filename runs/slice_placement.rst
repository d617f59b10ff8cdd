.. ===========================================================================
.. slice_placement.rst : placement of the slice and its setup repair
.. ===========================================================================

============================
Bonaire-SRE slice placement
============================

1 Runs
======

The slice was placed at full size by ``make place-slice`` on the outline
derived from its synthesis, 156.816 x 180.090 um (Bonaire-SRE specification,
section 8.1). The flow swaps every flop for its scan twin, places the SRAMs in
facing pairs, fences the media queue at the west end of the channel, runs
timing- and routability-driven global placement at a target density of 0.60,
stitches the 16 scan chains, repairs slew and capacitance, and legalizes.
Clocks are ideal, with the 330 ps source latency of the slice SDC. The placed
slice has 44,332 standard cells of 7,012.9 um2 and 4,287 tap cells, 64.6% of
the outline with the SRAMs counted.

The flow as first set up repaired setup only after the clock tree, so the
first placements of the full netlist ended detailed placement with a WNS of
about -19 to -35 ps. The reports of those runs were not kept.

2 Failing paths
===============

After global placement the worst path missed by 97 ps, within way unit 0,
from the walker's line register to its line mask. Two small inverters that
timing-driven placement had put in to split the net drive 7 and 9 loads at
269 ps and 172 ps of slew. These lines are from the global placement report.

::

   Startpoint: g_way[0].u_way/walk_line[3]$_DFFE_PP_
   Endpoint: g_way[0].u_way/mask[48]$_DFFE_PP_
        7   16.96  268.74  134.18  602.54 ^ rebuffer5997/Y (INVx1_ASAP7_75t_R)
        9    9.53  172.45  140.38  762.99 v rebuffer2512/Y (INVx1_ASAP7_75t_R)
                                  962.03   data required time
                                -1059.17   data arrival time
                                  -97.14   slack (VIOLATED)

The repair of slew and capacitance brought the WNS to -88.5 ps and raised the
TNS from -1,218 ps to -2,102 ps, because it fixes the limits of each net and
not the slack of a path.

3 Diagnosis and fix
===================

The misses lie on long nets that global placement leaves with the cells of
synthesis, such as the scan enable tree, the storage of the request queue and
the walker's logic in the way units. They are setup misses of cell sizes and
buffering, not of the floorplan, and a repair after the clock tree would come
too late to show whether the placement holds the clock. The script
``flow/slice/resize.tcl`` therefore estimates the parasitics of the placement
and runs a setup repair after the design repair, before detailed placement
legalizes the changes.
With it the slice meets 714 ps at placement. The worst path is now a chain of
full adders within way unit 4, as these lines from the detailed placement
report show.

::

   Startpoint: g_way[4].u_way/word3[17]$_DFFE_PP_
   Endpoint: g_way[4].u_way/hold_groups[8]$_DFFE_PP_
                           992.64   data required time
                          -976.31   data arrival time
                            16.33   slack (MET)

The figures before and after the fix are compared in this table. All are
setup figures at SS with ideal clocks.

=======================================  ===========  ===========  =================
Stage                                    WNS (ps)     TNS (ps)     Setup endpoints
                                                                   failing
=======================================  ===========  ===========  =================
Global placement                         -97.1        -1,217.9     not reported
Design repair                            -88.5        -2,102.3     122
Detailed placement, first runs           -19 to -35   not kept     not kept
Setup repair and detailed placement      +16.3        0            0
=======================================  ===========  ===========  =================

4 Checks
========

The project's checks of the placed slice pass. The floorplan check passes its
19 items, among them the outline, the SRAM rows and facing pairs with 20 um
columns, no cell inside a macro halo, every pin on its edge, the pass-through
pins at equal x positions on M5, and 16 chains of 639 or 640 flops holding all
10,228 flops. SLVT cells are 8.0% of the standard cells. The placed netlist is
proved equivalent to the RTL, and the early sign-off of the constraints and
taps passes once the drivers and loads of the ports are listed.

5 Failed or unchecked
=====================

Hold is not repaired at placement. With ideal clocks 40 endpoints miss hold
at FF, the worst by 5.1 ps at an SRAM data input, whose 50 ps hold time comes
from the typical-only SRAM view and is an estimate. A trial clock tree closed
them with 2,287 hold buffers and left +12.5 ps of setup slack. The clock tree
and its hold repair belong to the back-end runs. The density of the way-unit
columns was not measured. Every slack through an SRAM is an estimate, and the
slacks of this run use placement parasitics and ideal clocks, not a routed
and extracted layout.
