Shimmy-CSI runs
===============

Every run below was made on a machine of the project's kind (15 cores, 48 GiB) with the
flow of the commit it names; rebuild-18 and rebuild-19 ran on new ones.
Figures that rest on the macros' typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-1 (LANES 4, area script, behavioural adders)
     - synthesis
     - not timed
     - not timed
     - not timed
     - none yet
     - none yet
     - 209,772
     - 24,086
   * - floorplan-1 (from synth-1)
     - power grid
     - not timed
     - not timed
     - not timed
     - none yet
     - none yet
     - 209,772
     - 104,008 core
   * - place-1 (from synth-1)
     - global placement, stopped in timing-driven repair
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 209,772
     - 104,008 core
   * - synth-2 (LANES 4, area script, full-adder cells)
     - synthesis
     - not timed
     - not timed
     - not timed
     - none yet
     - none yet
     - 194,002
     - 21,867

   * - synth-3 (LANES 3, speed script, behavioural adders)
     - synthesis
     - not timed
     - not timed
     - not timed
     - none yet
     - none yet
     - 119,930
     - 15,920
   * - floorplan-3 (from synth-3)
     - power grid, then global placement in CI
     - not timed
     - not timed
     - not timed
     - none yet
     - none yet
     - 119,930
     - 88,626 core

   * - place-ci-3 (from floorplan-3, global placement, no repair)
     - global placement, legalized
     - -10,742 before any buffering
     - -14,136
     - not timed
     - not routed
     - not routed
     - 119,530 placed
     - 88,626 core

   * - place-4 (from synth-3 netlist, fanout limit off)
     - placement, repair_design and repair_timing
     - -117.6
     - -151.4
     - -13.1 (before the tree)
     - not routed
     - not routed
     - 119,930 synthesized, 5,041 buffers removed
     - 49,637 cells and macros
   * - place-5 (fanout limit 24, test ports free while repairing)
     - placement with repair
     - -62.3
     - -57.5
     - not timed
     - not routed
     - not routed
     - 119,930 synthesized
     - 49,206 cells and macros
   * - cts-5 (clusters of 16 within 40 um)
     - clock tree, setup and hold repair
     - -206.5 (clock-gate enables)
     - -146.8
     - +14.4 slow, +9.9 fast
     - not routed
     - not routed
     - 8,058 hold buffers added
     - 49,953 cells and macros
   * - groute-5 (upper layers derated 0.10)
     - global route; detailed route stopped at 20% to free memory for route-6
     - -258.2 slow
     - -285.8
     - -66.2 slow, -81.2 fast
     - 0 gcells
     - 5,167 at 20% of the first pass
     - as cts-5
     - as cts-5

   * - synth-6 (commit 6ce65d2 RTL)
     - synthesis
     - not timed
     - not timed
     - not timed
     - none yet
     - none yet
     - 111,223
     - 15,775
   * - place-6
     - placement with repair
     - -0.3
     - -0.0003
     - -14.4 (before the tree)
     - not routed
     - not routed
     - 12,331 scan flops
     - 49,610 cells and macros
   * - cts-6
     - clock tree, setup and hold repair
     - +0.3 slow, +99.8 fast
     - 0.0
     - +29.5 slow, -34.9 fast
     - not routed
     - not routed
     - 14,658 hold buffers added
     - 50,872 cells and macros
   * - groute-6
     - global route with slew repair
     - -133.6 slow
     - -29.4
     - +0.4 slow, -33.2 fast
     - 0 gcells
     - not routed
     - as cts-6
     - as cts-6

   * - route-6b (SLVT fillers)
     - detailed route and fill
     - see finish-6
     - see finish-6
     - see finish-6
     - 0 gcells
     - 0
     - as cts-6, with fill
     - as cts-6

   * - place-7 (clean checkout, commit 86b6031 flow)
     - placement with repair
     - -0.3
     - -0.0003
     - -14.4 (before the tree)
     - not routed
     - not routed
     - 111,223 synthesized, 12,331 scan flops
     - 49,610 cells and macros
   * - cts-7 (memories on buffers of their own)
     - clock tree, setup and hold repair
     - +0.3 slow, +99.8 fast
     - 0.0
     - +29.5 slow, -13.0 fast
     - not routed
     - not routed
     - 14,008 hold buffers added
     - 50,828 cells and macros
   * - groute-7
     - global route with slew repair
     - -85.6 slow
     - -24.2
     - -0.7 slow, -31.1 fast
     - 0 gcells
     - not routed
     - as cts-7
     - as cts-7
   * - route-7
     - detailed route and fill
     - -77.3 slow (extracted)
     - see eco-7
     - -10.9 slow, -53.6 fast (extracted)
     - 0 gcells
     - 0
     - as cts-7, with fill
     - as cts-7
   * - eco-7 (twice)
     - repair done; detailed route stopped on DRT-1231, then stopped by hand
     - +0.1 estimated
     - not reached
     - -6.3 estimated, at the 5 ps margin
     - not reached
     - 614 after two passes
     - 250 slew and 560 hold buffers
     - not kept
   * - finish-7 (from route-7)
     - extraction, GDS, picture, views
     - -77.3 slow
     - -20.4
     - -10.9 slow, -53.6 fast
     - 0 gcells
     - 0
     - 136,247 placed
     - 51,027 cells and macros
   * - place-8 (clean checkout, commit ddd4d45 flow)
     - placement with tie cells per load and 20% slew margins
     - -13.3
     - -0.0136
     - -13.9 (before the tree)
     - not routed
     - not routed
     - 111,223 synthesized (110,827 counted by sign-off), 423 tie cells
     - 50,555 cells and macros
   * - cts-8
     - clock tree, split leaf, setup and hold repair
     - -48.8 slow (one scan_out path), +115.0 fast
     - -0.06
     - +25.2 slow, -2.7 fast
     - not routed
     - not routed
     - 13,565 hold buffers added
     - 51,728 cells and macros
   * - balance-8
     - port registers moved on globally routed clock nets
     - not timed
     - not timed
     - not timed
     - not kept
     - not routed
     - 45 clock pins moved
     - as cts-8
   * - groute-8
     - global route with slew, setup and hold repair
     - -53.5 before repair, +0.1 after (slow)
     - 0.0
     - -18.6 fast before repair, +5.4 after
     - 0 gcells
     - not routed
     - 196 slew and 568 hold buffers
     - as cts-8
   * - route-8
     - detailed route and fill
     - -50.7 slow (extracted)
     - -0.58
     - +30.0 slow, +2.2 fast (extracted)
     - 0 gcells
     - 1 (M2 spacing at a memory pin)
     - 141,973 logic cells, 14,765 taps
     - 51,795 cells and macros
   * - eco-8 (first: swaps through the resizer)
     - threshold-voltage swaps on the routed database; the nets of swapped cells lost their wires
     - +6.9 slow (finish's extraction, wires missing)
     - 0.0
     - -10.2 slow, -40.0 fast
     - not rerouted
     - as route-8, less the lost wires
     - 35 cells swapped, none added
     - not kept
   * - eco-8b (swaps on the database directly)
     - threshold-voltage swaps on the routed database, every wire kept
     - +6.7 slow (fresh extraction)
     - 0.0
     - +30.0 slow, +2.2 fast
     - not rerouted
     - as route-8
     - 610 cells swapped, none added
     - as route-8
   * - clean-9 (commit 7cc40f2, 12 threads, resumed at global route)
     - hand-off views
     - +6.0 slow after the ECO (own extraction), -59.3 before
     - 0.0
     - +30.5 slow, +1.4 fast (own extraction)
     - 0 gcells
     - 0
     - 142,695 logic cells, 14,765 taps
     - 51,950 cells and macros
   * - signoff-9b (clean-9, ``--record``)
     - SIGNOFF PASS
     - +6.0 slow
     - 0.0
     - +30.5 slow, +16.1 typical, +1.4 fast
     - as clean-9
     - 0 (router and rule deck)
     - 142,695 placed
     - 20,621 cells, 30,899 macros
   * - signoff-9c (clean-9, ``--release``)
     - SIGNOFF PASS with the release bars, record reproduced
     - +6.0 slow
     - 0.0
     - +30.5 slow, +16.1 typical, +1.4 fast
     - as clean-9
     - 0 (router and rule deck)
     - 142,695 placed
     - 20,621 cells, 30,899 macros
   * - clean-10 (commit 4ce207b, 12 threads, stopped after the finish stage; ECO stage
       and views again on 4e514a5)
     - hand-off views
     - +4.9 slow after the ECO (own extraction), -47.8 before
     - 0.0
     - +34.4 slow, +6.3 fast (own extraction); -18.5 fast before the hold buffers
     - 0 gcells
     - 0
     - 14 hold buffers added by the ECO
     - 51,959 cells and macros
   * - signoff-10 (clean-10, in ``make signoff`` of d659e81)
     - SIGNOFF PASS, record compared and reproduced
     - +6.1 slow
     - 0.0
     - +34.4 slow, +19.6 typical, +6.3 fast
     - as clean-10
     - 0 (router and rule deck)
     - 142,810 placed
     - 20,630 cells, 30,899 macros
   * - clean-11 (commit 5588a15, 12 threads, stopped in global routing)
     - global route, stopped: its placement differed from clean-10's
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 111,223 synthesized (same netlist as clean-10)
     - not reached
   * - clean-12 (commit 384d1bb, 12 threads, one uninterrupted ``make signoff``)
     - hand-off views, own checks and sign-off
     - +4.4 slow after the ECO (own extraction), -88.8 before
     - 0.0
     - +28.4 slow, +6.0 fast (own extraction); +0.9 fast before the hold buffers
     - 0 gcells
     - 0
     - 6 hold buffers added by the ECO
     - 51,957 cells and macros
   * - signoff-12 (clean-12, in its ``make signoff``, release bars)
     - SIGNOFF FAIL on the rebuilt check alone; record compared and reproduced
     - +4.4 slow
     - 0.0
     - +28.4 slow, +19.8 typical, +6.0 fast
     - as clean-12
     - 0 (router and rule deck)
     - 142,743 placed
     - 20,627 cells, 30,899 macros
   * - signoff-12r (clean-12's build, ``--release`` on 6eb4f43)
     - SIGNOFF PASS with the release bars, rebuilt against the models from clean-12
     - +4.4 slow
     - 0.0
     - +28.4 slow, +19.8 typical, +6.0 fast
     - as clean-12
     - 0 (router and rule deck)
     - 142,743 placed
     - 20,627 cells, 30,899 macros
   * - clean-13 (commit a007272, 12 threads, one uninterrupted ``make signoff``)
     - hand-off views, own checks and sign-off; every stage's DEF equal to clean-12's
     - +4.4 slow after the ECO (own extraction), -88.8 before
     - 0.0
     - +28.4 slow, +6.0 fast (own extraction); +0.9 fast before the hold buffers
     - 0 gcells
     - 0
     - 6 hold buffers added by the ECO
     - 51,957 cells and macros
   * - signoff-13 (clean-13, in its ``make signoff``, release bars)
     - SIGNOFF PASS with the release bars: lock, rebuilt and record compared and passed
     - +4.4 slow
     - 0.0
     - +28.4 slow, +19.8 typical, +6.0 fast
     - as clean-13
     - 0 (router and rule deck)
     - 142,743 placed
     - 20,627 cells, 30,899 macros
   * - signoff-13rec (clean-13, ``--record``, on commit e668360)
     - SIGNOFF PASS, 29 checks; runs/signoff.csv written from clean-13
     - +4.4 slow
     - 0.0
     - +28.4 slow, +19.8 typical, +6.0 fast
     - as clean-13
     - 0 (router and rule deck)
     - 142,743 placed
     - 20,627 cells, 30,899 macros
   * - eco-14 (clean-13's routed database, ECO route in a session of its own)
     - ECO stage and views; database and views byte-equal to clean-13's, peak 41.4 GB
     - as clean-13
     - as clean-13
     - as clean-13
     - as clean-13
     - 0
     - as clean-13
     - as clean-13
   * - measure-15 (clean-13's build read again)
     - clock arrivals by branch and level, hold buffers by class
     - as clean-13
     - as clean-13
     - as clean-13
     - as clean-13
     - as clean-13
     - as clean-13
     - as clean-13
   * - place-15 (commit 4c61712, from clean-13's synthesis)
     - placement, DEFs equal to clean-13's
     - -0.1 after placement
     - as clean-13
     - not timed
     - none yet
     - none yet
     - as clean-13
     - as clean-13
   * - cts-15b and balance-15b (working tree of 79019df, place-15b with store channels at 20%)
     - balance stage, skew 25.9 ps at SS on global-route parasitics
     - not repaired
     - not repaired
     - not repaired
     - none
     - not routed
     - not counted
     - not counted
   * - route-15c (groute-15c's database, ECO stage left out)
     - detailed route, 1,441 violations after seven iterations, not finished when recorded
     - not extracted
     - not extracted
     - not extracted
     - none
     - 1,441 after iteration 7
     - not counted
     - not counted
   * - groute-15c (balance-15b's database)
     - global route with repair, 3,729 hold buffers
     - -73.8 slow
     - -16.8
     - +12.0 slow, +3.1 fast
     - none
     - not routed
     - not counted
     - not counted
   * - place-16 to finish-16 (commit e806160, pins kept, balance-16a)
     - final database, 0 router violations; skew 55.6 ps at SS, not signed off
     - -81.6 slow
     - -9.9
     - +10.1 slow, +4.1 fast
     - none
     - 0 after five iterations
     - 3,979 hold buffers
     - 19,994.6 cells
   * - balance-16c (commit 536dcb5, on cts-16)
     - balance stage, 29.4 ps at SS on global-route parasitics
     - not repaired
     - not repaired
     - not repaired
     - none
     - not routed
     - not counted
     - not counted
   * - finish-16b (routing ECO and finish on eco-16b, commit 1b53aa4's scripts)
     - final database, 0 router violations; not signed off
     - +0.7 slow
     - 0.0
     - +10.1 slow, +4.1 fast
     - none
     - 0
     - 3,979 hold buffers
     - 19,994.6 cells
   * - eco-16b (commit ba1ec60's ECO session on route-16)
     - threshold-voltage swaps, 1,187 cells
     - +0.8 slow (stage estimate)
     - not read
     - -1.5 fast (before hold repair)
     - none
     - not routed
     - as route-16
     - not counted
   * - probe-17 (finish-16's balance database, clock nets routed in detail alone)
     - one detailed-route iteration of the 1,810 clock nets, 5,745 violations; leaf arrivals 10.0 ps from routed (global route: 8.0)
     - not timed
     - not timed
     - not timed
     - not read
     - 5,745 (clock nets alone)
     - not counted
     - not counted
   * - groute-15b (bal-637's balance, 50.3 ps at global route)
     - global route with repair, 3,508 hold buffers
     - -72.3 slow
     - -10.5
     - +12.6 slow, +1.7 fast
     - none
     - not routed
     - not counted
     - not counted
   * - clean-17 (commit b00466a, 12 threads, ``make signoff RELEASE=1 RECORD=1``; release 1.1)
     - final database, views renewed, own checks (clock skew 52.8 ps at SS failed); sign-off refused ``--record`` with ``--release``
     - 0.0 slow after the ECO (own extraction), -82.8 at global route
     - 0.0
     - +9.7 slow, +5.0 fast (own extraction); -9.1 fast at global route
     - 0 gcells
     - 0
     - 3,706 hold buffers and 46 from the ECO
     - 19,971.3 standard cells without taps (final area report)
   * - signoff-17rec (clean-17's build, ``--record``, commit b00466a)
     - SIGNOFF PASS, 29 checks; runs/signoff.csv written from clean-17
     - +0.1 slow
     - 0.0
     - +9.7 slow, +9.3 typical, +5.1 fast
     - none
     - 0 router, 0 rule-deck violations
     - 132,717 placed cells
     - 19,971.3 cells
   * - signoff-17 (clean-17's build, release bars, commit b00466a; release 1.1)
     - SIGNOFF PASS, 30 checks, lock, rebuilt and record compared; own clock check fails (not signed off)
     - +0.1 slow
     - 0.0
     - +9.7 slow, +9.3 typical, +5.1 fast
     - none
     - 0 router, 0 rule-deck violations
     - as signoff-17rec
     - as signoff-17rec
   * - rebuild-18 (commit d606b27, flow of b00466a, 12 threads, new machine)
     - detailed route, stopped in it after two iterations; synthesis, placement and tree byte-equal to clean-17's, global-route repair not
     - -81.1 slow at global route
     - -5.6 at global route
     - +10.7 slow, -9.1 fast at global route
     - 0 gcells
     - 7,187 router violations after the second iteration; not finished
     - 3,705 hold buffers
     - not counted
   * - rebuild-19 (commit bf1b47f, flow of b00466a, 12 threads, new machine)
     - detailed route and the clock-vt probe, no ECO; synthesis, placement and tree byte-equal to clean-17's, global-route repair not, nor equal to rebuild-18's; probe skew 51.8/42.1/41.4 to 24.0/27.5/33.2 ps at SS/TT/FF
     - -80.8 slow at global route, -92.2 routed
     - -5.9 at global route
     - +10.7 slow, -9.9 fast at global route, -3.3 fast routed
     - 0 gcells
     - 0 router violations
     - 3,710 hold buffers
     - not counted

Run records
-----------

Each run that decided something has a record of its own in this folder, with the
tool's lines, the diagnosis, the fix that followed and the figures before and after.
Runs in the table without a record of their own are covered by the record named
beside them.

* `synth-1 <synth-1.rst>`_: first synthesis of the full RTL, with floorplan-1 and place-1
* `synth-2 <synth-2.rst>`_: full-adder cells, taken back
* `synth-3 <synth-3.rst>`_: lane count and mapping script, with floorplan-3
* `place-ci-3 <place-ci-3.rst>`_: global placement of the three-lane netlist
* `place-4 <place-4.rst>`_: first placement with repair
* `place-5 <place-5.rst>`_: fanout trees
* `cts-5 <cts-5.rst>`_: leaf clusters and the clock-gate enables, with cts-4
* `groute-5 <groute-5.rst>`_: layer derating for global routing, with groute-4
* `synth-6 <synth-6.rst>`_: the netlist of commit 6ce65d2, with place-6, cts-6 and groute-6
* `route-6 <route-6.rst>`_: detailed routing stopped on the fillers
* `route-6b <route-6b.rst>`_: detailed routing with the SLVT fillers
* `finish-6 <finish-6.rst>`_: extraction, GDS and the project's checks
* `eco-6 <eco-6.rst>`_: timing repair on the routed layout, stopped
* `signoff-6 <signoff-6.rst>`_: the whole sign-off run on finish-6
* `probes-7 <probes-7.rst>`_: grid, feed points, shift constraint and memory clocks
* `clean-7 <clean-7.rst>`_: make signoff from a clean checkout, with place-7, cts-7, groute-7 and route-7
* `eco-7 <eco-7.rst>`_: repair and incremental route on route-7, stopped twice
* `signoff-7 <signoff-7.rst>`_: finish-7, the own checks and the sign-off run
* `clean-8 <clean-8.rst>`_: make signoff from a clean checkout, with synth-8
* `place-8 <place-8.rst>`_: tie cells per load and slew margins
* `cts-8 <cts-8.rst>`_: leaf split and memory buffers
* `balance-8 <balance-8.rst>`_: port registers on routed clock nets
* `groute-8 <groute-8.rst>`_: repair at global route
* `route-8 <route-8.rst>`_: detailed routing, and finish-8
* `signoff-8 <signoff-8.rst>`_: the sign-off run of clean-8
* `eco-8 <eco-8.rst>`_: threshold-voltage swaps through the resizer, not kept
* `eco-8b <eco-8b.rst>`_: threshold-voltage swaps on the database
* `signoff-8b <signoff-8b.rst>`_: the flow with the ECO stage, with finish-8b
* `place-9 <place-9.rst>`_: port registers fenced at their pins, output gates split (place-9a to place-9e)
* `cts-9 <cts-9.rst>`_: clock-pin slew bound in the tree stage and skew attempts on clean-8's placement (cts-9a to cts-9c)
* `groute-9 <groute-9.rst>`_: GRT-0228 in setup repair inside the incremental router, with clean-9 up to it
* `clean-9 <clean-9.rst>`_: the clean rebuild to the hand-off views, routed with no violation
* `signoff-9 <signoff-9.rst>`_: the sign-off runs of clean-9 (signoff-9a to signoff-9c)
* `clean-10 <clean-10.rst>`_: the clean rebuild of commit 4ce207b, whose route left a hold miss at FF, and the hold ECO that mended it
* `signoff-10 <signoff-10.rst>`_: the sign-off inside clean-10's ``make signoff``, which passed and reproduced the record
* `clean-11 <clean-11.rst>`_: a clean rebuild stopped in global routing, whose placement did not repeat, and the fix
* `clean-12 <clean-12.rst>`_: one uninterrupted ``make signoff`` of the repeating flow
* `signoff-12 <signoff-12.rst>`_: the sign-off inside clean-12's ``make signoff``, failed only on the models committed from clean-10, and signoff-12r, its release run after the models were renewed
* `clean-13 <clean-13.rst>`_: the clean rebuild of commit a007272, equal to clean-12 stage by stage
* `signoff-13 <signoff-13.rst>`_: the sign-off inside clean-13's ``make signoff``, which passed the release bars, and signoff-13rec, the record run on its build
* `eco-14 <eco-14.rst>`_: the routing ECO's detailed route in a session of its own, 6.1 GB lower at the same layout
* `measure-15 <measure-15.rst>`_: release 1.0's clock arrivals by branch and level, its hold buffers by class, and leaf arrivals estimated against routed
* `tree-15 <tree-15.rst>`_: the tree rebuilt above its leaves and balanced at global route, with place-15, place-15b, cts-15a, cts-15b, the balance runs, groute-15b, groute-15c and route-15c
* `route-16 <route-16.rst>`_: why route-15c stalled (pins moved by the channel limit in the floorplan, dense cells beside the east port fences), the placement that keeps the pins, and place-16 to finish-16 with the balance runs, eco-16b and finish-16b
* `clean-17 <clean-17.rst>`_: release 1.1, the clean ``make signoff`` of commit b00466a: stages, clock tree, hold buffers by class and own checks
* `signoff-17 <signoff-17.rst>`_: the record run and the release run of release 1.1 on clean-17's build
* `probe-17 <probe-17.rst>`_: clock nets routed in detail alone as the balance's estimate, against global route and the routed arrivals
* `rebuild-18 <rebuild-18.rst>`_: the release 1.1 flow on a new machine, which repeats the layout up to the tree and not at global route
* `rebuild-19 <rebuild-19.rst>`_: global route again on a new machine, unlike both earlier runs, and a clock balance by threshold-voltage swaps on the routed database
* `signoff-20 <signoff-20.rst>`_: the clock balance on the routed database as a stage before the ECO, whose final database passes every own check, the clock check included, and misses hold at SS by 4.8 ps; sign-off not reached
