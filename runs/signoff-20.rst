signoff-20: the clock balance on the routed database in the flow, to the own checks
====================================================================================

signoff-20 continues rebuild-19's build folder (begun empty on 2026-12-28 by commit
bf1b47f; its stages up to detailed routing were taken as up to date by their input
stamps, whose contents equal this flow's) with the stages after detailed routing, at
12 threads, on the same machine. Sign-off was not reached.

Clock balance on the routed database
------------------------------------

``make clock-vt`` (commit 9f97c80, flow/scripts/clock_vt.tcl) judged each round by
the own clock check's latency at SS, FF and TT. It kept 510 swaps in 8 rounds
(904 s after extraction):

::

  before  slow 51.8 ps  fast 41.4 ps  typical 42.1 ps
  after   slow 27.8 ps  fast 29.1 ps  typical 21.6 ps

A trial of the same rounds without the end rounds stopped at 29.9, 30.6 and 27.1 ps.
The check that a round taken back gives its figures again failed, as it should, on
the tree stage's database with parasitics estimated from placement (round 1 taken
back: 506.1 against 563.8 ps at the early end at SS; FAIL line, exit 1), in a trial
by hand with read_spef replaced by the estimate.

ECO
---

The first ECO (commit 9f97c80) ended at -0.9 ps of setup at SS by its estimate on
``chest_valid`` to ``u_ingest.chest_ready_reg/D``, and was stopped by hand. Commit
f3fae5c adds single swaps; the ECO then swapped 723 cells to SLVT (one single swap,
``input692``, -0.9 to +6.3 ps), inserted 38 hold buffers at FF and routed 3,872 nets
again to 0 violations (4,393 s for the routing ECO).

Finish and own checks
---------------------

The finish stage (520 s) reported setup +6.5 ps at SS and +163.7 ps at FF, and hold
-4.8 ps at SS (total -6.5 ps, three scan-in pins of the combiner fed straight from
``u_ingest`` flops) and +3.7 ps at FF. The own checks in ``make signoff RECORD=1
RELEASE=1`` all passed on that final database, the clock check for the first time::

  slow    clk   insertion  450.3 ps  skew   27.9 ps over 12279 pins  port registers 478 within  10.8 ps
  fast    clk   insertion  290.9 ps  skew   29.0 ps over 12279 pins  port registers 478 within  12.8 ps
  typical clk   insertion  349.5 ps  skew   21.6 ps over 12279 pins  port registers 478 within   9.6 ps
  clock_report: pass

The clock-pin slew check (37.6 ps flops, 28.4 ps memories at TT), SLVT share (1.7%),
scan flush of the eight chains, withdrawn shape and the four-state reset bench passed
too. The record run of the sign-off command then began; its items lock, rebuilt,
size, design, structure, bench and equiv passed, and it was stopped by hand, since the
hold miss at SS would fail its slack item. The views it had renewed in ``views/`` were
put back to release 1.1's.

Hold touch-up
-------------

``make eco-hold`` (flow/scripts/eco_hold.tcl) is the stage written for that miss:
threshold-voltage swaps to slower twins on the paths under the 5 ps hold margin at SS
or FF, with no routing. Its first run crashed in the timer (a path object read after a
swap). The version that reads the paths by name first (the committed one) ran in 295 s
on the ECO's database with its own extraction and swapped 9 cells slower, leaving no
endpoint short::

  eco_hold: after: setup SS 6.5 ps, hold SS 5.2 ps, hold FF 5.1 ps, 9 cells swapped slower, 0 endpoints still short

These are the stage's own figures. The finish stage, the own checks and sign-off were
not run on its database.
