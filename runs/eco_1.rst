.. ===========================================================================
.. eco_1.rst : engineering change 1, software commit, on the routed top
.. ===========================================================================

=================================================
Engineering change 1: software commit as an ECO
=================================================

1 Summary
=========

Engineering change 1 adds the ``COMMIT`` register (0x018) and ``STATUS``
bit 4 to the routed top of release 1.1 (commit ``028c1dc``) as a functional
ECO. The slice is unchanged. ``make eco`` derives the netlist change from the
patched RTL, applies it to the routed top's database, places, routes and
repairs incrementally, and finishes the top with the flow's own final stage.
The changed top proves equal to the patched RTL, its sign-off timing passes,
and budget version 2 holds at every slice port in both modes. The sign-off of
the release 1.2 run is recorded in ``runs/release_1.2.rst``.

2 Patch
=======

The change is a set of patches in ``eco/`` that ``make eco-tree`` applies to
a copy of ``rtl/``, ``tb/``, ``model/`` and ``murphi/`` in ``build/eco/tree``.
Their sizes are given in this table.

====================  ======  ===========  =============
Patch                 Files   Lines added  Lines removed
====================  ======  ===========  =============
``eco/rtl.patch``     4       37           5
``eco/model.patch``   2       132          39
``eco/murphi.patch``  1       174          10
``eco/bench.patch``   1       n/a          n/a
====================  ======  ===========  =============

The bench patch has 1,226 lines in all; its added and removed lines were not
counted apart. The RTL change adds three registers (``select_commit_q`` in the register
file, ``soft_commit_q`` and ``soft_held_q`` in the sequencer), a term in the
sequencer's start condition, the early-start rule and the status bit.

3 Netlist change
================

``scripts/eco_patch.py`` compares the routed top's netlist with the
synthesis of the patched RTL (the top's own script, 8.5 s) by bit-parallel
simulation of 16 blocks of 2,048 patterns, with registers, ports and slice
pins as shared leaves. Half the blocks set the bits of each bus together, so
that the upper bits of a count see their condition. A register whose next
state differs, or whose new cone reaches a new register, is a changed point:
51 registers (``EARLY_COUNT`` bits 0 to 31, ``done_seen_q``, ``state_q``,
``host_sequence_q``, the four skid buffers' ``before_q``, ``rdata_q[4]`` and
the three new registers).

Each changed point is mended at the lowest net of the routed top whose new
function one net of the new netlist gives, alone or gated with the old net;
the routed and repaired logic above that net stays. Eight nets of the routed
top take new drivers, and no register needs a whole new cone. The change
list has 35 cells to add (32 copied, one inverter, the three registers),
7 cells to remove and 170 pin connections. On the unchanged RTL the same
comparison finds no changed point.

Two earlier forms failed. Copying every changed register's whole cone gave
183 new and 196 removed cells, and the new 32-bit incrementer, a ripple of
OR gates from synthesis, missed setup by 269 ps at SS. Matching by
independent random patterns alone left ``EARLY_COUNT`` bits 5 to 31 on the
old start condition: the equivalence check found 27 registers differing, and
the correlated blocks above followed.

4 Layout
========

``flow/eco/eco.tcl`` runs on the flow's final database of release 1.1. The
steps are these: apply the change list by query; make the new registers scan
flops on the clock net of the nearest ``clk`` register, a leaf of the
register tree, and put each into the scan chain ahead of that register;
remove the fillers in the ECO area (2,886 in 32.2 x 118.2 um at (182.0,
560.8) um); place each new cell at the mean of the cells it joins and
legalize; take up the wires of every changed net and route incrementally;
extract, repair setup and hold, place and route the repair's cells; fill
again. The top's flow then writes the final database, DEF, netlist, SPEF and
GDS (``make eco-final``).

No cell could be placed without moving another: every gap between the
routed top's cells is one to three sites wide (3,476, 1,669 and 1,444 gaps
at the north end), the placement padding of the top's flow. The first run
with every other cell locked failed legalization (22 cells unplaced). Logic
cells within 2 um of a new cell were then allowed to shift along their row,
and 262 did. This departs from placing new cells without moving existing
ones, and is counted in ``cells_moved``.

The repair on extracted wires, with margins of 8 ps for setup and 4 ps for
hold, took setup from -51.2 ps to +8.0 ps and hold from -33.2 ps to +5.3 ps
(run e5; with independent patterns, run e3 had +1.7 ps and +0.4 ps). A run that held the repair to cells near the
change left +3.1 ps: the three new flops load three leaves of the register
tree, which moves the arrival that the port budgets count from, and the
worst paths then were ``pt_east_out`` ports of ``u_slice7``. The repair now
holds only the clock tree. The north end of the spine after the ECO is
shown in ``runs/eco_north.png`` (added cells red, resized yellow, shifted
orange, others grey; drawn by ``scripts/eco_picture.py``).

5 Cells and nets
================

The counts of the layout of commit ``9c2f58d``, from the sign-off command's
``frozen`` check and ``scripts/eco_picture.py``, are given in this table with
the targets set in ``signoff/bonaire_top_eco.toml``.

==================  =====  ======  ==============================================
Figure              Count  Target  Derivation
==================  =====  ======  ==============================================
Cells added         41     45      35 of the change list, 6 repair buffers
Cells removed       7      10      7 of the change list
Cells resized       57     64      repair sizing and threshold-voltage swaps
Cells moved         435    450     262 shifted to make room, the rest by repair
Nets rerouted       1,214  1,300   changed, shifted and repaired cells' nets
Fillers and taps    n/a    n/a     256,879 before, 256,669 after
==================  =====  ======  ==============================================

Three clock buffers of the routed top (``clk_pair_south_buffer``,
``clk_row_3_buffer``, ``clkbuf_6_12__f_clk_registers``) stand at new
locations in the final DEF, although the legalization locks them and the
repair may not touch them. The step that moved them was not found.

6 Timing
========

Timing before and after the ECO is given in this table. The sign-off figures
after the ECO are those of a sign-off run without the functional checks on
the same layout (``build/signoff/eco_nf``, a flow result equal to the final
one in setup and hold), and the release run in ``runs/release_1.2.rst``.

=======================  ===========================  ===========================
Figure                   Release 1.1 (run b8)         After the ECO
=======================  ===========================  ===========================
Sign-off setup, SS       +3.6 ps                      +4.0 ps
Sign-off hold, FF        +7.0 ps                      +7.7 ps
Flow's final setup       +8.2 ps                      +8.0 ps
Flow's final hold        +0.7 ps                      +5.3 ps
Flat timing              clean, 16 + 16 contexts      clean, 16 + 16 contexts
Budget check             72 of 72                     72 of 72
=======================  ===========================  ===========================

7 Budget margins
================

``make budget-margins-eco`` gives the least margin of each port limit on the
ECO's flat timing beside run b8's (``build/checks/eco_budget_margins.txt``).
The limits that moved by more than 3 ps are listed in this table.

======  ================  =====  ======  ======  ======
Mode    Port              Limit  b8      ECO     Change
======  ================  =====  ======  ======  ======
func    ``pt_out``        max    27.5    10.5    -17.0
func    ``pt_out``        min    6.8     9.8     +3.1
func    ``media_cmd``     max    19.2    16.0    -3.2
func    ``cmt_early``     max    43.8    40.7    -3.1
func    ``stat_alloc``    max    79.0    75.8    -3.2
func    ``sreq_credit``   min    57.8    64.4    +6.6
func    ``stat_full``     min    59.2    63.1    +3.9
shift   ``scan_out``      max    319.1   295.9   -23.2
======  ================  =====  ======  ======  ======

The least margin is 6.4 ps at the ``media_credit`` minimum (7.0 in b8). The
``pt_out`` maximum and the shift ``scan_out`` maximum moved with the repair,
which resized port output buffers of the slices' pass-through and scan
outputs (``output1523`` and ``output1534`` from BUFx6f in SLVT to BUFx4 in
RVT, among 23 resized cells outside the north end). Both limits still hold.
The paths were read from the resized cells, not from a path report of each
limit, and no row was added to ``flow/top/budget_adjust.tsv``.

8 Own checks
============

On the ECO top with the parasitics of ``build/signoff/eco_nf``,
``make own-checks-signoff-eco`` passed every step: utilization (8), SLVT
share, pass-through (1,152 bits of the top), the floorplan check, flat timing
16 + 16 contexts, the budget check 72 of 72, the clock report 48 items, SRAM
power 8, the chain trace (chains 16, 17 and 18 of 1,416, 1,417 and 1,418
flops, chain 19 of 148) and the scan shift through chains 16 to 19 with every
scan flop on a chain (chain 17's polarity is now 1). ``make equiv-eco``
proves the ECO netlist equal to the patched RTL (EQUIVALENT), and
``make fourstate-eco`` passes with the new registers known after reset.

9 Not done or weak
==================

- Existing cells were moved (section 4), so the ``[frozen]`` table keeps
  ports, pins, pin order and outline, not placement.
- Three clock buffers moved for a reason not found (section 5).
- The repair changed cells far from the change and moved two budget limits by
  17 and 23 ps (section 7).
- The netlist change rests on simulation; its soundness is the equivalence
  check's, which CI and sign-off run.
