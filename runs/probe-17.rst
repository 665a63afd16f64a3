probe-17: clock nets routed in detail alone, as an estimate for the balance
===========================================================================

The balance stage reads leaf arrivals on global-route parasitics, and routing moves
them by group (runs/route-16.rst): the memory leaves come out 16 to 20 ps earlier than
the mean shift, and leaves in the north-east 15 to 17 ps later. One way out, which
the clock row of signoff/pending names, is to balance on clock nets that have been
routed in detail before the signal nets. This probe asks whether such a route predicts
the routed arrivals better than global route does. It ran on 2026-12-27 on the
balance stage's database of place-16 to finish-16 (commit e806160's flow, build
att3), with OpenROAD 26Q2 at 2 and 3 threads, beside the first stages of clean-17.
Its script is a scratch script, not committed; it is described in full below.

What was run
------------

1. ``gr``: the balance database read with the slow and fast libraries, the functional
   SDC, the layers and adjustments of ``balance.tcl``, ``global_route`` and
   ``estimate_parasitics -global_routing``; the mean arrival of each leaf net's sinks at
   SS written out.
2. ``strip``: every net that is neither supply nor ``CLOCK`` destroyed (129,711 nets;
   1,810 clock nets kept), and the database written again.
3. ``alone``: the stripped database read as in 1, with an SDC of the two clocks, the
   propagated clocks and the 5% derates only (the stripped database has no data ports,
   so the functional SDC no longer reads), ``global_route``, ``detailed_route
   -droute_end_iter 0`` (one iteration: a run without the limit was at 3,477
   violations half-way through its second iteration after 45 minutes at 2 threads
   and 23 GB, and was stopped), ``extract_parasitics`` with the kit's rules, the
   SPEF read back for both corners, and the same leaf table written.

The routed reference is the leaf table read on finish-16's final database and
extraction (runs/route-16.rst). The 8 leaves of ``hclk`` are left out below; the
822 leaves of ``clk`` are compared.

Result
------

.. list-table::
   :header-rows: 1

   * - Estimate against routed (finish-16)
     - Mean shift (ps)
     - Spread of the leaf errors after the mean shift, standard deviation (ps)
     - Memory leaves against the mean shift (ps)
     - Leaves over 10 ps from the mean shift
   * - ``gr``, global route as in the balance stage
     - -13.5
     - 8.0
     - -18.4
     - 154
   * - ``alone``, clock nets routed in detail alone, extracted
     - +65.7
     - 10.0
     - -11.2
     - 267

The mean shift of ``alone`` comes mostly from its SDC, which lacks the port driver
on ``clk`` (``set_driving_cell BUFx2``); a shift common to every leaf does not
change the skew. The spread after the shift is what the balance would get wrong, and
it is wider for the clock nets routed alone (10.0 ps) than for global route (8.0 ps).
The first iteration left 5,745 violations on 1,810 nets, against none of the kind in
the full route; with the signal nets removed the clock nets find free tracks and
short paths that the full route does not give them, so their arrivals differ from the
routed ones for another reason than global route's.

Decision: a route of the clock nets alone is no better an estimate for the balance
than global route, and it is not taken into the flow. What is left is to balance on
the routed database itself, as a scripted ECO stage after detailed routing (leaf
drivers resized and delay stages added on the extracted arrivals, then an incremental
route of the changed nets), or to correct the global-route arrivals by group. Neither
was run.
