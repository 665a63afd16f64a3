route-16: why route-15c's detailed route stalled, and the placement that keeps the pins
=======================================================================================

route-15c (runs/tree-15.rst) was the first detailed route of the rebuilt clock tree.
Its later iterations, read from its log after the record was written::

    Number of violations = 1426.      (iteration 8)
    Number of violations = 1179.      (iteration 9)

It was stopped during iteration 10, when the session that ran it ended, so it wrote
no routed database and no marker file (the stage asks for markers every tenth
iteration).

Diagnosis
---------

Iterations 0 to 2 left about as many violations as clean-13's (40,469, 8,461 and
7,280 against 41,052, 7,615 and 6,010); from iteration 3 on, clean-13's fell to 161 and
route-15c's stayed near 1,400. A few dense places that the router cannot clear would
give that. The instances of groute-15c's and of clean-13's global-route databases
were counted in 5 x 5 um bins (instance pins on signal nets, and cell area over bin
area; a scratch dump read with ``read_db`` alone, not committed):

.. list-table::
   :header-rows: 1

   * - Bins, x = 230 to 235 um
     - groute-15c, pins / area
     - clean-13, pins / area
   * - y = 85
     - 610 / 78%
     - none
   * - y = 90
     - 803 / 96%
     - none
   * - y = 95
     - 800 / 94%
     - none
   * - y = 100
     - 851 / 100%
     - none
   * - y = 105
     - 757 / 80%
     - none

No bin of clean-13's held over 626 pins. The dense bins lie west of the east port
fences, below the memory ``u_beam_buffer.u_z_low``, and hold the logic of the port
registers (``u_packer``, fanout and slew buffers). place-15b's placement log gave the
cause: the port registers were fenced in 32 bands where clean-13's had 24, and the
east edge's fences covered y = 82.2 to 114.2 um (four bands) where clean-13's
covered y = 98.2 to 114.2 um (two). The bands follow the pins, and the pins had moved:
548 of the 577 signal pins of groute-15c's database differ from clean-13's and from the
committed abstract. The placement stage places the pins against the first spread of
the cells, and the store-channel density limit, then set in the floorplan, changed
that spread (free area 46,828 against 54,398 um2). The same check now fails on
groute-15c's database::

    FAIL: 548 pins differ from the released abstract .../views/shimmy_csi.lef, first {chest_data[0]} ...

and passes on clean-13's::

    pins: all 577 signal pins stand where the released abstract has them

The moved pins alone break the release's terms (the pins stay where release 1.0 has
them). The stalled route is explained by the dense bins only by reasoning: no marker
file was written, and a detailed route to iteration 4 with markers every iteration,
started on groute-15c's database, was stopped after its pin-access step, once the
pin placement was found, so no marker was read.

Fix (commit e806160 and the next)
---------------------------------

- The channel limit is set in the placement stage after the pins are placed, so the
  first spread and the pins are those of release 1.0.
- The placement stage stops unless every signal pin stands where the committed
  abstract has it (``check_released_pins`` in ``flow/scripts/common.tcl``).
- ``make views`` stops unless the rebuilt abstract's size and every ``PIN`` section
  equal the committed abstract's (``flow/checks/abstract_pins.py``), before
  ``RECORD=1`` may renew it.
- Both checks were seen to fail on a pin moved by one track in ``make check-faults``
  (``moved_pin`` and ``abstract_pins``), and the placement check to pass on an
  abstract written from the same database.

place-16: the placement that keeps the pins
-------------------------------------------

``make finish THREADS=12`` of commit e806160, in a scratch checkout whose build held
clean-13's synthesis (floorplan, power grid and everything after rebuilt), started at
21:31. Its placement stage::

    pins: all 577 signal pins stand where the released abstract has them
    place: store channel 34.9 to 50.9 um held to 20% placement density
    place: store channel 84.4 to 100.4 um held to 20% placement density
    place: 1010 port registers and their gates fenced in 24 bands (224 s)

Setup after placement was +0.0 ps at SS. The east channel holds 405.3 um2 of cells
(place-15b: 460, release 1.0: 1,947), and no 5 um bin holds more than 469 instance
pins (groute-15c: 851).

cts-16 and the balance runs
---------------------------

The tree stage (cts-16) built the tree of commit 79019df on this placement: flop
arrivals 419.2 to 493.6 ps on its own estimate, clock-pin slew at most 44.8 ps at SS
(M2 estimate), setup -182.4 ps at SS before any repair. The balance stage then read
821 leaves with global-route parasitics at 101.6 ps of skew (groute-15c's tree: 89.2).
Three balance runs on cts-16's database, each skew after each round at SS on
global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Balance stage
     - Rounds 1 to 5
     - End
   * - balance-16a (``make``, 12 threads)
     - commit e806160
     - 50.9, 36.8, 28.7, 31.4, 33.3
     - 33.3
   * - balance-16b (4 threads asked, 12 used)
     - stages counted only as far as the top of the window
     - 61.0, 41.9, 36.7, 33.8, 33.6
     - 33.6
   * - balance-16c (12 threads)
     - commit 536dcb5: a round that widens the skew is taken back
     - 50.9, 36.8, 28.7, 31.4, taken back
     - 29.4

In balance-16a the fourth and fifth rounds put early leaves past the window (a leaf
17 ps early took one 33 ps stage) and the late-weighted target rose with them, from
493.0 to 499.0 ps. balance-16b stopped that but left 391 leaves more than 8 ps before its
last target (493.0 ps), the earliest 25.7 ps before it, which one stage would
overshoot or not reach, so its count rule was not kept. balance-16c repeated
balance-16a's rounds to the fourth figure for figure, took the fourth back, and ended
at 29.4 ps (flops 475.3 to 504.8 ps, memories 480.2 to 495.7 ps); the undone round
did not return to 28.7 ps exactly, because the moved nets are routed again.

The run of place-16 went on from balance-16a's database (33.3 ps) to global route,
detailed route and the ECO stage, to show whether the route converges and what the new
tree gives after routing; balance-16c's change is judged at global route only.

groute-16
---------

The global-route stage on balance-16a's database took 4,225 s, 2,691 s of it in hold
repair. It left no congested gcell and no slew or capacitance violation, and
3,930 hold buffers (``flow/checks/hold_classes.tcl``, FF)::

    class                           buffers endpoints     skew      min      max      raw no clock
    memory data                        1117       769     33.0      6.1     47.9     48.5        0
    memory address                        9         9     32.2     28.8     34.2     47.8        0
    memory enable                         8         5     34.7     29.2     43.2     50.2        0
    scan shift                         2067      2067     23.1     -2.2     50.6     42.0        0
    flop to flop                         27        27      7.1     -0.0     37.2     41.6        0
    output port                           0         0
    other: input port to D              702       411        -        -        -        -      411

and timing on global-route parasitics::

    slow  setup wns    -72.2 ps  tns    -9693.9 ps  hold wns     11.1 ps  tns        0.0 ps
    fast  setup wns    136.8 ps  tns        0.0 ps  hold wns     -8.1 ps  tns     -104.0 ps

Hold at FF is 8.1 ps short after the repair (groute-15c: +3.1 ps); the ECO stage
repairs hold on extracted parasitics.

route-16: the detailed route converges again
--------------------------------------------

The detailed route of groute-16's database (12 threads) converged as clean-13's did::

    Number of violations = 38433.
    Number of violations = 6917.
    Number of violations = 5322.
    Number of violations = 118.
    Number of violations = 1.
    Number of violations = 0.

    route: detailed route done with 0 violations (3883 s)

The router took 60 min 45 s at a peak of 39,010 MB, for 1,418,174 um of wire
(clean-13: 1,470,390 um), 131,225 um of it on M6 and 43,901 um on M7. With the pins
back where release 1.0 has them and no dense bin beside the east port fences, the
route needs no more iterations than clean-13's, which supports the diagnosis above.

eco-16 and finish-16
--------------------

The ECO stage of commit e806160 read the routed database with its own extraction::

    slow  setup wns    -79.9 ps  hold wns      9.7 ps
    fast  setup wns    133.5 ps  hold wns     -1.5 ps
    eco: setup round 1 taken back, hold at FF would fall below -1.5 ps
    eco: 48 hold buffers inserted, slow setup -79.9 ps, fast hold 5.0 ps by the estimate
    eco: detailed route done with 0 violations (2109 s)

Hold at FF was already short before the ECO, so the rule that took a round back when
hold fell below its value before the ECO took back the whole first round of
threshold-voltage swaps, and no cell was swapped. The finish stage then read::

    slow  setup wns    -81.6 ps  tns    -9860.1 ps  hold wns     10.1 ps  tns        0.0 ps
    fast  setup wns    133.3 ps  tns        0.0 ps  hold wns      4.1 ps  tns        0.0 ps

so this layout misses setup at SS by 81.6 ps and would fail sign-off; it was not run
through sign-off. The whole ``make finish`` took 208 min.

eco-16b ran the ECO stage's first session (``flow/scripts/eco.tcl``) of commit ba1ec60
by hand on the same routed database and extraction, with 12 threads. Where a round
pushes hold at FF below its value before the ECO, it now takes back first only the
swaps on the hold paths below it::

    eco: setup round 1, 2 swaps on hold paths below -1.5 ps at FF taken back, hold -1.5 ps
    eco: setup round 1, 1187 cells swapped, slow setup 0.8 ps
    eco: setup round 2, 2 swaps on hold paths below -1.5 ps at FF taken back, hold -1.5 ps
    eco: setup round 2 taken back, hold at FF would fall below -1.5 ps

Setup at SS by the stage's own estimate went from -79.9 to +0.8 ps (clean-13's ECO
stage: -88.8 to +4.4 ps at sign-off). The routing ECO and the finish stage were not
run after it.

finish-16's final database, read by the project's checks (commit 07bb7aa's
``flow/checks/clock_report.tcl`` and ``clock_slew.tcl``, run by hand on its database
and SPEF)::

    clock_report: slow    clk   insertion  441.6 ps  skew   55.6 ps over 12279 pins  port registers 478 within  22.5 ps  memories  417.1 to  448.1 ps
    clock_report: fast    clk   insertion  284.8 ps  skew   40.1 ps over 12279 pins  port registers 478 within  20.3 ps  memories  272.8 to  290.7 ps
    clock_report: typical clk   insertion  342.3 ps  skew   43.6 ps over 12279 pins  port registers 478 within  20.8 ps  memories  325.6 to  347.7 ps
    clock_slew: typical flop   clock pins 12345  worst slew   36.8 ps at u_combiner.t_1[1]_reg/CLK
    clock_slew: typical memory clock pins    22  worst slew   25.2 ps at u_beam_buffer.u_z_high.u_macro/clk

Against release 1.0 (clean-13): skew 93.8 / 79.7 / 75.1 to 55.6 / 43.6 / 40.1 ps at
SS / TT / FF, insertion 449.5 to 441.6 ps at SS, the worst memory clock pin 137.3 to
25.2 ps at TT. Hold buffers in the final netlist: 3,930 from global route and 49 from
the ECO stage, 3,979 in all against 14,074. Standard-cell area without taps, from the
final area report: 19,994.6 um2 against 20,627.4 um2 (the repair buffers 3,275.7 against
3,947.8 um2, the tree's buffers 105.1 and the 869 ``BUFx4`` delay stages among
121.6 um2). Power was not measured, since sign-off was not run.

Routed against global-route arrivals
------------------------------------

A scratch session (not committed) read finish-16's database and SPEF at SS and wrote
each leaf's late arrival with the flow's own ``clock_leaves`` and ``clock_arrival``;
the 821 leaves were matched with balance-16a's table after balance (global-route
parasitics). Routed arrivals are 20.6 ps earlier on average, with 5.7 ps of standard
deviation, as in measure-15. The spread grew from 33.3 to 55.6 ps because the errors
are grouped: the 22 memory leaves came out 16 to 20 ps earlier than the mean shift
(``clknet_memory_pin_19``: 508.5 at global route, 467.5 routed), and the leaves of
``clk_regs`` and ``comb_clk`` in the north-east logic (x = 172 to 225 um, y = 150 to
275 um) 15 to 17 ps later. The clock report's earliest pin at SS is now a store
memory's clock pin (``g_sram[14]``) and its latest a flop's
(``u_ingest.wt_wr_data[10]_reg``); the report takes each arrival midway between the
early and the late one, so its pins need not be those of the late table. A balance that corrects its global-route arrivals by
group, or that reads the clock nets routed in detail, is the next attempt; neither was
run.

finish-16b: the routing ECO and the finish stage after eco-16b
--------------------------------------------------------------

On eco-16b's database (1,187 swaps), the routing ECO (``eco_route.tcl`` and
``eco_detail.tcl`` of commit 1b53aa4, by hand, 12 threads) and the finish stage
(``finish.tcl``, ``FINISH_FROM=eco``) were run in the same scratch build::

    eco: 48 hold buffers inserted, slow setup 0.8 ps, fast hold 5.0 ps by the estimate
    eco: detailed route done with 0 violations (2039 s)
    slow  setup wns      0.7 ps  tns        0.0 ps  hold wns     10.1 ps  tns        0.0 ps
    fast  setup wns    160.9 ps  tns        0.0 ps  hold wns      4.1 ps  tns        0.0 ps

Setup and hold are met on the finish stage's own extraction, at 0.7 ps of setup
slack at SS where clean-13 had 4.4 ps at sign-off. The cell area is finish-16's (the
swaps keep outlines); the clock tree is unchanged, so the clock report was not run
again. Sign-off, power and the worst data slew were not run on this layout. The finish
stage's skew table shows the clock gates' enable paths: ``u_search_gate.u_icg/CLK``
arrives at 194.0 ps at SS against 496.5 ps at the launching register, since the gates
stand at their branch centres, high in the tree; those paths keep 309 ps less of the
cycle.
