Budget version 2 at the top: check, causes and budget views
============================================================

1. Summary
----------

The top of release 1.0 (commit ``f3cbc12``) signs off on the slice's own
timing views, and flat timing of the eight contexts is clean, but the top
uses more outside delay than budget version 2 gives at eight port limits.
``make budget-check`` (``scripts/budget_check.py``) now judges that after
flat timing. It fails on release 1.0, as listed in section 2.

The top's layout flow can now repair against budget views of the slice
(``TOP_BUDGET_VIEWS=1``, section 4). Two tops were built that way and timed
flat. Neither closes every limit. Run b4 holds all eight limits of release
1.0 and signs off its timing on the slice's own views, but misses three other
limits. The flow therefore still builds the release 1.0 top by default, the
budget check fails in ``make signoff``, and ``own_budget_check`` stands in
``signoff/pending``. Release 1.1 was not made.

2. Budget check on release 1.0
------------------------------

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

3. Causes on release 1.0
------------------------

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

4. Budget views
---------------

``scripts/budget_view.py`` writes a slice view for the top's flow. Each spine
and media port's arcs take the slice's slack alone on budget version 2 (late
clock-to-output and setup at SS, early clock-to-output and hold at FF), plus
the view's own error against the netlist under the same drivers, loads and
clock transition (under 2 ps here), plus a correction per port from
``flow/top/budget_calibration.tsv``. That table is generated by
``scripts/budget_calibration.py`` and holds the largest amount by which the
flow's slack on such a view lay above the flat slack on the budget, on the
routed top of release 1.0. A port never gets less than the slice's own view,
which sign-off of the top reads. The pass-through bus joins neighbouring
slices, whose paths would take the offsets of both ends, so it keeps its own
view, and the south ends take the same offsets as output delays at the top's
ports (``constraints/bonaire_top.flow.sdc``). Synthesis, flat timing and
sign-off keep the slice's own views. The slice is unchanged: the slice build
of this work gave the same DEF and netlist as release 1.0 (``cmp``).

5. Runs
-------

All runs restart the top from synthesis on the slice of release 1.0, on eight
threads. Timing is the sign-off command's ``--only timing`` on the routed top,
then flat timing and the budget check on its parasitics.

b1: first budget views (slack alone plus 5 ps, no correction). Stopped at
global route with hold -31.6 ps at FF: hold repair at the south pass-through
and media outputs needed setup slack that the views did not leave, and
repair took back all 9,049 hold buffers.

b2: budget views as described in section 4. Routed; the flow's final report
has hold -18.3 ps at the media credits. Sign-off of its timing fails hold
(-9.7 ps, media1_credit to u_slice1/media_credit on the slice's own view).
Flat timing is clean in all eight contexts.

b4: b2 with the clk register tree hung on the trunk one stage above its
middle (``TOP_REGISTER_ROOT=trunk``), for reconvergence credit on paths
between top registers and slices. Routed; the flow's final report has hold
-11.2 ps at media1_credit. Sign-off of its timing passes, setup +12.8 ps and
hold +1.2 ps (42 of 42 slack items). Flat timing is clean.

The limits of release 1.0 and the ones missed since, in ps of outside delay
(worst bit and context):

================  =====  ======  =====  =====  =============================
Port              Limit  Budget  1.0    b2     b4
================  =====  ======  =====  =====  =============================
pt_out            max    462     519.7  376.2  391.9
media_credit      max    434     451.5  420.8  419.6
media_cmd         max    502     509.3  486.6  509.0 (u_slice5, bit 12)
rst_n             max    241     258.9  237.2  223.7
cfg_enable        max    375     390.9  342.1  284.3
pt_out            min    0       -18.1  -21.3  -18.8 (u_slice3, bit 507)
media_valid       min    0       -5.1   -6.6   3.8
cmt_early         min    0       -1.2   52.7   53.3
media_valid       max    452     408.5  423.3  452.2 (u_slice5)
media_credit      min    -30     -11.8  -25.3  -26.8
================  =====  ======  =====  =====  =============================

The top's hold buffers (``scripts/hold_buffers.py``) and standard-cell area
with taps (the flow's final report):

=========  ============  ===============
Top        Hold buffers  Cell area (um2)
=========  ============  ===============
1.0        16,199        5,017.3
b2         11,527        4,621.9
b4         10,233        4,539.3
=========  ============  ===============

6. What is open
---------------

Three limits still fail in b4, by 18.8, 7.0 and 0.2 ps, and the flow's own
final report of b2 and b4 has negative hold at the media credits. The south
pass-through and media outputs need a window between their maximum at SS and
their minimum at FF that is hardly wider than their paths' spread: hold
padding adds about 2.5 ps at SS for each ps at FF. The media credits need the
same, and on the slice's own view their hold at FF is 10 to 17 ps worse than
flat timing reads, so the top's sign-off on that view takes the rest. The
calibration of section 4 was measured on release 1.0; on b2 the flow's hold
slack at the south pass-through outputs lay above the flat one by 55 to
170 ps, which the correction did not foresee and which was not explained.
No whole sign-off with ``--record``, no release run and no hand-off were made
of b2 or b4, so the default flow still builds the top of release 1.0.

7. Surviving mutants
--------------------

The mutants that survive the whole sign-off runs of release 1.0:

=====  ======  ====================================  =================================================
Level  Number  Unit and line                         Change
=====  ======  ====================================  =================================================
slice  101     ``rtl/slice_request_pipe.sv:132``     ``take_head && !head_marker`` stuck at 1, in the
                                                     logic of ``g_way[0].u_way.issue_read``
top    0       ``rtl/slice_way_select.sv:133``       ``u_slice4.u_way_select.hit_shadow[12]`` stuck at
                                                     1, in the logic of ``u_page_table.entry_shadow``
top    92      ``rtl/slice_way_unit.sv:110``         ``u_slice0.g_way[5].u_way.sram_ce`` stuck at 1
=====  ======  ====================================  =================================================

No bench check or equivalence proof was added for them in this work. They
stay listed as weaknesses in the README.
