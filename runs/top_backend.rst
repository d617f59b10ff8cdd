.. ===========================================================================
.. top_backend.rst : clock tree, routing and sign-off of the top level
.. ===========================================================================

==============================
Bonaire-SRE top back end
==============================

1 Runs
======

The top was taken from synthesis to GDS on the views of the routed slice
(``build/slice/views``, written after ``build/slice/final`` at 04:09) by
``make -f flow/top.mk synth-top floorplan-top place-top cts-top grt-top
route-top final-top TOOL_CPUS=8-14 TOOL_THREADS=7``, on seven pinned cores.
A clean build takes about five minutes. ``synth-top`` copies the slice's
abstract, timing views and GDS into ``build/top/slice_views`` first, so that
every stage of one build sees the same slice. The targets are listed in this
table.

================  ==========================================================
Target            Steps
================  ==========================================================
``cts-top``       spine trunk to the slices, register trees by the tree
                  builder, delay pads, port budgets read again, repair
``grt-top``       first global route, tree levelled and padded again, global
                  route, repair, port buffers put back, routability judged
``route-top``     gate on the global route's judgement, detailed route, pads
                  trimmed and timing repaired on extracted wires, fillers
``final-top``     final DEF and netlist before extraction, GDS merged with
                  the slice's, scan chains traced, ``runs/top_routed.png``
================  ==========================================================

Each fault below was found by a run of the sign-off's checks on the routed
top, fixed in the flow, the constraints or the configuration, and the flow was
run again from the stage that the fix touched. The views of the routed slice
changed once during this work (04:09), and the top was then built again from
synthesis. The slice's abstract changed once more (05:33), in its M5
obstruction alone, which the top's flow had already cut the same way
(section 4.6).

2 Scan
======

After the floorplan every plain flop of the top (4,396) is swapped for its
SDFH twin. The six flops of the reset synchronizers keep their asynchronous
reset, which no scan flop has, and stay off the chains. After the first
global placement the flops are stitched by location into the chains of this
table, which start and end at the scan ports at the north end of the spine.

=======  ========  ======  ======================================================
Chain    Clock     Flops   Last flop
=======  ========  ======  ======================================================
16       clk       1,416   ``u_north.u_distributor.down_data[141]``
17       clk       1,416   ``u_north.g_lane[1].u_skid.data_q[62]``
18       clk       1,416   ``u_north.g_lane[1].u_skid.data_q[79]``
19       csr_clk   148     ``u_axil.ar_held_q``
=======  ========  ======  ======================================================

The clk flops are ranked by bearing from the ports and cut into three wedges,
each walked outwards along one half and back along the other. A flop that
samples another clock's register or a port first is moved off the end of its
chain. ``scan_en`` reaches its 4,396 flops and the eight slices through a
tree of 213 buffers. ``flow/top/check_chains.py`` traces the four chains in
the final netlist and passes. Its test (``tests/test_top_chains.py``) fails
on a netlist with a chain on the wrong clock, a branch, an unfinished chain
and an orphan flop.

3 Clock tree
============

The trunk is built by ``flow/top/tree.tcl`` before the tree builder runs. From
the ``clk`` port it runs down the middle of the spine on M7, with three
repeaters to the middle of the spine, and then branches in equal halves to
the row pairs and the rows. Each row buffer drives the clock pins of its two
slices, 25 um to either side. The trunk uses SLVT buffers, since LVT ones put
the slices 25 ps past their budget. Its nets are routed at twice the spacing.

The top's registers hang on a root buffer of their own for each clock, under
which the tree builder builds their tree. Delay pads (BUFx4) stand between
root and tree and bring the mean arrival at the top's registers to the mean
arrival at the slices' own registers, which is the arrival at the slice's
clock pin plus the insertion delay that its view gives. The pads are added on
placement estimates, added again on the first global route, where a branch
that runs 10 ps or more ahead of its siblings takes a pad of its own, and
trimmed by threshold voltage on the extracted wires after the detailed
route, which changes no wire.

Sign-off's extraction gives each trunk segment 5 to 10% more capacitance than
the router's, which put the slice clock pins 20 ps later at SS than the flow
read them. The trunk therefore aims at 310 ps in the flow's terms
(``TOP_TRUNK_LAG`` in ``flow/top/config.mk``). The arrivals at the slow corner
are given in this table, the last column on sign-off's extraction.

=========================  ========  ========  ========  ========
Point                      Tree      Global    Detailed  Sign-off
                           (ps)      route     route     (ps)
                                     (ps)      (ps)
=========================  ========  ========  ========  ========
Slice clock pins, mean     308.3     316.2     309.1     326.7
Slice clock pins, spread   1.1       4.9       5.0       8.2
Slices' registers, mean    571.3     577.4     568.9     586.4
clk registers, mean        572.7     579.3     568.0     580.0
clk registers, spread      6.3       23.6      21.3      24.9
csr_clk registers, mean    574.1     569.0     569.8     575.3
=========================  ========  ========  ========  ========

At sign-off the top's registers sit 6 ps ahead of the slices' registers. The
project's clock report (``scripts/clock_report.py``) on sign-off's extraction
of both levels passes all 44 of its items: at SS the slice clock pins arrive
late at 345.2 to 353.8 ps, the latest slice register at 627.8 ps and the
latest top register at 632.4 ps, under the 650 ps allowed, with 37.9 ps of
skew across both levels.

4 Failing paths, diagnosis and fixes
====================================

4.1 Reset recovery
------------------

After the first tree the recovery checks of the reset synchronizers missed by
95.6 ps. The reset inputs counted from the registers' mean arrival while
their bound ignores clock latency at the synchronizer, so the whole tree's
latency was spent from the bound.

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.rst_sync_n$_DFF_PN0_
                             0.00  680.52 ^ input external delay
                                   -95.65   slack (VIOLATED)

The resets now count from the clock source in both SDC files. Their paths
keep 450 to 640 ps of slack.

4.2 Trunk without parasitics at sign-off
----------------------------------------

The first sign-off timing run put the slice clock pins at 175 ps, against
330 ps in the flow, and failed setup into ``media0_credit`` by 78.8 ps. The
trunk's nets and their buffers had the same names, and the parasitics file
then loses the nets' nodes.

::

   [WARNING STA-1652] .../SS.spef line 397433, pin clk_trunk_0:31 not found.

The trunk buffers are now named ``NAME_buffer`` and the pads' nets
``NAME_pad_net``. The parasitics check passes.

4.3 Trunk extraction, reference pins and hold into the slices
-------------------------------------------------------------

With the trunk extracted, hold into ``u_slice1/media_credit`` failed at FF by
8.9 ps, then by 4.6 ps, where the flow read +10 ps. The trunk's east-west legs
were on a wide rule (0.16 um on M6), which sign-off extracts at the
resistance of the least width: 815 ohm against the router's 299 ohm on each
row net. And the port budgets count from the register nearest the mean
arrival, which the flow had chosen on placement estimates. The trunk now
keeps the least width at twice the spacing, the constraints are read again
after each balancing, and the repair after the detailed route aims for 10 ps
of hold and setup. The remaining difference in capacitance is taken up by the
trunk's aim (section 3).

4.4 Port buffers
----------------

Setup repair took out the input buffers of ``req0_valid`` and ``req1_valid``,
and sign-off's electrical check wants a buffer at every port. After the
repair on the global route every input that meets logic, and every output
that logic drives, gets a buffer back (six ports), and the setup repair runs
once more.

4.5 Scan inputs in functional mode
----------------------------------

Once chains 16 to 19 were stitched, ``scan_in[16]`` to ``scan_in[19]`` met
registers and the SDC check wanted a port entry for them in functional mode.
The configuration now gives them the request budget that the SDC has, and the
functional SDC takes ``scan_in`` out of that mode with a false path. The
flow's own SDC takes that exception back, so that the chains' first flops
still get hold repair.

4.6 Slice abstract
------------------

The slice's M5 supply straps end 23 nm past its outline, and its abstract
bloated every layer's obstruction to the bounding box of all its shapes. The
obstruction then covered the M5 pins of the pass-through bus on the north
and south edges.

::

   [ERROR DRT-0073] No access point for u_slice6/pt_in[0] (bonaire_slice).
   9216 pins have none

The flow cuts the M5 obstruction of its run-time copy of the abstract to the
outline (``flow/top/clip_obstructions.py``), and keeps the other layers'
bloated obstruction, which keeps the top's wires clear of the slices. The
first whole sign-off run read the abstract as it was shipped then and found
a short at every pass-through pin (9,216). The slice's abstract is now
written with the same cut, the copy is equal to it, and the routing check
passes.

4.7 Static drop
---------------

The first whole run read 2.24% on VDD and 2.46% on VSS against the top's 2%,
from bumps 43.2 um apart on each rail. Most of it lay along the thin M9. The
changes to the grid and their drops are listed in this table.

==============================================  ==========  ==========
Grid                                            VDD (%)     VSS (%)
==============================================  ==========  ==========
M8 and M9 1.6 um every 21.6 um, M5 every 10.8   2.24        2.46
M8 and M9 1.6 um every 10.8 um                  2.02        pass
M8 and M9 2.0 um every 10.8 um                  2.14        2.06
M5 every 5.4 um as well                         1.89        1.69
==============================================  ==========  ==========

At the third step the worst point moved to a tree buffer beside the north
east corner of slice 0, 8 um along the rails from the nearest M5 strap, which
the denser M5 straps mend.

5 Results
=========

The figures of the build of record are given in this table. WNS and TNS are
setup at SS, hold the worst hold slack at FF, on the flow's parasitics of the
stage (placement estimates, global route, the router's extraction), and
sign-off's own in the last row. Area is the standard-cell area of the top
without the slices and taps. Overflow is that of the final global route and
DRC the router's violation count.

=========================  ========  =========  ========  ========  ======  ==========
Stage                      WNS (ps)  TNS (ps)   Hold      Overflow  DRC     Area (um2)
                                                (ps)
=========================  ========  =========  ========  ========  ======  ==========
Synthesis                  -339.4    n/a        n/a       n/a       n/a     2,016.8
Floorplan                  -10.5     -91.1      -6.9      n/a       n/a     2,030
Global placement           -30.5     -516.4     8.0       n/a       n/a     n/a
Setup repair               +27.7     0          8.0       n/a       n/a     n/a
Detailed placement         +21.4     0          7.7       n/a       n/a     3,514
Clock tree and repair      -9.9      -23.7      10.0      n/a       n/a     4,038
Global route and repair    -5.6      -10.6      10.7      0         n/a     4,690
Detailed route and repair  -7.5      -16.0      13.3      0         0       4,729
Sign-off, extracted        +7.3      0          13.1      n/a       n/a     n/a
=========================  ========  =========  ========  ========  ======  ==========

The flow's extraction reads setup about 15 ps worse than sign-off's on the
same layout. The final top holds 33,317 instances besides fillers, among them
11,327 hold buffers, 4,396 scan flops, 2,552 port buffers, 392 tree buffers
and 32 delay pads. Most hold buffers sit on the input ports: their budget
counts from the mean arrival at registers that the tree reaches after about
580 ps, and the 5% derates on that path take about 50 ps of hold at FF.

6 Sign-off
==========

The run ``signoff run signoff/bonaire_top.toml --only
slack,electrical,clocks,sdc,constrained,exceptions -j 7 --out
build/signoff/top_timing`` was made on each routed layout, and the checks
that a change touched were run again on the layout of record. The two whole
runs and the checks between them are excerpted in ``runs/signoff_top.txt``.

The configuration took these additions: a ``[[timing.port]]`` entry for
``scan_in`` in functional mode (section 4.5), ``[[allow]]`` entries for the
constant AXI4-Lite response outputs and for seven unread inputs, a reset
``[[crossing]]`` for ``rst_n`` and ``csr_rst_n``, and ``[power]`` sources at
bumps on M9, written by ``flow/top/bump_sources.py`` from the final DEF. No
limit was changed.

7 Failed or unchecked
=====================

Setup at sign-off holds by 7.3 ps and hold by 13.1 ps, and the flow's own
extraction reads setup 15 ps worse than sign-off, so a slice view with slower
ports can break either. The trunk's aim of 20 ps under the plan rests on the
difference between the two extractions on this layout, and is measured only
after the detailed route. Flat timing across both levels has not been run,
and the top is timed by the slice's views as given. Metal fill is not added:
the platform has no fill rules, and sign-off's density rules are not asked
for. The kit has no antenna rules, so antenna repair has nothing to act on.
