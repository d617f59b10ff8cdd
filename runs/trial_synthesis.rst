.. ===========================================================================
.. trial_synthesis.rst : first synthesis of both levels and the WAYS choice
.. ===========================================================================

============================
Bonaire-SRE trial synthesis
============================

1 Runs
======

Both levels were synthesized at full size with ``WAYS`` = 8, at 714 ps against
the SS libraries and the functional SDC of each level, by ``make synth-slice``
and ``make synth-top``. The top was synthesized with the eight slices as hard
instances, timed through the slow timing view of the slice. The synthesized
sizes are listed in this table. The area is the Liberty area, and the cell
counts of the slice include its eight SRAMs.

=====================  ========  ==========  ==================  ==========  ============
Level                  Cells     Registers   Area (um2)          WNS (ps)    TNS (ps)
=====================  ========  ==========  ==================  ==========  ============
``bonaire_slice``      38,089    10,228      16,771.6            -50.0       -4,773.2
``bonaire_top`` (own)  12,795    4,402       2,005.9             -319.7      -138,610.2
=====================  ========  ==========  ==================  ==========  ============

The slice's area is 11,007.5 um2 of SRAM and 5,764.0 um2 of standard cells.
Its cells divide as this table shows.

============================  ===============  ======================
Part                          Cells            Share of the slice
============================  ===============  ======================
Way units, each               2,872 to 2,965
Way units, all eight          23,327           61%
Rest of the slice             14,762           39%
============================  ===============  ======================

2 Choice of WAYS
================

``WAYS`` is set to the value between 4 and 12 that brings the design nearest
315,000 cells. One way unit is about 2,920 cells, so a slice has about 35,170
cells at 7 ways and 41,010 at 9. The design size is compared in this table,
with the top at its measured 12,795 cells.

======  ===========  ==============================  ================
WAYS    Slice        Design                          From 315,000
======  ===========  ==============================  ================
7       35,170       8 x 35,170 + 12,795 = 294,155   -20,845
8       38,089       8 x 38,089 + 12,795 = 317,507   +2,507
9       41,010       8 x 41,010 + 12,795 = 340,875   +25,875
======  ===========  ==============================  ================

Eight ways is nearest, and ``WAYS`` stays at 8. The plan and the first
synthesis are compared in this table.

=======================  ===========  =================
Level                    Plan         First synthesis
=======================  ===========  =================
``bonaire_slice``        36,000       38,089
``bonaire_top`` (own)    25,000       12,795
Design                   313,000      317,507
=======================  ===========  =================

The spine came to about half its planned size, and its planned size is
corrected to about 13,000 cells in Bonaire-SRE specification, section 1. The
slice is 6% above its estimate, and its standard cells come to 0.151 um2 a
cell against the 0.136 um2 of the plan, 0.171 um2 once the flops are counted
at the size of their scan twins. The outline derived from these figures is
given in Bonaire-SRE specification, section 8.1.

3 Failing paths
===============

The slacks of synthesis use ideal clocks and wire loads from fan-out alone,
and no net has been buffered yet, so they show where placement must repair
rather than what it will reach. The slice's worst path starts at the ``rst_n``
input, 200 ps after the clock, and runs through a decode of the reset, where
one OR4 drives 80 loads at 254 ps of slew, to a command register of the media
queue (-50.0 ps). The top's worst path starts at ``req1_valid``,
320 ps after the clock, and runs through the acceptance logic of the lane 1
skid buffer, where an AND3 drives 93 loads at 464 ps of slew and an inverter
92 more, to the buffer's age and fence registers (-319.7 ps). Both are
high-fanout nets that the design repair of placement buffers. The placed top
meets its clock on the same paths, with +21.8 ps of worst slack
(Bonaire-SRE top placement).

4 Not run
=========

The slice was not synthesized at 7 or 9 ways. Their sizes are the measured
slice less or plus one way unit, which is close enough to decide between
values that lie more than 20,000 cells apart. Neither worst path of synthesis
crosses an SRAM, but the slice's slacks through the SRAMs rest on its
typical-only view and are estimates.
