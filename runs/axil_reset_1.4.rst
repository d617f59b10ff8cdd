.. ===========================================================================
.. axil_reset_1.4.rst : core reset into the AXI4-Lite slave, run r1
.. ===========================================================================

==============================================================
Core reset into the AXI4-Lite slave and scan links: run record
==============================================================

1 Cause and fix
===============

The AXI4-Lite slave on ``csr_clk`` used the synchronized core reset, whose
assertion is asynchronous (the synchronizer's clear), in its ready outputs
and in the acknowledge it counts (``open`` and ``complete`` in
``rtl/spine_axil_slave.sv``). When ``rst_n`` asserted just before a
``csr_clk`` edge, the slave's state, request, response, held-flag, payload
and read-data registers took the change inside their setup window, and none
of them is reset by the core reset. Registers that resolve on different sides
of that edge leave the slave in RESPONSE with BVALID 0 (a hang that only a
CSR reset ends), or lose or double a write against a master that sampled
the ready on the other side.

The slave now sees the core reset only through a two-flop synchronizer on
``csr_clk`` (``core_seen_q``, ``core_up_q``), and the readies and
``complete`` use its output. Its payload registers load whenever their
channel is free. The request skid buffers had the same fault for the port
reset, whose assertion drops ``req0_ready`` and ``req1_ready`` at once: their
word and target registers now load whenever the buffer is ready, and the core
reset resets their age masks. The interface (sections 7.1 and 10) and the
specification (sections 2 and 4) give the resulting timing of the readies and
responses.

The flow's SDC took back the functional false path through the slices'
``scan_in`` pins with ``unset_path_exceptions -from [get_ports scan_in*]``,
which matches no exception, since an exception is removed only by an unset
of its own form. The flow therefore neither timed nor repaired the chain links
into the slices. The unset now names the same pins.

2 Checks
========

``make reset-reach`` (``scripts/check_reset_reach.py``) elaborates the RTL to
gates, follows each asynchronously asserted reset net to register inputs and
evaluates each one with the reset asserted. On the RTL before the change it
failed on 22 register words::

    u_core_reset.rst_async_n: asserts 4 register outputs; reaches 40 register words that it resets, 18 that it does not, 6 outputs
      NOT RESET  u_axil.state_q (D) x2
      NOT RESET  u_axil.s_axil_bvalid (D)
      NOT RESET  u_north.g_lane[0].u_skid.data_q (D) x160
    u_csr_reset.rst_async_n: asserts 2 register outputs; reaches 8 register words that it resets, 4 that it does not, 3 outputs
    FAIL bonaire_top: 22 register words or block pins take an asynchronous reset assertion that does not reset them

On the RTL now it passes on the slice (no asynchronous reset), the top and
the ECO top's RTL::

    u_core_reset.rst_async_n: asserts 4 register outputs; reaches 43 register words that it resets, 0 that it does not, 3 outputs
    u_csr_reset.rst_async_n: asserts 2 register outputs; reaches 8 register words that it resets, 0 that it does not, 3 outputs
    PASS bonaire_top: every register input that an asynchronous reset assertion reaches is reset by it

``make race-check`` runs ``tb/axil_reset_race_tb.sv``. It sweeps the core
reset's assertion over 34 ``csr_clk`` edges of four cases (a write, a write
with late data, a read after a write, a write with a read behind it), runs
one copy of the slave that sees the assertion before the edge and one that
sees it after, and runs every mix of the registers that differ. Each copy must
give exactly one response per access and make a write once after the reset
unless it was answered at or before the edge at which the slave sees the
reset. On the slave before the change (``make race-check-mutant``, the old
slave as a patch)::

    write, edge 12 (handshake + 3, request, acknowledge up): 4 differ: state_q[1] state_q[0] req_q bvalid_q, outputs differ: ARREADY; A write made after, B write answered before; 16 runs, 11 failed
    copy C: no write response within 32 csr_clk cycles of the resets' release; hangs in RESPONSE with BVALID and RVALID 0
    axil_reset_race_tb: 4 cases, 34 edges, 435 runs, 331 failed, 0 bench faults

On the slave now, no register but ``core_seen_q`` differs between the copies::

    axil_reset_race_tb: 4 cases, 34 edges, 38 runs, 0 failed, 0 bench faults
    axil_reset_race_tb: PASS

The bench cannot see everything. Removing ``core_up_q`` from ``complete``
still passes, because the register file's acknowledge is reset at the first
``clk`` edge after the assertion, so that term changes only when a response
comes after the reset. The CSR reset's assertion is not raced (the reset-reach
check shows that it reaches only registers that it resets), the register
file's own flops follow one copy, whole registers are mixed rather than bits,
and metastability itself is not modelled.

3 Scan links in the flow
========================

In the routed top of this run the flow's timer finds the chain links into
the slices, with no exception, in both checks::

    min_delay/hold group clk
    u_slice0/scan_in[0] (bonaire_slice)   183.70  222.51   38.81 (MET)
    max_delay/setup group clk
    u_slice0/scan_in[0] (bonaire_slice)   863.14  730.96  132.18 (MET)
    min_delay/hold group clk
    u_slice7/scan_in[15] (bonaire_slice)  172.59  330.79  158.20 (MET)

4 Layout run r1
===============

Run r1 rebuilds the slice and the top from this RTL and constraints with
``TOOL_CPUS=0-7``, and applies engineering change 1 again. The slice is
unchanged and its layout repeats that of run s3 (flow setup +6.3 ps, hold
+15.3 ps). The flow's final figures of the top are given in this table
beside run s3.

===========================================  ==================  ==================
Figure                                       Run s3              Run r1
===========================================  ==================  ==================
Top, flow setup at SS                        0 or more (CI)      -14.1 ps at
                                                                 ``u_slice6/media_credit``
Top, flow hold at FF                         -9.5 ps at          +0.1 ps at
                                             ``media1_credit``   ``pt_east_out[123]``
ECO top, flow setup at SS                    not kept            -14.1 ps, as the top
ECO top, flow hold at FF                     not kept            +0.1 ps, as the top
Router violations, both tops                 0                   0
===========================================  ==================  ==================

The flow's budget views leave the ``media_credit`` inputs of the slices in
rows 0 to 2 no window between their setup and hold figures. In the final
report of the top, with the written SDC and the route's parasitics, the
inputs read as follows (ps, setup at SS and hold at FF).

============  =========  =========  ========
Slice         Setup      Hold       Sum
============  =========  =========  ========
0             -11.9      +10.1      -1.8
1             -10.0      +8.2       -1.8
2             -13.9      +11.8      -2.1
3             +16.3      +2.7       +19.0
4             -12.1      +10.6      -1.5
5             -11.1      +9.4       -1.6
6             -14.1      +12.1      -2.1
7             +15.9      +3.3       +19.2
============  =========  =========  ========

The hold repair holds these inputs to its margin of 10 ps, so the whole
window's miss lands on setup. In run s3 the repair left it on hold instead
(-9.5 ps at ``media1_credit``). The setup miss of 14.1 ps is listed for
both tops in ``signoff/own_pending`` at that figure and endpoint, and
sign-off and flat timing judge these inputs on the slice's own netlist.
Reading the SDC again on the final database, so that the port budgets count
from the register now at the mean clock arrival, gives -12.5 ps at the same
pin, so a stale reference register is not the cause.

The first application of engineering change 1 to this top (run r1a) failed. Its
netlist change gave a new function to the true output of ``before_q[1]`` of
lane 0, which also feeds the distributor's pop decision, with a cone of six
levels from the patched synthesis. Before repair the ECO top missed setup
by 228.5 ps at ``u_north.u_distributor.credit_q[63]``, and after it by
33.6 ps at ``credit_q[91]``, with 61 cells resized against a goal of 24. The
derivation now gives a new function only to a net whose registers all
change. It then rectified the next-state logic of ``before_q[1]`` itself
(net ``_16141_``), and the change list of this top holds 112 new cells
(3 registers), 18 removed cells and 270 changed nets, against 148, 34 and
387 on the top of run s3. The ECO top read -14.1 ps before and after its
repair, the routed top's own figure, and the repair added 11 hold buffers
and resized no cell::

    ECO: 112 cells to add, 18 to remove, 488 pins to connect
    ECO: slow  setup worst    -14.10 ps  hold worst     34.45 ps
    ECO: fast  setup worst    120.96 ps  hold worst    -19.69 ps
    ECO: repair added 11 cells and resized 0

The first sign-off of the ECO top so derived (run r1b) read -3.0 ps of setup
from ``req0_valid`` through the change to ``before_q[0]`` of lane 0, where
the flow read +1.4 ps: the ECO's setup repair works from its worst endpoint,
which was the ``media_credit`` miss that the change does not reach and the
repair may not touch, so it changed nothing. Endpoints whose data nets lie
outside the change's cones now leave the repair's setup view for its calls
(375 of them), and an unset of the same form restores them before hold
repair. The repair then swapped the threshold voltage of one new cell and
took that path to +8.0 ps in the flow, and the final report still reads the
``media_credit`` miss, so the exceptions were taken back::

    ECO: 375 endpoints outside the change left out of setup repair
    ECO: repair added 11 cells and resized 1
    ECO: slow  setup worst    -14.14 ps  hold worst     34.45 ps
    ECO: fast  setup worst    120.97 ps  hold worst      0.13 ps

``make equiv-eco`` proves the ECO top's netlist equal to the patched RTL, and
``make fourstate-eco`` passes on the patched RTL.

5 Sign-off and own checks
=========================

The slice's whole sign-off with ``--record`` ended in SIGNOFF PASS with the
figures of run s3 (setup +12.0 ps, hold +13.8 ps, 7,361.5 um2, 40.34 mW), and
``runs/signoff.csv`` kept its rows unchanged. The ECO top's whole sign-off
with ``--record`` ended in SIGNOFF PASS. Its figures are given in this table
beside run s3.

=================================  ==================  ==================
Figure (ECO top)                   Run s3              Run r1
=================================  ==================  ==================
Setup at SS                        +5.4 ps             +1.1 ps
Hold at FF                         +6.9 ps             +12.7 ps
Standard-cell area                 4,265.3 um2         4,289.0 um2
Power at TT                        335.3 mW            335.7 mW
Synthesized cells                  12,965              13,816
Exceptions (endpoints)             9 (175)             8 (172)
Cells added, removed, resized      148, 34, 0          123, 18, 0
Nets rerouted                      545 allowed         278 (416 allowed)
Static drop, worst rail            not kept            1.15% (VDD)
Mutants                            29 of 30, 20 of 20  29 of 30, 20 of 20
Lines, branches                    not kept            99.8%, 99.4%
=================================  ==================  ==================

The exception that went is the false path from ``clk`` to the AXI4-Lite
readies. Mutant 0 survives as before, with its miter proof
(``runs/mutants_1.4.rst``).

The own checks of that sign-off gave these results:

* ``make equiv`` and ``make equiv-eco``: the slice, the top and the ECO top
  proved equal to their RTL. ``make fourstate`` and ``make fourstate-eco``
  pass.
* Flat timing of the ECO top (``make flat-timing-eco``): 16 of 16 items in
  each mode, SS and FF, in the eight contexts.
* Budget check (``make budget-check-eco``): 71 of 72 limits. The
  ``media_credit`` maximum at ``u_slice6`` uses 446.8 ps against 434 ps in
  func mode, 12.8 ps over. The ``media_valid`` minimum, 5.1 ps short on run
  s3, now has 6.5 ps left at ``u_slice0``.
* Clock report: 48 of 48 items. Top registers 560.6 to 578.4 ps at SS, slice
  clock pins 342.4 to 352.9 ps (10.5 ps apart), skew across both levels
  62.7 ps at SS.
* Spare check of the ECO top: 25 of 25 items, 15 clusters in the top.
* Scan shift: the slice's 16 chains and the ECO top's chains 16 to 19 pass.
* Utilization, SLVT share, pass-through registers and the slice's power
  check (idle 11.21 mW, workload 47.90 mW) pass.
* The whole ECO top's power at TT from one netlist simulation of the top
  (``make power-top``): workload 160.28 mW and idle 101.81 mW, against
  159.85 and 101.47 mW on run s3.
* The SRAM power check fails as on run s3: each SRAM reads 2.24 to 2.55 mW
  with the 0.1 mW added, under the 3 mW that the static drop assumes.

6 Failed or unchecked
=====================

* The budget check misses the ``media_credit`` maximum at ``u_slice6`` by
  12.8 ps, the miss that the flow's views foresaw. Its cause is the budget
  calibration, still open, and no amount was added for it.
* The ECO top's setup slack at sign-off is +1.1 ps, at the path from
  ``req0_valid`` through the change to ``before_q[0]``, where the flow read
  +8.0 ps after repair.
* The top's base layout (the ECO's start) is not signed off on its own, as
  before.
* The SRAM power check fails (section 5).
* The race bench does not see a missing ``core_up_q`` term in ``complete``
  (section 2), and it runs in the project's simulator only, not in
  Verilator.
