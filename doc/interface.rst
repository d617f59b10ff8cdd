.. ===========================================================================
.. interface.rst : Bonaire-SRE ports, formats, registers and ordering
.. ===========================================================================

=============================
Bonaire-SRE interface
=============================

1 Design
========

Bonaire-SRE redirects the stores of a persistence epoch to shadow pages. The
first store to a 4 KB page in an epoch takes a shadow slot for that page and
sets the bit of the stored 64-byte line. Reads of set lines are steered to the
shadow page, and all other reads go to the home page. A commit ends the epoch
and folds every shadow page back into the media.

The top level ``bonaire_top`` holds eight slices (``bonaire_slice``), one per
DDR5 subchannel, and the spine. Every port is sampled and driven on the rising
edge of its clock. All times in this document are in cycles of ``clk`` unless
stated otherwise.

2 Top-level ports
=================

The ports of ``bonaire_top`` are listed in this table. Every input is
registered before it is used and every output comes from a register, so no
combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 714 ps
   * - ``csr_clk``
     - in
     - 1
     -
     - CSR clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - CSR reset, active low, asserted asynchronously
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - Request valid, one per lane
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - Request ready, registered
   * - ``req0_data``, ``req1_data``
     - in
     - 80
     - ``clk``
     - Request word (section 3)
   * - ``commit_req``
     - in
     - 1
     - ``clk``
     - Commit request, one cycle per request
   * - ``commit_done``
     - out
     - 1
     - ``clk``
     - Commit done, one cycle per completed commit
   * - ``media0_valid`` to ``media7_valid``
     - out
     - 1
     - ``clk``
     - Media command valid of slice N
   * - ``media0_cmd`` to ``media7_cmd``
     - out
     - 80
     - ``clk``
     - Media command word (section 5)
   * - ``media0_credit`` to ``media7_credit``
     - in
     - 1
     - ``clk``
     - One returned media credit per cycle asserted
   * - ``pt_west_in``, ``pt_east_in``
     - in
     - 576
     - ``clk``
     - Pass-through bus into the north end of each column
   * - ``pt_west_out``, ``pt_east_out``
     - out
     - 576
     - ``clk``
     - Pass-through bus out of the south end of each column
   * - ``s_axil_*``
     - in/out
     -
     - ``csr_clk``
     - AXI4-Lite slave (section 7)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in/out
     - 20
     - ``clk``
     - Scan chains 0 to 19 (section 11)

3 Request channels
==================

3.1 Handshake
-------------

Each lane is a valid/ready channel. A request is transferred in a cycle in
which ``reqN_valid`` and ``reqN_ready`` are both 1. The spine takes a word
only at a transfer, so a source is free to drop ``reqN_valid`` or change
``reqN_data`` before it. ``reqN_ready`` is registered and may fall in the
cycle after a transfer. Each lane has a two-entry skid buffer, so a lane can
accept one request every cycle while its slice has credits. ``reqN_ready`` is
0 while ``rst_n`` is asserted and stays 0 after the reset until every slice
has cleared its SRAMs and returned its first credit (section 10).

3.2 Request word
----------------

The fields of the request word are listed in this table. The address is a
46-bit device physical address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:48
     - ``tag``
     - Host transaction tag, returned unchanged in the media command
   * - 47
     - ``marker``
     - 0 on the top ports (the spine forces it to 0). 1 marks a commit marker
       in a slice's request stream
   * - 46
     - ``store``
     - 1 for a store, 0 for a read
   * - 45:0
     - ``address``
     - Byte address. Bits 5:0 are ignored

The address is split as this table gives. A slice number is the low three bits
of the page number, and a slice sees only its own pages.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - 11:6
     - line within the 4 KB page (64 lines of 64 bytes)
   * - 14:12
     - slice
   * - 45:15
     - local page number (31 bits), the page address of the slice's media
   * - 22:15
     - set (256 sets)
   * - 45:23
     - home-page tag (23 bits)

4 Commit
========

``commit_req`` is sampled every cycle. Each cycle in which it is 1 is one
commit request, except that a ``commit_req`` while ``rst_n`` is asserted, or
in cycle 0 or 1 after its release (section 10), is ignored. A request that
arrives while a commit sequence runs is held, and any number of requests held
together start one sequence when the current one ends (section 9.3).
``commit_done`` is 1 for exactly one cycle when a sequence ends that began
after the held request was accepted. A request accepted in the same cycle as
a request word belongs after that request word, so its commit covers it.

With no entry to walk in any slice and no request or command queued,
``commit_done`` comes 20 cycles after ``commit_req`` (``commit_req`` in cycle
t, ``commit_done`` in cycle t + 20). This is the least time from a
``commit_req`` to the ``commit_done`` that answers it.

A sequence sends a commit marker to each slice, behind every request accepted
before the sequence began. Each slice commits every entry written before its
marker left its queue and reports ``cmt_done`` when its walk has ended. The
sequence ends when all eight slices have reported ``cmt_done``.

A slice whose store finds its set full while no walk runs in that slice starts
an early walk and raises ``cmt_early``. The spine then starts a sequence as if
``commit_req`` had arrived, but without a ``commit_done`` at its end, and
counts it in ``EARLY_COUNT``. ``cmt_early`` during a sequence is held like a
commit request. A marker is never dropped. A slice that is running an early
walk when its marker leaves the queue finishes the early walk first, then
changes its epoch again and walks the entries written since. Requests behind
the marker wait until it has changed the epoch, so they belong to the new
epoch.

From release 1.2, software can request a commit through the ``COMMIT``
register (section 7.2). A write to ``COMMIT`` with byte 0 enabled and
``START`` set is a software commit request. It acts as ``commit_req`` = 1 in
the cycle in which the register file makes the write access, except that the
sequence it starts asserts no ``commit_done`` unless a ``commit_req`` was also
among the requests that started it. A software request that arrives while a
sequence runs is held and shown in ``STATUS`` bit 4. Host, early and software
requests held together start one sequence when the current one ends.
``COMMIT_COUNT`` counts the end of every sequence. ``EARLY_COUNT`` counts only
a sequence whose starters are ``cmt_early`` alone, so a sequence started by a
software request and a ``cmt_early`` together is not an early sequence. A
write with ``START`` clear or with byte 0 disabled has no effect, and every
write to ``COMMIT`` is answered OKAY. The order of a software request against
the request words is given at the ports (section 9.8).

5 Media channels
================

5.1 Handshake and credits
-------------------------

Each slice drives one media channel. ``mediaN_valid`` is 1 for one cycle per
command, and a command is sent only while the slice holds a credit. Each cycle
in which ``mediaN_credit`` is 1 returns one credit. A slice holds at most 16
credits. Every credit counter is 0 after a core reset. The media controller,
which shares ``rst_n``, returns its buffer count (at most 16) as credit pulses
after the reset, never earlier than cycle 16 after the release of ``rst_n``,
counted as section 10 gives, because a slice leaves reset up to eight cycles
after the port. At the slice port the first credit may come in the cycle after
the slice's own ``rst_n`` is sampled high.

5.2 Command word
----------------

The fields of the media command word are listed in this table. Page numbers are
local page numbers of the slice's media.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - READ (1) and WRITE (2)
     - COPY (3)
     - SWAP (4)
   * - 79:76
     - kind
     - 1 or 2
     - 3
     - 4
   * - 75:70
     - line
     - line accessed
     - line copied
     - 0
   * - 69:39
     - page
     - page accessed
     - source page
     - home page
   * - 38:32
     - zero
     - 0
     - 0
     - 0
   * - 31:0
     - second
     - request tag
     - bit 31 is 0, bits 30:0 the destination page
     - bit 31 is 0, bits 30:0 the shadow page

A COPY moves one line from the source page to the destination page. A SWAP
exchanges the two pages in the media controller's persistent page map, so that
later accesses to the home page number reach the frame that held the shadow
page. The media controller executes the commands of one channel in order.

5.3 Steering
------------

Each request gives exactly one READ or WRITE command on its slice's channel,
in the order in which the slice received the requests. The page of that command
follows from the slice's entries, each of which maps one home page to one
shadow page for one epoch (section 8.2).

.. list-table::
   :header-rows: 1

   * - Request
     - Entry for the page
     - Command
     - Entry afterwards
   * - read
     - valid, line bit set
     - READ of the shadow page
     - unchanged
   * - read
     - none, or line bit clear
     - READ of the home page
     - unchanged
   * - store, ``ENABLE`` = 1
     - current epoch
     - WRITE of the shadow page
     - line bit set
   * - store, ``ENABLE`` = 1
     - none, a way free
     - WRITE of the shadow page
     - new entry in the lowest free way, only this line set
   * - store
     - committing epoch
     - waits until the walker has cleared the entry, then as with none
     -
   * - store, ``ENABLE`` = 1
     - none, set full
     - waits (section 9.6)
     -
   * - store, ``ENABLE`` = 0
     - current epoch, line bit set
     - WRITE of the shadow page
     - unchanged
   * - store, ``ENABLE`` = 0
     - none, or current epoch with the line bit clear
     - WRITE of the home page
     - unchanged

The shadow page of a new entry in way W of set S is ``SHADOW_BASE + 256*W +
S`` (31 bits, modulo 2^31). It is stored in the entry, so a later change of
``SHADOW_BASE`` affects only new entries. Section 7.2 gives when software may
change it.

6 Pass-through bus
==================

Each column carries a 576-bit bus from ``pt_west_in`` (``pt_east_in``) to
``pt_west_out`` (``pt_east_out``). It passes one register in the top's north
station and exactly one register in each of the four slices of the column, so
a word appears at the output five cycles after it is presented at the input.
The bus is not reset. In functional mode no other port affects it.

7 AXI4-Lite slave and registers
===============================

7.1 Ports
---------

The slave runs on ``csr_clk`` and has the AXI4-Lite channels without
``AxPROT``, with a 12-bit address and 32-bit data. Its ports are listed in this
table.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
   * - Write data
     - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``,
       ``s_axil_wstrb[3:0]``
   * - Write response
     - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
   * - Read address
     - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
   * - Read data
     - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``,
       ``s_axil_rresp[1:0]``

The slave takes one access at a time. Address bits 1:0 are ignored. Every
response is OKAY. A read of an unmapped address returns 0, and a write to one
has no effect. The write strobes act as section 7.2 gives. The ready outputs
are 0 while ``csr_rst_n`` is asserted, and while the slave sees the core reset
through its synchronizer, from two or three ``csr_clk`` cycles after ``rst_n``
asserts (section 10).

7.2 Register map
----------------

The registers are listed in this table. All are core-domain registers reset by
``rst_n`` alone. Bits that the table does not list read 0, and writes to them
have no effect. Byte strobes apply to ``CTRL``, ``SWAP_THRESHOLD`` and
``SHADOW_BASE``, whose bytes with a strobe of 0 keep their value. The counters
wrap at 2^32. A write of any value to a counter clears it whatever its
strobes, and an event in the cycle of that write is counted after the clear,
so the counter then reads 1. ``COMMIT`` and ``STATUS`` bit 4 are present from
release 1.2. In earlier releases 0x018 is unmapped and ``STATUS`` bit 4 reads
0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0: ``ENABLE``. Stores take entries only while it is 1
   * - 0x004
     - ``SWAP_THRESHOLD``
     - RW
     - 32
     - 6:0: a committed entry with more set lines than this is swapped
   * - 0x008
     - ``SHADOW_BASE``
     - RW
     - 0
     - 30:0: local page number of the first shadow slot
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0: sequence running, 1: host commit held, 2: early commit held, 3: all
       slices ready, set once every slice has cleared its SRAMs and returned
       its first credit after the core reset, as for the request readies
       (section 3.1), 4: software commit held
   * - 0x010
     - ``COMMIT_COUNT``
     - RO, write clears
     - 0
     - sequences ended
   * - 0x014
     - ``EARLY_COUNT``
     - RO, write clears
     - 0
     - sequences started by ``cmt_early`` alone
   * - 0x018
     - ``COMMIT``
     - WO
     - 0
     - 0: ``START``. A write with byte 0 enabled and ``START`` set requests a
       commit sequence (section 4). Reads return 0
   * - 0x100 + 4N
     - ``SHADOW_READS[N]``
     - RO, write clears
     - 0
     - reads of slice N steered to a shadow page
   * - 0x140 + 4N
     - ``ALLOCATIONS[N]``
     - RO, write clears
     - 0
     - entries taken in slice N
   * - 0x180 + 4N
     - ``FULL_STALLS[N]``
     - RO, write clears
     - 0
     - stores of slice N that found their set full while ``ENABLE`` was 1,
       each counted once, at its first lookup that found the set full

A configuration write applies to every request word accepted from the first
``clk`` cycle in which its ``s_axil_bvalid`` is 1, and to every commit
requested from that cycle on. A word accepted earlier may see either value.

Software changes ``SHADOW_BASE`` only while no entry is live, that is, while
``ENABLE`` is 0 and after the end of a commit requested no earlier than the
first cycle of ``s_axil_bvalid`` of the write that cleared ``ENABLE``. A change
while an entry of the old base is live can give a new entry the shadow page of
that entry.

8 Slice
=======

8.1 Ports
---------

The ports of ``bonaire_slice`` are listed in this table. All are on ``clk``.
The spine-facing edge is east in the netlist.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - spine
     - Clock, and reset (synchronous, active low)
   * - ``sreq_valid``, ``sreq_data``
     - in
     - 1, 80
     - spine
     - Request stream with commit markers, one word per cycle at most
   * - ``sreq_credit``
     - out
     - 1
     - spine
     - One request credit returned per cycle asserted
   * - ``cmt_done``, ``cmt_early``
     - out
     - 1
     - spine
     - Walk for a marker ended; early walk started
   * - ``cfg_enable``, ``cfg_threshold``, ``cfg_shadow_base``
     - in
     - 1, 7, 31
     - spine
     - ``CTRL.ENABLE``, ``SWAP_THRESHOLD``, ``SHADOW_BASE``
   * - ``stat_shadow_read``, ``stat_alloc``, ``stat_full``
     - out
     - 1
     - spine
     - One-cycle events counted by the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - spine
     - Scan, stitched in the layout
   * - ``media_valid``, ``media_cmd``, ``media_credit``
     - out, out, in
     - 1, 80, 1
     - outer
     - Media channel
   * - ``pt_in``, ``pt_out``
     - in, out
     - 576
     - north, south
     - Pass-through bus, one register

A request word may be sent only against a credit. After a reset the slice
clears every set of every way (256 cycles) and then returns 16 credits, one
per cycle, the first 258 cycles after it samples ``rst_n`` high. Each request
or marker returns its credit the first time it is looked up, at the earliest
two cycles after its ``sreq_valid``. A lookup that a wait sends back to the
queue returns no second credit.

8.2 Entries
-----------

Each way is one 256 x 128 SRAM holding one entry per set. The entry fields are
listed in this table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - spare, written 0
   * - 126
     - valid
   * - 125:118
     - epoch
   * - 117:95
     - home-page tag
   * - 94:64
     - shadow page
   * - 63:0
     - line-valid vector

An entry matches a request when it is valid and its tag equals the request's
tag. Only entries of the current and of the committing epoch exist. A way is
free only when its valid bit is clear.

8.3 Latency and rate
--------------------

A request that meets no stall gives its media command on ``media_valid`` at
most 7 cycles after the cycle in which it was presented on ``sreq_valid``
(cycle 0 is the cycle with ``sreq_valid`` 1, and a command in cycle 6 counts
as 6). Outside commits, a slice accepts one read per cycle and one store every
two cycles when each store sets a new line bit.

9 Ordering and conflicts
========================

9.1 One address, page or set
----------------------------

Requests of one slice take effect in the order in which the slice received
them, whatever their distance. A read in the cycle right after a store to the
same line, or in any later cycle, is steered by that store's entry. Two stores
to new lines of one page in consecutive cycles give one entry with both bits
set. Two first stores to two pages of one set take two different ways (the
lowest free way first).

9.2 Both lanes to one slice
---------------------------

Requests reach each slice in the order in which they were accepted. Of two
requests accepted in one cycle, lane 0's goes first. A lane's head waits while
an older request to the same slice is anywhere in the other lane's skid
buffer, so a younger request never overtakes an older one to its slice.

9.3 Commit against requests
---------------------------

Every request accepted before or in the cycle of ``commit_req`` reaches its
slice before that commit's marker and belongs to the committing epoch. A
``commit_req`` that arrives during a sequence is held (section 4), and its
sequence begins in the cycle of the ``commit_done`` that ends the running
sequence, or in the cycle in which that ``commit_done`` would come where the
running sequence ends without one. Every request accepted before that cycle,
including those accepted while the request was held, reaches its slice ahead
of the held sequence's markers and belongs to the committing epoch. Every
request accepted in that cycle or later is behind them and belongs to the new
epoch. The order in which the eight slices finish is free.

9.4 Requests during a commit
----------------------------

Reads match entries of either epoch. A store to a page whose entry is in the
committing epoch waits until the walker has cleared that entry. A store to a
full set waits (section 9.6).

9.5 Commit walk
---------------

The walker reads only the sets that took a new entry in the committing epoch,
in ascending set order, and within a set it takes the ways in ascending order.
Every entry of an epoch is created in that epoch, so the commands are exactly
those of a walk of sets 0 to 255. The walker reads a set in an idle lookup
cycle, and takes one lookup cycle in four when none is idle. For each entry of
the committing epoch it sends, in ascending line order:

- when the number of set lines is at most ``SWAP_THRESHOLD``, a COPY from the
  shadow page to the home page for each set line, then clears the entry;
- otherwise, a COPY from the home page to the shadow page for each line not
  set, then a SWAP of the two pages, then clears the entry.

A read whose command follows the last command of an entry on the channel is
steered as if the entry were cleared. The walker stops while the media queue is
full. ``cmt_done`` is 1 for one cycle, never before every command of the walk
has been sent on ``media_valid``. With ``C`` committed entries that need ``L``
commands in all, ``cmt_done`` comes within ``4*(256 + L + 2*C) + 48`` cycles
of the cycle in which the marker is presented on ``sreq_valid``, when the
media channel returns a credit every cycle and no store waits on the
walker.

9.6 Full set
------------

A store that finds no match and no free way waits while ``ENABLE`` is 1
(with ``ENABLE`` 0 it writes the home page). If no walk is running in its
slice, the slice changes its epoch at that store (the store belongs to the new
epoch), raises ``cmt_early`` for one cycle and starts a walk of the old epoch.
If a walk is running, the store waits for it to clear a way of that set. When
a walk ends and a store still waits on a full set, the same rule starts a new
walk. Requests behind a waiting store wait too.

9.7 Media backpressure
----------------------

The walker and the request pipeline share one media queue of 8 commands. A
request enters the pipeline only when a queue place is reserved for its
command, so no request is lost when the channel has no credit.

9.8 Software commit
-------------------

The software commit request of section 4 is present from release 1.2. Its
order against the request words is given at the ports by two cycles of the
``COMMIT`` write, the cycle in which the slave has taken both the write
address and the write data, and the first ``clk`` cycle in which
``s_axil_bvalid`` is 1. Every request word accepted before the first of these
cycles is ahead of the markers of the request's sequence and belongs to the
committing epoch. Every word accepted after the second is behind them and
belongs to the new epoch. For a word accepted in either cycle or between them,
the order is free. A software request that is held follows the rule of section
9.3 for held requests instead. Its marker follows every request word accepted
before its own sequence begins, so the words accepted while it is held belong
to the committing epoch, also after ``s_axil_bvalid``.

The outcome of a software request that meets another request, a sequence or a
reset is given in this table. Requests of the same cycle are those that reach
the commit sequencer together, and a software request reaches it as a
``commit_req`` of the cycle of the register file's access would.

.. list-table::
   :header-rows: 1

   * - Software request meets
     - Outcome
   * - ``commit_req`` in the same cycle, no sequence running
     - One sequence started by both, with ``commit_done`` at its end.
       ``COMMIT_COUNT`` counts 1
   * - ``commit_req`` in the next cycle, no sequence running
     - The software request starts a sequence and the ``commit_req`` is held.
       The first sequence ends without ``commit_done``, and the second, started
       by the ``commit_req``, ends with it. ``COMMIT_COUNT`` counts 2
   * - ``cmt_early`` in the same cycle, no sequence running
     - One sequence started by both, without ``commit_done``. It is not an
       early sequence, so ``EARLY_COUNT`` is unchanged. ``COMMIT_COUNT``
       counts 1
   * - A running sequence, whatever started it
     - The request is held and ``STATUS`` bit 4 reads 1 until the running
       sequence ends. The request then starts one sequence together with every
       other held request. That sequence ends with ``commit_done`` only if a
       held ``commit_req`` was among its starters
   * - A held sequence, that is, a held host, early or software request
     - The requests are held together and start one sequence. A second
       software request while one is held adds nothing, and ``STATUS`` bit 4
       stays 1
   * - Core reset while the request is held
     - The request is dropped and ``STATUS`` bit 4 reads 0. A write not
       answered before the reset (section 10) is made again after it
   * - Core reset while its sequence runs
     - The sequence stops without ``commit_done``. Media commands already sent
       stay done, including a SWAP, whose page map is persistent. A write not
       answered before the reset is made again after it
   * - Core reset, the write answered before it
     - The request is lost if it was still held or its sequence still ran. A
       sequence that had ended stays done. ``COMMIT_COUNT`` returns to 0 with
       the other counters
   * - Core reset, the write not answered before it
     - The write waits and is made again after the reset, even where its first
       access had already started or held a request. Its sequence runs while
       the slices clear their SRAMs, its markers wait for the slices' first
       credits like any request word, and ``COMMIT_COUNT`` reads 1 at its
       end
   * - CSR reset alone, before the slave passed the write to the register file
     - The write is cancelled and makes no request
   * - CSR reset alone, after the slave passed the write to the register file
     - The request has been made and is served as in the rows above

10 Resets
=========

Each reset is asserted asynchronously and released through a two-flop
synchronizer at the north end of the spine. Cycles after the release of
``rst_n`` are counted from cycle 0, the cycle at whose end the synchronizer
first samples ``rst_n`` high. The core reset reaches each slice through one
register per row, so slice N leaves reset at most eight cycles after ``rst_n``
rises.

``rst_n`` must stay asserted for at least 8 cycles of ``clk``. A slice in row
r sees the assertion r + 1 ``clk`` edges after the port, and its media output
register one edge later. ``mediaN_valid`` may therefore still be 1 in up to
four cycles after the cycle in which ``rst_n`` asserts (r + 1 for row r), or
one cycle more where the assertion falls within the setup window of the next
``clk`` edge. The media controller, which is then in reset, drops these
commands like those not yet sent. The 8 cycles cover these commands, and they
are four ``csr_clk`` cycles, so the AXI4-Lite slave's synchronizer samples the
core reset and the slave sees it, at the third ``csr_clk`` edge at the latest,
before ``rst_n`` is released.

A core reset alone drops every request in flight, every media command not yet
sent and a running commit sequence, including its ``commit_done``. Media
commands already sent stay done, because the media controller has carried
them out. All credit counters restart at 0. The configuration registers and
counters return to their reset values. After the reset each slice clears its
SRAMs and returns its credits, and the request ports accept again when every
slice has done so.

The AXI4-Lite slave sees the core reset through a two-flop synchronizer
(``sync_level``) on ``csr_clk``, at the second ``csr_clk`` rising edge after
``rst_n`` asserts, or at the third where the assertion falls within the first
edge's setup window. Until that edge it serves accesses as before. An access is answered before
the core reset when its ``s_axil_bvalid`` (``s_axil_rvalid``) has become 1 at
or before that edge. Such an access was made before the reset, so a
configuration write answered before it is lost with the register it wrote,
which returns to its reset value. An access not answered before the core reset
waits and completes once after it. The AXI4-Lite ready outputs are 0
after the edge at which the slave sees the core reset, until the second
``csr_clk`` rising edge after the synchronized core reset is released, which
happens at the second ``clk`` rising edge that samples ``rst_n`` high. A
transfer that the slave takes at that edge or before waits in the slave like
one taken before the assertion.

From release 1.2, the outcome of a ``COMMIT`` write against each reset follows
from whether it was answered before the core reset, as section 9.8 gives.

A CSR reset alone stops the AXI4-Lite slave and cancels an access that has not
reached the core registers. The configuration, the counters and the traffic are
unchanged. The slave accepts an access in the first ``csr_clk`` cycle after
its reset has left the synchronizer.

No port accepts a transfer while the logic behind it is in reset. SRAM contents
are unknown after power-up and are never read before the clear has written
them.

11 Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Top chains 0 to
15 run through the matching chain of every slice, from slice 0 to slice 7.
Chains 16 to 18 hold the top's own ``clk`` registers and chain 19 its
``csr_clk`` registers. The chains are stitched in the layout, and the RTL
drives ``scan_out`` with 0.
