.. ===========================================================================
.. specification.rst : Bonaire-SRE architecture, floorplan, clocking, budgets
.. ===========================================================================

=========================
Bonaire-SRE specification
=========================

1 Design
========

Bonaire-SRE is the page-shadow redirection engine of a CXL persistent-memory
expansion controller. Within a persistence epoch, the first store to a 4 KB
page takes a shadow slot for that page, and each store sets the bit of its
64-byte line in the slot. Reads of set lines are steered to the shadow page,
and all other reads go to the home page. A commit ends the epoch and folds each
shadow page back into the media, either by copying its set lines home or, for a
page with many set lines, by copying the untouched lines to the shadow page and
swapping the two pages.

The design is built in ASAP7 at 1.4 GHz (714 ps) as two levels. The partition
``bonaire_slice`` serves one DDR5 subchannel. It is hardened once and placed
eight times. The top level ``bonaire_top`` holds the eight slices in two
columns of four with the spine between them. The east column is the west
column mirrored about the vertical axis of the spine (orientation MY), so the
same netlist faces the spine on its east edge in four places and on its west
edge in four. Ports, word formats, registers and the order of events at the
ports are given in Bonaire-SRE interface.

The planned sizes are listed in this table.

========================  ===================================================
Item                      Plan
========================  ===================================================
Slices                    8, interleaved on address bits 14:12
Ways per slice            ``WAYS`` = 8, accepted range 4 to 12
SRAM per way              one ``fakeram_256x128``, 256 x 128 bits,
                          16.72 x 84.00 um
SRAMs                     64
Shadow slots              256 per way and slice, 64 MB per epoch at 8 ways
Address                   46 bits, 4 KB pages of 64 lines of 64 bytes
========================  ===================================================

``WAYS`` is the sizing parameter. It is set once, after the first synthesis,
to the value between 4 and 12 that brings the whole design nearest 315,000
cells. Two thirds of a slice's cells are in its way units, about 3,000 a way,
so each way more or less changes the design by about 24,000 cells. The cell
counts are listed in this table. Those of the first synthesis, and the
``WAYS`` value chosen from them, are entered when that synthesis has run, and
until then the sizes in this document are the plan for 8 ways.

=======================  ===========  =================
Level                    Plan         First synthesis
=======================  ===========  =================
``bonaire_slice``        36,000       not yet run
``bonaire_top`` (own)    25,000       not yet run
Design                   313,000      not yet run
``WAYS``                 8            not yet decided
=======================  ===========  =================

2 Clocks, resets and modes
==========================

The clocks are listed in this table. They have a fixed phase and are timed
together. No clock is asynchronous.

===========  ==================  =============  ============================
Clock        Functional period   Shift period   Logic
===========  ==================  =============  ============================
``clk``      714 ps              10 ns          all but the AXI4-Lite slave
``csr_clk``  1,428 ps            10 ns          AXI4-Lite slave
===========  ==================  =============  ============================

``csr_clk`` is ``clk`` divided by two in the chip's clock controller, with
rising edges aligned. The functional SDC defines it as a clock generated from
``clk`` with a division of two, and the crossings between the slave and the
core registers are timed as synchronous paths with no synchronizer. In test
mode the clock controller bypasses its divider, and the shift SDC defines
``csr_clk`` as a separate 10 ns clock in phase with ``clk``. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, 20 ps of setup and 8 ps of hold
uncertainty, and hold is also checked at FF (0.77 V, 0 C).

Each domain has its own reset, ``rst_n`` for the core and ``csr_rst_n`` for
the AXI4-Lite slave. Each is asserted asynchronously and released through a
two-flop synchronizer at the north end of the spine. All other registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
synchronized core reset passes one register per row down the spine. Each
ready and credit output is gated by its domain's synchronized reset, which
asserts at once, and no port accepts a transfer while the logic behind it is
in reset. The configuration registers and counters are core-domain registers
reset by ``rst_n`` alone. A core reset also resets the far ends of the
request, commit and media channels, which share ``rst_n`` in the chip. A core
reset alone drops the traffic and a running commit, and a CSR reset alone
stops only the AXI4-Lite slave, with the outcomes that Bonaire-SRE interface,
section 10 specifies.

There are two modes. ``func`` is the functional mode. ``shift`` is scan shift
at 100 MHz with ``scan_en`` held at 1 by case analysis. Each slice has 16 scan
chains, and the top has 4 chains of top-level registers, one of which holds the
``csr_clk`` registers alone so that no chain mixes clocks.

3 Slice
=======

The slice takes one request per cycle. A store that sets a new line bit costs
one more cycle for its way write, because the SRAM has one port and no bit
mask. The units of the slice are listed in this table.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Request queue          Takes request words and commit markers from the spine
                       and returns a credit for each word that leaves it.
                       It is sized for 16 credits (section 8.8).
Request pipeline       Splits the address into tag, set and line, looks up
                       the in-flight page table, issues the SRAM read or
                       write.
Way unit (one a way)   Wraps one SRAM. Registers the read word, compares the
                       tag, selects the line bit, builds the write word. For
                       the walker it holds the entry under commit, counts its
                       set lines and finds the next line to copy.
Way select             Picks the hit or the lowest free way and decides
                       between home and shadow.
In-flight page table   Flops holding each entry decided but not yet written
                       to its SRAM, and the entry under the walker. The way
                       select takes these in place of stale SRAM words.
Commit walker          Walks the sets during a commit, sends the COPY and
                       SWAP commands of each committed entry and clears it.
Media command queue    Holds 8 commands of the pipeline and the walker and
                       sends them on the credit-based media channel.
Pass-through register  One register on each bit of the 576-bit bus, with no
                       reset and no enable.
=====================  ======================================================

Each SRAM word holds one entry, laid out as Bonaire-SRE interface, section 8.2
gives (127 of the 128 bits used). A way is free only when its valid bit is
clear, whatever its epoch. Reads match entries of the current and of the
committing epoch, and at most these two epochs are live in a slice.

The kit's simulation model of the SRAM ORs each write into the stored word,
and its output is unknown while the chip enable is low. The project's own
model, with whole-word writes and contents unknown until written, is used in
every simulation and named as the macro's model in sign-off. The way unit
registers the read word, because the SRAM output is not held.

The pipeline is shown in this table. Cycle 0 is the cycle in which the word is
presented at the slice port.

=====  ====================================================================
Cycle  Work
=====  ====================================================================
0      Port register into the request queue
1      Dequeue, split the address, look up the page table, register the
       SRAM address, reserve a media queue place
2      SRAM read, tag compare and line-bit select, registered in each way
       unit
3      Way select with page-table entries in place of stale SRAM words,
       hit or free way, home or shadow, page-table update
4      Media command into the queue, way write issued for a new bit or
       entry
5      Queue head to the output register at the media port
=====  ====================================================================

Cycle 2 rests on the SRAM's clock-to-output of 218 ps in its typical-only
view, 240 ps with the 10% derate of such a view, an estimate. A request in
cycle 3 compares its set with the two older requests whose way writes its
SRAM read did not see, and takes their entries from the in-flight page table.
Back-to-back stores to one page or one set then keep all their bits and run at
one store every two cycles with no further stall.

The 128-bit read words stay in their way units. Only the hit bit, the line
bit, the free flag and the shadow page (about 34 bits a way) reach the way
select. The walker reads the held entry of one way at a time over a bus of
about 61 bits (tag, shadow page and line index).

The pipeline and the walker share the media command queue. A request enters
the pipeline only when a queue place is reserved for its command, and no
request is lost while the channel has no credit. The walker stops while the
queue is full. A command is sent only while the slice holds a media credit.
The credit counter is 0 after reset and holds up to 16 credits.

4 Spine
=======

Each request port has a two-entry skid buffer, so ``req0_ready`` and
``req1_ready`` are registered. The spine forces the marker bit of host
requests to 0. The slice is decoded from address bits 14:12, and one credit
counter per slice at the north end gates each word sent to it.

Requests reach each slice in the order in which they were accepted, and of two
requests accepted in one cycle lane 0's goes first. A lane head waits while an
older request to the same slice is anywhere in the other lane's skid buffer.
A request held for lack of credit therefore holds back the younger requests
to its slice on both lanes.

The north end decides and registers up to two words a cycle. Both lanes are
carried down the spine through one register station per row. Each row station
registers the word chosen for each of its two slices, and registers their
credits, ``cmt_done``, ``cmt_early`` and counter events on the way back north.
Configuration and the core reset are carried down through the same stations.

The commit sequencer at the north end runs the protocol of section 5. The
AXI4-Lite slave runs on ``csr_clk`` and reaches the core-domain registers
through a four-phase handshake. Its ready outputs are 0 while either reset is
asserted, and an access accepted before a core reset completes after it.

The north strip holds one register station on each column's pass-through bus,
and with the register in each slice a word crosses ``bonaire_top`` in five
cycles.

5 Commit protocol
=================

5.1 Marker
----------

A commit is a marker in each slice's request stream, a request word with bit
47 set, and it takes one credit like a request. For each sequence the north
end sends the marker to every slice behind every request accepted before the
sequence began, on either lane. A request accepted in the same cycle as
``commit_req`` counts as earlier. A store accepted before ``commit_req``
therefore belongs to the committing epoch in its slice, whatever the state of
the credits and lanes. A slice changes its epoch when the marker leaves its
queue, and its walker starts once the older stores have written their ways.

5.2 Early commit
----------------

A store that finds its set full while no walk runs in its slice changes the
slice's epoch at itself, and the store belongs to the new epoch. It raises
``cmt_early`` for one cycle and starts a walk of the old epoch, an early walk.
The spine starts a sequence for it as for ``commit_req``, without
``commit_done`` at its end, and counts it in ``EARLY_COUNT``. The same rule
applies when a walk ends while a store still waits on a full set, so a set
filled with new-epoch entries during a commit is walked in turn and cannot
stall its slice for good.

5.3 Markers are never dropped
-----------------------------

A marker that leaves the queue while an early walk runs waits for that walk to
end. The slice then changes its epoch again and walks the entries written
since. Requests behind the marker wait with it, so that they belong to the new
epoch. ``cmt_done`` answers only a marker's walk. The spine therefore cannot
assert ``commit_done`` while a store accepted before ``commit_req`` is still
uncommitted.

5.4 One sequence at a time
--------------------------

The spine runs one commit sequence at a time. A ``commit_req`` or
``cmt_early`` that arrives during a sequence is held, and all that are held
start one sequence when the current one ends. A sequence ends when all eight
slices have reported ``cmt_done``. ``commit_done`` is asserted for one cycle
at the end of a sequence that began after a ``commit_req`` was accepted, and
an early sequence that was already running cannot answer the host.

5.5 Walk and swap
-----------------

The walker reads one set per idle lookup cycle, and takes one lookup cycle in
four when none is idle, so that a commit ends in bounded time (section 8.12).
For each entry of the committing epoch it compares the number of set lines
with ``SWAP_THRESHOLD``. At or below the threshold it copies each set line from
the shadow page home. Above it, it copies each untouched line from the home
page to the shadow page and then sends a SWAP of the two pages. Either way it
then clears the entry. An entry gives at most the larger of the threshold and
64 less the threshold in commands, 32 at the reset value.

After a swap the committed data of the home page lies in the frame that held
the shadow page. Once the entry is cleared, no structure of Bonaire-SRE keeps
the mapping from home page to shadow page, and a later read of the home page
would reach the old frame. The SWAP media command exchanges the two page
numbers in the media controller's page map, so that the home page number
reaches the new frame from then on. The map must be persistent, because after
the clear it is the only record of where the committed page lies, also across
a loss of power. The SWAP is sent before the entry is cleared, and the media
controller executes a channel's commands in order, so a read whose command
follows the SWAP reaches the new frame. The slot's page number then reaches
the old home frame. This is harmless, because a later entry in that slot is
read only at lines it has written, and a later swap first copies the untouched
lines into it. The order of the walk and the command words are specified in
Bonaire-SRE interface, sections 5.2 and 9.5.

6 Floorplan
===========

6.1 Slice
---------

The slice outline is a tall rectangle of 147 x 180 um (1.22:1, section 8.1).
It routes on M1 to M6. The west part holds the SRAMs in two rows, ways 0 to 3
on the north edge and ways 4 to 7 on the south edge. Each row is two facing
pairs, an SRAM flipped so that its pins face east (MY) and an SRAM with its
pins to the west (R0), with the two way units in a 20 um column between them.
The SRAM pins then enter their way units on M4 without crossing a macro, and
the column has room for the hold buffers of both SRAMs. The east strip of
40 um, on the spine-facing side, holds the request pipeline, the way select,
the page table and the commit walker. The 12 um channel between the SRAM rows
holds the pass-through registers, with the media command queue at its outer
end next to the media pins.

The request, commit, configuration, status, scan, clock and reset pins lie on
the spine-facing edge, which is east in the netlist, and the media pins on the
outer edge. The 576-bit bus enters on M5 along the whole north edge, one pin
every 0.255 um, and runs over the north SRAMs to its registers and over the
south SRAMs to the south edge. Its north and south pins have equal x
positions, so the bus runs straight through each 12 um channel of the column.

6.2 Top
-------

The top holds two columns of four slices with 12 um channels between the rows
and the spine between the columns. Slices 0 to 3 form the west column from
north to south in orientation R0, and slices 4 to 7 the east column in MY, so
row r holds slices r and r + 4. The north strip holds the two pass-through
stations and the north end of the spine with its ports. Strips of 8 um along
the west, east and south edges hold the top's port buffers. The die is
364 x 790 um (section 8.3). The top routes on M1 to M7, with power on M8 and
M9.

The top's port groups are listed in this table with their edges and budgets,
the input or output delay after the mean clock arrival at the registers. These
budgets are limits of this specification, and the AXI4-Lite ones are on
``csr_clk``.

=================================  ===================================  =============
Ports                              Edge                                 In / out (ps)
=================================  ===================================  =============
Clocks and resets                  north, at the spine
``req0_*``, ``req1_*``, commit     north, at the spine                  320 / 300
``s_axil_*``                       north, at the spine                  640 / 640
``scan_*``                         north, at the spine                  shift only
``media0_*`` to ``media3_*``       west, beside slices 0 to 3           360 / 360
``media4_*`` to ``media7_*``       east, beside slices 4 to 7           360 / 360
``pt_west_in``, ``pt_east_in``     north, above each column             250 / \-
``pt_west_out``, ``pt_east_out``   south, below each column             \- / 300
=================================  ===================================  =============

Each pass-through port sits at the x position of the slice pin that it feeds
or is fed from.

7 Clock tree and power grid
===========================

The top tree is built from the north end down the spine on M7. It branches
symmetrically to the eight slice clock pins, at mid height on the
spine-facing edge. The top-level registers and the ``csr_clk`` tree are
balanced to the slices' registers. Clock nets use M5 and above with double
width and spacing. The insertion and skew of each level are derived in
section 8.4.

The supply nets are ``VDD`` and ``VSS``. The slice grid has M1 and M2 rails
and M5 and M6 straps, with M5 straps over the SRAMs to take their M4 supply
pins, and its supply pins are the M6 straps. The top grid has M8 and M9 straps
over the whole die, joined to the slices' M6 straps and to the top-level M5
and M6 straps by via stacks. The top is fed from bump points on M9, placed as
a flip-chip array would place them.

8 Sizes and margins
===================

8.1 Partition outline
---------------------

The outline follows from the starting utilization of 63%, as this table
shows. The cell area is an estimate of 0.136 um2 a cell after scan and repair.

=====================  ==========================  ==============
Item                   Arithmetic                  Area (um2)
=====================  ==========================  ==============
SRAMs                  8 x 16.72 x 84.00           11,236
Standard cells         36,000 x 0.136              4,896
Macros and cells                                   16,132
Area at 63%            16,132 / 0.63               25,606
Outline                147 x 180                   26,460
Utilization            16,132 / 26,460             61%
=====================  ==========================  ==============

A 1.2:1 rectangle of 25,606 um2 would be about 146 x 175 um. The height is set
by the SRAM rows at 84 + 12 + 84 = 180 um. The width is set by two facing
pairs of 16.72 + 20 + 16.72 = 53.44 um and the east strip of 40 um, which
give 2 x 53.44 + 40 = 146.88 um. A wide outline of 180 x 147 um cannot hold the
SRAMs, because two rows need 180 um of height and one row of eight with four
way-unit columns needs 8 x 16.72 + 4 x 20 = 214 um of width. The middle
channel has 106.88 x 12 = 1,283 um2 west of the east strip, and the 576
pass-through scan flops (1.35 x 0.27 um each) take 210 um2 of it.

The outline is set on the placement grid at RTL freeze, so that the mirrored
copies stay on the top's sites and tracks. A width of 146.88 um is 2,720 sites
of 0.054 um, 3,060 M5 pitches and 2,295 M7 pitches, and a height of 180.09 um
is 667 rows of 0.27 um. The outline is derived again from the cell area of the
first synthesis and entered here when it is frozen.

8.2 Way-unit column
-------------------

The way units hold two thirds of the slice's cells, 24,000 cells or 3,000 a
way, which is 408 um2 a way unit at 0.136 um2 a cell. Two way units share a
column, 816 um2 on a height of 84 um. The density at two widths is shown in
this table, with 2 um of macro halo on either side.

======  ==========  ===========  =========  =====================
Width   Area        Less halos   Density    Density less halos
======  ==========  ===========  =========  =====================
14 um   1,176 um2   840 um2      69%        97%
20 um   1,680 um2   1,344 um2    49%        61%
======  ==========  ===========  =========  =====================

The column is 20 um wide. Each SRAM has 138 inputs (128 data, 8 address,
write and chip enable), and each may need about five hold buffers of 0.073 um2
(BUFx2). The two SRAMs of a column can then add 101 um2, which brings the
column to 68% less halos.

8.3 Die and channels
--------------------

The die follows from the slice outline, as this table shows.

===========  ============================================  ==========
Dimension    Arithmetic                                    Size (um)
===========  ============================================  ==========
Width        8 + 147 + 54 + 147 + 8                        364
Height       26 + 4 x 180 + 3 x 12 + 8                     790
===========  ============================================  ==========

The channels between rows are 12 um, the largest allowed. The 8 um strips at
the west, east and south edges hold a buffer for each switching port (82 for
each media channel, 576 for each pass-through output). The north strip of
26 um holds the two pass-through stations (576 scan flops, 210 um2, a column)
and the north end. The pass-through inputs take the north edge above both
columns (576 x 0.255 = 147 um each), and the other 317 top ports enter on the
spine's 54 um of north edge, about 0.17 um each on M5 and M7 together. The
top's 25,000 cells (about 3,400 um2) fill the north strip and the spine to
under 10%, and the spine's width is set by pins and wires. The die measures
0.288 mm2.

8.4 Clock insertion and skew
----------------------------

The insertion and skew across both levels are summed in this table.

=====================================  ===============  ==============
Part                                   Insertion (ps)   Skew (ps)
=====================================  ===============  ==============
Top tree, ``clk`` to the slice pins    330              15
Slice tree, pin to registers           250              40
OCV, 5% of 2 x 400 ps unshared                          40
Both levels                            580              95
Limit                                  650              120
Margin                                 70               25
=====================================  ===============  ==============

The top tree reaches the eight slice pins at 330 ps within 15 ps of each
other, and the top-level registers at about 580 ps. The slice tree has 40 ps
of skew, with its port registers within 15 ps of its mean arrival. The slice
SDC takes 330 ps as the source latency of its clock. Two connected registers
in different slices share the top tree from ``clk`` down the spine trunk,
about 180 ps of the 580 ps. Below that point each has about 400 ps of tree
that it does not share, 150 ps in the top's branch and 250 ps in its slice. A
late derate of 5% on one and an early derate of 5% on the other give 0.05 x
(400 + 400) = 40 ps. The port registers within 15 ps of the slice's mean also
keep within the 36 ps (5% of the period) allowed at port registers.

8.5 Static IR drop
------------------

The static drop is limited to 3% of the supply on each rail across both
levels. The drops of the two levels add, because the slice grid is fed from
the top grid, and the limit is shared as 1% in the slice and 2% in the top.
The top's M8 and M9 grid carries the current of the whole die from the bumps
to the slices. The slice grid carries only the slice's current, over at most
180 um, from its M6 straps to its M1 rails.

The SRAM's Liberty gives 1.345 pJ on each clock edge and 0.13 mW of leakage,
which is 1.345 x 2 x 1.4 + 0.13 = 3.9 mW at 1.4 GHz, about 250 mW for the 64
SRAMs. That is above the 3 mW per SRAM that the power analysis must assume,
so no power is added for the SRAMs. Adding 3 mW to the Liberty figure would
count each SRAM at 6.9 mW. The figure rests on the typical-only SRAM view and
is an estimate.

8.6 Pass-through wire
---------------------

From one slice's register to the next slice's register the bus runs 6 + 84 +
12 + 84 + 6 = 192 um, about 190 um, on M5. Most of it lies over SRAMs, where
no buffer can be placed. At 19.3 ohm and 0.172 fF per um the wire has 3.7 kohm
and 33 fF, and it is estimated at 390 ps at SS from the clock of one register
to the input of the next. A static timing check on a hand-built RC ladder gave
321 ps with a scan flop driving the wire and no derate, and 182 ps with a
BUFx6f beside the register and 5% derate. With 95 ps of skew (section 8.4), 20
ps of uncertainty and about 120 ps of setup at the slow slew of an unbuffered
wire, the path needs 390 + 95 + 20 + 120 = 625 ps of the 714 ps period. Each
pass-through pin has 0.255 um of edge, 5.3 M5 tracks of 0.048 um, so the bus
takes about a fifth of the M5 tracks along the north and south edges.

8.7 Port budgets
----------------

The slice has one budget per port, valid in all eight placements, counted from
the mean clock arrival at its registers with a source latency of 330 ps. Each
spine-facing port connects to a register of its row's station about 20 um
away, in each row and in both columns, since the mirrored slices face the
spine on the same netlist edge. The pass-through input is budgeted for the
worse of its two sources, the neighbour's register 90 um and a 12 um channel
away, and the top's north station for slices 0 and 4. The media ports drive
the top's edge ports directly and leave most of the cycle to the 360 ps
outside the die.

The estimates used are 60 ps of clock to output, 45 ps for 20 um of wire with
its buffer, 30 ps of setup, 95 ps of skew between connected registers,
2.05 ps per um of pass-through wire (390 ps over 190 um), and 25 ps for the
top's port buffer and 8 um of wire. The budgets are listed in this table with
what each leaves inside the slice (714 - 20 - budget in functional mode).

=============  ==================================  ==================  ============  ============
Group          Ports                               Outside (ps)        Budget (ps)   Inside (ps)
=============  ==================================  ==================  ============  ============
Spine in       ``rst_n``, ``sreq_valid``,          60 + 45 + 95        200           494
               ``sreq_data``, ``cfg_*``
Spine out      ``sreq_credit``, ``cmt_done``,      45 + 30 + 95        200           494
               ``cmt_early``, ``stat_*``
Media in       ``media_credit``                    360 + 25 + 15       400           294
Media out      ``media_valid``, ``media_cmd``      360 + 25 + 15       400           294
Pass in        ``pt_in``                           60 + 210 + 95       400           294
Pass out       ``pt_out``                          210 + 30 + 95       420           274
Scan enable    ``scan_en``                         top's tree          300           394
Scan, func     ``scan_in``, ``scan_out``           not timed at top    300, 300      394
Scan, shift    ``scan_in``, ``scan_out``           up to 400           4,000, 6,500  5,980, 3,480
=============  ==================================  ==================  ============  ============

The minimum input and output delays are 0 ps, and hold across the boundary is
checked by flat timing at FF in each of the eight placements. At the media
ports the outside term is the 15 ps spread of the slice clock pins, since the
360 ps outside the die already count from the top's balanced clock.

``pt_out`` of one slice drives ``pt_in`` of the next with no register between,
so the two budgets describe one path and must agree. The time the driving
slice may use up to its pin (694 - out), plus the channel (25 ps) and the skew
(95 ps), must not exceed the input budget of the receiving slice, so
out + in must be at least 694 + 25 + 95 = 814 ps. The driving slice needs
60 + 185 = 245 ps for its register and 90 um, and the receiving slice
185 + 30 = 215 ps for its 90 um and setup. Budgets of 420 ps out and 400 ps in
add up to 820 ps and leave 29 ps and 79 ps of margin inside. The north station
feeds slices 0 and 4 from about 20 um (200 ps). Slices 3 and 7 drive the
top's ``pt_west_out`` and ``pt_east_out``, whose 300 ps budget needs the word
at the port by 394 ps, and deliver it by 274 + 25 + 15 = 314 ps.

The scan chains link the slices pin to pin in the same way in shift mode. The
longest link, from slice 3 to slice 4 up the spine, is about 650 um and is
estimated at 400 ps with repeaters. Out + in must then be at least
9,980 + 400 + 95 = 10,475 ps, which 6,500 + 4,000 = 10,500 ps meets.

After the first full build, flat timing with extracted parasitics rebudgets
each port once. Both budgets are recorded with their flat slack per port in
each of the eight placements.

8.8 Request queue
-----------------

The request queue must hold all the words that can be in flight to its slice
while the credit travels back, so that a stream to the farthest row runs at
one word per cycle. The credit loop of a row 3 slice has the register stages
listed in this table, one cycle each.

========  ============================================================
Stages    Registers
========  ============================================================
1         North end dispatch register
2 to 4    Forward registers of the row 0, 1 and 2 stations
5         Row 3 station register to the slice (``sreq_valid``,
          ``sreq_data``)
6         Slice port register into the request queue
7         Slice count of credits owed, raised at the first lookup
8         Slice credit register (``sreq_credit``)
9 to 12   Return registers of the row 3, 2, 1 and 0 stations
13        North end credit counter
========  ============================================================

A credit spent at the north end can be spent again 13 cycles later, so 13
credits keep a stream to a row 3 slice at one word per cycle. The slice
returns 16 credits (``REQ_DEPTH``), three more than the loop needs, and its
queue has room for 16 words besides those that a waiting lookup sends back.

8.9 Media queue and credits
---------------------------

A media queue place is reserved when a request leaves the request queue
(cycle 1) and freed when its command moves to the output register (cycle 5),
so five places are in use at one command per cycle. The queue holds 8
(``MEDIA_DEPTH``), and the other three take the walker's commands and cover
short gaps in the media credit. A slice holds at most 16 media credits
(``MEDIA_CREDITS``), the largest buffer count that a media controller may
return. A controller keeps the channel at one command per cycle only if each
credit comes back within 16 cycles of its command.

8.10 Latency
------------

A request that meets no stall is presented in cycle 0 and gives its command on
``media_valid`` in cycle 6 (section 3), one cycle inside the limit of 7 cycles
(Bonaire-SRE interface, section 8.3). The spare cycle is kept for one more
pipeline register, should the SRAM read or the way select, which rest on the
typical-only SRAM view, not close in one cycle after layout.

8.11 Throughput
---------------

A lookup takes the SRAM port for one cycle, and a slice accepts one read per
cycle. A store that sets a new line bit also takes the port for its way write,
and such stores run at one every two cycles (50%). A store to a line whose
bit is already set writes no way and runs at one per cycle. Each lane accepts
one request per cycle, and a stream to one slice is limited by the slice. The
rates are measured outside commits, because during a commit the walker takes
one lookup cycle in four.

8.12 Commit time
----------------

A walk reads 256 sets. Under a stream with no idle lookup cycle the walker
gets one cycle in four, and the reads take at most 256 x 4 = 1,024 cycles.
Each command and each entry clear also waits at most four cycles for its turn.
A walk of C entries with L commands in all therefore ends within
1,024 + 4 x (L + C) cycles while the media channel has credit, which is the
bound of Bonaire-SRE interface, section 9.5. At the reset threshold of 32 an
entry gives at most 32 commands, so a slice full of committed entries
(C = 2,048 at 8 ways, L at most 65,536) ends its walk within
1,024 + 4 x (65,536 + 2,048) = 271,360 cycles, about 194 us at 1.4 GHz.

9 Hazards
=========

The hazards that verification must cover are listed in this table with the
section of Bonaire-SRE interface that gives their outcome.

==========================================================  ===============
Hazard                                                      Outcome
==========================================================  ===============
Read or store one or two cycles behind a store to the       9.1
same line, page or set, two first stores to one set
Both lanes to one slice, a lane head held for credit        9.2
``commit_req`` with requests in the skid buffers            4, 9.3
Read of a committing line, store to a committing page       9.4
Read after the last command of an entry, swap above the     9.5
threshold, commit under a saturated stream
``commit_req`` or ``cmt_early`` during a sequence,          4
marker during an early walk
Full set, and a set filled again during a commit            9.6
Media backpressure during a commit                          9.7
Each reset alone in mid-traffic, and an access in the       10
first cycle after it
AXI4-Lite access during a core reset                        7.1, 10
Media credits in the first cycles after a core reset        5.1
SRAM contents at power-up                                   10
Change of ``SHADOW_BASE`` with entries live                 5.3, 7.2
==========================================================  ===============

10 Protocol models
==================

The request, commit and media-command protocol and the slice pipeline are
model-checked in Murphi by ``make model``, outside continuous integration. The
two models are listed in this table with the sizes they are written for.

==========  ====================================================  ==============
Model       Scope                                                 Size
==========  ====================================================  ==============
Messages    Spine, slices and media controllers as messages:      2 slices,
            request words and markers against credits,            2 requests,
            ``cmt_early``, ``cmt_done``, ``commit_req``,          1 set of 1 or
            ``commit_done``, media credits. A message that a      2 ways, 1 or 2
            state does not expect is an error.                    credits
Pipeline    The slice cycle by cycle with its request queue,      1 set, 2 ways,
            in-flight page table and its bypass of the two        2 lines,
            older requests, the walker with one lookup cycle in   2 pages
            four, and the media queue. Only the stalls and
            bypasses stated here are modelled.
==========  ====================================================  ==============

Both check ownership (one owner for each shadow slot), data (a read returns
the last store), order (each slice keeps the accepted order, and a commit
covers exactly the requests accepted before it) and deadlock. Neither models
more sets, ways, lines or pages than these, the AXI4-Lite slave and the
registers, the pass-through bus, scan, or timing finer than a cycle. The
message model has no pipeline, and the pipeline model has one slice. What the
runs found, the decisions taken while writing the models, and any cut made to
keep a run under five minutes are entered in this section when both models
have run.

11 Sign-off names
=================

The levels are ``bonaire_slice`` and ``bonaire_top``, configured in
``signoff/bonaire_slice.toml`` and ``signoff/bonaire_top.toml``, with the
clocks ``clk`` and ``csr_clk`` and the modes ``func`` and ``shift``. The
figures that the benches print are listed in this table. They are measured
outside commits, and ``latency_max`` is printed by the slice bench alone.

=====================  ============  ======================================
Figure                 Limit         Meaning
=====================  ============  ======================================
``read_rate_pct``      at least 100  cycles in which one slice accepts a
                                     read in a sustained read stream, in
                                     percent
``store_rate_pct``     at least 50   the same for stores that each set a
                                     new line bit
``latency_max``        at most 7     most cycles from the slice port to the
                                     media port for a request with no stall
=====================  ============  ======================================
