.. ===========================================================================
.. closure_v2.rst : rebudget from flat timing and closure on it
.. ===========================================================================

============================================
Bonaire-SRE closure on budget version 2
============================================

1 Runs
======

Budget version 2 of the slice ports was derived from flat timing of version 1
(Bonaire-SRE specification, section 8.7), and both levels were rebuilt and
closed on it. The runs that decided something are listed in this table in the
order they were made. Slack is setup at SS and hold at FF, given as setup /
hold where both are shown. "Flow" is the flow's own final report (the route
step's report where the run stopped there), "sign-off" the sign-off command's
timing of the same layout.

======  ===============================================  ======================  =======================
Run     Change                                           Flow (ps)               Sign-off (ps)
======  ===============================================  ======================  =======================
v1      Both levels of ``e7c6a9d`` rebuilt as they       top setup -11.5         slice +19.9 / +14.3,
        were, to read the paths                                                  top +7.3 / +13.1
v2a     Slice on budget version 2, flow unchanged        slice setup -5.45       slice +7.3 / +8.8
v2b     Slice repair may size scan flops and spend       slice setup +0.91       slice +9.3 / +11.3
        area, reference register after extraction
v2b     Top on the v2b views, delay pads as delay cells  top setup +13.9,        top +9.0 / -17.3
        (HB1xp67), trunk aimed at 350 less 40            hold -6.4 (a)           (media credits)
v2c     Slice media credit minimum -60 ps                slice setup -1.78,      not run
                                                         hold -16.0
v2d     Top on the v2b views, pads back to BUFx4, flow   top setup +12.4,        top +15.1 / +8.8
        repairs the media credits' hold 20 ps early      hold -3.3 (b)
v2e     The same with 12 ps                              top hold -3.2 (b)       not run
v2f     One kept buffer at each slice credit pin         global route -11.6,     not run
                                                         stopped by the gate
v2g     Slice media credit minimum -30 ps                slice setup -0.37       not run
v2h     Slice route repair keeps 5 ps of setup; top      slice +3.85 / +6.73,    slice +14.5 / +2.7,
        rebuilt on its views (commit ``63df882``)        top +11.08 / +11.96     top +12.9 / +12.0
======  ===============================================  ======================  =======================

(a) at the flow's FF, into a slice pin. (b) against the flow's own
constraints, which ask the credits for 20 or 12 ps more hold than sign-off's.

2 Budget version 1 rebuilt
==========================

The layouts of commit ``e7c6a9d`` were rebuilt with eight threads pinned, and
flat timing of them gave a table identical to ``runs/budget_v1.tsv``. The
budget record now also gives the least outside delay at FF, set against the
minimum, from which the minimums of version 2 come. ``runs/budget_v1.rst`` was
written again with it from the same layouts.

The slice of version 1 timed alone on the budget of version 2 (the router's
timer on sign-off's parasitics) misses at four port families, and meets at
the rest. The slack of each is given in this table beside that of the slice
built on version 2 (run v2h).

================  ====================  ====================
Ports             v1 layout on v2 (ps)  v2 layout on v2 (ps)
================  ====================  ====================
``pt_out``        -112.7                +3.5
``media_cmd``     -36.2                 +2.5
``media_credit``  -13.7                 +34.3
``rst_n``         -12.0                 +29.2
``pt_in``         +4.4                  +14.6
``media_valid``   +42.4                 +27.0
================  ====================  ====================

3 Pass-through and media outputs
================================

The worst pass-through output of version 1 left its register 323.6 ps after
the register's clock. An SDFHx1 drives a chain of three inverters and a
BUFx6f over the 84 um from the channel to the south edge, and the third
inverter, an INVx3, drives 14.3 fF of that wire in 78 ps::

   629.4 ^ u_pass_through.pt_out[186]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   105.4  734.8 v u_pass_through.pt_out[186]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    35.8  770.6 ^ rebuffer5328/Y (INVx3_ASAP7_75t_SL)
    38.8  809.4 v _15171_/Y (INVx6_ASAP7_75t_SL)
    78.2  887.6 ^ rebuffer5329/Y (INVx3_ASAP7_75t_SL)
    44.2  931.8 ^ rebuffer15111/Y (BUFx6f_ASAP7_75t_SL)
    21.2  953.0 ^ pt_out[186] (out)

On budget version 2 the slice's first build (v2a) ended 5.45 ps short in the
flow on ``pt_out[389]``, and the repair had stopped because the flow barred
the scan flops from sizing and weighed area against slack at its default. The
slice's repair now may size the SDFH flops and spends up to 20% of area for
1% of the period, as the top's did. The pass-through register then drives the
wire through one inverter and the port buffer, 197.6 ps in all::

   617.4 ^ u_pass_through.pt_out[340]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    72.8  690.2 v u_pass_through.pt_out[340]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    48.3  738.5 ^ _15835_/Y (INVx2_ASAP7_75t_SL)
    69.7  808.2 ^ output1081/Y (BUFx3_ASAP7_75t_SL)
     6.8  815.0 ^ pt_out[340] (out)

The register stays in the channel between the SRAM rows, which is the only
place for it: the bus crosses both SRAM rows on M5, 84 um each way, where no
cell can be placed. Budget version 2 splits the period between the two halves
as flat timing found them, and the same slice serves the neighbour hop, the
north station's hop into slices 0 and 4 and the south end of slices 3 and 7.
The project's pass-through check still finds exactly one register in each
slice and one in the north station on every bit. The media command outputs
closed in the same way (SDFHx1 in SLVT, one inverter, the port buffer).

The flow also read the budget against a reference register that it had
chosen before extraction. The slice's route step now reads the constraints
again after extraction and the clock balance, so the final report and
sign-off count from the same register.

4 Media credit hold
===================

Sign-off of the top on the v2b slice failed hold at FF into all eight slices'
``media_credit`` pins, by up to 17.3 ps. The slice of version 1 carried hold
buffers on that input, and the faster slice of version 2 had removed them to
meet its new maximum, so its timing view asks 88.5 ps of hold at the pin::

   Startpoint: media6_credit (input port clocked by clk)
   Endpoint: u_slice6 (rising edge-triggered flip-flop clocked by clk)
                            -0.0173   slack (VIOLATED)

The flow read the same paths at -6.4 ps and could not repair them: each round
that padded them was undone for its setup cost (RCX-0912). Four fixes were
tried. With the derived minimum of -60 ps in the slice (v2c), the slice's
repair left hold at FF 16 ps short, because the delay that hold asks at FF
does not fit under the 434 ps maximum at SS (RSZ-9487). A flow-only minimum
of -20 and then -12 ps on the top's credit ports (v2d, v2e) made sign-off
pass (+8.8 ps) but left the flow's own report 3 ps short. One kept buffer
beside each slice credit pin (v2f) cost 11.6 ps of setup at global route,
where the flow's gate stops a run. The slice now takes the -30 ps that flat
timing measured, with no margin, and pads the credit itself (v2g, v2h). The
top's flow still repairs the credits' hold 12 ps early, for the difference
between the two extractions (section 6).

5 Delay pads and the flow's final report
========================================

On version 1 the flow's final report read the top's setup at -11.5 ps where
sign-off read +7.3 ps. Timing the same layout in the router's timer with
sign-off's parasitics and constraints still gave -14.7 ps, so most of the
difference is the timer, not the extraction. The top's register roots are
delayed by chains of BUFx4 pads, each driving only the next pad's 0.53 fF.
The BUFx4's delay table starts at 2.88 fF. Below it sign-off's timer holds the
table's first value (25.6 ps a pad here), the router's extrapolates (22.8 ps),
so the flow placed the top's registers 30 to 34 ps later than it read them.
Delay cells (HB1xp67, whose table starts at 0.36 fF) removed that difference
in run v2b, but they scale less from SS to FF than the slices' trees, and the
top's registers came 29 ps ahead of the slices' at FF against 2 ps with the
BUFx4 pads. The pads stay BUFx4, since version 2's minimums were measured on
that balance.

The trunk is the second difference. Sign-off's extraction gives each trunk
segment 5 to 17% more capacitance than the router's (the extraction options
of the router change nothing), and the slice clock pins came 17.5 ps later at
SS. The trunk therefore aims 40 ps under the slice's clock latency of 350 ps
in the flow's terms, and the routed top of run v2h puts the slice pins at
305.7 to 308.9 ps in the flow (section 7 gives sign-off's figures).

On the layouts of run v2h the flow's final report reads the top's setup at
+11.08 ps and sign-off at +12.9 ps, and the slice's at +3.85 and +14.5 ps.
Neither final report has a negative slack, and the pending row is removed.
The two tool differences above remain and are written into the flow: the
trunk's aim, and the 12 ps by which the flow repairs the media credits' hold
early.

6 Router marker in the slice
============================

The router's own check of the version 1 slice reported one V5 cut-spacing
marker at ``pt_out[135]``, which sign-off's routing check did not find, and
sign-off's deck had run on 61 of the slice's 304 windows. The flow's KLayout
deck was run by hand on the window from (26, -2) to (48, 14) um of that GDS,
which holds the pin at (37.07, 0.1) um::

   klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc -rd in_gds=clip.gds -rd report_file=clip.lyrdb

Away from the window's edges it reports no V5 spacing rule. It reports 92
markers of a rule without a name inside standard cells and the via arrays of
the supply grid (V5.M6.AUX.2), which the kit's stock blocks also break. Every
slice layout of version 2 (v2a to v2h) routed with no router marker, so the
row is removed. Its cause was not found: the deck does not confirm the
marker, and the routing that held it is gone.

7 Results
=========

The layouts of run v2h are those of commit ``63df882``. Their figures are
given in this table.

==========================================  ==============================================
Figure                                      Result
==========================================  ==============================================
Slice, whole sign-off                       SIGNOFF PASS, setup +14.5 ps, hold +2.7 ps
                                            (``media_credit``), 67.0 mW, die 28,241 um2
Slice, flow's final report                  setup +3.85 ps, hold +6.73 ps, 0 router markers
Top, whole sign-off                         SIGNOFF PASS, setup +12.9 ps, hold +12.0 ps,
                                            549.2 mW, IR drop 1.90%
Top, flow's final report                    setup +11.08 ps, hold +11.96 ps, 0 router
                                            markers
Flat, slice ports, func, SS setup           +9.2 ps (``u_slice4/media_credit``)
Flat, slice ports, func, FF hold            +20.5 ps (``u_slice3/media_credit``)
Flat, slice ports, shift                    setup +5,690 ps at SS, hold +59.9 ps at FF
Flat, whole design                          setup +9.17 ps at SS, hold +11.95 ps at FF
==========================================  ==============================================

Flat setup and hold are met at every slice port in all eight contexts, at SS
and FF and in both modes, and the record is ``runs/budget_v2.rst`` with every
port in ``runs/budget_v2.tsv``. The neighbour hops of the pass-through bus
gained 150 ps of flat setup (+240 to +251 ps against +85 to +96 on version
1), and the south ends of slices 3 and 7 read +33.0 and +32.4 ps.

The top used more outside delay than version 2 gives at five ports: the media
credit (452 ps against 434), ``pt_out`` at the south end (520 against 462),
``media_cmd`` (509 against 502), ``rst_n`` (259 against 241) and
``cfg_enable`` (391 against 375). Flat slack stays positive there, because
the slice meets each of these budgets with slack to spare, and the top's
rebuild spent it. The budget is not rebudgeted a second time, and the figures
are recorded for the next version.

8 Hold buffers at the top
=========================

The top of version 1 holds 11,327 hold buffers among 33,317 instances, and
the top of run v2h 16,199 among 36,593. ``scripts/hold_buffers.py`` follows
each one back through the repair's buffers to the port or cell that starts
its path. The largest sources are given in this table.

===================================  ========  ========
Source                               v1        v2h
===================================  ========  ========
Slice ``pt_out`` (hops and south)    2,200     6,419
``pt_west_in``, ``pt_east_in``       7,013     6,053
Slice ``media_cmd``                  715       1,662
``req0_data``, ``req1_data``         599       515
Other logic and registers            771       1,515
Others                               29        35
===================================  ========  ========

The input minimum of 0 counts from the mean arrival at the top's registers,
about 355 ps after the clock port at FF, and the 5% derates on that tree take
about 35 ps of hold from every port path. The faster pass-through and media
outputs of version 2 moved hold from the slice to the top: the slice keeps a
minimum of 0 at these outputs, and the top pads the hops between slices in
the 12 um channels. The minimums stay 0, because the chip's clock arrival at
a sender against this block is not given, and 0 holds against a sender
clocked at the mean with no wire (Bonaire-SRE specification, section 6.2).
The buffers of run v2h take 1,367 um2, 31% of the top's standard-cell area
besides taps and fill but 0.5% of the die, and the top routes with no marker.

9 Failed or unchecked
=====================

Four runs failed on the way to version 2 and are listed in section 1. The
slice's hold at ``media_credit`` is met at sign-off by 2.7 ps only, against
15 ps in the flow, so a rebuild that changes that path can lose it. The
margin of 30 ps on the maximums was derived from version 1 and was not
enough for the five ports of section 7, though flat timing still met them.
The cause of the router marker of version 1 was not found. The top's first
whole sign-off run on these layouts failed only the record, whose figures
were those of version 1 (13,133 synthesized cells against 12,854 now). The
run with ``--record`` ends in SIGNOFF PASS (``runs/signoff_top.txt``). The
two surviving top mutants and the remaining slice one change no port trace
in any bench run, so no bench test can catch them.
