rebuild-19: global route again on a new machine, and a clock balance by threshold-voltage swaps on the routed database
======================================================================================================================

rebuild-19 is ``make groute THREADS=12`` and then ``make clock-vt THREADS=12`` of
commit bf1b47f, whose flow up to the routed database is commit b00466a's (release 1.1,
clean-17), in the project checkout with an empty build folder, on a machine of the
project's kind new on 2026-12-28 (15 cores of an Intel Xeon at 2.00 GHz, 48 GiB). It
started at 00:56. The hand CI of bf1b47f (11 passed, 0 failed, 1,978 s) ran beside the
stages up to the balance; global route and detailed routing ran alone. The probe
stage ``clock-vt`` (flow/scripts/clock_vt.tcl) came from the working tree that became
the commit recording this run.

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

Detailed routing and the probe had not ended when this record was first committed.
