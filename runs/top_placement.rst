.. ===========================================================================
.. top_placement.rst : placement of the top level and its setup repair
.. ===========================================================================

==========================
Bonaire-SRE top placement
==========================

1 Runs
======

The top was placed by ``make place-top`` on a die of 383.67 x 790.56 um, with
the eight slices fixed in two columns (R0 in the west, MY in the east) and
taken as their abstract and their slow and fast timing views from the placed
slice. The flow places the ports, the taps and end caps and the power grid,
runs timing-driven global placement at a target density of 0.60, repairs slew
and capacitance, repairs setup with placement parasitics
(``flow/top/resize.tcl``) and legalizes. Clocks are ideal. The placed top has
20,267 standard cells besides the slices, 7,468 of them buffers and 3,277 of
those port buffers, and 21,065 tap and end cap cells.

Two runs on the views of the placed slice are recorded here. An earlier run
on the same die missed by 61 ps after global placement. The run of record,
made after it, is the one that the checks of section 4 were run on. What
changed between the two is not recorded in their logs. Later placements of
the top, on the views of the routed slice, belong to the back-end runs.

2 Failing paths
===============

In the earlier run the north end's credit update missed by 61.3 ps after
global placement, with a TNS of -621.5 ps. The path report of that stage was
overwritten by the run of record. After the design repair the worst endpoint
was the fence mark of the lane 1 skid buffer, at -28.1 ps, with 17 endpoints
failing. The setup repair cleared all of them, and the run ended at
+31.5 ps.

In the run of record the floorplan stage already missed by 5.5 ps, on the
increment of a CSR counter (``FULL_STALLS``). Global placement ended at
+0.35 ps, with two endpoints failing after the design repair. The setup repair
brought the worst slack to +24.5 ps and detailed placement left +21.8 ps. The
worst path is the carry of a 32-bit counter in the CSR file, 20 gates deep, as
these lines from the report of the placed top show.

::

   Startpoint: u_north.u_csr_file.shadow_reads_q[33]$_SDFF_PP0_
   Endpoint: u_north.u_csr_file.shadow_reads_q[63]$_SDFF_PP0_
        2    2.18   17.75   26.05  618.01 v _19692_/Y (OR2x2_ASAP7_75t_SL)
        1    0.54   23.32   22.86  640.87 v _19694_/Y (XOR2x1_ASAP7_75t_SL)
        1    0.58   11.52   22.71  663.58 v _19695_/Y (AND2x2_ASAP7_75t_SL)
                                  685.37   data required time
                                 -663.60   data arrival time
                                   21.77   slack (MET)

3 Diagnosis and fix
===================

The stock flow repairs setup only after the clock tree, so after global
placement the top is timed with the cells of synthesis on wires that now have
their length. The credit update and the skid buffers sit at the north end and
carry some of the largest fan-outs of the spine (Bonaire-SRE trial synthesis,
section 3). A setup repair after the design repair, before detailed placement,
sizes and buffers these paths. It closes both runs at placement without a
change to the RTL or the floorplan. The figures of both runs are compared in
this table, as setup slack at SS with ideal clocks.

=============================  ====================  ====================
Stage                          Earlier run           Run of record
                               WNS / TNS (ps)        WNS / TNS (ps)
=============================  ====================  ====================
Floorplan                      +7.4 / 0              -5.5 / -5.7
Global placement               -61.3 / -621.5        +0.35 / 0
Setup repair                   +40.0 / 0             +24.5 / 0
Detailed placement             +31.5 / 0             +21.8 / 0
=============================  ====================  ====================

4 Checks
========

The project's checks of the placed top pass. The channels between the rows
are 11.862, 11.862 and 11.910 um in each column, within the 12 um allowed.
Every pass-through bit of the placed top passes exactly one register in the
north station and one in each slice of its column. SLVT cells are
5.7% of the standard cells. The placed netlist is proved equivalent to the
RTL, and the early sign-off passes once the drivers and loads of the ports
are listed.

5 Failed or unchecked
=====================

Hold is not repaired at placement. With ideal clocks 37 endpoints miss hold at
FF, the worst by 0.9 ps. The top tree is not built, so the spread of the slice
clock pins and the insertion across both levels are not measured. The slices
enter through timing views of the placed slice, whose SRAM arcs come from the
typical-only view, so every slack through a slice's SRAM is an estimate. Flat
timing across both levels needs both levels routed and has not run.
