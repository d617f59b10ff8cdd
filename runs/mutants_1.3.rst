.. ===========================================================================
.. mutants_1.3.rst : surviving mutants of release 1.3
.. ===========================================================================

=====================================
Surviving mutants of release 1.3
=====================================

The mutants check of the whole sign-off run of the clock-gated slice catches
30 of 30 and 20 of 20. That of the ECO top of release 1.3 catches 28 of 30
(one more proved equivalent) and 19 of 20, above its bars of 85% and 70%, so
the check passes. The survivors are listed in this table with their causes.
The bench is locked for release 1.3, so their better tests wait until it is
unlocked. They are not rows of ``signoff/pending``: the sign-off command takes
only rows that name one of its checks and asks that a row under which nothing
fails be removed, and the mutants check passes.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Mutant
     - Draw
     - Change
     - Cause
   * - 3
     - all
     - ``'!rst_n || sram_ce'`` of an SRAM gate's enable held at 1 (``u_slice5.g_way[3]``)
     - The SRAM is clocked in every cycle, as in release 1.2. The SRAM enable check samples the macro's pins at its own clock and sees chip enable 0 on the extra edges, so no access or output changes. A test of the SRAM clock's edges in idle cycles would catch it.
   * - 105
     - control
     - The clock gate's latch held open (``open_q`` stuck at 1, ``u_slice3.g_way[6]``)
     - The same: the SRAM is clocked in every cycle, and only a test of the gated clock's edges would catch it.
   * - 0
     - all
     - ``u_way_select.hit_shadow[12]`` held at 1 (``u_slice4``)
     - Changes no slice output and no SRAM pin; ``make miter-proof`` proved this for the top of release 1.2. It survived release 1.2's draw as well.
