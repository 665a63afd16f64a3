clean-9: the clean rebuild of the frozen RTL
============================================

clean-9 is ``make views RECORD=1`` followed by ``make signoff``, at 12 threads, in a
fresh clone of commit d7453b1 with an empty build folder and the locked limits
visible to the lock check. It started at 23:07 on 2026-12-24. Its global route
stopped on GRT-0228 (groute-9); ``make`` was started again in the same folder on
commit 7cc40f2, which changed ``groute.tcl`` only among the flow's inputs, so the
stages from global route on ran again and the earlier ones were kept.

Detailed routing ended clean, which route-8 did not::

    [INFO DRT-0199]   Number of violations = 0.
    route: detailed route done with 0 violations (5847 s)
    router_violations 0
    unrouted_nets 0

It took 97 minutes against route-8's 62, with a peak of 41.3 GB. The ECO stage read
setup -59.3 ps at SS on its own extraction, swapped 1,610 cells to SLVT in two
setup rounds and one slew round, kept all 145,957 wired nets, and found nothing for
the routing ECO::

    eco: 1610 cells swapped to SLVT, 145957 nets keep their wires, no net routed again (229 s)
    eco: 0 nets with routing violations, 0 drivers to size up
    eco: nothing to route again

The finish stage's extraction read::

    slow  setup wns      6.0 ps  tns        0.0 ps  hold wns     30.5 ps  tns        0.0 ps
    fast  setup wns    165.2 ps  tns        0.0 ps  hold wns      1.4 ps  tns        0.0 ps

with no pin over the slew, capacitance or fanout limits at SS or FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-8 (with eco-8b)
     - clean-9
   * - Port-register reach, max (um)
     - 219.2
     - 13.5
   * - Setup after placement at SS (ps)
     - -13.3
     - -0.1
   * - Hold buffers from the tree stage
     - 13,565
     - 13,039
   * - Router violations
     - 1
     - 0
   * - Setup at SS before / after the ECO (ps)
     - -50.7 / +6.7
     - -59.3 / +6.0
   * - Hold at FF, own extraction (ps)
     - +2.2
     - +1.4
   * - Pins over the slew limit at SS, own extraction
     - 1 (sign-off)
     - 0
   * - Cells swapped to SLVT by the ECO
     - 610
     - 1,610
   * - Design area, memories and taps included, fill left out (um2)
     - 51,795 (route-8)
     - 51,950 (59% of the core)
   * - Detailed route time (min)
     - 62
     - 97

The project's own checks on the final database, run beside the make: the clock check
fails the plan's 30 ps skew with 101.1 ps at SS between ``u_combiner.t_1[2]_reg`` and
the store memory ``g_sram[1]`` (finish-8: 129.3 ps), and passes the port-register
spread (22.3 ps against 30; finish-8: 47.4 ps). The SLVT share is 2.0% against 35%.
A timing session at TT on the final database and its extraction finds no flop clock
pin over 60 ps; the memory clock pins of ``g_sram[9]`` and ``g_sram[1]`` read 124.3 and
60.4 ps. ``make views RECORD=1`` wrote the hand-off folder and renewed the committed
abstract and timing models under views/.

The sign-off runs of this layout, the scan shift and four-state reset simulations
of the own checks, and the release run are in signoff-9. The own checks of signoff-9a
passed except the clock check (the 30 ps skew), and signoff-9b ended ``SIGNOFF
PASS``.
