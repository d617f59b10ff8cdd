.. ===========================================================================
.. design_review.rst : failing cases found in the plan, and their fixes
.. ===========================================================================

=========================
Bonaire-SRE design review
=========================

1 Scope
=======

Each case below is a failure that the first plan of Bonaire-SRE allowed,
worked through step by step from the ports, the budgets or the floorplan. The
plan was then fixed, and the fix stands in Bonaire-SRE specification and
Bonaire-SRE interface. R1 to R15 come from the first reading, R16 to R21
from a second one, R22 to R25 from flat timing of the first build, and R26
from the budget check of release 1.0. E1 to E5 come from the one review of
the plan of engineering change 1 (release 1.2), made before its design work.
G1 to G12 come from the one review of the clock-gating plan of release 1.3
(Bonaire-SRE specification, section 13), made from the requirements and the
plan alone before its RTL. S1 to S13 come from the one review of the
spare-cell plan of release 1.4 (Bonaire-SRE specification, section 14), made
from the requirements and the first form of that plan alone. The failures that the protocol models found are listed as rules in
Bonaire-SRE specification, section 10.

The column "Covered by" names the testbench runs, models, sign-off checks and
scripts that cover each case, and the column "Status" says whether they have
been run and with what result. A bench run is named by the bench and the test
it runs (``+test=`` of the bench). Every cover named for R1 to R26 has run
and passes in release 1.0 (Bonaire-SRE release 1.0 run). R22 passes in flat
timing, but the top again uses more outside delay than the slice's budget
gives at five ports. The bench runs named for E1 to E5 are runs of the patched
design of release 1.2, and the status of each row says which of its covers
have run.

2 Bench runs
============

The runs of each bench are those that the design file of its sign-off
configuration lists (``designs/bonaire_slice.json`` and
``designs/bonaire_top.json``), and each is a test of ``tb/slice_tb.sv`` or
``tb/top_tb.sv``. Every run passed in the whole sign-off of its level, on the
RTL (sign-off check ``bench``) and on the synthesized and final netlists from
four initial states (check ``gatesim``). The runs are listed in this table.

=====  ================================================  ===========================================
Bench  Runs (``+test=``)                                 Passed in
=====  ================================================  ===========================================
Slice  ``workload``, ``hazards``, ``commit``,            the whole sign-off of the slice on budget
       ``fullset``, ``backpressure``, ``reset``,         version 2 (release 1.0, commit ``f3cbc12``)
       ``random`` with seeds 1 and 2, ``disabled``
Top    ``workload``, ``lanes``, ``commit``,              the whole sign-off of the top on budget
       ``core_reset``, ``csr_reset``, ``axi_reset``,     version 2 (release 1.0, commit ``f3cbc12``)
       ``reset_edge``, ``csr``, ``random`` with seeds
       1 and 2, ``passthrough``, ``steering``
=====  ================================================  ===========================================

3 Cases
=======

The cases are listed in this table.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   :widths: 4, 28, 7, 25, 18, 18

   "R1","The kit's SRAM model ORs each write into the stored word and starts
   unknown. The clear after reset leaves it unknown, so the first lookup gives
   an unknown hit and ``media_valid``, and walker clears and entry reuse have
   no effect.","serious","The project's own model writes whole words and is
   unknown until written. It is used in every simulation and named as the
   macro's model in sign-off.","Four-state reset check of both levels (``make
   fourstate``, benches ``reset_xcheck_slice`` and ``reset_xcheck_top``).
   Slice bench, run ``hazards`` (entry reuse after a commit).","Run.
   ``hazards`` passes in the whole sign-off of the slice on budget version 2
   (release 1.0, commit ``f3cbc12``), which simulates the project's SRAM model
   ``tb/models/fakeram_256x128.v``. The four-state reset check passes in the
   release 1.0 run, with every control output known from cycle 1 to 2,507 in
   the slice and from cycle 5 to 3,064 at the top (Bonaire-SRE release 1.0
   run, section 3)."
   "R2","Stores to lines 0 and 1 of a new page in back-to-back cycles. The
   second reads the page table and the SRAM before the first has written them,
   both take way 0, and the second's whole-word write drops the first bit. Two
   first stores to two pages of one set collide the same way.","serious","The
   way select takes the three older entries that the lookup's SRAM read has
   not seen from the in-flight page table, with no stall.","Slice bench, run
   ``hazards``. Murphi pipeline model (``make model``).","Run. ``hazards``
   passes in the whole sign-off of the slice on budget version 2 (release 1.0, commit
   ``f3cbc12``). The pipeline model finds no error in 5,196,572 states
   (Bonaire-SRE specification, section 10), with two older requests bypassed
   where the slice bypasses three."
   "R3","During a commit, a set full of unwalked committing-epoch entries
   counts as free. A new store overwrites one, whose lines are then not
   copied home.","serious","A way is free only when its valid bit is clear.
   Reads match either epoch, and stores to a committing page or a full set wait
   for the walker.","Slice bench, run ``commit``. Murphi pipeline model
   (``make model``).","Run. ``commit`` passes in the whole sign-off of the
   slice on budget version 2 (release 1.0, commit ``f3cbc12``). The pipeline model finds no
   error (Bonaire-SRE specification, section 10)."
   "R4","A store accepted before ``commit_req`` waits for a credit in the skid
   buffer while an out-of-band commit start overtakes it. The store lands in
   the new epoch and ``commit_done`` is asserted without it.","serious","The
   commit is a marker in each slice's request stream, behind every request
   accepted before ``commit_req``.","Top bench, run ``commit`` (a slice
   without credits). Murphi message model (``make model``).","Run. ``commit``
   passes in the whole sign-off of the top on budget version 2 (release 1.0, commit
   ``f3cbc12``). The message model finds no error in 4,190,850 states
   (Bonaire-SRE specification, section 10)."
   "R5","An early commit ends while the host's commit waits, and
   ``commit_done`` answers the host for uncommitted stores. A second start in
   mid-walk leaves three epochs live.","serious","One sequence at a time, later
   starts held, and ``commit_done`` only for a sequence that began after its
   ``commit_req``.","Top bench, run ``commit`` (``commit_req`` during an early
   commit). Murphi message model (``make model``).","Run. ``commit`` passes in
   the whole sign-off of the top on budget version 2 (release 1.0, commit ``f3cbc12``). The
   message model finds no error (Bonaire-SRE specification, section 10)."
   "R6","Under a sustained read stream to one slice no lookup cycle is idle,
   the walker makes no progress and ``commit_done`` does
   not come.","serious","During a commit the walker takes one lookup cycle in
   four. Rates are measured outside commits, and the commit time is
   bounded.","Slice bench and top bench, run ``commit`` (saturated stream,
   bound on its length).","Run. Both pass in the whole sign-off runs of the
   slice and the top on budget version 2 (release 1.0, commit ``f3cbc12``), the slice in
   1,740 cycles of 2,780 and the top in 305 of 1,352."
   "R7","A core reset alone while a media controller holds all credits. The
   counter restarts full, the returned credits overflow it, and acknowledged
   requests and a running commit vanish unstated.","serious","Credit counters
   reset to 0, the far ends share ``rst_n`` and return their credit after it,
   and the specification states what is dropped.","Top bench, run
   ``core_reset``. Slice bench, run ``reset``.","Run. Both pass in the whole
   sign-off runs of the slice and the top on budget version 2 (release 1.0, commit
   ``f3cbc12``)."
   "R8","A CSR reset alone in mid-traffic sets the shadow base and the enable
   back to their defaults under a live epoch, and a new shadow page lands on a
   live home page.","serious","Configuration and counters are core-domain
   registers reset by ``rst_n`` alone. ``csr_rst_n`` resets only the
   slave.","Top bench, run ``csr_reset``.","Run. Passes in the whole sign-off
   of the top on budget version 2 (release 1.0, commit ``f3cbc12``)."
   "R9","Two way units of 408 um2 in a 14 x 84 um column fill it to 69%, and to
   97% with 2 um macro halos, before the SRAM hold buffers.","serious","Columns
   of 20 um, a 12.09 um middle channel, outline 156.816 x 180.090
   um.","``scripts/check_floorplan.py`` on the placed slice (``make
   floorplan-checks``): column width, macro keep-outs, and the density of each
   column less its halos against 63% (Bonaire-SRE specification, section
   8.2).","Run on the placed slice of release 1.0 (commit ``f3cbc12``). Passes, with columns
   of 20.00 um, no cell inside a halo, and the four columns at 35.9% to 57.9%.
   With the clock tree and hold buffers, the final layout of the whole
   sign-off of the slice on budget version 2 (release 1.0, commit ``f3cbc12``) reaches
   65.0% in its densest column and routes with no violation."
   "R10","The walker in the east strip needs each entry for hundreds of cycles,
   but the read words stay in the way units and are overwritten by every
   lookup.","minor","Each way unit holds the entry under commit and finds its
   next line. A 61-bit walker bus is selected by way.","Slice bench, runs
   ``commit`` and ``workload``.","Run. Both pass in the whole sign-off of the
   slice on budget version 2 (release 1.0, commit ``f3cbc12``)."
   "R11","A registered ready that is high on the reset edge completes a
   transfer that the reset then drops.","minor","Every ready and credit is
   gated by the synchronized reset, which asserts at once.","Top bench, run
   ``reset_edge``. Slice bench, run ``reset``.","Run. Both pass in the whole
   sign-off runs of the slice and the top on budget version 2 (release 1.0, commit
   ``f3cbc12``)."
   "R12","``csr_clk`` made by dividing a 10 ns shift clock has a 20 ns period,
   against 10 ns in the clock table.","minor","In test mode the divider is
   bypassed, and the shift SDC defines ``csr_clk`` as a 10 ns
   clock.","Sign-off timing of the top in shift mode, on
   ``constraints/bonaire_top.shift.sdc`` (checks ``slack``, ``sdc`` and
   ``clocks``).","Run. The whole sign-off of the top on budget version 2
   (release 1.0, commit ``f3cbc12``) times shift mode with ``csr_clk`` as a 10 ns clock.
   Its slack, sdc and clocks checks pass in that mode at SS, TT and FF, with
   +12.0 ps of hold at FF."
   "R13","40 ps of slice skew and 40 ps between slice clock pins let port
   registers fall outside the 36 ps allowed around the mean.","minor","Port
   registers within 15 ps of the slice's mean, slice clock pins within 15 ps of
   each other.","Sign-off check ``clocks`` of both levels (port registers
   against their mean). Project clock report, ``scripts/clock_report.py``
   (slice port registers within 15 ps of the mean, slice clock pins within
   15 ps of each other, insertion and skew across both levels).","Run. The clocks checks pass in the whole sign-off runs of
   the slice and the top on budget version 2 (release 1.0, commit ``f3cbc12``), with the
   port registers within 10.8 ps of the mean in the slice and 12.2 ps in the
   top against 35.7 ps, and 18.1 ps of skew in the slice. The clock report on
   the parasitics of those runs passes, with the slice port registers within
   12.4 ps of the mean at SS. It places the slice clock pins at 344.4 to 346.3
   ps, 2.0 ps apart against the 15 ps allowed, and judges that spread."
   "R14","Both lane heads wait on one slice and the later request is sent
   first, so a read overtakes an earlier store to its address.","minor","The
   earlier accepted goes first, and lane 0 first within a cycle.","Top bench,
   run ``lanes``.","Run. Passes in the whole sign-off of the top on budget
   version 2 (release 1.0, commit ``f3cbc12``)."
   "R15","A macro power of 3 mW added to the SRAM's own Liberty power of about
   3.9 mW counts each SRAM at 6.9 mW.","minor","Sign-off adds 0.8 mW to each
   SRAM, which its clock gate leaves at 2.24 to 2.55 mW, under 3 mW, and
   judges the drop of both levels on that power (Bonaire-SRE specification,
   section 8.5).","Sign-off checks ``ir`` and ``power`` of the slice and the top.
   ``scripts/sram_power.py`` (power of each SRAM instance with the amount added
   against 3 mW).","Closed on run m1: the ir and power checks pass at both
   levels, and each SRAM counts at 3.04 to 3.35 mW (Bonaire-SRE
   specification, section 8.5)."
   "R16","A page committed by a swap is read later from its old home frame,
   because no structure keeps the mapping once the entry is
   cleared.","serious","A SWAP media command, sent before the entry is cleared,
   exchanges the two pages in the media controller's persistent page
   map.","Slice bench, run ``commit`` (reads after a swap). Top bench, run
   ``commit``. Reference model hand case ``model_swap_read`` in ``make
   model-test`` (``test_case_checks``, ``test_case_matches_reference`` and
   ``test_swap_moves_data_through_page_map``).","Run. Both bench runs pass in
   the whole sign-off runs of the slice and the top on budget version 2
   (release 1.0, commit ``f3cbc12``). The hand case passes in ``make model-test``."
   "R17","A store ahead of the marker finds its set full, the slice drops the
   marker, and ``commit_done`` is asserted while stores accepted before
   ``commit_req`` are uncommitted.","serious","A marker is never dropped. After
   an early walk it changes the epoch again and walks, and ``cmt_done`` answers
   only the marker's walk.","Slice bench, run ``fullset`` (marker during an
   early walk). Top bench, run ``commit``.","Run. Both pass in the whole
   sign-off runs of the slice and the top on budget version 2 (release 1.0, commit
   ``f3cbc12``)."
   "R18","A younger request overtakes an older one to the same slice through
   the other lane while the older waits behind a lane head held for
   credit.","serious","A lane head waits while an older request to the same
   slice is anywhere in the other lane's skid buffer.","Top bench, run
   ``lanes`` (read behind a held store).","Run. Passes in the whole sign-off
   of the top on budget version 2 (release 1.0, commit ``f3cbc12``)."
   "R19","A set filled with new-epoch entries during a commit holds a store
   that the walker cannot serve, and the slice stalls for
   good.","serious","A store waiting on a full set while no walk runs starts an
   early walk, also when a walk ends.","Slice bench, run ``fullset`` (set
   refilled during a commit).","Run. Passes in the whole sign-off of the slice
   on budget version 2 (release 1.0, commit ``f3cbc12``)."
   "R20","Media credits returned just after reset are lost while a slice is
   still in reset.","serious","Media controllers return their first credit no
   earlier than Bonaire-SRE interface, section 5.1 allows, which is after
   every slice has left reset.","Top bench, run ``core_reset`` (three-buffer
   controller at the earliest cycle). Slice bench, run ``reset``.","Run. Both
   pass in the whole sign-off runs of the slice and the top on budget version
   2 (release 1.0, commit ``f3cbc12``)."
   "R21","AXI4-Lite accepts and loses a configuration write during a core
   reset.","serious","The AXI4-Lite readies are 0 while the core is in reset,
   and an access already accepted completes after it.","Top bench, run
   ``axi_reset``.","Run. Passes in the whole sign-off of the top on budget
   version 2 (release 1.0, commit ``f3cbc12``)."
   "R22","The slice is closed against outside delays that the top does not
   keep. Flat timing of budget version 1 used up to 399 ps at the spine ports
   against 200, 472 ps at ``media_cmd`` against 400 and 432 ps at the
   pass-through outputs of slices 3 and 7 against 340.","serious","Budget
   version 2 takes each port's maximum from the most that flat timing
   measured, plus 30 ps, and its minimum from the least at FF, less 30 ps or
   0 (Bonaire-SRE specification, section 8.7).","Flat timing of both levels in
   eight contexts, both modes, SS and FF (``make flat-timing budget-record``).
   Whole sign-off of both levels.","Run. Flat timing of the two levels of
   release 1.0 (commit ``f3cbc12``) meets setup and hold at every slice port in all eight
   contexts, at SS and FF and in both modes, with at least +9.2 ps of setup
   and +20.5 ps of hold in functional mode (Bonaire-SRE closure on budget
   version 2, section 7). The whole sign-off runs of the slice and the top on
   budget version 2 (release 1.0, commit ``f3cbc12``) pass. The top used more outside delay
   than version 2 gives at five ports, ``media_credit``, ``pt_out`` at the
   south end, ``media_cmd``, ``rst_n`` and ``cfg_enable``, by 7 to 58 ps. Flat
   timing meets at all five."
   "R23","On budget version 2 the pass-through outputs leave 232 ps inside the
   slice, and a minimum-size scan flop driving a chain of repeaters over the
   SRAM row took 324 ps.","serious","The slice's timing repair may size the
   scan flops. The register stays in the channel, and one register per slice
   is kept.","Sign-off timing of the slice (check ``slack``).
   ``scripts/check_pass_through.py`` (one register on every bit in each slice
   and in the north station).","Run. The whole sign-off of the slice on budget
   version 2 (release 1.0, commit ``f3cbc12``) passes its slack check, and flat timing
   gives +33.0 and +32.4 ps at the south ends of slices 3 and 7 (Bonaire-SRE
   closure on budget version 2, section 7). ``scripts/check_pass_through.py``
   passes every bit of the placed layouts of release 1.0 (commit ``f3cbc12``)."
   "R24","The faster media credit input of budget version 2 gives the top a
   hold need at the slice pin that the top's repair cannot meet, and sign-off
   failed it by 17.3 ps.","serious","The slice takes the credit's measured
   minimum of -30 ps and pads the hold itself. The top's flow repairs the
   credits' hold 12 ps early.","Sign-off timing of the top and of the slice at
   FF (check ``slack``). Flat hold at FF in eight contexts.","Run. The whole
   sign-off of the top on budget version 2 (release 1.0, commit ``f3cbc12``) passes hold at
   FF with +12.0 ps, and the whole sign-off of the slice on budget version 2
   (release 1.0, commit ``f3cbc12``) with +2.7 ps at ``media_credit``. Flat hold at FF at
   the media credit input is at least +20.5 ps. The slice's 2.7 ps is small,
   and a rebuild that changes that path can lose it (Bonaire-SRE closure on
   budget version 2, section 9)."
   "R25","The slice clock pins arrive 345 to 354 ps after the top's clock
   port, where the slice was closed at 330 ps.","minor","The slice's clock
   latency is 350 ps in budget version 2, and the top's trunk aims 40 ps under
   it in the flow's own terms.","Project clock report,
   ``scripts/clock_report.py``, on sign-off's parasitics.","Run on the
   parasitics of the whole sign-off runs of the slice and the top on budget
   version 2 (release 1.0, commit ``f3cbc12``). The slice clock pins arrive 344.4 to 346.3
   ps after the top's clock port at SS, within 5.6 ps of the 350 ps of budget
   version 2, and the report passes (Bonaire-SRE integration, section 3)."
   "R26","The top of release 1.0 uses more outside delay than budget version 2
   gives at eight slice port limits, met in flat timing only by slack that the
   slice left, so the hardened slice cannot be reused against its budget
   alone.","serious","The top's flow repairs against budget views of the
   slice, which carry each port's slack on the budget and leave each port
   room between its setup and hold, its register tree hangs on the clock
   trunk and is balanced to the slices' registers at SS and at FF, and the
   scan chains' last links are bounded by the shift-mode budget.","``scripts/budget_check.py`` (``make
   budget-check``) on flat timing in both modes, after ``make
   flat-timing``.","Run. It fails on the layouts of release 1.0 at 8 of 34
   limits and on the ECO top of run r1 at 1 of 72, and passes on the ECO top
   of run w5 at all 72 limits of both modes, with at least 4.6 ps left
   (Synchronizer wrapper and room between setup and hold: run record,
   section 5)."
   "E1","A ``COMMIT`` write reaches the register file and starts or holds a
   request, and the core reset asserts before the slave has answered. The
   slave keeps the access up and the register file makes it again after the
   reset, so a sequence runs during the SRAM clear and ``COMMIT_COUNT`` reads
   1, where a plan that lets the reset drop the request expects no sequence and
   0.","serious","The outcome is stated by the write response. A write not
   answered when the core reset asserts is made again after it, even where it
   had already started a request, and only a write answered before the reset
   loses its request (Bonaire-SRE interface, sections 9.8 and
   10).","Top bench, run ``axi_reset``, its register-write reset sweep (a
   write 0 to 11 cycles before the core reset asserts) extended with
   ``COMMIT``, on the patched design. Reference model of the patched tree,
   ``test_unanswered_write_is_made_again_after_core_reset`` in
   ``tests/test_eco_model.py``. Message model of the patched tree (``make
   eco-model``).","Run. The bench run passes on the patched design (sign-off
   bench check of the ECO, 16 of 16 items), and the unpatched RTL fails it.
   The model test passes. The
   message model builds the rule in and finds no error in 5,981,756 states
   (Bonaire-SRE specification, section 10)."
   "E2","The bench of release 1.1 writes 0xFFFFFFFF to 0x018 as an unmapped
   address. After the change each such write starts a sequence, so the
   register tests that expect 1, 3 and 4 sequences read 2, 4 and 5, and the
   bench and gate-level checks fail.","serious","The bench patch takes 0x018
   out of the unmapped lists, and 0x01C stays unmapped.","Top bench, run
   ``csr``, on the patched design.","Run. Passes on the patched design, with
   the counts 1, 3 and 4 again."
   "E3","The routed top ends with filler placement, so no site is free and the
   first new cell cannot be placed.","minor","The ECO removes the fillers in
   its area, places and legalizes the new cells there and fills again,
   counting fillers apart (Bonaire-SRE specification, section 12).","ECO stage
   run and its ``[frozen]`` figures, in the run record
   ``runs/eco_1.rst``.","Run. The ECO removes 2,886 fillers in its area and
   fills again. No site of a new cell's width was free even so, and 262 logic
   cells shifted in their rows (Engineering change 1: software commit as an
   ECO, section 4); the frozen check passes on ports, pins, pin order and
   outline."
   "E4","A write answered before the core reset was said to be undone by it.
   This cannot hold, because COPY and SWAP commands already sent are carried
   out and the swapped page map is persistent.","minor","The reset stops the
   sequence, and commands already sent stay done, as for ``commit_req``
   (Bonaire-SRE interface, section 10).","Top bench, run ``core_reset`` with a
   software sequence running, checked against the media trace. Reference
   model of the patched tree,
   ``test_core_reset_drops_software_requests_and_keeps_sent_commands`` in
   ``tests/test_eco_model.py``.","Run. The bench run passes on the patched
   design, with reads after the reset matching the commands sent. The model
   test passes."
   "E5","The ordering rule counted from the register file's access cycle,
   which no port shows and which moves with the slave's state, so a bench
   cannot tell whether a store accepted just after the write is ahead of the
   markers.","minor","The order is stated at the ports. Words accepted before
   the slave has taken the write's address and data are ahead of the markers,
   words accepted after ``s_axil_bvalid`` are behind them, and between the
   two the order is free (Bonaire-SRE interface, section 9.8).","Top bench,
   run ``commit``, stores around a ``COMMIT`` write, checked by the reference
   model's trace check of the patched tree (``scripts/check_bench_traces.py
   --checker build/eco/tree/model/check_trace.py``). Hand cases
   ``tests/cases/eco_model_*`` and seeded model runs in
   ``tests/test_eco_model.py``.","Run. The trace check of the patched tree
   passes all 12 run logs of the patched bench, and fails when one TRACE SOFT
   line is moved 40 cycles. The trace
   checker of the patched tree passes its six good hand cases, fails its five
   bad ones with the expected message, and passes 40 seeded model runs with
   software commits and core resets."
   "G1","The gates push the registers of both levels past 650 ps after ``clk``.
   Release 1.2 leaves 26 ps. A tree builder that puts a gate above a buffered
   subtree, or clusters that hold one group's registers each, add a level to
   every register.","serious","Each gate is placed among its registers and
   copied by the tree builder so that a copy drives a leaf cluster. The tree
   takes low- and regular-threshold buffers so that its insertion stays near
   release 1.2's, judged on trial trees before routing.","Clock report of the
   routed slice (``flow/slice/clock_report.tcl``), project clock report
   across both levels (``scripts/clock_report.py``, 48 items).","Run on the slice. A tree of regular buffers came out 40 ps later than
   release 1.2's; the tree of low- and regular-threshold buffers puts the
   routed slice's registers 606.7 to 619.7 ps at SS, 17 ps earlier (Clock
   gating of the slice: run record, section 3)."
   "G2","Port registers drift from the slice's mean arrival when 7,300 flops
   move by a gate's delay, and budget version 2's latency at the slice clock
   pin no longer holds.","serious","Port registers stay ungated. The tree is
   balanced over all registers, gated or not, and its mean is kept near
   release 1.2's.","Sign-off clocks check of the slice, project clock report
   across both levels, flat timing in eight contexts, budget check at the
   top.","Run on the slice: sign-off clocks check passes, port registers within 9.5
   ps of the mean. The clock report across both levels, flat timing and the
   budget check on the ECO top of release 1.3 are listed in its run record."
   "G3","The SRAM gate sits in the SRAM's clock path, which starts the
   cycle-3 read path (240 ps with the view's derate).","serious","The SRAM
   gate takes the place of the SRAM's own leaf buffer and is sized for its
   pin (``SRAM_GATE_MASTER``), so the SRAM's clock arrives as in release
   1.2.","Slice clock report (SRAM arrival against the mean), sign-off
   setup at SS with OCV.","Run. The SRAMs are clocked 13 to 23 ps after the slice's mean register
   arrival at SS in the routed flow, and the slice's sign-off setup slack is
   +7.8 ps."
   "G4","The SRAM-input gate's enable is choice logic of cycle 1 and must
   meet the gate's setup one leaf earlier than the old multiplexer select, at
   every copy of the gate.","minor","Measured. The group stays gated if the
   gating check meets its margin after repair; else its multiplexer
   returns.","Sign-off slack check (gating checks included) at SS and
   FF.","Run. The gating checks are part of the slice's sign-off slack check,
   which passes 36 of 36 items (setup +7.8 ps, hold +9.2 ps), so the group
   stays gated."
   "G5","A queue place written when the queue is full would overwrite its
   head.","minor","No fix. The place enables are the load enables of release
   1.2 (``port_valid`` with the write pointer, ``push`` with the write
   pointer), and the credit protocol keeps a full queue from being written
   (Bonaire-SRE specification, sections 3.4 and 8.8).","Slice bench, runs
   ``backpressure`` and ``random``, unchanged.","Run. All nine slice bench
   runs pass on the gated RTL."
   "G6","``sram_ce_last`` without a reset leaves the SRAM gate's enable
   unknown for an edge after a short reset, and the plan's list of reset
   enables did not match its table.","minor","``sram_ce_last`` is reset, and
   the SRAM gate is open during the reset, so the macro sees the reset's
   chip enable of 0 at every edge of it.","Four-state reset check with a
   checker bound into every clock gate (``tb/reset_xcheck_gates.sv``), and its
   mutant ``tests/cases/fourstate_gate_unknown_enable.patch``.","Run. The
   check passes on the gated RTL (enables known from cycle 3 to 2,507), and
   the mutant fails it in cycle 3."
   "G7","The saving estimate counts a flop's whole power as clock power, and
   leaves out the gates' own power. Idle cycles cut from a busy run are few
   and short.","minor","Power is measured, not estimated: the project's power
   script gives each part at workload and at idle from one simulation of the
   routed netlist, on release 1.2 and 1.3 alike.","``scripts/power_report.py``
   on both slices, sign-off power check.","Run. 67.05 to 48.06 mW at workload and 66.93 to 21.14 mW idle by the
   script, 49.35 mW in sign-off; each group's figures are in Clock gating of
   the slice: run record, section 2. The idle figure rests on 59 cycles of
   one run."
   "G8","Copies of gates in the netlist face one wrapper in the RTL, and
   mutants of the enables may change no data.","minor","Equivalence proves
   the routed netlist against the RTL with the gates as enables. Mutants of
   the gated RTL run in the slice's sign-off.","Equivalence of the routed
   slice, sign-off checks ``equiv``, ``rtl`` and ``mutants``.","Run. The sign-off checks equiv, rtl and mutants pass on the slice. The
   project's own equivalence check folds the tree builder's 384 copies of
   gates into their gates first, so there the copies are taken to equal their
   gates, not proved."
   "G9","Hold between ungated and gated registers, and scan paths that cross
   gated clusters, lose the gate's delay with OCV.","minor","Hold is repaired
   at both corners in both modes on the extracted routed slice.","Sign-off
   slack check in ``func`` and ``shift`` at SS and FF, scan shift
   simulation of every chain.","Run. The slice's sign-off slack check passes in both modes at SS and FF
   (hold +9.2 ps), and the scan shift simulation shifts all 16 chains, 10,236
   flops."
   "G10","The trailing SRAM edge costs power and serves no named
   check.","minor","It stays. The SRAM enable check of both benches samples
   the macro's pins at the macro's own clock, so without that edge the last
   sample would keep the access's chip enable of 1 (Bonaire-SRE
   specification, section 13.2).","Slice and top benches, every
   run.","Run. Without the trailing edge all nine slice bench runs failed with
   ""writes every way outside the clear""; with it they pass."
   "G11","In shift, ``scan_en`` opens the SRAM gates, so the SRAMs see
   shifting pins at 100 MHz.","minor","No change. Release 1.2 clocked the
   SRAMs in shift too.","None.","Accepted."
   "G12","The SRAM gate's feed net is the leaf of the nearest register, which
   could be a port register.","minor","The feed is the net above that leaf,
   at leaf depth, so no port register's leaf carries the gate.","Slice clock
   report.","Run. Every SRAM gate is fed beside an ungated register's leaf; a first
   layout that fed three beside gated leaves failed the sign-off equivalence
   check."
   "S1","A change to the way unit is made in all eight copies: 8 x 33 gates at 1.6 spares each is more than the slice's 248 spare logic gates.","major","The plan states the limit, about 14 gates and 4 flops in each way unit from all eight clusters; a larger way-unit change is a base-layer change (specification, section 14.2).","Specification, section 14.2.","Written; no trial change was made."
   "S2","The ratio of spares per gate took two cells for a wide select gate; ``OA332`` takes four and ``AO332`` three, so a change of 33 slice gates needs about 74 spares, more than two clusters.","major","Three spares for each AO, OA or adder cell: 2.25 in the slice and 1.56 in the top, so such a change takes the three nearest clusters in the slice and two in the top. The mix was not derived from a synthesis onto the spare types.","Specification, section 14.2.","Written; the mapping synthesis was not run and is listed as open."
   "S3","Only the nearest cluster was measured, in a straight line, with no limit, though a change needs two clusters.","major","The flow adds clusters until every register is within 40 um of one (``SPARE_REACH``), prints the second cluster's distance, and the spare check fails a register beyond reach; the wire cost is given for 57 um of routed wire each way.","``scripts/check_spares.py`` reach item on each level's final layout; its test fails at a reach of 0.001 um.","Run s3: slice 39.6 and 77.0 um, top 39.9 and 77.7 um; the check's first run failed the top at 44.0 um on a reset synchronizer that the query left out, which the query now takes."
   "S4","Clusters follow registers only, so the top's port strips and row channels, with the port and hold buffers, are 150 um or more from a spare.","major","Not fixed. The plan says that a metal-only repair of a media or pass-through port is not planned and is a base-layer change.","Specification, section 14.3.","Open."
   "S5","A metal-only timing repair reaches few paths: the detour and the regular-threshold spares cost more than the slack of the critical paths, and the pass-through hold needs hundreds of delay cells.","minor","The plan states that spares mend single paths within reach and that a bus or corner shortfall is a base-layer change; the unmeasured count of paths a cluster was removed.","Specification, section 14.2.","Written; no trial repair was made."
   "S6","Only tie-low cells: a change that needs a constant 1 has no source but a spare inverter.","minor","Two ``TIEHIx1`` in each cluster.","Spare check, cluster mix items.","Run s3: each cluster holds them."
   "S7","No spare flop is on ``csr_clk``, and a spare in a gated group of the slice needs a gate copy or a hold select.","minor","Not fixed. The plan says how such a change is made and what it must time.","Specification, section 14.4.","Open."
   "S8","Stitching a used spare flop: chain length, one more inversion, new shift paths, and the spare check failing once a spare is used.","minor","The plan puts the flop into the shortest chain of its clock, times the new shift paths at FF, and lets the scan shift simulation follow the inversion. The spare check takes no list of used spares yet.","Specification, section 14.4.","Open for the list of used spares."
   "S9","What the sign-off checks make of tied, unchained spare flops and open outputs is not stated.","unclear","Spare flops are outside the RTL, on no chain, with tied inputs; the chain and scan-shift checks leave ``spare_c*`` flops out.","Whole sign-off of both levels (structure, equiv, rtl, timing, LVS, antenna, mutants), CI's router and slack check.","Partial sign-off of the first slice with spares (equiv, rtl, structure, frozen, placement, clocks, slack) passed; the whole sign-off is in the release's run record."
   "S10","No run shows that a metal-only rewire reaches every spare pin and routes clean of DRC and antenna faults.","unclear","Every spare input is routed to its tie in the base layout, so each input pin has access; no output was routed and no trial change was made.","A trial metal-only change on a copy of each final layout.","Open."
   "S11","Nothing shows that a later change kept the base layers.","minor","A metal-only change's sign-off configuration freezes ``base_layers`` against release 1.4's final layout, which the sign-off command compares cell by cell with fill.","Sign-off ``frozen`` check of the next change.","Written; applies to the next change."
   "S12","A cluster point can fall in the media-queue fence or an SRAM halo and be pushed away by legalization.","minor","The point is a register of the logic, and the spread of each cluster's cells is measured.","Run s3, cluster spread.","Run s3: no slice spare ends more than 5.2 um from its cluster's mean."
   "S13","Numbers of section 14 did not agree with the rest: utilization basis, area share, cluster counts not derived, the flop power figure's source.","minor","Corrected: counts derived by reach, area share per level, flop power from section 13.1 with the tree's share (2.7 uW), utilization taken from the utilization check of the release run.","Specification, section 14.","Written."
