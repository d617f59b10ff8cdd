.. ===========================================================================
.. sram_power_1.4.rst : SRAM power for the static drop, run record
.. ===========================================================================

==============================================
SRAM power for the static drop: run record
==============================================

1 Summary
=========

The requirements assume 3 mW for each SRAM in the static drop. Behind their
clock gates the SRAMs draw 2.24 to 2.55 mW at TT on the activity of the
slice's workload run, in the sign-off command's power check of runs s3, r1
and w5. Sign-off added 0.1 mW to each, so every SRAM counted at 2.34 to
2.65 mW, and the project's SRAM power check (``scripts/sram_power.py``)
failed 8 of 8. ``make signoff`` then stopped each own-check recipe at that
command, so the scan shift, the power script and the ECO top's chain trace,
scan shift and power run did not run in it, and it exited with an error.

Three changes were made:

* ``power.macro_mw.fakeram_256x128`` in ``signoff/bonaire_slice.toml`` is
  0.8 mW (0.1 mW before), so that each SRAM counts at 3.04 mW or more, and
  the drop of both levels is judged on that power; the top counts each slice
  at the slice's sign-off power.
* Every own-check recipe that ``make signoff`` calls runs each of its
  checks even after one before it failed, and fails at its end if any did.
* The scan shift check allows 600 s for its compile and run (180 s before);
  see section 3.

No limit was changed and no check was removed.

2 Run m1
========

Run m1 is ``make signoff SIGNOFF_FLAGS=--record`` at commit ``01c4dcd`` in
the working tree, with an empty build folder, ``TOOL_CPUS=0-7`` and
``SIGNOFF_LEVEL_JOBS=13``. It rebuilt both levels and the ECO from the
committed files and judged them; a fresh ``.ci/run`` of the same commit ran
beside it on cores 8 to 14. The slice and the ECO top time exactly as on run
w5, so their layouts are taken to be those of run w5; this was not checked
byte for byte, since run w5's build folder no longer exists.

Sign-off, whole, with ``--record`` (excerpts in
``runs/signoff_slice_m1.txt`` and ``runs/signoff_top_eco_m1.txt``):

=============================  ====================  ====================
Figure                         Slice                 ECO top
=============================  ====================  ====================
Verdict                        SIGNOFF PASS          SIGNOFF PASS
Setup / hold slack             +12.0 / +13.8 ps      +2.8 / +7.4 ps
Power at TT (sign-off)         45.94 mW              380.46 mW
of it added to the SRAMs       6.4 mW                51.2 mW
Static drop, VDD               0.258%                1.308%
Static drop, VSS               0.282%                1.173%
Drop limit                     1%                    2%
=============================  ====================  ====================

Across both levels the drop is 1.57% on VDD and 1.45% on VSS, within the
3% of the requirements. On run w5 the sign-off power was 40.34 mW a slice and
335.66 mW for the ECO top, with drops of 0.28% and 1.15% (worst rails).
``runs/signoff.csv`` holds the new power figures.

SRAM power check (``scripts/sram_power.py --added 0.8``), 8 of 8::

    ok    bonaire_slice g_way[0].u_way/u_sram.u_macro (fakeram_256x128): 2.547 mW (leakage 0.129 mW) and 0.8 mW added, at least the 3 mW assumed
    ok    bonaire_slice g_way[6].u_way/u_sram.u_macro (fakeram_256x128): 2.244 mW (leakage 0.129 mW) and 0.8 mW added, at least the 3 mW assumed
    8 passed, 0 failed

The other own checks of the run, each as on run w5: equivalence and
four-state checks of all levels; utilization, SLVT share, pass-through
registers, floorplan and spare checks of both levels and the ECO top; flat
timing of the ECO top, 16 of 16 items in each mode; budget check 72 of 72,
at least 4.6 ps left (``media_credit`` minimum at ``u_slice1``); clock
report 48 of 48 (registers 520.4 to 579.6 ps at SS, skew 59.3 ps at SS);
chain trace and scan shift of the ECO top's chains 16 to 19, 4 of 4; power
script of the slice, 47.904 mW at workload and 11.208 mW idle, within 60.3
and 33.464 mW; power run of the ECO top, 160.189 mW at workload and 101.765 mW idle.
The slice's scan shift failed on a time-out (section 3). Run m1 took
11,893 s and ``make signoff`` exited with 2, on the scan shift alone.

3 The slice's scan shift in run m1
==================================

In run m1 the slice's scan shift failed on a time-out: the simulator had run
166.6 s of the 180 s allowed when the check stopped it. The cores it was
pinned to (0 to 3) were shared at that time with the model check of another
``make signoff`` on the machine, which is not pinned. The recipe went on to
the power script and the ECO top's checks, and failed at its end, so
``make signoff`` exited with an error on this run.

The same check, made again by hand on the same netlist on cores 11 to 14,
passed 16 of 16 chains (10,236 scan flops, 768 shift cycles) in 131 s of
compile and run. Since the limit only guards against a hung simulation, it
is now 600 s (commit ``dc131ff``); a time-out still fails the check.

4 Plain sign-off from a clean clone
===================================

A plain ``make signoff``, with no flags, was made on a fresh clone of
``e9200c2`` (the commit that records run m1's figures, before the scan
shift's new limit) with an empty build folder and ``TOOL_CPUS=8-14``,
started while run m1 made its own checks. What it had given 2 h 35 min
after its start, when this record was written:

* Layout flows of both levels and the ECO, the equivalence and four-state
  checks: no error.
* Sign-off: SIGNOFF PASS for the slice and for the ECO top, each with its
  ``record`` check passed (17 of 17 for the ECO top), so the figures lie
  within 2% of ``runs/signoff.csv``; the ``lock`` check had nothing to
  compare in that clone. The ECO top read setup +2.8 ps, hold +7.4 ps and
  380.46 mW, as in run m1.
* Own checks: the layout checks of ``make own-checks``, the SRAM power
  check (8 of 8) and the slice's scan shift (16 of 16, compile and run
  158 s, under the old limit of 180 s) passed.
* The slice's power script passed (47.904 mW at workload against 60.3 mW,
  11.208 mW idle against 33.464 mW), 2 h 42 min after the start.
* Not yet finished at that time: the ECO top's own checks (flat timing, budget check, clock report, chain trace, scan
  shift, power run). The run's exit status is therefore not recorded here.

5 Not done
==========

* The activity that sets the SRAMs' power is that of the whole workload run,
  which holds the benches' idle stretch. Whether the 2.24 to 2.55 mW falls
  from the release 1.3 run's 2.91 to 3.31 mW because of that stretch was not
  examined.
* Release 1.4 is not made.
