.. ===========================================================================
.. mutants_1.2.rst : surviving mutants of release 1.1, enable check and proof
.. ===========================================================================

=====================================================================
Surviving mutants of release 1.1: SRAM enable check and miter proof
=====================================================================

1 Summary
=========

Release 1.1 left one slice mutant and two top mutants alive, as the run
record Budget version 2 at the top: check, causes and budget views, section 7,
lists them. Slice mutant 101 and top mutant 92 only enable SRAMs in cycles
that access nothing. The specification now states
in which cycles each way's SRAM is enabled (Bonaire-SRE specification,
section 3.5), and both benches check that rule at the pins of the SRAM model.
Both mutants are now caught. Top mutant 0 still survives the mutant runs,
since it changes no slice output and no SRAM pin. ``make miter-proof`` now
rebuilds the miter proof of that claim from the project's own scripts, and it
proves all 50 compared ports equal while it disproves a control mutant.

2 SRAM enable check
===================

The rule of the specification, section 3.5, is checked at every rising edge
of the clock, slice by slice, in the parts listed in this table.

==========  ===============================================================
Part        Failure
==========  ===============================================================
Pattern     The SRAMs of a slice are neither all off, all reading one set,
            all writing zero to the next set of the clear, nor one alone
            writing
Clear       The clear skips a set, or stops short other than in a core
            reset or the 16 cycles after it
Idle        An SRAM is enabled while the bench knows its slice to be idle
End of run  A slice never finished a clear, fewer or more SRAMs than the
            design holds were probed, or no idle edge was judged
==========  ===============================================================

The bench counts a slice as idle when nothing waits in the spine model, the
slice or the media channel by its own reference, every credit has come home,
and this has held for 12 cycles (slice bench, after the first credit of the
clear) or 32 cycles (top bench, for all eight slices at once). The checks are
judged from the third cycle of the first reset in the slice bench, and from
the tenth in the top bench, so that a random start of a netlist run is not
judged.

The SRAM model ``tb/models/fakeram_256x128.v`` records its pins at each edge
into the package of ``tb/sram_enable_check.sv`` when ``SRAM_ENABLE_CHECK`` is
defined, which the bench section of both design files does. Other users of
the model, the four-state reset check and the scan shift simulation, see the
model unchanged. A bind of a probe into the model was tried first, and the
sign-off command's design check refused it as a bench that reaches inside the
design (``bench/inside``). The top bench gains one block, a process at the
falling edge and a final check, next to its cycle monitor.

3 Runs
======

The bench runs below were made on commit ``535de32``, on four threads. The two
sign-off runs are the commands
``signoff run signoff/bonaire_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/h9_slice``
and the same for ``bonaire_top`` into ``build/signoff/h9_top``. Their results
are given in this table.

=========================  ==============================================  ======
Run                        Result                                          Time
=========================  ==============================================  ======
Slice, sign-off subset     SIGNOFF PARTIAL, lock, design, bench (12 of     331 s
                           12), coverage and mutants all PASS
Top, sign-off subset       SIGNOFF PARTIAL, lock, design, bench (16 of     500 s
                           16), coverage and mutants all PASS
=========================  ==============================================  ======

Mutants, coverage and bench time of these runs against release 1.1 are given
in this table. The mutant numbers and changes are the same as in the runs of
release 1.1, since the RTL is unchanged.

===========================  ==================  ==================
Figure                       Release 1.1         This work
===========================  ==================  ==================
Slice mutants, all           30 of 30            30 of 30
Slice mutants, control       19 of 20            20 of 20
Top mutants, all             29 of 30            29 of 30
Top mutants, control         19 of 20            20 of 20
Slice lines and branches     99.66%, 99.15%      99.66%, 99.15%
Top lines and branches       99.76%, 99.08%      99.76%, 99.08%
Slice bench simulation       0.28 s              0.33 s
Top bench simulation         2.38 s              2.48 s
===========================  ==================  ==================

On the unchanged RTL the nine slice runs judged 57,947 edges, 910 of them
idle, with no violation. The mutant runs of the sign-off command catch slice
mutant 101 in run ``test=disabled`` and top mutant 92 in run
``test=passthrough``, the first run of each that it tried. Their logs begin
with these lines:

.. code-block:: text

   BENCH ERROR cycle 275: slice_tb.dut.g_way[0].u_way.u_sram.u_macro enabled (write 0, set 102) while the slice is idle
   ERROR cycle 10: 1 of 8 SRAMs of u_slice0 enabled, 0 writing: top_tb.dut.u_slice0.g_way[5].u_way.u_sram.u_macro

Each mutant was also applied by hand to a copy of the RTL under
``build/h9``, with Verilator builds of the benches made as the sign-off
command makes them. Slice mutant 101 replaces ``take_head && !head_marker``
by 1 in ``slice_request_pipe.sv``, and top mutant 92 holds the chip enable of
``u_slice0.g_way[5]`` at 1 alone. The results are listed in this table. The
run of the top bench on mutant 101 was made with the first form of the check,
a probe bound into the model, which judged the same rule.

=====================  ==================  =================================
Bench on               Runs failed         First failure
=====================  ==================  =================================
Slice, mutant 101      9 of 9              cycle 275, every way enabled with
                                           the slice idle
Top, mutant 92         12 of 12            cycle 10, way 5 of ``u_slice0``
                                           enabled alone
Top, mutant 101        12 of 12            cycle 319 in ``test=workload``,
                                           every way enabled with the top
                                           idle
=====================  ==================  =================================

The mutant-run builds of both sign-off runs, with no mutant switched on, also
passed every run from random starts of every register
(``+verilator+rand+reset+2``, seeds 1 to 3), 27 slice runs and 36 top runs.
The sign-off command's gate-level runs of the slice
(``signoff run signoff/bonaire_slice.toml --only gatesim -j 4``, into
``build/signoff/h9_slice_gatesim``) pass, 18 of 18 items in 272 s, and each
of their 72 runs judged the enables of all 8 SRAMs with no violation. Those
of the top (``build/signoff/h9_top_gatesim``) pass, 24 of 24 items in 145 s,
all 96 runs built with ``SRAM_ENABLE_CHECK``. The top bench prints its counts
only on a failure, and none printed any.

4 Survivors before and after
============================

The survivors of release 1.1 and their state after this work are listed in
this table.

=====  ======  =================================  =====================================
Level  Number  Unit and line                      State after this work
=====  ======  =================================  =====================================
slice  101     ``rtl/slice_request_pipe.sv:132``  caught by the SRAM enable check
top    0       ``rtl/slice_way_select.sv:133``    survives, proved equal by the miter
top    92      ``rtl/slice_way_unit.sv:110``      caught by the SRAM enable check
=====  ======  =================================  =====================================

Top mutant 0 forces ``entry_shadow[12]`` of ``u_slice4`` to 1 while no request
stands in stage 4. The shadow page of an in-flight record is read only for a
new entry, by the merge of the page table and by the way write, and a new
entry is decided only with a request in stage 4, so no port and no SRAM pin
changes. No bench can catch it, and the
sign-off command's own proof did not decide it in its time.

5 Miter proof of top mutant 0
=============================

``make miter-proof`` (``scripts/miter.mk``, outside CI) runs
``scripts/miter_proof.py``. It copies ``rtl/`` into ``build/miter`` once for
each change and applies it there, top mutant 0 from
``tests/cases/miter_mutant0.patch`` and a control mutant, which forces the
same bit on new entries, from ``tests/cases/miter_control.patch``. For each,
Yosys flattens the slice of the unchanged and of the changed RTL with every
SRAM cut out into ports, and joins them in a miter that shares all slice
inputs and the SRAMs' read data and flags a difference at each of the 50
compared ports, the 10 slice outputs and the 5 input pins of each of the 8
SRAMs. ABC proves each flag never rises, by property-directed reachability
from a start of zeros with every input free, reset included. The target fails
unless every property of the mutant is proved, and unless the control is
disproved at one port at least. The mutant is made in the slice, so the proof
covers every slice of the top and ``u_slice4`` among them.

The run of the target, as ``make -f scripts/miter.mk miter-proof``, took 99 s,
with the results given in this table.

=================  ==========  ======  =========  =========  ==============
Change             Properties  Proved  Disproved  Undecided  Proof
=================  ==========  ======  =========  =========  ==============
Top mutant 0       50          50      0          0          26 s
Control mutant     50          41      9          0          16 s
=================  ==========  ======  =========  =========  ==============

The control differs at the write word of each of the 8 SRAMs and at
``media_cmd``. With the two swapped, the control given as the mutant and the
mutant as the control, the script fails both items (``build/h9/miter_swapped``).

The equivalence checker had given no answer on this mutant twice, so the step
runs on the open tools, as the tools README notes. The proof starts both
copies from zeros, so a register without a reset starts at zero, where a real
slice may start it at any value. It leaves the SRAMs' read data free, which
covers every content that an SRAM could hold.

6 What is open
==============

Top mutant 0 remains a survivor of the mutant runs. Only the miter proof,
outside CI, answers it.

The idle part of the rule is judged only after 12 or 32 calm cycles, so an
SRAM enabled just after the last access of a burst would not be seen by it.
The pattern part is judged in every cycle, but an extra read of all ways fits
it, and only an enable of some ways alone breaks it. The top bench judges
idle cycles only when all eight slices are idle together.
