rebuild-19: global route again on a new machine, and a clock balance by threshold-voltage swaps on the routed database
======================================================================================================================

rebuild-19 is ``make groute THREADS=12`` and then ``make clock-vt THREADS=12`` of
commit bf1b47f, whose flow up to the routed database is commit b00466a's (release 1.1,
clean-17), in the project checkout with an empty build folder, on a machine of the
project's kind new on 2026-12-28 (15 cores of an Intel Xeon at 2.00 GHz, 48 GiB). It
started at 00:56. The hand CI of bf1b47f (11 passed, 0 failed, 1,978 s) ran beside the
stages up to the balance; global route and detailed routing ran alone. The probe
stage ``clock-vt`` (flow/scripts/clock_vt.tcl) ran first as commit d736a06 has it and
then, by hand, as the commit that records its results has it.

Global route
------------

Synthesis, placement and the tree were byte-equal to clean-17's and rebuild-18's::

    b89cb7312cd9f602ab081f45366be72e  synth/shimmy_csi.synth.v
    b4cb291a209d6ee3bdcfee1dc37faaeb  place/shimmy_csi.def
    d8bf471fa4d703257cc0c0872a70eafe  cts/shimmy_csi.def

The balance printed clean-17's rounds again (50.9, 36.8, 28.7 and 31.4 ps, round 4
taken back, 29.4 ps final). The global-route repair then differed from both earlier
runs:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - clean-17
     - rebuild-18
     - rebuild-19
   * - hold buffers
     - 3,706
     - 3,705
     - 3,710
   * - setup at SS after repair
     - -82.8 ps
     - -81.1 ps
     - -80.8 ps
   * - hold after repair
     - +10.7 ps at SS, -9.1 ps at FF
     - +10.7 ps at SS, -9.1 ps at FF
     - +10.7 ps at SS, -9.9 ps at FF
   * - stage time
     - 3,890 s, of it 2,345 s of hold repair
     - 6,317 s, of it 3,811 s of hold repair
     - 6,181 s, of it 3,536 s of hold repair

rebuild-18 and rebuild-19 ran on machines of one kind from byte-equal inputs at the
same thread count, and their repairs differ from each other, so on these machines the
global-route repair does not repeat from run to run. Its cause was not found. Synthesis
to the balance took 51 minutes with the CI beside, global route 103 minutes.

Clock balance by threshold-voltage swaps
----------------------------------------

The release's skew misses its 30 ps target because the balance reads global-route
arrivals, whose error after detailed routing is grouped (signoff/pending). The probe
stage ``make clock-vt`` balances on the routed database instead. It extracts the
routed parasitics in a session of its own, as the ECO stage does, and then, in rounds,
reads the arrival of every clock pin of clk at SS and swaps tree buffers to their
twins of another threshold voltage: one step faster (R, L, SL) for the highest
buffers whose every clock pin lies later than the middle of the spread by
``CLOCK_VT_BAND`` (0.5) of its half, one step slower for those as much earlier. The
tree is built of LVT buffers, so both steps are open. A swap keeps the cell's
outline and pins, so no wire moves. A round that widens the spread or does not lower
the mean distance of the pins from the middle is taken back, and the band narrows by
half toward the ends; 8 rounds at most. The own clock check
(flow/checks/clock_report.tcl) then runs on the routed database and on the swapped one
with the same parasitics, at SS, TT and FF.

The stage checks that a round taken back gives the figures before it again. On the
tree stage's database with parasitics estimated from placement, where the figures do
not come back (why was not looked into), that check failed as it should: round 1
taken back gave 180.8 ps of skew against 164.7 ps before it, and the stage stopped with
its FAIL line (a trial by hand with read_spef replaced by the placement estimate, 1
thread, during this run's detailed routing).

Detailed routing
----------------

The route stage took 7,838 s, of it 2 h 1 min of detailed routing at a peak of 39.2 GB,
with 38,466, 7,193, 5,232, 113, 12, 1, 1 and 0 violations after its iterations: 0
router violations and 0 unrouted nets. The ECO, finish and sign-off stages were not
run on it.

The probe on the routed database
--------------------------------

``make clock-vt`` ran first with a rule that also took back a round which raised the
pins' mean distance from the middle of the spread. Its first round narrowed the spread
at SS from 57.5 to 42.1 ps and raised that distance from 6.51 to 6.58 ps, since the
middle moves with the round, and was taken back; so were the seven after it, and no
swap was kept. Each round taken back gave 57.5 ps and 6.51 ps again, so the swaps left
the parasitics as they were. The rule was then narrowed to the spread alone, as
flow/scripts/clock_vt.tcl now has it, and the stage's command was run again by hand on
the same routed database and parasitics, into build/flow/clockvt2 (12 threads, 452 s):

.. list-table::
   :header-rows: 1

   * - Round
     - Faster
     - Slower
     - Spread at SS (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - before
     -
     -
     - 57.5 (449.8 to 507.2)
     - -92.2
     - -3.3
   * - 1
     - 22
     - 34
     - 42.1
     - -92.2
     - -3.3
   * - 2
     - 22
     - 119
     - 32.9
     - -92.2
     - -3.3
   * - 3
     - 22
     - 99
     - 25.4
     - -92.2
     - -3.4
   * - 4
     - 42
     - 27
     - 25.3
     - -92.2
     - -3.4
   * - 5
     - 5
     - 3
     - 25.3 (467.6 to 492.9)
     - -92.2
     - -3.4
   * - 6
     - 3
     - 4
     - 25.3, taken back
     - -92.2
     - -3.4

Round 7 found no buffer to swap. 395 swaps were kept, of the 1,700 tree buffers above
the clock pins of clk: 282 to RVT, 107 to SLVT (89 of them BUFx4) and 6 back from SLVT
to LVT. The setup and hold figures are
those of the routed database before the ECO stage, whose threshold-voltage swaps and
hold buffers mend them; the clock swaps did not move the worst of either.

The stage measures the arrival with the timer's own pin arrival; the own clock check
measures the latency as sign-off does and gave, on the routed database as it stands:

::

  slow    clk   insertion  446.3 ps  skew   51.8 ps over 12279 pins  port registers 478 within  15.0 ps  memories  422.8 to  453.0 ps
  fast    clk   insertion  289.4 ps  skew   41.4 ps over 12279 pins  port registers 478 within  15.6 ps  memories  276.6 to  295.7 ps
  typical clk   insertion  347.1 ps  skew   42.1 ps over 12279 pins  port registers 478 within  13.6 ps  memories  330.3 to  351.8 ps

and on the swapped database, with the same parasitics:

::

  slow    clk   insertion  448.7 ps  skew   24.0 ps over 12279 pins  port registers 478 within   9.7 ps  memories  445.8 to  458.5 ps
  fast    clk   insertion  290.4 ps  skew   33.2 ps over 12279 pins  port registers 478 within  13.2 ps  memories  286.1 to  303.2 ps
  typical clk   insertion  348.6 ps  skew   27.5 ps over 12279 pins  port registers 478 within  10.1 ps  memories  344.6 to  361.3 ps

The skew fell from 51.8 to 24.0 ps at SS and from 42.1 to 27.5 ps at TT, under the
30 ps target, and from 41.4 to 33.2 ps at FF, still over it
(``lanes[2].u_lane/u_imag_tree.products[12].registered.code_1[2]_reg/CLK`` to
``u_sequencer.cube_word[126]_reg/CLK``); the check fails on FF alone. hclk was not
touched (4.8 ps at SS). The insertion delay stayed at 448.7 ps at SS, since the swaps
slow the early branches as much as they speed the late ones. The stage balances at SS
alone, and the FF spread followed only in part, probably because a threshold-voltage
step changes a buffer's delay by another share at FF (not measured); a round judged on the spread at both corners
is the next step. These figures are from the routed database before the ECO stage,
with parasitics that the flow extracts, not sign-off's; the ECO, finish and sign-off
stages were not run on the swapped database.
