Shimmy-CSI runs
===============

Every run below was made on this machine with the flow of the commit it names.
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

Run records
-----------

synth-1: first synthesis of the full RTL
  The first synthesis counted 209,772 cells, against the planned 50,000 and the
  sign-off allowance of 1.5 times the ``cells`` setting (150,000). The lanes took
  150,664 of them, 37,666 each.

  .. list-table::
     :header-rows: 1

     * - Unit
       - Copies
       - Cells
       - Area (um2)
     * - csi_lane
       - 4
       - 150,664
       - 17,259.5
     * - csi_search
       - 1
       - 19,609
       - 2,147.1
     * - csi_sequencer
       - 1
       - 12,312
       - 1,399.6
     * - csi_combiner
       - 1
       - 8,471
       - 1,058.3
     * - csi_snapshot_store
       - 1
       - 4,619
       - 466.6
     * - csi_quantizer
       - 1
       - 4,491
       - 540.3
     * - others
       - 
       - 9,606
       - 1,273.6

  A lane holds 32 exact 16 x 10 products a cycle, two compressor trees of about
  1,430 full adders each and a square tree. The synthesis script that maps for
  delay rebuilt every behavioural full adder from several gates and duplicated
  logic on the tree paths. The floorplan of this netlist gave a core of 263.088 by
  395.280 um (arrangement A, since the core is taller than 340 um) at 54.1%
  utilization after the scan swap, and 12,321 flops were swapped to SDFHx1 with 12
  synchronizer flops left plain. Timing-driven global placement of 212,000 nets had
  repaired only 49,000 nets after 20 minutes, so the run was stopped.

synth-2: full-adder cells
  The full adder is now the kit's FAx1 cell with two output inverters. That took
  the lanes from 150,664 to 134,918 cells (23,192 adder cells), and the total to
  194,002. Most of a lane is still the Booth partial-product selection and the
  delay-mapped glue around the trees. The adder cells also slowed the RTL
  simulation about twelve times (0.8 us of simulated time a second against 10), so
  the sign-off bench took 1,262 s, and the change was taken back.

synth-3: lane count and mapping script
  ABC's speed script maps the trees with far fewer gates than the script used
  before, and the lane count was set to 3, the setting nearest the planned 50,000.
  The total is 119,930 cells, under the sign-off allowance of 150,000 and still more
  than twice the plan. The planned size is corrected in the specification rather
  than cutting the design.

  .. list-table::
     :header-rows: 1

     * - Unit
       - Copies
       - Cells
       - Area (um2)
     * - csi_lane
       - 3
       - 72,037
       - 9,917.4
     * - csi_search
       - 1
       - 13,697
       - 1,709.4
     * - csi_sequencer
       - 1
       - 11,144
       - 1,318.7
     * - csi_combiner
       - 1
       - 7,239
       - 968.5
     * - csi_quantizer
       - 1
       - 4,569
       - 569.4
     * - others
       - 
       - 11,244
       - 1,436.0

  The floorplan of this netlist is arrangement A, with a core of 242.784 by
  365.040 um (die 247.104 by 369.360 um) at 54.2% utilization after the scan swap
  of 10,757 flops. The pre-layout timing of the speed script is worse than the
  other's: the lane's Booth stage missed by 78 ps and its carry-propagate stage by
  303 ps in a unit trial without wires, so the lanes need a faster adder map or
  another register before placement can close.

place-ci-3: global placement of the three-lane netlist
  ``make ci-flow`` placed the netlist without timing-driven iterations, stitched
  seven ``clk`` chains of 1,525 or 1,526 flops and one ``hclk`` chain of 80,
  legalized it and passed every floorplan and scan target::

      check: pass utilization (54.2% against 50 to 60%)
      check: pass memory orientation (0 not R0 or MY)
      check: pass pin channels (0 memories without a 16.0 um channel at their pins)
      check: pass chain balance (clk chain lengths 1525 1525 1525 1526 1525 1525 1526)
      check: pass chain ends (0 chains end on a synchronizer)

  The timing-driven mode had been tried first. It repairs every net in each of its
  iterations, and after 20 minutes it had repaired 49,000 of 212,000 nets of the
  first netlist, so it is now off (``PLACE_TIMING_DRIVEN``). The grid check also
  failed once (PSM-0069) because it ran before legalization, when cells still stood
  off their rows; it now runs after ``detailed_placement``.

  Timing read on this database with placement parasitics, before any buffering or
  repair, is not a closure figure. The worst path (-10,742 ps) runs through a
  sequencer state decode that drives 1,216 loads with no buffer, and the next
  group is the bridge's core-reset synchronizer input (-392 ps), which fans out
  through a 131-load gate. ``repair_design`` and ``repair_timing`` in ``make place``
  are the next run; until then the 800 ps stage budget is unproven.

  ``signoff run --early`` on this database passed lock, placement (taps),
  constrained and exceptions, and failed sdc only on the input delays of the reset
  pins, which are listed as open.

place-4: first placement with repair on the real netlist
  ``make place`` on the synth-3 netlist (commit 6dd258b flow) removed the 5,041 buffers
  that ABC had strung into serial chains of up to ten stages, then ran
  ``repair_design`` and ``repair_timing`` at SS with scan flops, 5% derates and 30 ps of
  setup uncertainty, in 629 s::

      0* | ... | -1018.269 | -153535.6 | -1203462.1 | 4037 | u_sequencer.group_sum\[17\]_reg/D
      final | ... | -116.237 | -43921.0 | -149810.8 | 2964 | u_sequencer.group_sum\[33\]_reg/D

  The worst paths began at the sequencer's state register and went through the
  decode that picks the quantizer's or the sequencer's search port. That decode drove
  the search list's 1,216-load read select, and slew repair buffered it as a chain of
  17 BUFx12f in series (280 ps) before the 32-entry read multiplexer and the 34-bit
  ``group_sum`` add. The lanes failed from the phase register through the twiddle
  lookup and Booth recoding into the trees (-107.9 ps).

place-5: fanout trees
  A fanout limit of 24 during ``repair_design`` (and the test ports freed while it
  runs, so that ``scan_en`` gets a tree instead of one 10,758-pin net) replaced the
  serial chains by trees. Same netlist and placement otherwise:

  .. list-table::
     :header-rows: 1

     * - Figure
       - place-4
       - place-5
     * - WNS after repair_timing (ps)
       - -117.6
       - -62.3
     * - TNS (ns)
       - -151.4
       - -57.5
     * - Failing endpoints
       - 2,964
       - 2,267
     * - Design area (um2)
       - 49,637
       - 49,206

  What was left sat in the lanes' trees, which the RTL change of commit 6ce65d2
  addresses.

cts-4 and cts-5: the clock tree
  The first tree (cts-4) clocked the flops between 454.0 and 622.2 ps (mean 501.2 ps)
  and the clock gates at about 214 ps. Trees built alone with other settings gave:

  .. list-table::
     :header-rows: 1

     * - Leaf clustering
       - Flop arrival (ps)
     * - default
       - 454.0 to 622.2
     * - default, -balance_levels
       - 454.0 to 622.2
     * - 16 sinks within 40 um
       - 454.0 to 531.0
     * - 12 sinks within 25 um
       - 453.7 to 561.6

  With 16 within 40 um (cts-5), setup at SS after repair was -206.5 ps, all of it in
  the enables of the five clock gates::

      u_comb_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1113.23 1319.69 -206.46 (VIOLATED)
      lanes[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1107.04 1308.48 -201.44 (VIOLATED)

  The gates sit near the root, and their enables took the core reset from its
  synchronizer through the reset's own wide buffer tree. Commit 6ce65d2 gives the
  enables a reset synchronizer of their own. Hold was met at both corners after
  8,058 hold buffers, most of them on the memories' data and address pins.

groute-4 and groute-5: global routing
  With every layer derated by 0.25, five rip-up passes left 1,611 overflowing gcells,
  1,202 of them on M6 and 399 on M4, all in a band 20 um wide over the fourth store
  column (x = 100 to 120 um, y = 80 to 220 um), where the store's read data crosses to
  the lanes. Derating M4 to M7 by 0.10 instead left 125 after five passes, and the full
  run (groute-5) ended with no overflow. Repair during global routing was then cut back
  to slew and capacitance: hold repair with an incremental route after each buffer ran
  over 30 minutes, and setup repair of the worst path over 10.

synth-6 to groute-6: the netlist of commit 6ce65d2
  The timing changes of commit 6ce65d2 took the cell count from 119,930 to 111,223
  (lanes 64,518 for three) and placed timing at SS from -62.3 to -0.3 ps, in 319 s::

      final | 17 | 624 | 15 | 1 | 4 | +0.0% | 0.063 | -26600.0 | 0.0 | 0 | u_search.energy\[668\]_reg/D

  At 53% utilization the floorplan is arrangement A with a core of 242.352 by
  365.040 um (die 246.672 by 369.360 um), 54.2% after the scan swap of 12,331 flops.
  The tree clocked the flops between 469.0 and 575.0 ps (mean 509.3 ps). Setup
  repair closed both corners, and hold repair with its 20 ps margin added 14,658
  buffers and stopped with 34.9 ps missing at FF on the inputs of the z-store memory,
  whose clock pin is about 90 ps later than the combiner flops that drive it and which
  asks 50 ps of hold::

      final | 125 | 14658 | 0 | +2.2% | -35.332 | -1357.777 | u_beam_buffer.u_z_high.u_macro/wd_in[2]

  Global routing met no overflow. With its parasitics, SS setup read -133.6 ps
  (TNS -29.4 ns) and FF hold -33.2 ps, which the ECO round is meant to repair from
  extracted parasitics.

route-6: detailed routing
  ``detailed_route`` on 12 threads went from 37,791 violations after the first pass
  to 6,740, 5,012, 152, 18 and 0, in 4,266 s with a peak of 38.7 GB. The stage then
  stopped before writing anything::

      [ERROR DPL-0050] No fillers found for SLVTN.

  The filler list named only the LVT and RVT flavours, and timing repair had put SLVT
  cells in the rows. Commit 11f521b adds the SLVT fillers and writes the routed
  database before fill. A fill of the groute-6 database with the new list placed
  1,295,930 fillers and passed ``check_placement``.

route-6b: detailed routing again, with the SLVT fillers
  The same database routed again on 14 threads with commit 11f521b. The router took
  the same path (37,791, 6,740, 5,012, 152, 18, then a long tail of one to eight
  markers) and ended with no violation after 38 passes, in 4,779 s with a peak of
  40.2 GB, slower than the 4,266 s of 12 threads. The fill then passed and no net was
  left open::

      route: detailed route done with 0 violations (4779 s)
      router_violations 0
      unrouted_nets 0

  Signal wiring is 1,377,907 um with 1,584,058 vias.

finish-6: extraction, GDS and the first whole sign-off run
  ``make finish`` wrote the database, netlist and DEF, extracted 140,135 nets and
  streamed the GDS in 246 s. Timing with the extracted parasitics::

      slow  setup wns    -84.3 ps  tns   -27925.6 ps  hold wns    -17.1 ps  tns      -21.3 ps
      fast  setup wns    144.7 ps  tns        0.0 ps  hold wns    -50.5 ps  tns    -2562.9 ps

  The setup misses are in the search list (``u_search.energy[*]`` and ``index[*]``),
  the hold misses at FF on a scan input, on ``chest_data`` flops near the west pins
  and on the z-store memory's data pins. The design area is 51,066 um2 (58% of the
  core). The stage ended with an error after its last report, on a pipe through
  ``head`` that the long report broke; commit 1630bb1 reads the summary directly.

  The first sign-off run on this layout found the GDS short of the SLVT cells: the
  streaming technology named only the LVT and RVT LEFs, so KLayout placed the SLVT
  cells as dummy macros and LVS found 4,708 cells away from their places. The GDS
  was streamed again with the SLVT LEF (the flow of commit 2d00b6c) while the run went on.
  The run also asked for 16 unread bus inputs and 777 crossings to be listed; with
  the entries, ``--only structure,crossings`` passes.

  The project's own checks on this layout:

  .. list-table::
     :header-rows: 1

     * - Check
       - Result
     * - SLVT share (``flow/checks/vt_share.py``)
       - pass: 564 of 136,853 logic cells (0.4%), RVT 74.3%
     * - withdrawn shape in the final netlist, DEF and GDS
       - pass
     * - clock skew and port-register arrival (``flow/checks/clock_report.tcl``)
       - fail: ``clk`` skew 161.6 ps at SS, 114.6 at FF and 131.7 at TT against 30 ps,
         between the combiner's flops and the first store memory; registers on port
         paths within 118.2 ps of the mean at SS against 30. ``hclk`` skew 5.2 ps.
         Insertion 468.2 ps at SS, 302.9 at FF.
     * - scan shift simulation (``tb/scan/run_scan.sh``, Icarus, final netlist)
       - pass: 2,007 shift cycles through all eight chains (seven of 1,750 or 1,751
         flops on ``clk``, one of 80 on ``hclk``), flush and pattern checked at every
         ``scan_out`` with the inversions of the ``SDFHx1`` chains counted

eco-6: timing repair on the routed layout (stopped)
  ``flow/scripts/eco.tcl`` read the finish-6 database with its extracted parasitics
  (about 2,837 slew violations before repair), repaired slew on 164 nets, setup to
  +0.025 ps at SS with 249 cells resized, and hold to -3.2 ps with 1,970 hold buffers
  (RSZ-0064 left a few endpoints on ``chest_data`` flops), in 506 s, and marked 2,514
  nets for routing again. Its detailed route walks the whole layout and had reached
  20 GB at 10% of its first pass while the sign-off run of finish-6 was using most of
  the rest of the 47 GB, so it was stopped to keep that run alive. The repair figures
  above are estimates with the changed nets unrouted; the ECO round is still to be run
  to the end on its own.

  On the GDS streamed again with the SLVT LEF, ``signoff run --only lvs,drc`` passed
  both: LVS traced the metal and vias to the cells' pins (ASAP7 has no device-level
  deck, and the memories are black boxes), and the DRC deck, run on 185 of the die's
  925 windows, found nothing beyond the rules that stock blocks also break.

CI after these runs
  ``.ci/run`` with an empty ``HOME`` on the tree of commit e885725 (later commits change only records and the pending list) ended ``11 passed, 0
  failed``: model, unit benches, memories, fabric, search and quantizer, combiner,
  lane, the sign-off function checks with mutants, the flow through global placement,
  the early sign-off on its database, and the checks' faults.

signoff-6: the whole sign-off run on finish-6
  ``signoff run signoff/shimmy_csi.toml -j 12 --record`` on the routed build of the
  commit 1630bb1 flow (the finish-6 layout) took 5,802 s. Passing: design,
  size, bench, coverage, mutants (29 of 30), gatesim (every run on both netlists),
  equiv, rtl (32 of 48,221 points on random cycles), placement, grid, macros, power
  (196.2 mW), corners, parasitics, routing, sdc, constrained, exceptions and goals;
  structure and crossings with the entries of commit 96ced02, and drc and lvs on the
  GDS with the SLVT layouts (separate run). Open: slack (setup -84.3 ps at SS, hold
  -49.2 ps at FF, and one shift path), clocks (port registers 118.2 ps from the mean,
  clock-pin slew 88.5 ps at TT), ir (VDD 3.56%, VSS 4.36%) and electrical (2,827 pins
  over the slew limit). Several items failed only on pending rows written before the
  layout existed; those rows are gone. runs/signoff.csv holds the run's figures.

probes-7: grid, feed points, shift constraint and memory clocks on the finish-6 layout
  Four short runs on the finish-6 database, each to settle one change before the
  rebuild from a clean checkout.

  * IR drop (``ir-probe-7``). The power grid of commit 21ff4c4 (M8 and M9 straps at
    10.8 um instead of 21.6 um) was built on the finish-6 database in place of the
    old one (``pdngen -ripup``), the feed points written by the new
    ``flow/checks/bumps.py`` (one half-pitch lattice centred on the die; before, the
    east 60 um held no VSS bump), and sign-off's own drop script of the signoff-6
    run replayed on that database with the same instance powers. The drop fell from
    3.56% to 2.07% on VDD and from 4.36% to 1.66% on VSS, against 3%. This is a
    replay on a patched database, not a sign-off verdict; the rebuild judges it.
  * Shift mode (``sta-probe-7``). With a 5 ns ``set_max_delay`` from ``rst_n`` to
    ``hclk`` in the shift constraints (commit 21ff4c4), the one path from ``rst_n``
    into the bridge's ``hclk`` reset synchronizer
    (``u_cdc_bridge.u_core_rst_sync.stage1_reg/D``, the only ``hclk`` endpoint that
    ``rst_n`` reaches) met its bound by 310.1 ps on the finish-6 netlist and SPEF at
    SS. The early sign-off run of CI on that commit then failed ``sdc``
    (``limits/shift: set_max_delay: 5 (at most 1)``): the specification bounds every
    crossing to 1 ns. A false path in its place passed ``sdc`` but failed
    ``constrained`` (``crossings/shift: clk to hclk: no bound on the paths to
    u_cdc_bridge.u_core_rst_sync.stage1_reg/D``). Both were dropped; the shift
    constraints are again those of signoff-6 and the path stays a miss of -3.69 ns.
    The cause is in the RTL: in scan test ``csi_reset_sync`` bypasses its flops, so
    the core reset that the bridge synchronizes into ``hclk`` is ``rst_n`` itself,
    which the tester drives 4 ns into the 10 ns period. Feeding the bridge's
    synchronizer from the second stage of ``u_core_reset`` instead of its bypassed
    output would make the crossing start at a ``clk`` flop, as every other one does.
  * Memory clocks (``cts-probe-7``). The tree of cts-6, rebuilt on the place-6
    database, clocks the memories 14.5 to 106.1 ps after the flop mean (509.3 ps at
    SS, placement parasitics). Each memory clock pin loads 25 fF, as much as about
    fifty flops, and the late ones share a leaf ``BUFx8`` with another memory, far
    from their branch: ``clkbuf_leaf_53_clk_regs`` takes 78 ps from input to pin
    against about 52 ps for a flop leaf, and its input arrives at 528.9 ps, behind a
    long-wire buffer that ``-repair_clock_nets`` added. ``-balance_levels`` gave an
    identical tree (flops 469.0 to 575.0 ps, 967 clock buffers). Moving each memory
    more than 30 ps late one level up the tree (18 memories onto their leaf driver's
    input net) made it worse: memories up to 371.6 ps late and flops up to 831.3 ps,
    since the parent nets are long and now carry 25 fF loads without a buffer. Neither
    change was kept. A ``BUFx12`` of its own for each memory more than 30 ps late,
    placed beside its leaf driver and fed from that driver's input (16 memories),
    brought the flops to 469.0 to 544.6 ps (from 575.0, since the flops that shared
    a leaf with a memory are freed of its load) and the memories to +13.4 to +95.9 ps,
    the four behind the long-wire buffer (store memories 6, 7, 14 and 15) still 87 to
    96 ps late. Moving a late memory's buffer up to three levels further up the tree
    left those four at +93 to +104 ps, since each level up lengthens the wire. The
    own buffer is now a step of the tree stage (``MEMORY_CLOCK_LATE`` in flow/backend.mk).

clean-7: make signoff from a clean checkout
  A fresh clone with an empty ``build/`` (a link to an empty folder), ``make signoff
  THREADS=12``. A first start on commit 1abf425 was stopped during synthesis to take
  in the memory clock buffers; the run proper started at 08:02 on commit 86b6031 in an
  emptied ``build/``. The stages, each with the commit its scripts came from:

  * synth-7, place-7, cts-7, groute-7 and route-7 ran from commit 86b6031. Synthesis
    gave the 111,223 cells of synth-6, and placement the same slack (WNS -0.3 ps) in
    325 s. The tree gave 16 memories a buffer of their own and ended at +0.3 ps of
    setup at SS and -13.0 ps of hold at FF (TNS -124.1 ps, against -1,290 ps in cts-6)
    with 14,008 hold buffers (650 fewer) in 649 s. Global routing left no congested
    gcell and -85.6 ps at SS after its slew repair (-133.6 ps in groute-6), in 633 s.
    Detailed routing ended with no violation and no open net after 3,676 s::

        route: detailed route done with 0 violations (3676 s)
        router_violations 0
        unrouted_nets 0

  * eco-7, first attempt (commit 86b6031 scripts). Extraction of the routed database
    gave SS setup -77.3 ps, SS hold -10.9 ps, FF hold -53.6 ps and 2,569 slew
    violations. Repair: 250 buffers on 155 nets for slew, 210 cells resized for setup
    (+0.145 ps estimated), 560 hold buffers at the 5 ps margin (-6.3 ps left, RSZ-0064),
    1,069 nets to route again. The detailed route fell from 9,835 to 614 violations in
    two passes, then stopped::

        [ERROR DRT-1231] Pin lanes\[2\].u_lane/u_real_tree.staged\[45\]_reg/D does not have access point

    The pin's net had not been touched by the ECO.
  * eco-7, second attempt (commit 2406614 scripts: the route runs under ``tee``, and on
    DRT-1231 the named pins' nets are ripped up and routed again). The repair gave the
    same figures and the route stopped on the same pin after the same two passes; the
    script ripped up ``lanes[2].u_lane/u_real_tree.levels[2].groups[1].bits[12].u_adder.sum``
    and routed again, but the new route began from 39,919 violations, about as many as
    the first pass of a full route (38,203 in route-7). It was stopped by hand about
    25 minutes in, since a full route and the sign-off run after it would not have
    ended within the session. The ECO is not part of ``make signoff`` from commit
    645d2f1 on, which finishes from the routed database by default.
  * finish-7 onwards ran from commit 645d2f1 in the same checkout, with every earlier
    stage taken from its saved database (their inputs were unchanged). Commits
    9b581a5, 2406614 and 645d2f1 change only the shift constraints (read by no flow
    stage), the ECO script, the finish stage's default input and records.

finish-7, own checks and signoff-7
  ``make finish`` (198 s) extracted the routed database and streamed the GDS; with
  the flow's extraction::

      slow  setup wns    -77.3 ps  tns   -20401.8 ps  hold wns    -10.9 ps  tns      -46.7 ps
      fast  setup wns    144.4 ps  tns        0.0 ps  hold wns    -53.6 ps  tns    -4712.5 ps

  The worst slew, 2.45 ns at FF, is on a single ``TIELOx1`` net of 371 pins in lane 0
  (``_41231_``, from ``_81044_``); repair does not buffer tie nets, so the flow needs
  ``repair_tie_fanout``. The bump list came out at 110 VDD and 105 VSS feed points,
  ``make views`` wrote the abstract, netlist, parasitics, both SDC files and one
  timing model per corner, and the project's checks gave:

  .. list-table::
     :header-rows: 1

     * - Check
       - Result
     * - withdrawn shape in the final netlist, DEF and GDS
       - pass
     * - SLVT share
       - pass: 567 of 136,247 logic cells (0.4%)
     * - scan shift simulation, final netlist
       - pass: 2,007 shift cycles through all eight chains
     * - clock skew and port-register arrival
       - fail: ``clk`` skew 158.2 ps at SS, 120.4 at FF, 133.9 at TT against 30 ps (the
         combiner's flops against the first store memory, clocked at 582.0 ps); port
         registers within 98.9 ps of the mean at SS; insertion 464.9 ps at SS
     * - four-state reset bench and unit benches (``tb/run_unit.sh``)
       - not run by the make: its recipe sat on ``own-checks``, which ``make -k``
         skips once a prerequisite fails; run by hand in the same checkout right
         after: ``XCHECK PASS``, ``UNIT PASS`` (10 s). It is a target of its own
         (``reset-sim``) from the next commit on.

  ``signoff run signoff/shimmy_csi.toml -j 12 --record`` then took 4,818 s of the
  make's time and ended::

      SIGNOFF FAIL shimmy_csi (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  ``ir`` failed only on its pending row: the drop itself passed at 2.12% on VDD
  (14.8 mV in lane 0) and 1.76% on VSS (12.3 mV), against 3.56% and 4.36% in
  signoff-6, so the row is gone. DRC (on 185 of 925 windows), LVS, grid, macros,
  power (196.4 mW), sdc, constrained, exceptions, routing, parasitics and corners
  passed, with design, bench, coverage, mutants (29 of 30), gatesim, equiv, rtl,
  structure and crossings. ``lock`` was not applicable in the clone, which has no
  lock beside it; ``signoff run --only lock`` in the working checkout passes. Open:
  setup -77.3 ps at SS (922 endpoints, lanes' compressor trees and the search list),
  hold -54.0 ps at FF (339 endpoints), the shift-mode ``rst_n`` path (-3.68 ns), port
  registers 98.9 ps from the mean at SS, clock-pin slew 93.6 ps at TT on 19 pins, and
  2,566 slew violations at SS. runs/signoff.csv holds the run's figures.

  After the pending row for ``ir`` was removed (commit d20a441), ``signoff run --only
  ir`` on the same build passed both rails (1,027 s).

CI after these runs
  ``.ci/run`` with an empty ``HOME`` on commit 645d2f1 ended ``11 passed, 0 failed``
  in 1,341 s.

clean-8: make signoff from a clean checkout, with the RTL's reset crossing fixed
  A fresh clone with an empty ``build/`` (a link to an empty folder), ``make signoff
  THREADS=12``, started at 14:53 on commit dfd1f22. Two flow faults stopped it and
  were mended by commits in the same checkout, which resumed from the stage that
  changed: the repair at global route stopped on EST-0104 after clock pins had been
  moved by hand in the same session (commit 0c05cbc moves the port-register balance
  into a stage of its own), and the tree stage's single split buffer left 15 flops
  over 127 um on it (commit ddd4d45 cuts the far sinks into groups). Every stage from
  the tree on ran from commit ddd4d45; synthesis, floorplan and placement from
  dfd1f22, whose files for those stages are the same.

  * synth-8: 111,223 cells, as synth-7; the RTL change adds one output port to the
    reset synchronizer and one input to the bridge.
  * place-8: 423 tie cells from ``repair_tie_fanout`` (6 before), and no pin over the
    slew or capacitance limits after repair at the 20% margins (4,099 slew violations
    in place-7's report); WNS -13.3 ps, 247 s.
  * cts-8: 12 memories on buffers of their own; the split put the 15 far flops of
    ``clknet_leaf_0_comb_clk`` on two new buffers; no port register was more than
    25 ps from the mean on the placement estimates except two with no leaf to take;
    13,565 hold buffers; slow setup -48.8 ps on one path, the last flop of scan chain
    4 (``u_combiner.carry_0_q[22]_reg``) to ``scan_out[4]`` through ten buffers; fast
    hold -2.7 ps; 609 s.
  * balance-8: on the globally routed clock nets 40 port registers moved in the first
    round and 5 in the second, the ``chest_`` input registers of the west edge among
    them (up to +48 ps from the port mean); ``u_snapshot_store.rd_data[20]_reg``,
    the first flop of chain 0 in the store columns, stayed +66.9 ps with no leaf in
    reach; 246 s.
  * groute-8: no congested gcell before or after repair. Before repair: slow setup
    -53.5 ps, fast hold -18.6 ps. ``repair_design`` added 196 buffers, setup repair
    reached +0.087 ps, hold repair added 568 buffers; after legalization and the
    incremental route: slow setup +0.1 ps, fast hold +5.4 ps; 784 s.
  * route-8: one violation left after 60 iterations (M2 spacing between the net
    ``sc_wdata[84]`` and the pin of ``u_beam_buffer.u_scratch.u_macro``), no open
    net, 3,709 s.
  * finish-8 (from the routed database) with the flow's extraction::

        slow  setup wns    -50.7 ps  tns     -577.2 ps  hold wns     30.0 ps  tns        0.0 ps
        fast  setup wns    147.8 ps  tns        0.0 ps  hold wns      2.2 ps  tns        0.0 ps

    The worst path starts at a lane 0 flop whose clock pin has 114.5 ps of slew
    at SS (``clknet_leaf_54`` of ``lanes[0].lane_clk``).

signoff-8: the sign-off run of clean-8
  The make's own checks: withdrawn shape pass on the netlist, DEF and GDS; SLVT share
  1.0% (1,372 of 141,973 logic cells); scan shift through all eight chains pass
  (2,007 cycles); four-state reset bench ``XCHECK PASS`` and unit benches ``UNIT
  PASS``; ``clock_report`` fail: ``clk`` skew 129.3 ps at SS, 98.1 ps at FF and 109.2
  ps at TT against 30 ps, port registers within 47.4 ps of their mean at SS against
  30 ps, insertion 450.7 ps at SS. ``signoff run signoff/shimmy_csi.toml -j 12
  --record`` ended::

      SIGNOFF FAIL shimmy_csi (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Against signoff-7: hold passes at every corner (worst +2.0 ps at FF, was -54.0 ps),
  the shift mode passes (setup +334 ps at SS, was -3.68 ns: the RTL change), port
  registers pass (47.4 ps at SS against 50, was 98.9), slew violations at SS fell
  from 2,566 to 18 (none at TT or FF), and clock-pin slew at TT is over on 5 pins
  (104.9 ps) instead of 19. Open: setup -50.7 ps at SS (68 endpoints, TNS -0.58 ns)
  and ``scan_out[2]`` -0.95 ps; clock-pin slew; 18 slew pins. Failed: ``routing``, on
  the router's one M2 spacing violation, which had no pending row. IR drop VDD 1.76%,
  VSS 1.66%; power 197.0 mW at TT; DRC, LVS, crossings, equivalence and the rest
  pass.

eco-8: threshold-voltage swaps on the route-8 database, through the resizer (not kept)
  ``make eco`` on commit 1bef4ad (``ECO_MODE=vt``) extracted the routed database in a
  session of its own and swapped 35 cells for their twins of another threshold
  voltage, none added and none moved: 24 by ``repair_timing -setup -sequence
  vt_swap`` and 11 drivers of pins over the slew limit by ``replace_cell``. Within
  the session it read slow setup +5.8 ps (from -50.7), hold unchanged, one slew pin
  left. It ran in a copy of clean-8's build folder, so that signoff-8 could finish in
  the first, with every earlier stage taken from its saved database. The finish stage
  after it read slow setup +6.9 ps but hold -10.2 ps at SS and -40.0 ps at
  FF, on ``u_sequencer.slot_word[46]_reg`` into the scratch memory's ``wd_in[46]``:
  the flop's output net, 20.9 fF after routing, was extracted at 5.3 fF. Each net of
  a swapped cell had lost its wire in the eco database (``_72671_/A`` and ``/Y``
  have wires in the route database and none in the eco one): the resizer marks the
  nets of a swapped cell for the incremental global router, which dropped their
  routes. The make was stopped before its sign-off run, and the swaps were rewritten.

eco-8b: the same swaps made on the database directly
  Commit 881ea19 swaps with ``swapMaster`` in a session that has neither the router
  nor the resizer open: every cell on the setup paths below the 5 ps margin, then the
  drivers of pins over the slew limit, with a check that the count of nets with wires
  is unchanged. On the route-8 database (in a scratch checkout): 599 cells in one
  setup round (slow setup 6.7 ps), then 11 slew drivers (18 pins to one), 610 in all,
  145,232 routed nets before and after, 143 s. A fresh extraction of the result in a
  session of its own read::

      slow  setup wns      6.7 ps  tns        0.0 ps  hold wns     30.0 ps
      fast  setup wns    147.8 ps  tns        0.0 ps  hold wns      2.2 ps
      slew 1 cap 0

  with the flop output of the path above at 20.94 fF again. The pin left over the
  slew limit is ``wire11409/A`` (320.4 ps), on the output of a scan flop that has no
  faster twin.

finish-8b and signoff-8b: the flow with the ECO stage
  ``make signoff THREADS=12`` on commit 881ea19 in the copy of clean-8's build folder,
  from 18:46: the ECO stage (eco-8b's swaps, 610 cells), the finish stage from its
  database (slow setup +6.7 ps, fast hold +2.2 ps with the flow's extraction), views,
  own checks and the sign-off run. Own checks: withdrawn shape pass, SLVT 1.4%, scan
  shift pass, ``XCHECK PASS``, ``UNIT PASS``; ``clock_report`` fails as in signoff-8
  (skew 129.3 ps at SS against 30; port registers within 47.4 ps against 30). The
  sign-off run (commit 9147302's pending rows are the same as 881ea19's) ended::

      SIGNOFF OPEN shimmy_csi (not signed off): 24 passed; open: routing, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Slack passes all 36 items: setup +6.7 ps at SS (``u_sequencer.srch_in_index[8]_reg``
  to ``u_search.energy[570]_reg``), ``scan_out[5]`` +35.7 ps, hold +30.0 ps at SS,
  +16.1 ps at TT and +2.0 ps at FF, the shift mode +334 ps of setup. Open with their
  rows: one slew pin at SS (``wire11409/A``, 320.4 ps), clock-pin slew 104.9 ps at TT
  on five pins, one M2 spacing violation. IR drop 1.76% and 1.66%, power 197.0 mW, the
  bench runs 47.7 s. runs/signoff.csv holds the run's figures.

CI after these runs
  ``.ci/run`` with an empty ``HOME`` ended ``11 passed, 0 failed`` on commit ddd4d45
  (1,420 s) and on commit 881ea19 (1,416 s).
