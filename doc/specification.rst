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

The sizes of the design are listed in this table. The cell counts are those of
the first synthesis.

========================  ===================================================
Item                      Value
========================  ===================================================
Slices                    8, interleaved on address bits 14:12
Ways per slice            ``WAYS`` = 8 (accepted range 4 to 12)
SRAM per way              one ``fakeram_256x128``, 256 x 128 bits,
                          16.72 x 84.00 um
SRAMs                     64
Shadow slots              256 per way and slice, 64 MB per epoch
Address                   46 bits, 4 KB pages of 64 lines of 64 bytes
Cells of a slice          38,089, of which 10,228 are registers
Cells of the top level    12,795 besides the slices, 4,402 registers
Cells of the design       317,507
========================  ===================================================

``WAYS`` is the sizing parameter. It was set once, after the first synthesis,
to the value between 4 and 12 that brings the whole design nearest 315,000
cells. In the synthesized slice the eight way units hold 61% of the cells
(2,872 to 2,965 each, the SRAM counted as one), and the rest of the slice
holds 14,762. One way more or less therefore changes a slice by about 2,920
cells and the design by about 23,400. The design size at 7, 8 and 9 ways is
compared in this table, with the top level at its measured 12,795 cells.

======  ===========  ============  ================
WAYS    Slice        Design        From 315,000
======  ===========  ============  ================
7       35,170       294,155       -20,845
8       38,089       317,507       +2,507
9       41,010       340,875       +25,875
======  ===========  ============  ================

The figures for 7 and 9 ways are the measured slice less or plus one way unit
of 2,920 cells, and 8 x 35,170 + 12,795 = 294,155 shows the arithmetic. Eight
ways is nearest, so ``WAYS`` = 8. The planned and measured sizes of each level
are compared in this table.

=======================  ===========  =================
Level                    Plan         First synthesis
=======================  ===========  =================
``bonaire_slice``        36,000       38,089
``bonaire_top`` (own)    25,000       12,795
Design                   313,000      317,507
=======================  ===========  =================

The spine came to about half its planned size, so its planned size is
corrected to about 13,000 cells. The slice is 6% above its estimate. Its
Liberty area is 16,771.6 um2, of which 11,007.5 um2 are the eight SRAMs and
5,764.0 um2 are standard cells. The synthesis runs are recorded in
Bonaire-SRE trial synthesis.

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
two-flop synchronizer at the north end of the spine. A third synchronizer of
``rst_n`` drives only the gate of ``req0_ready``, ``req1_ready`` and
``commit_done``, so that the load of the wide reset net does not delay these
outputs. These six flops are the only ones with an asynchronous reset. All
other registers use synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The synchronized core reset passes one register per row
down the spine and reaches the ``rst_n`` pin of a slice in row r 3 + r clock
edges after it rises at the port. Each unit of the slice registers it once
more. The request readies, ``commit_done`` and the slices' credits are gated
by the core reset, which asserts at once, and the AXI4-Lite readies by the
CSR reset. A register may take a signal that a reset's asynchronous assertion
changes only if it runs on the clock of the reset's synchronizer and that
reset also resets it, because registers that take such a change at one edge
can resolve it differently. A register on another clock takes the reset only
through a synchronizer on its own clock. The AXI4-Lite slave therefore sees
the core reset through a ``sync_level`` on ``csr_clk``, two or three
``csr_clk`` cycles after ``rst_n`` asserts, and an access that it takes in
those cycles waits in the slave, which is not in reset, until the register
file has left its reset. The free slots of the request skid buffers and of
the slave's channel registers load their port's word whenever they are free,
so that a ready dropped by a reset reaches only registers that the reset
resets. No port accepts a transfer while the logic behind it is in reset. At
the slice, ``sreq_credit`` is a register ANDed with ``rst_n``, the one path
through a single gate from an input pin to an output pin of the slice. The
configuration registers and counters are core-domain registers reset by
``rst_n`` alone. A core reset also resets the far ends of the request, commit
and media channels, which share ``rst_n`` in the chip. A core reset alone
drops the traffic and a running commit, and a CSR reset alone stops only the
AXI4-Lite slave, with the outcomes that Bonaire-SRE interface, section 10
specifies.

Every synchronizer is an instance of one of the wrappers in this table. No
register outside them samples a register of a clock that is not timed with
its own. ``make reset-reach`` checks these rules on the RTL of both levels.

===============  ==================  ===========================  ========================
Wrapper          Ports               Behaviour                    Instances
===============  ==================  ===========================  ========================
``sync_reset``   ``clk``,            Two flops with asynchronous  ``u_core_reset``,
                 ``rst_async_n``,    clear, released at the       ``u_port_reset``,
                 ``rst_sync_n``      second edge                  ``u_csr_reset``
``sync_level``   ``clk``, ``d``,     Two flops without reset. A   ``u_axil.u_core_sync``
                 ``q``               change of ``d`` reaches
                                     ``q`` at the second edge
===============  ==================  ===========================  ========================

There are two modes. ``func`` is the functional mode. ``shift`` is scan shift
at 100 MHz with ``scan_en`` held at 1 by case analysis. Each slice has 16 scan
chains of 639 or 640 flops, 10,228 in all, stitched in the layout. The top has
4 chains of top-level registers, one of which holds the ``csr_clk`` registers
alone so that no chain mixes clocks.

3 Slice
=======

The slice takes one request per cycle. A store that sets a new line bit costs
one more cycle for its way write, because the SRAM has one port and no bit
mask. The units of the slice are listed in this table.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Request queue          Takes request words and commit markers from the spine,
                       holds the lookups that a wait sends back, and returns
                       a credit at the first lookup of each word. It has 20
                       places (section 8.8).
Request pipeline       Chooses each cycle between a request, a walker read, a
                       way write and the SRAM clear after reset, and loads
                       the SRAM inputs.
Way unit (one a way)   Wraps one SRAM with registered inputs. Compares the
                       tag and the epoch, selects the line bit, keeps the
                       read word and builds the write word. For the walker it
                       holds the entry under commit and finds its next line.
Way select             Picks the hit or the lowest free way, decides between
                       home and shadow, and decides waits.
In-flight page table   Records of the three entries decided before a lookup's
                       way select, which its SRAM read has not seen.
Commit walker          Walks the sets that took an entry in the committing
                       epoch, sends the COPY and SWAP commands of each
                       committed entry and clears it.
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
every simulation and named as the macro's model in sign-off.

3.1 Pipeline
------------

The pipeline is shown in this table. Cycle 0 is the cycle in which
``sreq_valid`` is 1 at the slice port, and a request that meets no stall
gives ``media_valid`` in cycle 6.

=====  ====================================================================
Cycle  Work
=====  ====================================================================
0      Port register
1      Queue head, which is the port register while the queue is empty.
       Choice between a request, a walker read, a way write and the SRAM
       clear. Each way unit's SRAM input registers are loaded, and a media
       queue place is reserved
2      The SRAM samples its registered inputs at the end of the cycle
3      Tag compare, epoch compare and line-bit select. Each way unit
       registers 35 bits (valid, hit, current epoch, line bit and shadow
       page)
4      Way select with the in-flight entries. The command and the entry
       decision are registered
5      The way unit builds the write word. The command enters the media
       queue, or goes straight to the output register while the queue is
       empty
6      ``media_valid`` and ``media_cmd`` at the port
=====  ====================================================================

Cycle 3 carries the SRAM's clock-to-output of 218 ps in its typical-only
view, 240 ps with the 10% derate of such a view, so its timing is an estimate.
The 128-bit read words stay in their way units. Each way unit keeps its read
word for cycles 3 and 4 and merges its own recent writes into it, and only the
35 registered bits of each way reach the way select.

Because the SRAM inputs are registered, a lookup's read misses the way writes
of the three entries decided before its way select. The in-flight page table
holds these three. Each record holds only the change it made (a new entry, an
added line or a clear) with its set, way, shadow page and current-epoch bit,
and the tag, set and line matches against the lookup are compared a cycle
ahead. Back-to-back stores to one page or one set then keep all their bits and
run at one store every two cycles with no further stall. After an epoch
change, the one lookup that compared against the old epoch takes its current
entries as committing, so a marker needs no flush of the pipeline.

3.2 Waits and replay
--------------------

A store to a page whose entry is committing, a store to a full set, and a
marker that arrives during a walk wait at the way select. The waiting lookup
and every younger lookup behind it are sent back to the request queue. The
waiting lookup is looked up again after the walker has cleared an entry of its
set, or when no walk runs, and each lookup sent back reads its set again before
it decides. The request queue has 4 places for these lookups besides the 16 of
the credits, so a wait never drops a word. A credit is returned the first time
a word enters the lookup pipeline, two cycles after the word is at the port,
and a lookup that is sent back returns no second credit. While ``ENABLE`` is
0 a store to a full set does not wait and writes its home page at once.

3.3 Commit walker
-----------------

The walker keeps a map of the 256 sets, with a bit set for each set that took
a new entry in the current epoch. At an epoch change this map becomes the map
of the walk. Every entry of an epoch was created in that epoch, so the walker
reads only the marked sets, in ascending set order and with the ways of a set
in ascending order, and gives exactly the commands of a walk of all 256 sets.
Each command takes two cycles in the way unit, one to find the next line and
one to advance. The walker queues a command only in a cycle in which no
request leaves the way select, and it stops while the media queue is full.

A read takes the walker's entry as cleared once the entry's last command is
queued. A store takes that way only after the clear has been written to the
SRAM. ``cmt_done`` is asserted only after every command of the walk has left
the media queue, together with every command queued ahead of them, so a core
reset after ``cmt_done`` cannot drop a command of a reported commit. A walk
with no entries and an empty media queue ends 3 cycles after the epoch change.

3.4 Media channel
-----------------

The pipeline and the walker share the media command queue. A request enters
the pipeline only when a queue place is reserved for its command, and no
request is lost while the channel has no credit. A command is sent only while
the slice holds a media credit. The credit counter is 0 after reset and holds
up to 16 credits.

3.5 SRAM accesses
-----------------

A way's SRAM is enabled only for an access that the request pipeline chose
in cycle 1. The chip enable, write enable, address and write word are
registered together, so the SRAM sees them through cycle 2 and samples them
at the end of it. The accesses are listed in this table.

===========  ===========================================  ====  =====================
Access       Chosen for                                   Ways  Pins in cycle 2
===========  ===========================================  ====  =====================
Lookup read  A request taken from the queue head,         All   Enable 1, write 0,
             including a lookup sent back by a wait             the request's set
Walker read  A marked set, granted to the walker          All   Enable 1, write 0,
                                                                the set
Way write    A new entry, an added line bit, or the       One   Enable 1, write 1,
             walker's clear of a committed entry                the entry's set
Clear        Each of the 256 cycles after reset           All   Enable 1, write 1,
                                                                sets 0 to 255, word 0
===========  ===========================================  ====  =====================

In every other cycle the chip enable of each way is 0. A commit marker takes
its cycle without a read. A cycle in which nothing is chosen, a stall and a
request held back for want of a media queue place enable no SRAM, since an
SRAM enabled in such a cycle would spend a read's power for nothing. A way
write takes the whole choice of its cycle, so a read and a write never share
one. At each clock edge the SRAMs of a slice are therefore all disabled, all
reading one set, all writing zero to the next set of the clear, or one alone
writing. The clear writes sets 0 to 255 on consecutive edges and stops short
only in a core reset. A slice with no request or marker in its queue or
pipeline, no walk running, no command in its media queue and its clear
finished keeps every chip enable at 0.

The slice and top benches check this rule at the pins of the SRAM model in
every run.

4 Spine
=======

Each request port has a skid buffer of two slots, used as a circular buffer.
``req0_ready`` and ``req1_ready`` are registered. A ready is 1 when every
slice has returned its first credit after reset and the buffer is not full
after the pop and the acceptance of the cycle, and it is ANDed with the port
reset gate of section 2. The free slot takes the port's word whenever the
buffer is ready, and becomes valid only at a transfer. The spine clears the marker bit (bit 47) of each host
request as it enters the buffer and decodes the target slice from address bits
14:12 to one-hot.

The north end decides in the cycle after acceptance, from registers to
registers, and loads its dispatch register at the end of that cycle. Each
lane head is checked against the credits of its slice, its age and the commit
fence. The credit counter of each slice is a 16-bit thermometer, so whether a
slice has a credit is read from a flop. Each buffered request stores a 2-bit
mask naming the slots of the other lane that held older requests when it was
written, and a bit clears when that slot pops. Of two requests accepted in one
cycle, lane 1's marks lane 0's as older. A lane head waits while any marked
slot that is still valid targets its slice. Requests therefore reach each
slice in the order in which they were accepted, lane 0 first within a cycle,
and a request held for lack of credit holds back the younger requests to its
slice on both lanes.

Both lanes are carried down the spine through one register station per row.
Each row station registers the broadcast to the next row, the request word
for each of its two slices, the configuration and the core reset. On the way
north it registers the credits, ``cmt_done``, ``cmt_early`` and the three
counter events of its slices. The north strip holds one register station on
each column's pass-through bus. The cycle counts of the spine are listed in
this table, with r the row of the slice (0 to 3) and acceptance in cycle 0.

=============================================  ==============================
Event                                          Cycle or cycles
=============================================  ==============================
``sreq_valid`` at a slice                      3 + r
Request at ``media_valid``, no stall           9 + r, at most 12
Credit raised by a slice in cycle c            at the north end in
                                               c + 1 + r, usable in c + 2 + r
Credit loop of a row 3 slice                   12 (10 in the spine, 2 in
                                               the slice)
Write response to the new configuration        3
at every slice
Pass-through, ``pt_*_in`` to ``pt_*_out``      5
``req0_ready`` after the release of            271, measured from cycle 0
``rst_n``                                      of Bonaire-SRE interface,
                                               section 10
=============================================  ==============================

The AXI4-Lite slave runs on ``csr_clk``. It holds one write and one read and
serves them one at a time, the write first. For each access it raises a level
request to the register file, which registers the request and the decoded
address for one cycle, makes the access and raises an acknowledge. The slave
completes the access only when it sees the acknowledge while its own
synchronizer of the core reset shows the reset released. An access not yet
answered when the slave sees a core reset is therefore made again and served
after it. A configuration write answered before then is lost with the
register it wrote, which the reset returns to its reset value, but media
commands already sent stay done. Each AXI4-Lite ready is 1 only while the
slave holds no access of its kind, the synchronized CSR reset is released and
the slave's synchronizer shows the core reset released. The readies are thus
0 from the second or third ``csr_clk`` rising edge after ``rst_n`` asserts
until the second ``csr_clk`` rising edge after the synchronized core reset is
released (Bonaire-SRE interface, section 10).

From release 1.2 the register file decodes ``COMMIT`` at 0x018. A write access
to it with byte 0 enabled and ``START`` set raises ``soft_commit`` to the
commit sequencer for the one cycle of the access (section 5.4). Any other
write to ``COMMIT`` has no effect, and a read returns 0. ``STATUS`` bit 4
reads the sequencer's ``soft_held``. Because ``soft_commit`` follows the
register file's access, a ``COMMIT`` write that a core reset catches before its
answer is made again after the reset, even where its first access had already
started or held a request, and a CSR reset alone cancels only a write that the
slave has not yet passed to the register file.

5 Commit protocol
=================

5.1 Marker
----------

A commit is a marker in each slice's request stream, a request word with bit
47 set, and it takes one credit like a request. ``commit_req`` is registered,
and a sequence for a ``commit_req`` of cycle t starts in cycle t + 1. At the
start every request in the skid buffers is marked as before the marker, and
every request accepted from cycle t + 1 on waits behind it. A request accepted
in the same cycle as ``commit_req`` therefore counts as earlier, and a store
accepted before ``commit_req`` belongs to the committing epoch in its slice,
whatever the state of the credits and lanes. The sequence drains the marked
requests, sends the eight markers as credits allow, releases the fence, and
ends when all eight ``cmt_done`` have been seen. A slice changes its epoch
when the marker reaches its way select, and its walker starts once the older
stores have written their ways.

5.2 Early commit
----------------

A store that finds its set full while no walk runs in its slice changes the
slice's epoch at itself, and the store belongs to the new epoch. It raises
``cmt_early`` for one cycle and starts a walk of the old epoch, an early walk.
The spine starts a sequence for it as for ``commit_req``, without
``commit_done`` at its end. ``EARLY_COUNT`` counts at the start of a sequence
started by ``cmt_early`` alone, and ``COMMIT_COUNT`` counts at the end of every
sequence. From release 1.2 a sequence whose starters include a software
request is not counted in ``EARLY_COUNT``. The same rule applies when a walk
ends while a store still waits on a full set, so a set filled with new-epoch
entries during a commit is walked in turn and cannot stall its slice for good.

5.3 Markers are never dropped
-----------------------------

A marker that arrives while an early walk runs waits for that walk to end.
The slice then changes its epoch again and walks the entries written since.
Requests behind the marker wait with it, so that they belong to the new
epoch. ``cmt_done`` answers only a marker's walk. The spine therefore cannot
assert ``commit_done`` while a store accepted before ``commit_req`` is still
uncommitted.

5.4 One sequence at a time
--------------------------

The spine runs one commit sequence at a time. A ``commit_req`` or
``cmt_early`` that arrives during a sequence is held, and all that are held
start one sequence when the current one ends. ``commit_done`` is registered
and is 1 for one cycle at the end of a sequence only if a ``commit_req`` was
among the requests that started it, so an early sequence that was already
running cannot answer the host.

From release 1.2 the sequencer takes ``soft_commit`` from the register file as
a third request source. It is registered like ``commit_req``, so a software
request acts as a ``commit_req`` of the cycle of the register file's access.
During a sequence it sets ``soft_held``, and the held host, early and software
requests all start the next sequence together. A software request alone never
sets the record of a host sequence, so its sequence ends without
``commit_done``, and the sequence is an early one only when neither a host nor
a software request is among its starters. A core reset clears ``soft_held``
and stops the running sequence as for ``commit_req``. The order of a software
request against the request words, given at the ports, and its outcome against
each other request and each reset are specified in Bonaire-SRE interface,
sections 9.8 and 10.

5.5 Walk and swap
-----------------

The walker reads the marked sets (section 3.3) and takes one lookup cycle in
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

The slice outline is a tall rectangle of 156.816 x 180.090 um (1.15:1,
section 8.1). It routes on M1 to M6. The west part holds the SRAMs in two
rows, ways 0 to 3 on the north edge and ways 4 to 7 on the south edge. Each row
is two facing pairs, an SRAM flipped so that its pins face east (MY) and an
SRAM with its pins to the west (R0), with the two way units in a 20 um column
between them. The SRAM pins then enter their way units on M4 without crossing
a macro, and the column has room for the hold buffers of both SRAMs. The east
strip of 49.9 um, on the spine-facing side, holds the request queue and
pipeline, the way select, the page table and the commit walker. The 12.09 um
channel between the SRAM rows holds the pass-through registers, and the media
command queue is fenced at its west end next to the media pins.

The request, commit, configuration, status, scan, clock and reset pins lie on
the spine-facing edge, which is east in the netlist, and the media pins on the
outer edge. The 576-bit bus enters on M5 along the north edge, one pin every
0.255 um, and runs over the north SRAMs to its registers and over the south
SRAMs to the south edge. Its north and south pins have equal x positions, so
the bus runs straight through each channel of the column.

6.2 Top
-------

The top holds two columns of four slices with channels of at most 12 um
between the rows and the spine between the columns. Slices 0 to 3 form the
west column from north to south in orientation R0, and slices 4 to 7 the east
column in MY, so row r holds slices r and r + 4. The north strip holds the two
pass-through stations and the north end of the spine with its ports. Strips of
8 um along the west, east and south edges hold the top's port buffers. The die
is 383.67 x 790.56 um (section 8.3). The top routes on M1 to M7, with power on
M8 and M9.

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

The minimum delay of every top port is 0 ps, counted like the maximum from
the mean clock arrival at the top's registers. A sender or receiver on the
chip is clocked by the chip's tree, whose arrival against this block is not
given to it, and 0 holds against one clocked at that mean with no wire. It
costs hold buffers inside the block, because the 5% derates act on the 350
ps of tree at FF between the clock port and the capturing register. The top
of budget version 2 holds 16,199 of them, 40% on the pass-through hops
between slices and 37% on the pass-through inputs (Bonaire-SRE closure on
budget version 2, section 8). A positive minimum can be given once the
chip's clock skew against the block is known.

7 Clock tree and power grid
===========================

The top tree is built from the north end down the spine on M6 and M7. It
branches symmetrically on M4 to M6 to the eight slice clock pins, at mid
height on the spine-facing edge. The top-level registers and the ``csr_clk``
tree are balanced to the slices' registers at SS and at FF, by SLVT delay
pads at the tree roots whose threshold voltages are chosen for the worse of
the two corners. The media ports count from a top register and the slices'
budgets from their own registers, so any gap between the two levels at FF
comes off the hold of those ports. The top's trunk nets are routed
at double spacing on M5 to M7. The slice's clock nets run on M5 and M6 at
0.12 um and 0.16 um width with double spacing. The insertion and skew of each
level are derived in section 8.4.

The supply nets are ``VDD`` and ``VSS``. The slice grid has M1 and M2 rails
and M5 and M6 straps, with M5 straps over the SRAMs to take their M4 supply
pins, and its supply pins are the M6 straps. The top grid has M8 and M9 straps
over the whole die. M7 straps of 0.544 um at a pitch of 21.6 um carry the via
stacks from M6, the slices' supply pins and the top's own M6 straps, to M8.
The cut pitch of these vias is 0.078 um from M6 to M8 and 0.114 um from M8 to
M9. The top is fed from bump points on M9, placed as a flip-chip array would
place them.

8 Sizes and margins
===================

8.1 Partition outline
---------------------

The outline follows from the starting utilization of 63%, counted with the
SRAMs as part of the placed area. The first synthesis gives 6,510.0 um2 of
standard cells once every flop is counted at the size of its scan twin, which
replaces it before placement. The derivation is shown in this table.

=====================  ===========================================  ==============
Item                   Arithmetic                                   Value
=====================  ===========================================  ==============
SRAMs                  8 x 16.72 x 84.00                            11,235.8 um2
Standard cells         first synthesis, after the scan swap         6,510.0 um2
Macros and cells                                                    17,745.8 um2
Area at 63%            17,745.8 / 0.63                              28,168 um2
Height                 84 + 12 + 84 = 180, rounded up to 667        180.090 um
                       rows of 0.27 um
Width                  28,168 / 180.090 = 156.41, rounded up to a   156.816 um
                       multiple of 0.432 um
Outline                156.816 x 180.090                            28,241.0 um2
Utilization            17,745.8 / 28,241.0                          62.8%
=====================  ===========================================  ==============

The height is set by the two SRAM rows and the channel between them. A step of
0.432 um is the least common multiple of the 0.054 um site and the 0.048 um M5
pitch, so the width of 156.816 um is 2,904 sites and 3,267 M5 pitches, and the
mirrored copies stay on the top's sites and tracks. The SRAM part of the width
is 4 x 16.72 + 2 x 20 = 106.88 um, which leaves an east strip of 49.94 um. A
wide outline of 180 x 157 um cannot hold the SRAMs, because two rows need
180 um of height and one row of eight with four way-unit columns needs
8 x 16.72 + 4 x 20 = 214 um of width.

The plan estimated 0.136 um2 a cell. The first synthesis gives 0.151 um2 a
cell, and 0.171 um2 after the scan swap. The first placement gave 44,332 cells
of 7,013 um2 and 4,287 tap cells, 64.6% with the SRAMs counted (Bonaire-SRE
slice placement). The placed slice of release 1.0 (commit ``f3cbc12``) fills 64.8%, and the
whole sign-off of the slice on budget version 2 (release 1.0, commit ``f3cbc12``) counts
7,513.4 um2 of standard cells once the clock tree and hold buffers are in.

RTL freeze is declared at commit ``8dd158f``, the last commit that changed
the RTL, after the slice's whole sign-off run passed on it. The outline of
156.816 x 180.090 um is frozen with it. The floorplan step still derives an
outline from each synthesis, reports it, and uses the frozen one. A later RTL
change needs a reason from a report, a review finding or a failing test.

8.2 Way-unit column
-------------------

A way unit of the first synthesis holds 424 to 432 um2 of standard cells and
705 flops, about 480 um2 after the scan swap. Two way units share a column of
20 x 84 um. The density is shown in this table, with the 1 um macro halo on
either side.

======  ==========  ===========  =========  =====================
Width   Area        Less halos   Density    Density less halos
======  ==========  ===========  =========  =====================
20 um   1,680 um2   1,512 um2    57%        63%
======  ==========  ===========  =========  =====================

The way units are not fenced to their columns, so these are the densities if
each way unit is placed in its column. Each SRAM has 138 inputs (128 data, 8
address, write and chip enable), and the hold buffers at these inputs go into
the same column.

A column of the placed slice may hold standard cells on at most 63% of its
area less halos. This is the partition's starting utilization (section 8.1)
and the density that the table above gives for two way units. The clock tree
and the hold buffers come after placement and use the rest of the column. The
project's floorplan check (``make floorplan-checks``) counts every cell but
fill and decoupling cells, taps included, by its overlap with the column less
its halos, and fails a column above the limit. Its figures for the placed
slice of release 1.0 (commit ``f3cbc12``) are given in this table, beside the same measure
of the final layout of the whole sign-off of the slice on budget version 2
(release 1.0, commit ``f3cbc12``), which routes with no violation.

=============  ==================  ==================
Column         Placed slice        Final layout
=============  ==================  ==================
Ways 0 and 1   44.7%               50.1%
Ways 2 and 3   57.6%               63.6%
Ways 4 and 5   35.9%               40.2%
Ways 6 and 7   57.9%               65.0%
=============  ==================  ==================

Placement does not keep each way unit in its column. Way units 3 and 7 lie
mostly in the east strip, and the columns of ways 2 and 3 and of ways 6 and 7
take cells of the way units west of them instead.

8.3 Die and channels
--------------------

The die follows from the slice outline, as this table shows. The slice origins
are snapped to the sites and rows of the top, and each channel is rounded down
to the row grid, which gives channels of 11.862 um and 11.910 um.

===========  =============================================================  ==========
Dimension    Arithmetic                                                     Size (um)
===========  =============================================================  ==========
Width        8.064 + 156.816 + 53.928 + 156.816 + 8.046                     383.670
Height       8.112 + 4 x 180.090 + 11.910 + 11.862 + 11.862 + 26.454        790.560
===========  =============================================================  ==========

The die is wider than the plan's 364 um because the slice is 156.8 um wide. The
8 um strips at the west, east and south edges hold a buffer for each switching
port (82 for each media channel, 576 for each pass-through output). The north
strip of 26.5 um holds the two pass-through stations (576 scan flops, 210 um2,
a column) and the north end. The pass-through inputs take the north edge above
both columns (576 x 0.255 = 147 um each), and the other 317 top ports enter on
the spine's 53.9 um of north edge, about 0.17 um each on M5 and M7 together.
The first placement gave the top 20,267 standard cells besides the slices, of
which 7,468 are buffers and 3,277 of those are port buffers, and 21,065 tap
and end cap cells. The standard cells take 2,664 um2, which fills the north
strip and the spine to under 10%, so the spine's width is set by pins and
wires. The whole sign-off of the top on budget version 2 (release 1.0, commit ``f3cbc12``)
counts 4,403 um2 of standard cells, most of the growth being the hold buffers
of section 6.2. The die measures 0.303 mm2.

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
SDC takes 330 ps as the source latency of its clock in budget version 1, and
350 ps, the mean arrival that flat timing measured on version 1, in budget
version 2. Two connected registers
in different slices share the top tree from ``clk`` down the spine trunk,
about 180 ps of the 580 ps. Below that point each has about 400 ps of tree
that it does not share, 150 ps in the top's branch and 250 ps in its slice. A
late derate of 5% on one and an early derate of 5% on the other give 0.05 x
(400 + 400) = 40 ps. The port registers within 15 ps of the slice's mean also
keep within the 36 ps (5% of the period) allowed at port registers.

A trial clock tree of the placed slice, before routing, reached its registers
257.3 to 269.4 ps after the clock pin, with 12.1 ps of skew. The trees of both
levels are measured by the project clock report (``scripts/clock_report.py``)
on the parasitics of the whole sign-off runs of the slice and the top on
budget version 2 (release 1.0, commit ``f3cbc12``). Its figures at SS in functional mode
are given in this table.

=======================================  =======================  ==========
Figure                                   Measured (ps)            Limit (ps)
=======================================  =======================  ==========
Spread of the slice clock pins           2.0 (344.4 to 346.3)     15
Registers of both levels after ``clk``   594.2 to 620.2           650
Skew across both levels                  26.0, and 46.9 at FF     120
Slice port registers from the mean       within 12.4              15
=======================================  =======================  ==========

The report judges each of these figures against its limit, in both modes
and at SS and FF, 48 items in all. The clock checks of the same sign-off runs give the slice tree
18.1 ps of skew, and place the port registers within 10.8 ps of the mean
arrival in the slice and 12.2 ps in the top, against the 36 ps allowed.

8.5 Static IR drop
------------------

The static drop is limited to 3% of the supply on each rail across both
levels. The drops of the two levels add, because the slice grid is fed from
the top grid, and the limit is shared as 1% in the slice and 2% in the top.
The top's M8 and M9 grid carries the current of the whole die from the bumps
to the slices. The slice grid carries only the slice's current, over at most
180 um, from its M6 straps to its M1 rails.

The drop must be judged with at least 3 mW for each SRAM. The SRAM's Liberty
gives 1.345 pJ on each clock edge and 0.13 mW of leakage, which is 1.345 x 2 x
1.4 + 0.13 = 3.9 mW at 1.4 GHz for an SRAM clocked in every cycle. Behind its
clock gate (section 13.2) an SRAM is clocked only around its accesses and
draws less: 2.24 to 2.55 mW at TT on the activity of the workload. Sign-off
therefore adds 0.8 mW to the power of each SRAM (``power.macro_mw`` in
``signoff/bonaire_slice.toml``), 6.4 mW a slice, so that each SRAM counts at
3.04 mW or more, and judges the drop of both levels on that power, since the
top counts each slice at the slice's sign-off power. The project's SRAM power
check (``scripts/sram_power.py``, in ``make signoff``) reads each SRAM's power
from the slice's sign-off report and fails an SRAM that stays under 3 mW with
the amount added.

The figures of the delivered layouts are given in this table against their
limits. The top is the ECO top, and a drop is that of the worse rail. The
figures rest on the SRAM's typical-only view and are estimates.

=================================  =========================  ============
Figure                             Delivered layouts, run m1  Limit
=================================  =========================  ============
SRAM, each, at TT on the workload  2.24 to 2.55 mW
Added to each SRAM by sign-off     0.8 mW
SRAM, each, with the amount added  3.04 to 3.35 mW            3 mW or more
SRAM power check                   passed, 8 of 8 SRAMs
Slice power                        45.94 mW
Top power                          380.5 mW
Static drop, slice                 0.28%                      1%
Static drop, top                   1.31%                      2%
Static drop across both levels     1.57%                      3%
=================================  =========================  ============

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
takes about a fifth of the M5 tracks along the north and south edges. The
project's check of the placed layouts finds exactly one register in each
slice and one in the north station on every pass-through bit.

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

The first constraint set of the slice differs from this table on two groups.
It budgets ``pt_in`` at 365 ps and ``pt_out`` at 340 ps, each counting only
the 102 um of wire and the delays outside its own pin. These add up to 705 ps
and do not meet the 814 ps of the rule above. It budgets ``scan_in`` and
``scan_out`` at 300 ps in shift mode as in functional mode. Both levels were
synthesized and placed with these values. The rebudget below sets both groups
again.

After the first full build, flat timing with extracted parasitics rebudgets
each port once. Both budgets are recorded with their flat slack per port in
each of the eight placements (Bonaire-SRE budget version 1 and budget version
2). The outside delay that flat timing measures at a slice port is the
budget, less the slack that the port gains in flat timing over the slice
alone. Its most at SS over every bit and placement is set against the maximum
delay, its least at FF against the minimum.

Budget version 1 is the first constraint set described above, with 330 ps of
clock latency at the slice pin. Its flat slack is positive at every port in
every placement, at SS and FF and in both modes, but the top used more outside
delay than the slice was closed against at several ports. Budget version 1 is
compared with its flat timing in this table, with the margin left (budget
less the most measured at SS).

====================  ===========  ===============  ===========  ============================================
Ports                 Budget (ps)  Most at SS (ps)  Margin (ps)  Reason
====================  ===========  ===============  ===========  ============================================
``rst_n``             200          211              -11          spine input, row station 20 um away
``sreq_valid``        200          343              -143         same
``sreq_data``         200          356              -156         same
``cfg_enable``        200          345              -145         same
``cfg_threshold``     200          395              -195         same
``cfg_shadow_base``   200          399              -199         same
``sreq_credit``       200          162              38           spine output, row station 20 um away
``cmt_done``          200          298              -98          same
``cmt_early``         200          322              -122         same
``stat_alloc``        200          338              -138         same
``stat_full``         200          297              -97          same
``stat_shadow_read``  200          326              -126         same
``media_credit``      400          404              -4           360 outside the die, 40 of top wire and skew
``media_valid``       400          422              -22          same
``media_cmd``         400          472              -72          same
``pt_in``             365          360              5            neighbour's register and 102 um of wire
``pt_out``            340          432              -92          102 um of wire to the neighbour
``scan_in``, shift    300          3,533            -3,233       as in functional mode
``scan_out``, shift   300          4,039            -3,739       same
====================  ===========  ===============  ===========  ============================================

The spine ports were measured far over their budget because the top's
registers and its rebuffering count from the top's own mean arrival, which is
not the row station's. The pass-through outputs of slices 3 and 7 drive the
die's south ports, whose 300 ps outside the die leave the slice less than the
neighbour's input does.

Budget version 2 takes each maximum from the most that flat timing of version
1 measured at the port over the eight placements at SS, plus a margin of 30
ps, and each minimum from the least it measured at FF, less the same margin.
The margin covers what a rebuild of the top on new slice views moves at a
slice port. On version 1 the flow's own final report of the top read setup
18.8 ps below sign-off (-11.5 against +7.3 ps), and the slice clock pins
arrived at sign-off 345.2 to 353.8 ps, a spread of 8.6 ps. 19 + 9 = 28 ps,
rounded up to 30. A minimum that comes out negative is kept at 0, and the top
pads that path against the slice's views. At ``media_credit`` the slice was
built once with the derived -60 ps, and hold at FF stayed 16 ps short, because
the delay it asks for at FF does not fit under the 434 ps maximum at SS. Its minimum is therefore the measured -30 ps, with no margin. The
clock latency at the slice pin is 350 ps, the mean of the arrivals measured on
version 1. The scan enable and the scan ports in functional mode carry no path
at the top, so flat timing measures none and their first budget stays. Budget
version 2 is given in this table.

====================  ========  ========  ===============  ================  ===========  =============================
Ports                 Max (ps)  Min (ps)  Most at SS (ps)  Least at FF (ps)  Margin (ps)  Measured in
====================  ========  ========  ===============  ================  ===========  =============================
``rst_n``             241       19        211              49                30           slice6 and slice0
``sreq_valid``        373       0         343              28                30           slice7 and slice1
``sreq_data``         386       0         356              14                30           slice7 and slice1
``cfg_enable``        375       16        345              46                30           slice0 and slice5
``cfg_threshold``     425       13        395              43                30           slice2 and slice5
``cfg_shadow_base``   429       13        399              43                30           slice2 and slice5
``sreq_credit``       192       0         162              22                30           slice6 and slice3
``cmt_done``          328       0         298              10                30           slice7 and slice4
``cmt_early``         352       0         322              -3                30           slice6 and slice5
``stat_alloc``        368       0         338              20                30           slice7 and slice2
``stat_full``         327       0         297              1                 30           slice3 and slice5
``stat_shadow_read``  356       0         326              12                30           slice7 and slice5
``media_credit``      434       -30       404              -30               30, none     slice7 and slice1
``media_valid``       452       0         422              -7                30           slice2 and slice7
``media_cmd``         502       0         472              -16               30           slice2 and slice7
``pt_in``             390       0         360              28                30           slice2 and slice4
``pt_out``            462       0         432              -45               30           slice3 (south end) and slice7
``scan_en``           300       0         not timed        not timed         n/a          first budget kept
``scan_in``, func     300       0         not timed        not timed         n/a          first budget kept
``scan_out``, func    300       0         not timed        not timed         n/a          first budget kept
``scan_in``, shift    3,563     0         3,533            19                30           slice0           
``scan_out``, shift   4,069     76        4,039            106               30           slice7 and slice4
====================  ========  ========  ===============  ================  ===========  =============================

Budget version 2 leaves the slice 232 ps inside for ``pt_out`` and 260 ps for
``media_credit``, which the first slice layout did not meet (Bonaire-SRE closure on budget
version 2).
Version 2's own flat timing is recorded beside version 1 (Bonaire-SRE budget
version 2). The slice of release 1.0 (commit ``f3cbc12``) meets both budgets, and flat
timing of the two levels of that commit meets setup and hold at every slice
port in all eight placements, at SS and FF and in both modes, with at least
+9.2 ps of setup at SS and +20.5 ps of hold at FF. The top used more outside
delay than version 2 gives at five ports, where flat timing still meets
(Bonaire-SRE closure on budget version 2, section 7).

The top's layout flow repairs against budget views of the slice, which carry
each port's slack on the budget less a calibration of the flow's error and a
guard band. The views and the repair's margins must leave every port room
between its setup and hold: the budget's width, less what they take, must
exceed the spread that the top spends from the maximum at SS to the minimum
at FF. ``media_credit`` has the least, because its top path starts at a die
port whose own window is 360 ps wide. The hold repair's margin is therefore
dropped at every port whose calibration covered the flow's hold error at all
eight placements, and the views fail a port left without room. The top of
run w5 holds all 72 limits of version 2, with at least 4.6 ps left
(Bonaire-SRE integration, section 7).

8.8 Request queue
-----------------

The request queue must hold all the words that can be in flight to its slice
while the credit travels back, so that a stream to the farthest row runs at
one word per cycle. The credit loop of a row 3 slice has the register stages
listed in this table, one cycle each.

========  ============================================================
Stages    Registers
========  ============================================================
1         North end dispatch register, loaded in the cycle of the
          credit check
2 to 4    Forward registers of the row 0, 1 and 2 stations
5         Row 3 station register to the slice (``sreq_valid``,
          ``sreq_data``)
6         Slice port register, its word looked up in the next cycle
7         Slice credit register (``sreq_credit``)
8 to 11   Return registers of the row 3, 2, 1 and 0 stations
12        North end credit counter
========  ============================================================

A credit spent at the north end can be spent again 12 cycles later, so 12
credits keep a stream to a row 3 slice at one word per cycle. The slice
returns 16 credits (``REQ_DEPTH``), four more than the loop needs. The queue
has 20 places, 16 for the credited words and 4 for the lookups in flight in
cycles 1 to 4, which a wait sends back after their credits have been returned.

8.9 Media queue and credits
---------------------------

A media queue place is reserved when a request is looked up (cycle 1) and
freed when its command moves to the output register, so about five places are
in use at one command per cycle. The queue holds 8 (``MEDIA_DEPTH``). It must
also be deeper than the requests that can hold a place behind a store that
waits for the walker, three at most, or the walker cannot queue the command
that the store waits for. The other places take the walker's commands and
cover short gaps in the media credit. A slice holds at most 16 media credits
(``MEDIA_CREDITS``), the largest buffer count that a media controller may
return. A controller keeps the channel at one command per cycle only if each
credit comes back within 16 cycles of its command.

8.10 Latency
------------

A request that meets no stall is presented in cycle 0 and gives its command on
``media_valid`` in cycle 6 (section 3.1), one cycle inside the limit of 7
cycles (Bonaire-SRE interface, section 8.3). The slice bench measures 6
cycles. The spare cycle was kept for one more pipeline register, should the
SRAM read or the way select not close in one cycle after layout. Both close in
one cycle in the whole sign-off of the slice on budget version 2 (release 1.0, commit
``f3cbc12``), with +14.5 ps of setup at SS, so the cycle is still spare. The
paths through the SRAM rest on its typical-only view and are estimates.

8.11 Throughput
---------------

A lookup takes the SRAM port for one cycle, and a slice accepts one read per
cycle. A store that sets a new line bit also takes the port for its way write,
and such stores run at one every two cycles (50%). A store to a line whose
bit is already set writes no way and runs at one per cycle. Each lane accepts
one request per cycle, and a stream to one slice is limited by the slice. The
rates are measured outside commits, because during a commit the walker takes
one lookup cycle in four. Both benches measure 100% for reads and 50% for
stores.

8.12 Commit time
----------------

The walker reads at most 256 sets, and only those that took an entry in the
committing epoch. Under a stream with no idle lookup cycle the walker gets one
cycle in four, and the reads take at most 256 x 4 = 1,024 cycles. Each command
and each entry clear waits at most four cycles for its turn, and the walk ends
only when its last command has left the media queue. The bound that follows
is given in Bonaire-SRE interface, section 9.5. At the reset threshold of 32
an entry gives at most 32 commands, so a slice full of committed entries
(C = 2,048 at 8 ways, L at most 65,536) ends its walk within
4 x (256 + 65,536 + 2 x 2,048) + 48 = 279,600 cycles, about 200 us at 1.4 GHz.

Both benches check the bound under a saturated read stream, each with a
bound of its own derived from this one. In the whole sign-off runs of the
slice and the top on budget version 2 (release 1.0, commit ``f3cbc12``) the slice bench run
``commit`` took 1,740 cycles against 2,780. The top bench run ``commit`` took
305 cycles for 6 entries and 60 commands against 1,352, and 307 to 311 cycles
for two slices at a time against 1,376.

9 Hazards
=========

The hazards that verification must cover are listed in this table with the
section of Bonaire-SRE interface that gives their outcome.

==========================================================  ===============
Hazard                                                      Outcome
==========================================================  ===============
Read or store one to three cycles behind a store to the     9.1
same line, page or set, two first stores to one set
Both lanes to one slice, a lane head held for credit        9.2
``commit_req`` with requests in the skid buffers, and       4, 9.3
during a sequence
Read of a committing line, store to a committing page,      9.4
a wait with younger lookups behind it
Read after the last command of an entry, swap above the     9.5
threshold, commit under a saturated stream
``commit_req`` or ``cmt_early`` during a sequence,          4
marker during an early walk
Full set, and a set filled again during a commit            9.6
Media backpressure during a commit, a store waiting on      9.7
the walker while the media queue fills
Each reset alone in mid-traffic, and an access in the       10
first cycle after it
AXI4-Lite access during a core reset                        7.1, 10
Core reset asserted at a ``csr_clk`` edge of an AXI4-Lite   10
access, the slave's registers taking either side
Media credits in the first cycles after a core reset        5.1
Software commit against ``commit_req``, ``cmt_early``, a    9.8, 10
running or held sequence and each reset (release 1.2)
SRAM contents at power-up                                   10
Change of ``SHADOW_BASE`` with entries live                 5.3, 7.2
==========================================================  ===============

10 Protocol models
==================

The request, commit and media-command protocol and the slice pipeline are
model-checked in Murphi by ``make model``, outside continuous integration.
Each model runs with 4 threads and must end within five minutes. The two
models and their runs are listed in this table.

==========  ==================================================  ===========  ======  ==========
Model       Size                                                States       Time    Result
==========  ==================================================  ===========  ======  ==========
Messages    2 slices, 2 lanes with skid buffers of one entry,   4,190,850    98 s    no error
            2 requests, 2 commit requests, 1 set of 1 way
            with 2 home pages per slice, 2 request credits,
            1 media credit, media queue of 2
Pipeline    1 slice, 1 set of 2 ways, 2 lines, 2 home pages,    5,196,572    144 s   no error
            4 requests and 1 marker, request queue of 2,
            media queue of 4, 1 media credit, threshold 1
==========  ==================================================  ===========  ======  ==========

Both check ownership (one owner for each shadow slot), data (a read returns
the last store), order (each slice keeps the accepted order, and a commit
covers exactly the requests accepted before it) and deadlock, and that every
state can still reach the end. Both runs end inside the time limit, so nothing
was cut for time. The models found five failures of the plan, four in their
runs and the one behind the fourth rule while the pipeline model was written.
The failures became the rules below. Each rule is built into the slice RTL
and has a passing and a failing hand case in ``tests/cases``.

1. ``cmt_done`` is asserted only after the last command of the walk has left
   the media queue. Otherwise a core reset just after ``commit_done`` drops
   commands of a reported commit.
2. The walker queues a command only in a cycle in which no request leaves the
   way select. Otherwise a read steered to the shadow page can land behind its
   entry's SWAP and read the old frame.
3. A store that waits, and each request held behind it, reads its set again
   before it decides. Otherwise it decides on an SRAM word that the in-flight
   records no longer cover and takes a way in use.
4. A read takes the walker's entry as cleared once its last command is queued,
   and a store takes that way only after the clear is written. Otherwise the
   late clear removes a new entry on that way.
5. The media queue must be deeper than the requests that can hold a place
   behind a waiting store, three at most. Depth 8 is enough. The model has 4
   places, and with 3 it deadlocks.

Each rule was also checked by a run of the model without it, on a copy outside
the repository, and each such run failed. The models leave out the core reset,
``ENABLE`` at 0 and the configuration. The pipeline model has one marker and
no full set, so the full set and the early walks are checked in the message
model alone. The pipeline model also has the stage depth of the plan, with the
two older requests bypassed, where the built slice bypasses three. The three
records, the replay and the walker's set map are covered by the slice bench
alone. In the message model one way per set means that a marker taken during
an early walk gives the same states as one that waits, so the rule of section
5.3 is not checked there. Neither model has more sets, ways, lines or pages
than listed, the AXI4-Lite slave and the registers, the pass-through bus, scan,
or timing finer than a cycle.

From release 1.2 the message model takes the software commit request and a
core reset, and ``make eco-model`` runs both models of the patched tree with
the same flags and time limit. The pipeline model is unchanged, as the slice
is. To stay within five minutes, the changed message model has one host commit
request besides the software one, and its core reset comes once, after the
software request has been made and every request word has left the host. Its
run is listed in this table, from one run of ``make eco-model`` on the patches
of commit ``9765b6c``.

==========  ==================================================  ===========  ======  ==========
Model       Size                                                States       Time    Result
==========  ==================================================  ===========  ======  ==========
Messages    as in release 1.1, with 1 commit request, 1         5,981,756    129 s   no error
            software commit request and 1 core reset
Pipeline    as in release 1.1                                   5,196,572    144 s   no error
==========  ==================================================  ===========  ======  ==========

The changed message model adds four invariants. ``commit_done`` is given only
for a sequence with a ``commit_req`` among its starters, ``EARLY_COUNT`` takes
only a sequence that ``cmt_early`` alone started, a software request is held
only until a sequence starts, and every software request gets a sequence. A
copy whose sequencer answers a software-only sequence with ``commit_done``
fails the first within seconds (``tests/test_eco_murphi.py``). In hand runs
outside the repository, a copy that keeps the held software request through
the core reset failed the third, a copy that counts a software sequence as
early failed the second, and a copy that forgets a held software request at
the end of a sequence was stopped as stuck. The model builds in, and so does
not check, that a write not answered at the reset is made again after it. It
leaves out the CSR reset, the order at the ports, which the reference model's
trace check covers, and two host commit requests held together with a
software one.

11 Sign-off names
=================

The levels are ``bonaire_slice`` and ``bonaire_top``, configured in
``signoff/bonaire_slice.toml`` and ``signoff/bonaire_top.toml``, with the
clocks ``clk`` and ``csr_clk`` and the modes ``func`` and ``shift``. The
figures that the benches print are listed in this table. They are measured
outside commits, and ``latency_max`` is printed by the slice bench alone. The
measured figures are those of the whole sign-off runs of the slice and the top
on budget version 2 (release 1.0, commit ``f3cbc12``).

=====================  ============  ======================================  ==========
Figure                 Limit         Meaning                                 Measured
=====================  ============  ======================================  ==========
``read_rate_pct``      at least 100  cycles in which one slice accepts a     100
                                     read in a sustained read stream, in
                                     percent
``store_rate_pct``     at least 50   the same for stores that each set a     50
                                     new line bit
``latency_max``        at most 7     most cycles from the slice port to the  6
                                     media port for a request with no stall
=====================  ============  ======================================  ==========

12 Engineering change 1
=======================

Release 1.2 adds the software commit of Bonaire-SRE interface, sections 4 and
9.8, as a functional ECO of the routed top, first that of release 1.1 (commit
``028c1dc``). The slice is not changed, and neither are the port lists of the
two levels nor budget version 2. The ECO's changes to the RTL, the reference
model, the message model and the benches are patches in ``eco/`` that ``make
eco-tree`` applies to a copy in ``build/eco/tree``, so ``make`` rebuilds the
routed top from the RTL, constraints and scripts without them. The top's own
RTL and flow constraints were changed after release 1.3 for the reset rule of
section 2, and the ECO is applied again to the top rebuilt from them.

The changed logic lies in the CSR register file, the commit sequencer and the
status read path at the north end of the spine (``spine_csr_file``,
``spine_commit_sequencer`` and ``spine_north``). The ECO is a script on the
routed top database that adds and changes only the cells this logic needs. Its
netlist change gives a new function only to nets of the routed top whose
registers all change, so logic that feeds a register that keeps its next
state keeps its cells and its depth. The routed top is filled, so the script removes the filler cells
in the ECO area, places and legalizes the new cells there without moving
existing logic cells, and fills again. Fillers are counted apart from the cells
added and removed. New flops take their clock from an existing leaf of the
``clk`` register tree next to them and are scan flops stitched into one of the
top's ``clk`` chains. Routing is incremental.

The ECO has its own sign-off configuration, ``signoff/bonaire_top_eco.toml``,
with the locked limits of the top, a ``[frozen]`` table against the routed top
that keeps at least its ports, pins, pin order and outline, and
its own targets for the cells added, removed and moved and the nets rerouted.
Equivalence compares the ECO netlist with the patched RTL, and flat timing,
the budget check and the project's own scripts run on the changed top.

13 Clock gating
===============

Release 1.3 gates the slice clock to cut its power. The top level, its ports
and budget version 2 are not changed.

13.1 Power of release 1.2
-------------------------

The slice of release 1.2 clocks every one of its 10,228 flops and 8 SRAMs
in every cycle, and every register that holds its value does so through a
multiplexer in front of its flop. The power check of its whole sign-off run
(TT, workload activity of the bench run ``workload``) gives 66.98 mW, divided
by cell type as shown in this table.

==========================================  ======  =========
Part                                        Cells   Power
==========================================  ======  =========
SRAMs, whose view charges every clock edge  8       31.60 mW
Flops, almost all internal power            10,228  18.95 mW
Clock tree buffers                          452     8.44 mW
Other logic                                 33,705  7.52 mW
Hold buffers                                5,238   0.46 mW
==========================================  ======  =========

Registers and their tree take 27.4 mW, and the SRAMs 31.6 mW, whether the
slice is busy or not. The project's power script
(``scripts/power_report.py``) gives the same division for the workload and
for the idle cycles of the same bench run, from one simulation of the routed
netlist. Idle cycles are those in which the bench itself counts the slice as
idle for its SRAM enable check of section 3.5: no request or marker in the
queue or pipeline, no walk, no command in the media queue and the clear
finished, for at least 12 cycles. Its figures for release 1.2 and 1.3 are
given in the run record of the clock gating.

13.2 Gated groups
-----------------

Each group below has one clock gate (``clock_gate``, mapped to the kit's
integrated clock-gating cell at synthesis) whose enable is the group's
existing load enable, so the multiplexer that held the value goes away. The
test enable of every gate is ``scan_en``, which opens all gates in shift. The
groups are listed in this table, with their flops as synthesized.

=====================  ========  =====  ===========================================
Group                  Gates     Flops  Enable
=====================  ========  =====  ===========================================
SRAM clock             8         --     reset, chip enable, or chip enable of
                                        the cycle before (``!rst_n || sram_ce
                                        || sram_ce_last``)
SRAM inputs            8         1,088  access chosen (``write_now || issue_init
                                        || issue_read``)
Read word              8         1,336  read sampled in the cycle before
                                        (``read2``)
Held word              8         1,024  ``read3``
Walker entry           8         1,792  entry taken or held
                                        (``hold_take``, ``hold_state`` not idle)
Request queue places   20        1,420  word written to that place
                                        (``port_valid``, ``write_ptr``)
Media queue places     8         640    command pushed to that place
                                        (``push``, ``write_ptr``)
Total                  68        7,300
=====================  ========  =====  ===========================================

The SRAM clock passes the edge that samples an access and the next one, so
that the macro's pins are last sampled with the chip enable at 0. That edge
costs an SRAM clock edge at the end of each run of accesses, and keeps the
macro's view of its pins correct for any check that samples them at its own
clock, such as the SRAM enable check of both benches. The gate is open
during the reset, so a core reset that ends an access still gives the macro
edges with the chip enable at 0, and ``sram_ce_last`` is reset.

The expected saving of a group is its flops' clock power, about 1.85 uW a
flop at workload activity in release 1.2, times the share of cycles in which
its enable is 0, less the gates' own power. For the SRAMs it is 3.95 mW a
macro times the share of cycles without an access or trailing edge. The run
record gives each group's enable share at workload and idle from the power
script's simulation, and the measured saving.

13.3 Ungated registers
----------------------

These registers keep the free-running clock.

* The port registers: the request port word and valid, the credit
  registers, ``media_valid`` and ``media_cmd``, the status outputs and the
  576 pass-through registers. Their arrival is fixed by budget version 2 and
  must stay within 15 ps of the slice's mean (section 8.4), and a gate at
  their leaf would move them by the gate's delay less the buffer's.
* Registers without a load enable, which load in every cycle: the stage-2
  registers of the way units, the 35 registered lookup bits of each way, the
  in-flight records and the way-select registers.
* Control registers with a reset (states, pointers, counters, credits),
  whose enables are on most of the time or which are a few bits each.
* The walker's set maps (512 flops). Each bit has its own enable from a set
  decoder, and one gate over a whole map would be open on every new entry.

In all, 2,936 flops stay ungated.

13.4 Gates in the clock tree
----------------------------

Registers of both levels must reach at most 650 ps after ``clk`` at SS. In
release 1.2 they reach 596.7 to 623.8 ps, with the slice clock pins at 345.4
to 349.3 ps, so 26 ps are left. A gate in series with the existing tree
would take that and more, so no gate adds a level. Each register gate is
placed among its registers before the tree is built, and the tree builder
copies it so that each copy drives one leaf cluster of its registers in
place of a leaf buffer. Clusters of one group's registers are smaller than
mixed ones, and a tree of regular-threshold buffers alone then came out one
level deeper, about 40 ps later than release 1.2's. The slice tree therefore
takes low- and regular-threshold buffers, whose mean register arrival at the
tree stage came within 17 ps of release 1.2's, earlier. An SRAM's gate takes
the place of the SRAM's own
leaf buffer of release 1.2, fed from the net that feeds the leaf buffer of
the register nearest the SRAM's clock pin. A gated register is then clocked
at the depth of the ungated ones, later only by the gate's delay less a
leaf buffer's, which the tree builder balances. The gates' enables are
timed at the gate's clock pin, one leaf delay before the registers, with the
gate's setup, at SS with 5% OCV.

13.5 Checks
-----------

* Gating checks: the setup and hold of every gate's enable at SS and FF, in
  both modes, are part of the sign-off slack check.
* Hold between gated and ungated registers is repaired and checked at FF
  like any other hold path.
* Scan: ``scan_en`` opens every gate in shift, so each scan flop shifts. The
  scan shift simulation runs every chain of the routed slice with the gates
  in it.
* Reset: every gate enable is known from the third cycle of the reset on.
  The registers behind the enables (``read2``, ``read3``, ``sram_ce``,
  ``sram_ce_last``, ``hold_state``, ``lookup_valid`` behind ``hold_take``,
  ``port_valid``, the media queue's input valid behind ``push``, the write
  pointers, and the request pipeline's and way select's choice registers
  behind ``issue_read``, ``issue_init`` and ``write_now``) are reset. The
  four-state reset check of the slice and the top binds a checker into every
  clock gate that fails on an unknown enable, test enable or gated clock.
* SRAM read: the SRAM's clock passes its gate in place of its leaf buffer,
  so the read path of cycle 3 keeps the clock arrival of release 1.2 within
  the difference of the two cells' delays.
* SRAM clock: the slice and top benches count the rising edges at the clock
  pin of every SRAM model in every run. Outside reset an SRAM must take one
  edge in a cycle whose edge, or the edge before it, samples the chip enable
  at 1, and no edge in any other cycle. Once the reset has reached every way
  unit, each SRAM must take every edge. The slice bench takes this to be the
  case from the third edge with ``rst_n`` low at the slice, and the top bench
  from the tenth with ``rst_n`` low at the top's port, which the way units of
  row 3 see five edges later. The first 16 cycles after a reset ends are not
  judged.

13.6 Idle stretch
-----------------

The run ``workload`` of the slice bench and of the top bench ends with an
idle stretch of 1,200 cycles. It starts once the bench has drained the
slice or the top and counts it as idle (section 13.1), for at least 12
cycles at the slice and 32 at the top. The bench signal ``idle_stretch`` at
the top of each bench is 1 from the falling edge of ``clk`` before the first
rising edge of the stretch to the falling edge after the last, so that a
power run can take its activity from that window. The inputs of the slice
in the stretch are given in this table.

======================================================  =========================================
Input                                                   In the idle stretch
======================================================  =========================================
``clk``                                                 running at its period
``rst_n``                                               1
``sreq_valid``                                          0, so no request or marker is sent
``sreq_data``                                           held at its last value
``cfg_enable``, ``cfg_threshold``, ``cfg_shadow_base``  held at the values of the workload
``media_credit``                                        0, since every credit was returned before
                                                        the stretch
``pt_in``                                               held at its last value
``scan_en``, ``scan_in``                                0
======================================================  =========================================

The inputs of the top in the stretch are given in this table.

=========================================================  =========================================
Input                                                      In the idle stretch
=========================================================  =========================================
``clk``, ``csr_clk``                                       running at their periods
``rst_n``, ``csr_rst_n``                                   1
``req0_valid``, ``req1_valid``                             0, so no request is sent
``req0_data``, ``req1_data``                               held at their last values
``commit_req``                                             0
``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``  0, so no register is read or written
Other ``s_axil_*`` inputs                                  held at their last values
``media0_credit`` to ``media7_credit``                     0, since every credit was returned before
                                                           the stretch
``pt_west_in``, ``pt_east_in``                             held at their last values
``scan_en``, ``scan_in``                                   0
=========================================================  =========================================

In every cycle of the stretch the bench checks that it sends nothing and
that its inputs keep these values. At the slice, ``sreq_credit``,
``cmt_done``, ``cmt_early``, ``media_valid`` and the three ``stat_*``
outputs must stay 0, and ``pt_out`` must follow ``pt_in``. At the top,
``commit_done``, every ``media*_valid``, ``s_axil_bvalid`` and
``s_axil_rvalid`` must stay 0, both request readies must stay 1, and the
pass-through outputs must follow their inputs. No SRAM may take a clock
edge in the stretch. The top bench also reads ``STATUS`` and every counter
register before and after the stretch, and each must read the same.
14 Spare cells
==============

Release 1.4 places spare cells in the base layers of both levels, so that a
later functional or timing change can be made in metal alone, with the same
cells in the same places, fill included. The ports, pins, outline, register
map and budget version 2 are not changed, and engineering change 1 uses no
spare.

14.1 Mix
--------

Every cluster holds the same 52 cells of the regular-threshold library and
the tie cells of their inputs. The mix is given in this table. The flow
reads it from ``flow/spares.tsv``.

=================  =====  ===================================================
Cell               Count  Use
=================  =====  ===================================================
``SDFHx1``         4      a register, the scan twin of the logic's flops
``NAND2x1``        4      any function from one cell type, inverting
``NOR2x1``         4      any function from one cell type, inverting
``AND2x2``         2      enable and select terms
``OR2x2``          2      enable and select terms
``AND3x1``         2      decode terms
``OR3x1``          2      decode terms
``AND4x1``         1      wide decode and count terms
``OR4x1``          1      wide decode and count terms
``AOI21x1``        2      and-or terms of state logic
``OAI21x1``        2      and-or terms of state logic
``AO21x1``         2      a gated term on an existing net
``OA21x2``         1      a gated term on an existing net
``AO22x1``         2      two-way select
``OA22x2``         1      two-way select
``AO32x1``         1      the most common complex gate of the slice
``XOR2x2``         1      compare and count bits
``XNOR2x2``        1      compare and count bits
``INVx1``          4      two inverter pairs, for polarity or a short delay
``INVx3``          2      a stronger inverter pair
``BUFx2``          2      repair buffer
``BUFx4``          2      repair buffer for a longer wire
``BUFx6f``         1      repair buffer for a heavy load
``HB1xp67``        2      hold delay, the hold repair's own cell
``HB2xp67``        1      hold delay, longer
``HB4xp67``        1      hold delay, longest
``TIEHIx1``        2      a constant 1, such as an ``OAI21`` used as a ``NOR2``
=================  =====  ===================================================

A cluster takes 5.847 um2 of cells and 0.350 um2 of eight ``TIELOx1`` for
its inputs, 6.196 um2 in all.

14.2 Density
------------

The mix and the density follow from a change the size of engineering change
1 in its first form, which added 35 cells at the north end of the spine: 32
gates copied from synthesis, one inverter and three flops (Bonaire-SRE
engineering change 1, section 3). A metal-only change must build the same
logic from the spares' cell types. The logic of the two levels, counted on
the routed netlists of run s1 without its spares (buffers, inverters, hold
buffers, flops and clock gates left out), is divided as this table shows.

=====================================  ===============  ===============  =========
Logic cells                            Slice            Top              Spares
=====================================  ===============  ===============  =========
Two-input gates (NAND, NOR, AND, OR,   2,529 (17%)      2,052 (38%)      14 (45%)
XOR, XNOR)
AND and OR of three to five inputs     1,521 (10%)      942 (17%)        6 (19%)
AOI and OAI                            1,420 (9%)       929 (17%)        4 (13%)
AO and OA                              9,058 (60%)      1,487 (28%)      7 (23%)
Adders                                 480 (3%)         0                0
All                                    15,008           5,410            31
=====================================  ===============  ===============  =========

The slice's AO and OA cells are mostly the wide select gates of synthesis
(``AO32``, ``OA332``, ``AO332``), each of which a change builds from three or
four smaller gates, and an AOI or OAI gate other than the 21 forms takes two.
Counting three spares for each AO, OA or adder cell and one for each other
gate, a gate of the slice's mix takes 2.25 spares and one of the top's 1.56.
The 33 gates of a change the size of engineering change 1 therefore take
about 74 spare gates in the slice and 52 in the top, and its three flops take
three of the four spare flops of one cluster. One cluster holds 31 logic
gates, 6 inverters, 5 buffers and 4 delay cells. Such a change is made from
the three nearest clusters in the slice and the two nearest in the top. The
cell types were set from the counts above and not from a synthesis of sample
changes onto the spare types alone, so a change rich in one type (wide
``OA332`` selects, say) takes more clusters than this count gives.

A change to the way unit must be made in all eight of its copies. The eight
slice clusters serve the eight way units and the pipeline together, so such a
change is limited to about 31 / 2.25 = 14 gates and 4 flops in each way unit
if every cluster gives all its logic to it. A larger one is a base-layer
change.

A metal-only timing repair can add no cell of its own. Setup is mended by a
spare buffer on a long wire or heavy load, or by moving a load to a spare
gate, and hold by a spare delay cell or inverter pair in the early path.
Each cluster has three inverter pairs, five buffers of three strengths and
four delay cells of three lengths, so one cluster mends a few single paths
within its reach. A spare is of the regular threshold, slower than a
low-threshold cell it would take a load from. A shortfall over a whole bus
or corner, such as the hold of the pass-through hops, is a base-layer
change.

The spares of both levels are counted in this table, for the layouts of run
s3. The slice's cells are counted once per slice.

======================  ========  ======  ======  ==========  ==================
Level                   Clusters  Spares  Ties    Area (um2)  Share of the
                                                              standard-cell area
======================  ========  ======  ======  ==========  ==================
``bonaire_slice``       8         416     64      49.6        0.7%
``bonaire_top``         17        884     136     105.3       2.3%
Die, 8 slices and top   81        4,212   648     501.9
======================  ========  ======  ======  ==========  ==================

14.3 Placement
--------------

Spares are placed by query, after the first global placement, among the
registers that they would serve. The flow groups the places of every register
of the level, scan flops and reset synchronizers alike, into clusters
(k-means, seeded by the farthest register each time), and places each
cluster at the register nearest the mean of its group, which always lies in
the standard-cell area and never on a macro. Starting from eight, it adds
clusters until no register is more than 40 um in a straight line from its
nearest cluster (``SPARE_REACH``). Detailed placement then legalizes the
spares with the rest of the logic, and no cell of a slice cluster ends more
than 5.2 um from its cluster's mean in run s3.

In the slice, the eight clusters stand in the standard-cell area: two in the
east strip, two in the channel between the SRAM rows and four in the way-unit
columns. In the top, 26 clusters stand in the spine beside the four row
stations and the north end, and in the north strip beside the two
pass-through stations. The farthest register from its nearest cluster and
from its second nearest are given in this table for the delivered layouts
(run w5, ``runs/budget_window_1.4.rst``).

==================  ===========  =============  ================
Level               Clusters     Nearest (um)   Second (um)
==================  ===========  =============  ================
``bonaire_slice``   8            39.6           77.0
``bonaire_top``     26           31.7           52.7
==================  ===========  =============  ================

Routed wire runs along x and y, so 40 um in a straight line is at most 57 um
of wire, and a spare used at a register's far side adds up to 113 um there
and back. By the wire figures of section 8.6 that costs about 50 ps behind a
spare ``BUFx4`` and about 150 ps behind an ``x1`` gate, against the 390 ps
that a 714 ps path spends on the 190 um pass-through hop. The second cluster,
which a change of the size of engineering change 1 needs, is at most 77 um
away in the slice and 53 um in the top, up to 109 um and 75 um of wire one
way. Its gates therefore serve the change's logic that has slack, and the
nearest cluster serves its critical part.

Only registers are queried. The port buffers in the top's 8 um edge strips
and the hold buffers in the channels between the slice rows are 150 um or
more from the nearest spare, so a metal-only repair of a media or
pass-through port is not planned. Such a repair is a base-layer change.

14.4 Connections
----------------

Every spare input, the flops' data, scan input and scan enable included, is
tied low by a ``TIELOx1`` of its own cluster, and no tie drives more than 16
inputs, eight ties to a cluster's 113 inputs. No input is joined to a supply
rail directly. The tie cell's output keeps the gate oxide of the spares'
inputs away from the rail, and a change frees one input by cutting its short
wire to the tie. A change that needs a 1 takes a spare ``TIEHIx1``. Spare
outputs are left open. Constant inputs give the spares no timing path and
keep their outputs at a fixed level, so the spares draw only leakage.

The spare flops are ``SDFHx1`` scan flops on the ungated ``clk`` net, so the
clock tree builder takes them as sinks and balances them with the logic's
registers. A change that uses one therefore finds a clock at the tree's
insertion and skew already. This costs 32 sinks in the slice, 0.3% of its
10,236 registers, and 68 in the top, 1.5% of its 4,402. No spare flop is on
``csr_clk``, so a change to the AXI4-Lite registers takes a ``clk`` spare
onto a leaf of the ``csr_clk`` tree, with the timing of that leaf checked at
SS and FF in both modes. A spare flop used in a gated group of the slice is
clocked by the group's gate copy or holds its value through a spare
``AO22``. Their data inputs are tied, so they launch and capture nothing, and
the hold repair finds no path through them.

The spare flops are on no scan chain. A change that uses one also stitches
it: it cuts the scan input and scan enable from their tie, joins the scan
enable to the nearest leaf of the ``scan_en`` tree, and places the flop in
the shortest chain of its clock between two neighbours, taking the net that
fed the next flop's scan input as its own and driving that pin from its
output. The flop adds one inversion to that chain, which the scan shift
simulation follows, and two new shift paths, which are timed at FF in shift
mode. The spare check then needs the list of used spares, which it does not
take in release 1.4.

14.5 Flow
---------

The spares are created at the end of the placement repair, once the scan
chains are stitched, so scan stitching never sees them. Every spare but the
flops, every tie and every tie net is marked dont touch, so the setup, hold
and design repairs neither size nor buffer them. The flops are left free, as
a dont-touch flop stops the tree builder. Once the tree stage starts, every
spare is fixed in place, so the tree builder's, the repair's and the ECO's
legalization place around them. Fill is inserted into empty sites only, and
keeps the spares. The project's spare check (``scripts/check_spares.py``)
reads the final layout of each level and finds the mix of each cluster, every
input on a tie net of at most 16 loads, the flop clocks on the tree of
``clk``, every output open, no spare on a scan chain, every spare where and
as it was placed, and every register within the reach of a spare.

A later change is metal-only when its sign-off configuration freezes
``base_layers`` against the final layout of release 1.4, which the sign-off
command compares cell by cell, fill and taps included.

14.6 Cost
---------

The spares add 49.6 um2 to the slice's standard cells, 0.18% of its core.
The utilization check gives the placed slice with them in the release's run
record. They add 480 cells to each slice and 1,020 to the top, 4,860 to the
die, which are counted apart from the logic's cells. Their power is that of
the spare flops' clock pins and their share of the tree, about 2.7 uW a flop
by the figures of section 13.1 (18.95 mW for 10,228 flops and 8.44 mW of
tree), 0.09 mW in the slice and 0.18 mW in the top, and their leakage. The
static drop moves by that share of the current, under 0.2% of either
level's figure.
