clean-10: the clean rebuild with a hold ECO
===========================================

clean-10 is ``make signoff THREADS=12`` in a fresh clone of commit 4ce207b with an
empty build folder and the locked limits visible to the lock check, alone on the
machine. It started at 08:41 on 2026-12-25. Synthesis gave the same 111,223 cells as
clean-9, and every stage up to the ECO ran without a stop. Global routing with its
repair took 1,900 s. Detailed routing ended clean in 62 minutes (clean-9: 97) with
1,470,387 um of wire (clean-9: 1,471,574 um)::

    route: detailed route done with 0 violations (3752 s)

The ECO stage read -47.8 ps of setup at SS on its own extraction and closed it to
+5.4 ps with 1,695 cells swapped to SLVT in two setup rounds. The detailed route had
left hold at FF at -18.5 ps (TNS -21.1 ps), which the swaps cannot mend, and the
finish stage's extraction read the same::

    slow  setup wns      5.4 ps  tns        0.0 ps  hold wns     21.0 ps  tns        0.0 ps
    fast  setup wns    156.3 ps  tns        0.0 ps  hold wns    -18.5 ps  tns      -21.1 ps

The worst path runs from ``u_ingest.snap_wr_data[164]_reg`` through a hold buffer, an
inverter and a BUFx12f repair buffer of the global route into
``u_snapshot_store.g_sram[13].u_sram.u_macro/wd_in[36]``, whose hold time at the
memory is 50 ps. The make was stopped during its own checks, before sign-off, since
sign-off would have failed on hold at FF.

Hold ECO
--------

The routing ECO (``eco_route.tcl``) now times the swapped database with the routed
parasitics and puts a ``BUFx2_ASAP7_75t_R`` ahead of each endpoint under the 5 ps hold
margin at FF, a round at a time, where the endpoint's setup slack at SS leaves 60 ps
of room. On clean-10 it found 12 endpoints and put 14 buffers in three rounds, two of
them further ahead of ``g_sram[13]``'s pin::

    eco: round 1, u_snapshot_store.g_sram[13].u_sram.u_macro/wd_in[36] hold -18.5 ps, setup 722.9 ps at SS, eco_hold_1 inserted
    eco: round 2, u_snapshot_store.g_sram[13].u_sram.u_macro/wd_in[36] hold -10.5 ps, setup 690.8 ps at SS, eco_hold_13 inserted
    eco: round 3, u_snapshot_store.g_sram[13].u_sram.u_macro/wd_in[36] hold 0.1 ps, setup 666.6 ps at SS, eco_hold_14 inserted
    eco: 14 hold buffers inserted, slow setup 5.4 ps, fast hold 6.1 ps by the estimate

Ten of the endpoints were scan inputs (SI) of flops between -0.7 and +4.9 ps.

The stage took four tries, each from the routed database of clean-10's route stage:

.. list-table::
   :header-rows: 1

   * - Commit
     - What happened
     - Fix that followed
   * - before 1ac3b7a (not committed)
     - The timer aborted on ``get_property $path slack`` of a path end; then
       ``findInst`` found no instance for the endpoint's escaped name
     - Pin slacks (``slack_min``, ``slack_max``) and the timer's own pin objects
   * - 1ac3b7a
     - 26 nets to route again. The detailed route stopped on DRT-1231 at
       ``u_quantizer.bitmap[56]_reg/SE``, a pin on no changed net; the same
       session's second ``detailed_route`` began a full route (17,630 violations at
       60% of its first pass), as in eco-7. Stopped by hand.
     - fed3204: nets of cells within 2 um of a changed cell are ripped up too, and a
       stop on DRT-1231 saves the database and exits with status 3, so that make
       takes the route up in a new session
   * - fed3204
     - 1,462 nets to route again. The first session stopped on the same pin; the
       second routed to 0 violations in four passes, then failed on ODB-0269
       (``Unable to open $out/drc.rpt``): the braced command handed to ``tee`` kept
       ``$out`` unsubstituted, so the database was never written
     - 4e514a5: the command is built with ``list``, and the saved database is kept
       until the stage database is written
   * - 4e514a5
     - 1,462 nets to route again. The first session stopped on DRT-1231 at the same
       pin and saved its database; the second took the route up and ended with no
       violation, no open net and 1,470,377 um of wire, 28 minutes of detailed
       routing at a peak of 42.1 GB
     - none needed

The ECO stage ran from 12:50 to 13:40 (``make eco``), extraction and swaps
included. The swaps were the same 1,695 as before, since the stage starts again from
the routed database each time::

    eco: u_quantizer.bitmap\[56\]_reg/SE has no access point, net17316 ripped up, route to be taken up in a new session
    eco: taking up the route from build/flow/eco/resume.odb
    eco: detailed route done with 0 violations (1949 s)
    eco: routing ECO done (1976 s)

The pin ``u_quantizer.bitmap[56]_reg/SE`` stopped each first session, with 26 and
with 1,462 nets ripped up; the cause of its lost access point was not found. A new
session routed it each time.

Finish and views
----------------

``make views RECORD=1`` (13:42 to 13:50) ran the finish stage on the ECO's database
and wrote the hand-off folder. The finish stage's extraction read::

    slow  setup wns      4.9 ps  tns        0.0 ps  hold wns     34.4 ps  tns        0.0 ps
    fast  setup wns    156.0 ps  tns        0.0 ps  hold wns      6.3 ps  tns        0.0 ps

The abstract came out byte-equal to the committed one (clean-9's); both timing
models changed and were committed from clean-10 (commit d659e81). ``make signoff``
was then started on d659e81 in the same folder, where every stage was up to date.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-9
     - clean-10
   * - Synthesized cells
     - 111,223
     - 111,223
   * - Detailed route time (min)
     - 97
     - 62
   * - Wire after detailed routing (um)
     - 1,471,574
     - 1,470,387 (1,470,377 after the ECO)
   * - Router violations after the ECO
     - 0
     - 0
   * - Setup at SS before / after the swaps (ps)
     - -59.3 / +6.0
     - -47.8 / +5.4
   * - Cells swapped to SLVT
     - 1,610
     - 1,695
   * - Hold at FF after the swaps (ps)
     - +1.4
     - -18.5
   * - Hold buffers from the ECO
     - none
     - 14
   * - Setup at SS / hold at FF, finish stage (ps)
     - +6.0 / +1.4
     - +4.9 / +6.3
   * - Hold buffers (instances named hold*) in the final netlist
     - 14,045
     - 14,128
   * - Design area, memories and taps included, fill left out (um2)
     - 51,950
     - 51,959

clean-10 is not one uninterrupted ``make signoff``: it was stopped after the finish
stage, and the ECO stage, the finish stage and the views ran again in the same folder
on later commits, whose changes touched only the ECO stage's scripts and the
committed timing models.
