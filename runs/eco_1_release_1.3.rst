.. ===========================================================================
.. eco_1_release_1.3.rst : engineering change 1 redone, release 1.3
.. ===========================================================================

=====================================================
Engineering change 1 in release 1.3: run record
=====================================================

1 Summary
=========

Release 1.3 rebuilds the top with the clock-gated slice and applies
engineering change 1 to it again. The ECO of release 1.2 (``runs/eco_1.rst``)
moved 435 cells of the routed top, three clock buffers among them, and its
repair worked on the whole top. Its layout script now keeps every cell of the
routed top in place and the clock tree with it, holds its repair to the paths
through the change, and takes its targets from the change list. Sections 2
to 5 give the causes, read on the routed top of release 1.1 (the start of
release 1.2's ECO, rebuilt from commit ``498c928``). Sections 6 to 8 give the
ECO on the top of release 1.3.

2 Clock buffers that moved
==========================

The locations of the three clock buffers were written after each step of the
ECO and of the final stage. They changed in the repair alone, as this table
shows.

==================================  ===================  ===================  ===================
Buffer                              Release 1.1 (um)     After setup repair   After hold repair
==================================  ===================  ===================  ===================
``clk_pair_south_buffer``           (191.862, 194.130)   (191.862, 194.130)   (191.808, 194.130)
``clk_row_3_buffer``                (191.862, 98.280)    (191.862, 98.280)    (191.808, 98.280)
``clkbuf_6_12__f_clk_registers``    (195.804, 569.430)   (195.318, 569.430)   (195.318, 569.430)
==================================  ===================  ===================  ===================

The router's repair moves cells to shorten late wires unless it is told not
to, and it moved these buffers although they were dont_touch for the call.
The same two calls moved 1,817 DECAP cells and 173 logic cells. Setup repair
now runs with ``-sequence {buffer vt_swap}`` (no cell moves, every cell keeps
its width) and hold repair with ``-skip_cell_moves -skip_placing_again
-skip_size_down``. The script stops with an error after any step that moves
a cell of the routed top, and ``clock_tree`` is kept in the ``[frozen]``
table. Its only changes are the three new scan flops, new sinks of
register-tree leaves.

3 Cells that did not fit
========================

The first run with every other cell locked left 22 of the 35 new cells
unplaced. The placer gave the reason::

    [INFO DPL-0034] Detailed placement failed on the following 22 instances:
    [INFO DPL-9533] By their widths alone, 3 um^2 of cells find no place in
    the free pieces of rows.

The fill of the top's flow holds FILLER and DECAP cells, both of LEF class
CORE SPACER. The ECO removed only the FILLER cells (2,886), so the 10,038
DECAP cells of its area stayed as fixed cells, and the free pieces left were
the holes of small fillers, 1,135 of one site, 639 of two and 548 of three.
No placement padding is set in the top's flow, the spine's rows run unbroken
through the area, the only blockages are the soft ones over the slices, and
no displacement limit was given. With the DECAP cells removed too, the area
has 1,293 free pieces of 25 sites or more. All fill within 5 um and four rows
of each new cell is now removed, and the placer places the new cells with
every other cell LOCKED. ``placement`` is kept in the ``[frozen]`` table, and
its ``except`` list names only the cells that the change removes and the
three new flops.

4 Repair and budget margins
===========================

The repair is held to the logic cones in front of and behind every rerouted
net, up to registers, the slices and the clock network. Every other cell and
net is dont_touch for the calls. On the top of release 1.1 it swapped the
threshold voltage of 12 cells and added 16 hold buffers, all at the north end
of the spine, and no port buffer changed.

The 17 and 23 ps that release 1.2's ECO took off the ``pt_out`` maximum and
the shift ``scan_out`` maximum did not come from the resized port buffers.
The new flops took their scan enable straight from the ``scan_en`` port net,
whose new wire ran the length of the spine beside the register tree's first
branch and added 2.8 fF of coupling to it. That branch came about 3.5 ps
later, the register nearest the mean clock arrival, from which the port
delays count, moved from slice 7 to slice 4 at SS, and the reconvergence
credit of slice 7's ports fell from 68.3 to 25.4 ps. Each new flop now takes
the scan-enable leaf of the register whose clock leaf it shares. On the top
of release 1.1, ``make budget-margins-eco`` then placed all 69 port limits
within 2 ps of run b8's but the ``pt_out`` minimum, which gained 3.5 ps
(6.8 to 10.3 ps) by the same choice of reference register, with the same
data paths::

    b8, u_slice7/pt_out[131] to pt_east_out[131]
       390.19 ^ u_slice2/g_way[4].u_way/word4[47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      -25.26    clock reconvergence pessimism
        77.31   slack (MET)

    ECO, u_slice3/pt_out[131] to pt_west_out[131]
       390.72 ^ u_slice7/u_media_queue.queue_mem[6][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      -28.76    clock reconvergence pessimism
        80.83   slack (MET)

5 Targets
=========

The targets are derived from the change list before the layout runs, by
``scripts/eco_targets.py``, and ``make eco`` stops when the goals in
``signoff/bonaire_top_eco.toml`` differ from them. The derivation is given in
this table.

==================  ====================================================
Figure              Derivation
==================  ====================================================
Cells added         the change list's new cells, and 30 repair buffers
Cells removed       the change list's removed cells
Cells resized       24, the repair allowance
Cells moved         0, placement kept
Nets rerouted       the change list's nets, 4 for each new flop, 2 for
                    each removed cell, 2 for each repair buffer and
                    resized cell (108), and 10% for wires that the router
                    moves aside
==================  ====================================================

The repair allowance covers the trial runs of the held repair on the top of
release 1.1 (16 to 25 buffers, 4 to 20 resized cells). It was taken from
those runs, not derived on its own.

6 The change on the top of release 1.3
======================================

The top is rebuilt with the clock-gated slice. Its layout flow reads budget
views of the slice, which are unchanged, but its synthesis reads the slice's
own Liberty views, whose arcs changed with the slice's clock tree. The top's
synthesized netlist came out with 13,062 cells against 12,862 (area 148,018.6
against 150,175.5 um2 with the slices), and its layout changed with it, so
``scripts/eco_patch.py`` derives the change anew on this top.

Three faults showed on this top, and each was mended at its cause.

* The patch derivation put the changed term of ``start`` at the head of a
  wide OR: 14 copied gates in front of a prefix chain of the routed top
  (``_19234_`` to ``_19247_``, whose partial ORs also feed other logic).
  Before repair setup read -346.7 ps at SS, and the held repair reached only
  -188.3 ps, since it may not rebuild logic. ``scripts/eco_balance.py`` now
  rebuilds such chains, of new gates or of the routed top where the change
  feeds them, as trees over their leaves, with each net that other logic
  reads driven by a tree of its own leaves and the change's late terms at
  each tree's last gate. The removed gates of the routed top are listed in
  the ``[frozen]`` table's ``except`` with that reason.
* The derivation reused a net of the routed top behind a rectified net
  (``_10589_``, the output of the very gate whose input it rectified), which
  closed a combinational loop that the sign-off structure check found. Nets
  behind a rectified net take a new function, so none is reused now.
* With 8 correlated blocks of 2,048 patterns the derivation accepted a
  rectification that missed the carry into ``EARLY_COUNT`` bits 21 to 31.
  Its own simulation passed the layout, and the sign-off equivalence check
  failed it on 11 registers. With 24 blocks of 8,192 patterns the simulation
  shows the miss, and the derivation chose another rectification
  (``_10602_``, ``_10603_`` and ``_10605_`` in place of ``_10584_``), which
  the sign-off equivalence and rtl checks prove.

The first top built on the gated slice (run g2) gave a change list of 98
new cells, 3 of them registers, and 18 removed cells, 5 whose logic it
replaces and 13 gates of three OR chains. Its ECO top signed off (SIGNOFF
PASS, recorded), but the budget check held only 69 of 72 limits: the
``media_cmd`` maximum at slice 5 used 506.8 ps against 502, and the
``sreq_credit`` maximum at slice 0 194.9 ps against 192, in both modes. The
top's layout flow repairs against budget views, whose offset at each port is
the slice's slack on the budget, a calibration from release 1.0 and an
amount of ``flow/top/budget_adjust.tsv``. The flow read 15.2 ps of slack on
the ``media_cmd`` path, and its offsets at these ports did not cover what the
gated slice left. Each took its miss and 5 ps more, as the earlier entries
of that table did.

The top rebuilt with them (run g3, timed by the sign-off command's timing
checks alone and by the flat timing) held both, and missed the
``media_valid`` maximum at slice 1 by 4.8 ps instead. There the calibration
(-30.9 ps) exceeds the slice's slack on the budget (6.0 ps), so the port's
offset stood at 0, whatever its amount, and the flow read 2.3 ps of slack on
a path that carries two hold buffers. Its amount now gives it an offset of
9.8 ps. The top so rebuilt (run g5) holds all 72 limits (section 7).

Each rebuilt top has new repair buffers and nets, so the change list is
derived again on it and the goals with it: on the top of run g5 it holds 113
new cells, 3 of them registers, and removes 19 cells, 5 whose logic it
replaces and 14 gates of three OR chains (``_19234_`` to ``_19246_`` and
``_19787_``). The layout script applies it in under a minute. Every cell of
the routed top keeps its place, the flow reads setup +7.7 ps at SS and hold
-2.6 ps at FF on its own extraction (sign-off reads +6.3 ps, section 7), and
the scan chains check passes (chains 16 to 19 of 1,417, 1,416, 1,418 and 148
flops).

7 Sign-off and own checks
=========================

The whole sign-off run of the ECO top of run g5, recorded with
``--record``, ends in SIGNOFF PASS with 30 checks passed (47 minutes on 13
jobs). Its ``[frozen]`` table keeps ports, pins, pin order, outline,
placement and clock tree with 0 changes, the 19 removed cells and the three
new flops being the only exceptions. Its figures are given in this table
beside those of release 1.2's ECO and of run g2, the first top on the gated
slice, whose record it replaces.

=====================  ====================  ====================  ====================
Figure                 Release 1.2           Run g2                Run g5, release 1.3
=====================  ====================  ====================  ====================
Cells added            41 (target 45)        119 (target 128)      138 (target 143)
Cells removed          7 (10)                18 (18)               19 (19)
Cells resized          57 (64)               0 (24)                1 (24)
Cells moved            435 (450)             0 (0)                 0 (0)
Nets rerouted          1,214 (1,300)         244 (380)             275 (396)
Setup slack, SS        +4.0 ps               +10.2 ps              +17.5 ps
Hold slack, FF         +7.7 ps               +12.8 ps              +6.3 ps
Power, TT, workload    548.8 mW              408.1 mW              407.8 mW
Static IR drop, top    1.90%                 1.40%                 1.40%
Budget check           72 of 72              69 of 72              72 of 72
=====================  ====================  ====================  ====================

The mutants check passes with 28 of 30 and 19 of 20 caught. Mutant 3
(the SRAM gate's enable held at 1) and control mutant 105 (the gate's latch
held open) change only how often the SRAM is clocked, which the locked bench
does not see, and mutant 0 survives as in release 1.2. All three are listed
in Surviving mutants of release 1.3.

The budget check on the flat timing of run g5 (both modes, from the
parasitics of the sign-off command's timing checks on the same layout)
holds 72 of 72 limits. The least margins are 1.3 ps at the ``media_valid``
minimum (slice 7, FF), 4.9 ps at the ``media_credit`` minimum and 6.2 ps at
the ``pt_out`` minimum; every maximum keeps 15.8 ps or more. Against release
1.2's ECO top the least margins moved by -32.6 to +85.8 ps in func mode
(``runs/budget_margins_1.3.txt``), and by -115.2 ps at the shift
``scan_out`` maximum, which keeps 180.7 ps. The top is rebuilt on another
slice, so the 2 ps comparison of the held repair (section 4) applies to
release 1.2's ECO and not to this top. The other own checks of this top are
given with the release run (``runs/release_1.3.rst``).

``runs/eco_north_1.3.png`` shows the north end of the spine after the
change, drawn by ``scripts/eco_picture.py`` from the routed top's DEF and the
ECO top's (``--before build/top/final/bonaire_top.def --after
build/eco/final/bonaire_top.def``, the kit's cell LEFs, the slice's and the
SRAM's): 138 cells added in red, the one resized cell in yellow, no cell
shifted.

8 Not done or weak
==================

- The budget views' calibration of release 1.0 is stale at the media
  ports: the amounts of ``flow/top/budget_adjust.tsv`` grew with each miss
  rather than from a new calibration on the gated slice. The least margin
  left is 1.3 ps (``media_valid`` minimum).
- The repair allowance of the targets was taken from trial runs.
- The derivation of the netlist change rests on simulation, and one
  derivation was wrong until the patterns were widened; the sign-off
  equivalence check is what proves the result.
