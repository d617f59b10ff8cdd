.. ===========================================================================
.. flat_timing.rst : flat timing of both levels, budget version 1
.. ===========================================================================

============================================
Bonaire-SRE flat timing, budget version 1
============================================

1 Run
=====

Both routed levels of commit ``e7c6a9d`` were timed flat, with the layouts,
netlists and extracted parasitics of their sign-off runs: the slice's whole
run (``build/signoff/bonaire_slice``) and the top's timing run
(``build/signoff/top_timing``), which reads the same layout as the top's whole
run. The top's netlist is linked with the slice's, each of the eight slice
instances takes the slice's parasitics, and the top's constraints of each mode
are read with propagated clocks, one session a corner (SS and FF). The slice
is then timed alone on its own constraints, so that each port's flat slack
can be set against its slack on the budget. The commands are ``make
flat-timing`` and ``make budget-record BUDGET_VERSION=1``, and the record is
``runs/budget_v1.rst`` with every port in every context in
``runs/budget_v1.tsv``. Both files are written by ``scripts/budget_record.py``.

2 Results
=========

Setup and hold are met at every slice port in all eight contexts, at both
corners and in both modes. The worst figures are given in this table.

=================================  ===========  ==========================
Figure                             Slack (ps)   Where
=================================  ===========  ==========================
Port setup at SS, functional       +16.5        ``u_slice7/media_credit``
Port hold at FF, functional        +32.7        ``u_slice1/media_credit``
Port hold at FF, scan ports        +54.8        ``u_slice0/scan_in``
Whole flat design, setup at SS     +16.5        media credit input
Whole flat design, hold at FF      +13.1        a scan input in the top
=================================  ===========  ==========================

The worst setup at a port lies on the media credit input in every context.
Its budget takes 400 of the 714 ps for the die's outside, and flat timing
uses 395 to 404 ps of it, which matches the budget. The pass-through outputs
of slices 3 and 7, which drive the top's ``pt_west_out`` and ``pt_east_out``
ports, come next at +29.4 and +29.9 ps. The sign-off run of the top reads the
same path at +7.3 ps through the slice's timing view, which cannot remove the
clock pessimism common to the slice's tree and the top's trunk.

3 Outside delay against the budget
==================================

For each port family the record gives the outside delay that flat timing
used: the budget less the slack that flat timing gains over the slice alone
at the same port. The figure is exact where the worst path through a port is
the same flat and alone, and an estimate elsewhere. The families whose use
departs most from budget version 1 are listed in this table.

==================  ===========  ==========  ================================
Ports               Budget (ps)  Used (ps)   Cause
==================  ===========  ==========  ================================
``cfg_*``           200          345 to 399  station register clocked late,
                                             buffered route up the spine
``sreq_data``       200          356         same
``sreq_valid``      200          343         same
``stat_*``          200          297 to 338  same, toward the spine
``media_cmd``       400          472         the top's edge port budget
``pt_out``          340          432         slices 3 and 7 into the top's
                                             300 ps port budget
``pt_in``           365          360         matches
``media_credit``    400          404         matches
==================  ===========  ==========  ================================

One path shows the cause at the spine ports. A row station register is
clocked at 620.7 ps and reaches ``u_slice7`` through 180 ps of top buffers and
the slice's own hold buffers, against a capture clock of 511.9 ps at the
slice's register with the early derate:

::

   620.7  620.7   clock network delay (propagated)
    97.6  718.3 v g_row[3].u_station.g_side[1].data_q[7]$_DFF_P_/QN
   ...
  1064.8          data arrival time at u_slice7/u_request_queue.port_word[1]
   511.9 1225.9   clock network delay (propagated)
         107.0    slack (MET)

The top's registers are balanced to the mean of the slices' registers, not
ahead of it, and the derates widen the gap at SS, so about 100 ps of the
budget's 95 ps skew term is taken up by the clock alone. Every such port still
meets timing, because the slice uses 223 to 231 ps of the 494 ps that the
budget leaves inside. Budget version 1 therefore holds in flat timing, but it
does not describe the outside of the spine, media command and column-end
pass-through ports. The rebudget sets these budgets from the figures above.

4 Not checked
=============

``scan_en`` is held by case analysis in both modes and has no timed path in
either. The flat run reads the top's port budgets from a reference
register's derated clock path, as the top's constraints define them, which
reads up to about 12 ps worse than sign-off at the top's own ports. Every
path through an SRAM rests on its typical-only view with a 10% derate.
