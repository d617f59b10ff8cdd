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

The runs recorded here were made between the placement of record and the
whole sign-off run of section 6. Each fault below was found by a run of the
sign-off's timing checks on the routed top, fixed in the flow or the
constraints, and the flow was run again from the stage that the fix touched.
The views of the routed slice changed once during this work (04:09), and the
top was then built again from synthesis.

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
placement estimates, added again on the first global route, where the branch
of the north strip came 25 ps ahead of the spine's and takes a pad of its
own, and trimmed by threshold voltage on the extracted wires after the
detailed route, which changes no wire. The arrivals at the slow corner are
given in this table.

=========================  ===============  ===============  ===============
Point                      After the tree   Global route     Detailed route
                           (ps)             (ps)             (ps)
=========================  ===============  ===============  ===============
Slice clock pins, mean     326.9            332.7            326.9
Slice clock pins, spread   1.2              7.8              6.3
Slices' registers, mean    590.0            594.0            586.6
clk registers, mean        592.0            595.0            586.8
clk registers, spread      8.6              18.7             22.8
csr_clk registers, mean    594.1            593.2            585.7
=========================  ===============  ===============  ===============

Sign-off's extraction reads the trunk slower than the router's does, so at
sign-off the slice pins arrive a few ps later than this table gives.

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
8.9 ps, then by 4.6 ps, where the flow read +10 ps. Two causes were found.
The trunk's east-west legs were on a wide rule (0.16 um on M6), which
sign-off extracts at the resistance of the least width: 815 ohm against the
router's 299 ohm on each row net, which put the slices 27 ps later at FF. And
the port budgets count from the register nearest the mean arrival, which the
flow had chosen on placement estimates.

The trunk now keeps the least width at twice the spacing, the constraints are
read again after each balancing, and the repair after the detailed route aims
for 10 ps of hold and setup.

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
bloats every layer's obstruction to the bounding box of all its shapes. The
obstruction then covers the M5 pins of the pass-through bus on the north and
south edges.

::

   [ERROR DRT-0073] No access point for u_slice6/pt_in[0] (bonaire_slice).
   9216 pins have none

The flow clips the M5 obstruction of its run-time copy of the abstract to the
outline (``flow/top/clip_obstructions.py``). Sign-off reads the abstract as
shipped, and its routing check finds a short at every pass-through pin. This
needs a slice abstract whose obstructions leave its pins free.

::

   fail rules/Short/M5: 9216 in .../routing/violations.txt: _04425_ and
        inst:u_slice5 at 374.988 392.053 um, ...

An earlier build clipped every layer, and the routing check found 86 more
spacing faults on M5 and M6 along the slices' north edges. Those layers now
keep the bloated obstruction, and the faults are gone.

5 Results
=========

The figures of the build of record are given in this table. WNS and TNS are
setup at SS, hold the worst hold slack at FF, both on the flow's parasitics of
the stage (placement estimates, global route, the router's extraction), and
sign-off's own in the last row. Area is the standard-cell area of the top
without the slices and taps. Overflow is that of the final global route and
DRC the router's violation count.

=========================  ========  =========  ========  ========  ======  ==========
Stage                      WNS (ps)  TNS (ps)   Hold      Overflow  DRC     Area (um2)
                                                (ps)
=========================  ========  =========  ========  ========  ======  ==========
Synthesis                  -339.4    n/a        n/a       n/a       n/a     2,016.8
Floorplan                  -25.3     -255.7     -6.9      n/a       n/a     2,034
Global placement           -94.5     -535.0     5.7       n/a       n/a     n/a
Setup repair               +17.5     0          5.7       n/a       n/a     n/a
Detailed placement         +8.8      0          5.6       n/a       n/a     3,507
Clock tree and repair      -7.9      -15.7      10.0      n/a       n/a     3,999
Global route and repair    -5.0      -9.4       9.9       0         n/a     4,483
Detailed route and repair  -5.1      -9.5       14.6      0         0       4,604
Sign-off, extracted        +9.1      0          8.5       n/a       9,216   3,785
=========================  ========  =========  ========  ========  ======  ==========

The sign-off DRC figure is that of its routing check, every one a short at a
slice pin (section 4.6). The final top holds 31,901 instances besides
fillers, among them 10,047 hold buffers, 4,396 scan flops, 2,747 port
buffers, 280 tree buffers and 34 delay pads. Most hold buffers sit on the
input ports: their budget counts from the mean arrival at registers that the
tree reaches after about 590 ps, and 5% derates on that uncommon path take
about 50 ps of hold at FF.

6 Sign-off
==========

The run ``signoff run signoff/bonaire_top.toml --only
slack,electrical,clocks,sdc,constrained,exceptions -j 7 --out
build/signoff/top_timing`` was made on each routed layout. On the layout of
record slack, electrical, parasitics, clocks, constrained and exceptions pass,
and sdc passes once the scan entry of section 4.5 is in. The whole run is
reported in ``runs/signoff_top.txt``.

The configuration took these additions: a ``[[timing.port]]`` entry for
``scan_in`` in functional mode (section 4.5), ``[[allow]]`` entries for the
constant AXI4-Lite response outputs and for seven unread inputs, a reset
``[[crossing]]`` for ``rst_n`` and ``csr_rst_n``, and ``[power]`` sources at
bumps on M9, written by ``flow/top/bump_sources.py``. No limit was changed.

7 Failed or unchecked
=====================

The routing check fails on the slice abstract (section 4.6) until the slice
writes one that leaves its pins free; the top must then be built again with
it. Setup at sign-off holds by 9 ps and hold by 8.5 ps, and the flow's own
extraction reads setup 14 ps worse than sign-off, so a slice view with slower
ports can break either. Flat timing across both levels has not been run, and
the top is timed by the slice's views as given. Metal fill is not added: the
platform has no fill rules, and sign-off's density rules are not asked for.
The kit has no antenna rules, so antenna repair has nothing to act on.
