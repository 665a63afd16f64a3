Release 1.0: targets and results
================================

Release 1.0 is commit a007272, built by clean-13, whose sign-off run passed under the
release bars (runs/clean-13.rst, runs/signoff-13.rst). It is not signed off, since the
project's clock check fails on the 30 ps clock skew. This page keeps the targets table and the
list of closed and open items that the README gave for that release; the README now
gives release 1.1.

clean-13 and signoff-13 (commit a007272) wrote the same files as clean-12 at every
stage and the same sign-off figures as signoff-12 apart from the bench time, so each
figure named for clean-12 or signoff-12 below is also clean-13's or signoff-13's.
Figures are from clean-12 and signoff-12 (runs/clean-12.rst, runs/signoff-12.rst,
commit 384d1bb) where the source says so, and otherwise from clean-10 and signoff-10
(runs/clean-10.rst, runs/signoff-10.rst) or from clean-9, the ``make signoff`` of
commit 7cc40f2 at 12 threads in a fresh clone, and its sign-off runs signoff-9a and
signoff-9b on commit b1f0308 (runs/clean-9.rst, runs/signoff-9.rst). Figures that rest
on the memories' typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - outline, fixed at RTL freeze
     - die 246.6 to 246.7 x 369.3 to 369.4 um
     - die 246.672 x 369.360 um, core 242.352 x 365.040 um, 52.7% starting utilization;
       the floorplan check fails on any other outline
     - clean-9
   * - synthesized cells
     - about 110,000 (150,000 allowed by sign-off)
     - 111,223
     - clean-12 (and clean-9, clean-10)
   * - port registers within 20 um of their pins
     - 20 um
     - 12.4 um (``chest_``), 11.4 um (``wt_``), 12.3 um (``rpt_``) at most
     - clean-12 placement
   * - setup after placement at SS
     - repairable
     - -0.1 ps (place-8: -13.3 ps)
     - clean-12 placement
   * - clock-pin slew estimate at SS after the tree, M2 resistance
     - 45 ps (own bound, sign-off limit 60 ps at TT)
     - 43.2 ps
     - clean-12 tree stage
   * - hold buffers added by the tree stage
     - none set
     - 12,970 (clean-9: 13,039; cts-8: 13,565)
     - clean-13 tree stage
   * - slew and capacitance after repair at global route
     - none over the limits
     - none
     - clean-13 global route (and clean-9)
   * - 3-cycle snapshot read
     - 3 cycles, as the snapshot-path bench measures it
     - 3 cycles, seeds 1 and 2
     - ``tb/run_unit.sh`` in signoff-9a and in clean-12's ``make signoff``
   * - report time per instance at four lanes
     - at most 80,000 cycles
     - 36,516 (48,688 at three lanes, scaled by 3 / 4)
     - signoff-12
   * - withdrawn ``fakeram7_256x256`` shape
     - absent from netlist, DEF and GDS; the build fails when present
     - absent from clean-12's synthesized and final netlists, DEFs and GDS; the check
       fails on its bad input in ``make check-faults``
     - clean-12, CI of commit d0a521d
   * - CI (``.ci/run``, empty ``HOME``)
     - passes, 20 minutes; the six bench runs aim at 40 s, so that CI keeps to its time
     - 11 passed, 0 failed, 1,039 s on commit b577328 in a fresh clone beside the
       locked files, with the lock compared and passed and two ECO sessions running
       beside part of it (1,193 s on 536dcb5 with a global-route stage beside it,
       1,062 s on 79019df likewise); 1,080 s on commit 6b64d8d alone on the slower machine of clean-13
       (1,212 s on b197b34 with the eco-14 run beside it, 1,064 s on 38a73cc, 860 s on
       fad04b4); the bench runs took 48.6 s in signoff-13
       and 62.0 s in signoff-13rec with the other sign-off checks running beside them,
       41.1 s in signoff-12 and 47 s in signoff-10 under the same load, and 38.8 to
       39.2 s alone on the machine (commit d0a521d), so the time moves with the load
     - commits b577328, 536dcb5, 79019df, 6b64d8d, b197b34, 38a73cc, fad04b4; signoff-13, signoff-13rec,
       signoff-12, signoff-10
   * - routing
     - no overflow, no router violation, no open net
     - no overflow, 0 violations, 0 open nets, 0 shorts
     - clean-12 global route, signoff-12
   * - setup at SS, 5% derates, 30 ps uncertainty
     - met on the layout
     - +4.4 ps after 1,505 threshold-voltage swaps (-88.8 ps before the ECO)
     - signoff-12, clean-12 ECO stage
   * - hold
     - met at every corner
     - +28.4 ps at SS, +19.8 ps at TT, +6.0 ps at FF, after 6 hold buffers of the
       ECO stage (+0.9 ps at FF before them)
     - signoff-12, clean-12 ECO stage
   * - static IR drop
     - 3% a rail
     - 1.77% on ``VDD``, 1.81% on ``VSS``
     - signoff-12
   * - slew and capacitance limits at SS, TT and FF
     - none over
     - none over; worst slew 319.4 ps against 320 ps at SS (signoff-8b: one pin at
       320.4 ps)
     - signoff-12
   * - clock-pin slew at TT, flops
     - 60 ps
     - 36.3 ps (signoff-8b: 104.9 ps); the memory clock pins of ``g_sram[9]`` and
       ``g_sram[1]`` read 137.3 and 59.6 ps in a timing session at TT on clean-13's
       final database (clean-9: 124.3 and 60.4 ps)
     - signoff-13, clean-13 final database
   * - clock skew (own check)
     - 30 ps
     - 93.8 ps at SS (clean-10: 98.7 ps, clean-9: 101.1 ps, finish-8: 129.3 ps); port
       registers within 23.8 ps of the mean flop arrival (30 ps met, and 23.8 ps in
       signoff-12 against its 50 ps)
     - ``flow/checks/clock_report.tcl`` on clean-12 in its ``make signoff``
   * - SLVT share
     - at most 35% of cells
     - 1.9%
     - clean-12
   * - testbench runs, coverage, mutants
     - all pass; 90% of lines and branches; 26 of 30 and 14 of 20 in control logic
     - pass; 99.79% of lines and 99.61% of branches; 29 of 30 and 20 of 20
     - signoff-12
   * - sign-off with the release bars in a clean ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS: 30 checks passed, lock, rebuilt and record among them (signoff-12
       before it: SIGNOFF FAIL on the rebuilt check alone, against models committed
       from clean-10)
     - signoff-13 (clean-13, commit a007272)
   * - release bars (``signoff run --release``) on clean-12's build
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, rebuilt and record among them; not a clean
       rebuild, since the models it compared were committed from this build
     - signoff-12r
   * - sign-off (``signoff run``) on the clean-10 layout
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, lock and record compared
     - signoff-10
   * - release bars (``signoff run --release``) on an earlier layout
     - SIGNOFF PASS
     - SIGNOFF PASS on clean-9's layout, 30 checks passed, record reproduced
     - signoff-9c

Closed and open in release 1.0
------------------------------

Closed in clean-9, at their causes: the router's spacing violation at a memory pin
(rows now stop 0.864 um from the memories' side edges), the clock-pin slew of the
flops (the tree stage bounds each leaf at 45 ps with M2 resistance and moves flops
that lie behind a memory), the slew limit (scan flops sized within SDFH, a 30% margin
and a second slew pass at global route), the port registers' distance to their pins
(fences along the west and east edges) and their clock spread (22.3 ps against 30).
Closed in clean-10: the hold miss at FF that detailed routing can leave (-18.5 ps into
a store memory's data pin), by hold buffers in the ECO stage's routing ECO. Closed
for clean-12: a placement that changed from run to run (fence cells taken in the order
of database handles), which kept any rebuild from reproducing the committed models.
Closed in clean-13: a clean ``make signoff`` whose sign-off passes the release bars
(signoff-13, ``SIGNOFF PASS``).

Open:

* the plan's 30 ps clock skew (93.8 ps at SS in clean-13 and clean-12, 98.7 ps in
  clean-10, the south row of the store and the north end of the east columns late; the
  flops alone span 86.8 ps in clean-13, and the gated branches' mean arrivals lie
  21 ps apart; in signoff/pending); the project's clock check fails ``make signoff``
  on it,
* flat timing, which does not apply to a one-level block (in signoff/pending).

The memory clock pin of ``g_sram[9]`` reads 137.3 ps of slew at TT on clean-13's final
database, within the memory view's 227 ps limit but over the 60 ps that sign-off applies
to the flops' clock pins. The project's clock-pin slew check on main
(``flow/checks/clock_slew.tcl``, part of ``make signoff``) holds every flop and memory
clock pin to 60 ps at TT, and release 1.0 fails it on that pin.

