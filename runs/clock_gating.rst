.. ===========================================================================
.. clock_gating.rst : run record of the slice's clock gating, release 1.3
.. ===========================================================================

=====================================
Clock gating of the slice: run record
=====================================

1 Power of release 1.2
======================

The slice of release 1.2 clocks all 10,228 flops and 8 SRAMs in every cycle.
The power check of its whole sign-off run gives 66.98 mW at TT with the
workload activity of the bench run ``workload``. The project's power script
(``make power-slice``, ``scripts/power_report.py``) simulates that run on the
routed netlist and gives the power of each part under two activities of the
same run: the workload (cycles 264 to 3,851, after the reset and the SRAM
clear) and the cycles in which the bench itself counts the slice as idle for
its SRAM enable check (59 cycles in 7 stretches, 1.6% of the run). Its
figures for the routed slice of release 1.2 (commit ``498c928``, kept as
``runs/power/release_1.2.txt``) are given in this table.

=================  =========  ==================  ==============
Part               Cells      Workload (mW)       Idle (mW)
=================  =========  ==================  ==============
SRAMs              8          31.20               31.17
Flops              10,228     18.93               19.09
Clock tree         452        8.83                8.83
Hold buffers       2,962      0.43                0.45
Other logic        35,981     7.67                7.38
Total                         67.05               66.93
=================  =========  ==================  ==============

The script's workload total is 0.07 mW above the sign-off figure, 0.06 mW of
it from the window. Idle power equals busy power because the SRAM view
charges every clock edge whatever the chip enable, and every register is
clocked. The bench drives random words on ``pt_in`` and ``sreq_data`` in idle
cycles too, so the port and stage-2 registers still switch there.

2 Groups and their saving
=========================

The groups of Bonaire-SRE specification, section 13.2, were gated in the RTL
by one ``clock_gate`` wrapper each (68 gates). The power script splits each
group's registers and gates by name (``scripts/power_groups.py``) on the
routed slices of release 1.2 and 1.3, as this table shows. The cells of 1.3
include the gates and the tree builder's copies of them.

======================  =============  ======================  ======================
Group                   Cells          Workload (mW)           Idle (mW)
                        1.2 / 1.3      1.2 / 1.3               1.2 / 1.3
======================  =============  ======================  ======================
SRAM clock              8 / 16         31.20 / 23.10           31.17 / 1.04
SRAM inputs             1,088 / 1,152  1.86 / 1.79             1.82 / 0.08
Read word               1,336 / 1,429  2.33 / 2.18             2.22 / 0.09
Held word               1,024 / 1,091  1.75 / 1.65             1.67 / 0.06
Walker entry            1,792 / 1,890  2.99 / 0.17             3.00 / 0.10
Request queue places    1,420 / 1,534  2.33 / 0.52             2.28 / 0.62
Media queue places      640 / 648      1.08 / 0.05             1.08 / 0.01
Ungated registers       2,928 / 2,936  6.59 / 6.42             7.03 / 6.88
======================  =============  ======================  ======================

The SRAM inputs, read word and held word load on every lookup, which the
workload makes in most cycles, so they save little there and nearly all
their power when idle. The walker entry and the media queue places are
seldom loaded. The SRAM clock passes about three edges in four at workload,
the accesses and the trailing edges.

3 Clock tree with the gates
===========================

The tree builder copies each gate so that a copy drives one leaf cluster of
its own group. Such clusters are smaller than the mixed clusters of release
1.2, so the tree grew deeper. Trial trees on the placed gated slice, each a
20-second run of the clock tree stage, gave the latencies of this table (the
builder's own figures, from the clock pin).

=====================================  ======  =============  ===========
Tree                                   Levels  Latency (ps)   Gate copies
=====================================  ======  =============  ===========
Release 1.2, regular buffers           5       264.2-272.4    none
Regular buffers, default clusters      9       318.7-329.0    390
Regular buffers, clusters of 40        7       295.4-314.8    307
Low-threshold buffers, clusters of 40  6       221.6-234.9    420
Low and regular, clusters of 40        7       248.9-261.3    413
=====================================  ======  =============  ===========

The last was taken (``CTS_ARGS`` in ``flow/slice/config.mk``): its mean
register arrival at the tree stage was 579.8 ps at SS against 596.3 ps in
release 1.2. Each SRAM's gate (ICGx5) takes the place of the SRAM's own leaf
buffer. The routed slice's clock report (``6_report.log``) gives the
registers 606.7 to 619.7 ps at SS, mean 612.6 ps, port registers within
7.1 ps of the mean, against 620.4 to 635.6 ps, mean 629.2 ps, in release
1.2.

4 Sign-off of the slice
=======================

The whole sign-off run with ``--record`` ends in SIGNOFF PASS, 29 checks
passed, the ``[frozen]`` table against the floorplan of release 1.2 (ports,
pins, pin order, outline) among them. Its figures against release 1.2 are
given in this table.

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
Setup slack, SS                        +14.5 ps         +7.8 ps
Hold slack, FF                         +2.7 ps          +9.2 ps
Power, TT, workload (sign-off)         66.98 mW         49.35 mW
Power, TT, workload (power script)     67.05 mW         48.06 mW
Power, TT, idle (power script)         66.93 mW         21.14 mW
Static IR drop                         0.35%            0.29%
Logic cells                            38,310           32,516
Clock skew (sign-off)                  18.1 ps          17.1 ps
Port registers from the mean           10.8 ps          9.5 ps
=====================================  ===============  ===============

The sign-off power includes 0.1 mW added to each SRAM (``power.macro_mw``),
so that the drop is judged at 3 mW per SRAM at least, as the requirements
assume; the SRAMs alone draw 2.91 to 2.95 mW behind their gates. Without the
addition the sign-off power was 48.55 mW. Both goals of release 1.3 are met:
49.35 mW against 60.3 mW at workload, and 21.14 mW idle against half of
66.93 mW (33.46 mW), by ``make power-check``. The idle figure rests on 59
cycles of one run. The equivalence checker proves the routed slice equal to
the RTL with ``scan_en`` at 0 (``make equiv-slice``), and the scan shift
simulation shifts all 16 chains (10,236 flops) through the gates.

5 What failed on the way
========================

* With the SRAM clock gated by the chip enable alone, all nine runs of the
  locked slice bench failed ("writes every way outside the clear"). The
  bench's SRAM enable check samples the macro's pins at the macro's own clock
  and kept the last access's enable of 1. The gate now also passes the edge
  after each access and every edge of the reset.
* The first sign-off run failed its ``rtl`` check: the queue places, written
  from one generate block each, became one memory with 20 write clocks that
  the check could not read. Each place is now a register of its own.
* Three SRAM gates of the first routed slice were fed beside a register that
  sat behind another group's gate, so their SRAMs lost clock edges. The
  sign-off equivalence and gate-level simulation checks failed on them. The
  SRAM gate is now fed from the leaf of the nearest ungated register.
* The routed balance step stopped on a gate's clock pin; it now passes the
  clock through gates as through buffers.
* The slice's floorplan utilization is 60.8% in its frozen outline, below
  the 63% starting target, since the gates took out the hold multiplexers.
  The utilization check reports it as waived, with that reason.

6 Both levels in the release run
================================

The release run of release 1.3 (``runs/release_1.3.rst``) judged the gated
slice and the ECO top built on it. Power at TT with workload activity, by
level, is given in this table; the top's figure holds its eight slices.

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
Slice, workload (sign-off)             66.98 mW         49.35 mW
Slice, workload (power script)         67.05 mW         48.06 mW
Slice, idle (power script)             66.93 mW         21.14 mW
ECO top, workload (sign-off)           548.84 mW        407.77 mW
ECO top, idle (estimate, see below)    535-549 mW       169-182 mW
Registers after ``clk`` at SS          596.7-623.8 ps   569.0-614.6 ps
=====================================  ===============  ===============

The top's idle power was not measured: the power script simulates the slice
alone, and no idle window of the top bench was set up. An estimate composed of
measured parts, not a measurement, bounds it. Eight idle slices draw 8 x
21.14 = 169.1 mW by the power script. The top's own cells draw 12.9 mW at
workload in the release run's sign-off (407.77 mW less 394.84 mW of slices),
most of it in their clock tree and 4,405 ungated registers, which are clocked
in every cycle; their idle power is taken as at most that figure. The ECO
top's idle power is so estimated at 169 to 182 mW, against 535 to 549 mW for
release 1.2 (8 x 66.93 mW and the top's own cells). Registers of both
levels reach at most 614.6 ps after ``clk`` at SS (the clock report of the
release run), within the 650 ps of the plan.

7 Idle power over the idle stretch
==================================

After release 1.3 the slice and top benches end their ``workload`` run with
an idle stretch of 1,200 cycles with no request, marker, commit or register
access (Bonaire-SRE specification, section 13.6), and the power script takes
the stretch as its idle window, marked by the bench's ``idle_stretch``. The
slice of run s3 (with spare cells) gives these figures at TT
(``make power-check``, one simulation of the routed netlist).

===============  ============  ==========  ===================================
Part             Workload      Idle        Release 1.3, idle (59 cycles)
===============  ============  ==========  ===================================
SRAMs            22.90 mW      1.03 mW
Flops            10.89 mW      5.30 mW
Clock gates      2.07 mW       0.43 mW
Clock tree       4.56 mW       4.31 mW
Hold buffers     0.50 mW       0.00 mW
Other logic      6.99 mW       0.14 mW
Total            47.90 mW      11.21 mW    21.14 mW
===============  ============  ==========  ===================================

The idle figure is 16.7% of release 1.2's 66.93 mW, within the goal of half.
The sign-off power check of the same slice reads 40.34 mW, because its
workload window now holds the idle stretch too.

The whole ECO top of run s3 was simulated as one netlist, the ECO top's
routed netlist with the routed slice in each of its eight places, over the
top bench's ``workload`` run and its idle stretch (``make power-top``, 29
minutes of analysis on three threads). Its figures at TT are given in this
table beside release 1.3's estimate.

==========================  ============  ==========  ==========================
Level                       Workload      Idle        Release 1.3, idle
==========================  ============  ==========  ==========================
Top's own cells             13.11 mW      11.83 mW    at most 12.9 mW (bound)
Each slice                  16.63 to      11.21 mW    21.14 mW (slice bench)
                            26.63 mW
Whole top                   159.85 mW     101.47 mW   169 to 182 mW (estimate)
==========================  ============  ==========  ==========================

The top bench loads each slice more lightly than the slice bench, so the
workload figures are not those of the sign-off's power check. The idle
figure is measured, and it lies below release 1.3's estimate because each
idle slice draws 11.21 mW over the stretch.
