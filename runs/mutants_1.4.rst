.. ===========================================================================
.. mutants_1.4.rst : mutants of the unlocked bench after release 1.3
.. ===========================================================================

=========================================
Mutants of the bench after release 1.3
=========================================

1 Result
========

The bench of release 1.3 left mutants 3 and 105 of the ECO top alive,
because nothing checked the SRAM clock. Both benches now count the edges at
each SRAM model's clock pin and judge them against the rule for the SRAM
clock (Bonaire-SRE specification, sections 13.2 and 13.5), and the
``workload`` runs end with an idle stretch of 1,200 cycles (section 13.6).
One ``signoff run signoff/bonaire_top_eco.toml --only mutants -j 2`` on
commit ``d942116``, whose bench is that of this record (999 s, on two cores), gave the counts in this table.

==============  ==================  ====================  ===============
Draw            Release 1.3         After the change      Bar
==============  ==================  ====================  ===============
All             28 of 30            29 of 30              26 of 30
Control         19 of 20            20 of 20              14 of 20
==============  ==================  ====================  ===============

Mutant 3 (``'!rst_n || sram_ce'`` stuck at 1 in ``u_slice5.g_way[3]``) and
mutant 105 (``open_q`` stuck at 1 in ``u_slice3.g_way[6]``) are caught, both
first in run ``lanes``. Mutant 18 (``u_port_reset.stage_n`` stuck at 1) was
proved equivalent and replaced. The mutants of the slice were not run again.

2 Survivor
==========

The one survivor is listed in this table with its cause.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Mutant
     - Draw
     - Change
     - Cause
   * - 0
     - all
     - ``u_way_select.hit_shadow[12]`` held at 1 (``u_slice4``)
     - Changes no slice output and no SRAM pin. ``make miter-proof`` proves
       this again on this commit (50 of 50 properties, 21 s of proof), and
       its control mutant is disproved at 9 of 50.

3 Hand runs
===========

Each mutant was also applied by hand to a copy of the ECO top's RTL outside
the repository, as a copy of the way unit used by that one slice, and the
twelve runs of the ECO top's bench were made with the simulator. The results
are given in this table.

===============  =========================  ==============================
Mutant           Bench of release 1.3       Bench of this change
===============  =========================  ==============================
3                12 of 12 pass              12 of 12 fail
105              12 of 12 pass              12 of 12 fail
===============  =========================  ==============================

Each failing run reports the mutated SRAM alone, for example::

    ERROR cycle 280: clock edge at top_tb.dut.u_slice5.g_way[3].u_way.u_sram.u_macro with the chip enable 0 at it and at the edge before

Two more hand mutants of the slice, a gate enable without its reset term and
one without ``sram_ce_last``, failed all nine runs of the slice bench. Copies
of the benches that send a read (slice) or a ``commit_req`` (top) in the
middle of the idle stretch failed with "request or marker sent in the idle
stretch" and "bench sent in the idle stretch".

4 Not run
=========

The mutants and coverage checks of the slice and of the unchanged top, the
gate-level runs (``gatesim``) and ``make bench`` were not run, since the
mutants of three levels do not fit in the time of this change on two
cores. The bench check passes at every level (below), and the trace check
was run on the logs of those bench checks.

==================  ===============  ==================================
Level               Bench check      Trace check
==================  ===============  ==================================
``bonaire_slice``   12 of 12, 85 s   9 of 9 runs
``bonaire_top``     16 of 16, 68 s   12 of 12 runs
ECO top             16 of 16, 88 s   12 of 12 runs
==================  ===============  ==================================
