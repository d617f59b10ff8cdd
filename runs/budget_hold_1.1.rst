.. ===========================================================================
.. budget_hold_1.1.rst : budget version 2 held by the top at every slice port
.. ===========================================================================

============================================================
Budget version 2 at the top: check, causes and budget views
============================================================

1 Summary
=========

The top of release 1.0 (commit ``f3cbc12``) signs off on the slice's own
timing views, and flat timing of the eight contexts is clean, but the top
uses more outside delay than budget version 2 gives at eight port limits.
``make budget-check`` (``scripts/budget_check.py``) now judges that after
flat timing. It fails on release 1.0, as listed in section 2.

The top's layout flow now repairs against budget views of the slice
(section 4), with the top's register tree hung on the clock trunk and the
scan chains' last links bounded by the shift-mode budget. Eight tops were
built on the unchanged slice. The last, run b8 (commit ``2c131c0``), holds
every port limit of budget version 2 in both modes, 72 of 72 in the budget
check, with at least 6.8 ps left; its timing signs off on the slice's own
views, and the flow's final report has no negative slack (section 5).

2 Budget check on release 1.0
=============================

``make budget-check`` on the flat timing of the release 1.0 layouts (top of
run v2h, identical to the release), func mode:

.. code-block:: text

   FAIL  func pt_out max at SS: u_slice3 pt_out[39] uses 519.7 ps against 462, 57.7 ps over the budget
   FAIL  func pt_out min at FF: u_slice7 pt_out[390] uses -18.1 ps against 0, 18.1 ps over the budget
   FAIL  func rst_n max at SS: u_slice0 uses 258.9 ps against 241, 17.9 ps over the budget
   FAIL  func media_credit max at SS: u_slice4 uses 451.5 ps against 434, 17.5 ps over the budget
   FAIL  func cfg_enable max at SS: u_slice2 uses 390.9 ps against 375, 15.9 ps over the budget
   FAIL  func media_cmd max at SS: u_slice3 media_cmd[70] uses 509.3 ps against 502, 7.3 ps over the budget
   FAIL  func media_valid min at FF: u_slice6 uses -5.1 ps against 0, 5.1 ps over the budget
   FAIL  func cmt_early min at FF: u_slice5 uses -1.2 ps against 0, 1.2 ps over the budget
   FAIL  func: 26 of 34 port limits held over 21632 bit limits in 8 contexts

Shift mode gives the same rows except the maximums of the ports joined
straight to a top I/O port (media ports, the south pass-through outputs). In
shift mode those ports carry the chip's shift budget of 3,300 ps, so their
outside delay there is the chip's, and their maximum is judged in func mode
only (``--func-only-max shift``, 1,808 bits).

3 Causes on release 1.0
=======================

The worst path of each row was read with ``scripts/port_paths.tcl`` on the
same netlists and extracted parasitics as flat timing. Every top port sits
8 um from its slice pin. One clock term is common to all rows: the budget
counts from an ideal 350 ps at the slice clock pin, while flat timing derates
the whole trunk, and the top's own registers and its port delays (set against
a top register by ``at_mean_arrival``) share no clock path with the slices.
That costs 16 to 65 ps of outside delay per row.

pt_out, maximum, u_slice3 ``pt_out[39]`` (519.7). The top's part is 211.1 ps,
of which seven hold buffers take 209.5 ps and wire 1.6 ps:

.. code-block:: text

   20.3  680.7 v u_slice3/output1146/Y (BUFx3_ASAP7_75t_SL)
   40.4  750.6 v hold16228/Y (BUFx4_ASAP7_75t_R)
   39.8  891.3 v hold23053/Y (BUFx2_ASAP7_75t_R)
   -300.0  932.2   output external delay
   40.5   slack (MET)

Hold repair padded the path against the top port's minimum output delay on
the slice's own view, and kept padding in three stages (6,059 buffers after
the tree, 6,318 at global route, 4,972 after detailed route), because the view
left it setup slack: the view's slack was 6.7 ps where the slice alone has
98.2 ps on its budget. The same seven buffers give only 83.6 ps at FF, where
about 18 ps was needed. Long wires are ruled out.

media_cmd, maximum, u_slice3 ``media_cmd[70]`` (509.3). The same cause: one
output buffer, four hold buffers (110.2 ps at SS) and 3 ps of wire.

media_credit, maximum, u_slice4 (451.5). The port's input delay of 360 ps and
one input buffer (50.2 ps, BUFx4 RVT) leave 19 ps of the budget, and the
clock term takes 44 ps:

.. code-block:: text

   360.0  950.3 v input external delay
   50.2 1003.2 v input32/Y (BUFx4_ASAP7_75t_R)
   0.0 1204.2   clock reconvergence pessimism
   9.2   slack (MET)

The view had 17.8 ps of slack here, so repair never acted. Neither hold
padding nor wire is the cause.

rst_n, maximum, u_slice0 (258.9). The spine's distribution: a fanout tree of
6, 5 and 12 loads from the row station's register (184.9 ps of cells, 9.4 ps
of wire), and 65.3 ps of clock term with the launch at 612.2 ps and the
capture at 499.4 ps. The view had 53.2 ps of slack.

cfg_enable, maximum, u_slice2 (390.9). The spine's distribution again: the
row station's register stands 196 um from the slice pin, with four
repeaters, 296.4 ps of cells and 21.7 ps of wire.

pt_out, minimum, u_slice7 ``pt_out[390]`` (-18.1); media_valid, minimum,
u_slice6 (-5.1); cmt_early, minimum, u_slice5 (-1.2). The view's hold slack
was 57.7, 46.2 and 51.2 ps, above the flow's 10 ps margin, so hold repair did
not touch these paths. The budget's minimum asks for a flat hold slack of at
least the slice's own on its budget (85.8, 52.9 and 45.0 ps), which nothing
in the flow knew.

In short, the flow repaired against the slice's own views, stopped once the
flat slack was positive, and so spent the slack that the slice left. Hold
padding on the south pass-through and media outputs then used it up at SS.

4 Budget views
==============

``scripts/budget_view.py`` writes a slice view for the top's flow. Each spine
and media port's arcs take the slice's slack alone on budget version 2 (late
clock-to-output and setup at SS, early clock-to-output and hold at FF), plus
the view's own error against the netlist under the same drivers, loads and
clock transition (under 2 ps here), plus a correction per port from
``flow/top/budget_calibration.tsv``. That table is generated by
``scripts/budget_calibration.py`` and holds the largest amount by which the
flow's slack on such a view lay above the flat slack on the budget, on the
routed top of release 1.0, and ``flow/top/budget_adjust.tsv`` adds the
maximums that the later runs of section 5 missed. A port never gets less than
the slice's own view,
which sign-off of the top reads. The pass-through bus joins neighbouring
slices, whose paths would take the offsets of both ends, so it keeps its own
view, and the south ends take the same offsets as output delays at the top's
ports (``constraints/bonaire_top.flow.sdc``). Synthesis, flat timing and
sign-off keep the slice's own views. The slice is unchanged: the slice build
of this work gave the same DEF and netlist as release 1.0 (``cmp``).

5 Runs
======

All runs restart the top from synthesis on the slice of release 1.0, on eight
threads. Timing is the sign-off command's ``--only timing`` on the routed top,
then flat timing and the budget check on its parasitics.

b1: first budget views (slack alone plus 5 ps, no correction). Stopped at
global route with hold -31.6 ps at FF: hold repair at the south pass-through
and media outputs needed setup slack that the views did not leave, and
repair took back all 9,049 hold buffers.

b2: budget views as described in section 4. The flow's final report has hold
-18.3 ps at the media credits, and sign-off of its timing fails hold (-9.7
ps, ``media1_credit`` to ``u_slice1/media_credit``, on the slice's own
view). The budget check fails two minimums.

b4: b2 with the clk register tree hung on the trunk one stage above its
middle (``TOP_REGISTER_ROOT=trunk``), so that paths between top registers and
slices share the trunk. Sign-off of its timing passes (setup +12.8, hold
+1.2 ps). The budget check fails three limits. Its south pass-through
minimums were wrong in sign: the port delays had raised the minimum output
delay by the offset, which a hold check subtracts, so they eased hold
instead of asking for it. This explains the 55 to 170 ps by which the flow's
hold slack at those ports lay above the flat one in b2. From b5 on the
offsets lower it.

b5 to b7: b4 with the sign fixed and the maximums that the previous run
missed, or came within 3 ps of, added to ``flow/top/budget_adjust.tsv`` (the
miss and some 5 ps, since the builds moved by up to 10 ps at these ports,
whose minimums kept 10 ps or more). b5 missed ``media_cmd`` by 0.3 ps, b6
``pt_out`` by 9.5 ps and ``media_valid`` by 2.5 ps, and b7 held every limit
in func mode but missed ``scan_out`` of ``u_slice7`` in shift mode by 38.6
ps:

.. code-block:: text

   FAIL  shift scan_out max at SS: u_slice7 scan_out[6] uses 4107.6 ps against 4069, 38.6 ps over the budget

The chains' last links run from slice 7 in the far corner of the die to the
scan_out ports, about 700 um through 14 repeaters that repair placed for
slew alone, since the functional SDC makes them false paths. b8 gives the
flow a bound on them (``set_max_delay 1830`` to the scan_out ports in the
flow's SDC, the port at about 1,510 ps in the flow's timing against the
1,494 ps that the budget left on b7), and holds every limit:

A whole sign-off run of b7 failed only its levels check: the slice had been
rebuilt in this work, to the same DEF and netlist as release 1.0, but its GDS
differs in its timestamps, and no slice run had judged that file. The
slice's whole run was repeated on it (SIGNOFF PASS, every figure equal to
release 1.0).

.. code-block:: text

   ok    shift scan_out max at SS: u_slice7 scan_out[6] uses 3749.9 ps against 4069, 319.1 ps left
   ok    func pt_out min at FF: u_slice7 pt_out[131] uses 6.8 ps against 0, 6.8 ps left
   72 passed, 0 failed

The whole sign-off run of the top of b8 with ``--record`` ends in SIGNOFF
PASS, with setup +3.6 ps and hold +7.0 ps on the slice's own views, 548.8 mW
at TT and 4,029.8 um2 of standard cells:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 105 s
   PASS  drc          3 of 3 items passed, 2125 s
   SIGNOFF PASS bonaire_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The limits of release 1.0 and the ones missed since, in ps of outside delay
(worst bit and context):

================  =====  ======  ======  ======  ======  ======  ======  ======  ======
Port              Limit  Budget  1.0     b2      b4      b5      b6      b7      b8
================  =====  ======  ======  ======  ======  ======  ======  ======  ======
pt_out            max    462     519.7   376.2   391.9   456.4   471.5   449.0   434.5
media_credit      max    434     451.5   420.8   419.6   419.7   417.4   418.2   416.6
media_cmd         max    502     509.3   486.6   509.0   502.3   500.8   475.5   482.8
rst_n             max    241     258.9   237.2   223.7   215.9   218.8   197.5   194.2
cfg_enable        max    375     390.9   342.1   284.3   289.8   278.0   267.5   294.4
pt_out            min    0       -18.1   -21.3   -18.8   14.3    14.3    2.8     6.8
media_valid       min    0       -5.1    -6.6    3.8     10.2    10.1    0.7     8.2
cmt_early         min    0       -1.2    52.7    53.3    46.4    44.1    45.8    53.4
media_valid       max    452     408.5   423.3   452.2   448.5   454.5   425.7   440.6
media_cmd         min    0       11.0    10.6    17.5    14.3    13.3    4.6     7.8
media_credit      min    -30     -11.8   -25.3   -26.8   -25.0   -24.4   -23.4   -23.0
scan_out, shift   max    4069    4018    n/a     n/a     n/a     n/a     4107.6  3749.9
================  =====  ======  ======  ======  ======  ======  ======  ======  ======

The sign-off of each top's timing on the slice's own views (worst over both
modes) and the flow's final report on its own extraction:

=====  =================  ================  ===========================
Top    Sign-off setup     Sign-off hold     Flow's final report
=====  =================  ================  ===========================
1.0    +12.9 ps           +12.0 ps          setup +11.1, hold +12.0 ps
b2     +9.4 ps            -9.7 ps           hold -18.3 ps
b4     +12.8 ps           +1.2 ps           hold -11.2 ps
b5     +7.0 ps            +12.5 ps          setup +0.8, hold +6.4 ps
b6     +6.0 ps            +5.0 ps           setup +3.9, hold +0.7 ps
b7     +8.7 ps            +10.3 ps          setup +11.1, hold +6.8 ps
b8     +3.6 ps            +7.0 ps           setup +8.2, hold +0.7 ps
=====  =================  ================  ===========================

The top's hold buffers (``scripts/hold_buffers.py``) and standard-cell area
with taps (the flow's final report):

=====  ============  ===============
Top    Hold buffers  Cell area (um2)
=====  ============  ===============
1.0    16,199        5,017.3
b2     11,527        4,621.9
b4     10,233        4,539.3
b5     12,586        4,688.4
b7     12,402        4,775.6
b8     10,865        4,644.0
=====  ============  ===============

6 What is open
==============

The smallest margins of b7 are at minimums: 0.7 ps at ``media_valid`` of
``u_slice7``, 2.8 ps at ``pt_out`` of the south slices and 4.6 ps at
``media_cmd``. These outputs need a window between their maximum at SS and
their minimum at FF that is hardly wider than their paths' spread, since
hold padding adds about 2.5 ps at SS for each ps at FF, and a rebuild of the
top moved them by up to 10 ps. The corrections that the views carry come
from release 1.0 and from runs b4 to b6 of this flow, so a change to the
top's floorplan or clock tree needs the budget check, and likely a new
adjustment, again.

7 Surviving mutants
===================

The mutants that survive the whole sign-off runs of release 1.0, drawn again
in the same numbers by runs of the benches, mutants and coverage on the
unchanged benches (slice 30 of 30 and 19 of 20 caught, top 29 of 30 and 19 of
20, coverage unchanged):

=====  ======  ====================================  =================================================
Level  Number  Unit and line                         Change
=====  ======  ====================================  =================================================
slice  101     ``rtl/slice_request_pipe.sv:132``     ``take_head && !head_marker`` stuck at 1, so
                                                     ``issue_read`` is always 1 and every way's SRAM is
                                                     enabled each cycle with no write
top    0       ``rtl/slice_way_select.sv:133``       ``entry_shadow[12]`` of ``u_slice4`` forced to 1
                                                     when no request stands in stage 4
top    92      ``rtl/slice_way_unit.sv:110``         ``sram_ce`` of ``u_slice0.g_way[5]`` stuck at 1
=====  ======  ====================================  =================================================

Top mutant 0 changes only ``age_shadow``, which is read for ``ENTRY_NEW``
records alone, and those are decided only when a request stands in stage 4,
so neither a port nor an SRAM pin changes. The equivalence checker gave no
answer on it twice (INCONCLUSIVE, once with the reset named, budget 1,800 s).
A miter of the flattened slice, mutated against unchanged, with the SRAMs'
read data shared and all 10 slice outputs and 32 SRAM pin groups compared,
was then proved by property-directed reachability from a start of zeros
(42 of 42 properties proved in 27 s). The same miter disproves a control
mutant that forces the bit on new entries, at 9 points. That proof was run by
hand with Yosys and its ABC, and its scripts are not kept in the project, so
no make target rebuilds it.

Slice mutant 101 and top mutant 92 change only SRAM chip-enable and address
pins while no access is made: the extra cycles are reads, and every lookup
result that the slice uses comes from the access issued three cycles before
it, whose pins are the same in both designs. All nine slice bench runs pass
on both mutants. The strict miter finds differences only at the SRAM
``ce_in`` and ``addr_in`` pins; a miter of the ports alone did not finish in
14 and 25 minutes, and bounded checks of 260 cycles cover little more than
the clear. A bench would have to watch the SRAM chip enable in idle cycles,
which is a macro pin inside the slice, and the specification states no rule
for it. Both stay listed as weaknesses in the README. No bench check was
added for any of the three.
