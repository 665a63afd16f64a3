clean-12: one uninterrupted make signoff on a flow that repeats
===============================================================

clean-12 is ``make signoff THREADS=12 RELEASE=1`` in a fresh clone of commit 384d1bb
beside the locked limits, with an empty build folder, alone on the machine apart from
the twin runs of runs/clean-11.rst during its first hour (those ended before its
detailed route). It started at 17:21 on 2026-12-25 and ran without a stop: every stage,
the ECO stage, the hand-off views, the project's own checks and the sign-off run with
the release bars (sign-off part in runs/signoff-12.rst).

Stages
------

Synthesis gave the same netlist as clean-10 (111,223 cells), and the placement, tree,
clock-balance and global-route stages wrote the same files as the twin runs of
clean-11's fix. Detailed routing ended clean in 55 minutes at a peak of 40.8 GB::

    route: detailed route done with 0 violations (3310 s)

with 1,470,376 um of wire (clean-10: 1,470,387 um). The ECO stage read -88.8 ps of
setup at SS on its own extraction and +0.9 ps of hold at FF, and then::

    eco: setup round 1, 1504 cells swapped, slow setup 5.5 ps
    eco: slew round 1, 2 pins over the limit, 1 drivers swapped
    eco: 1505 cells swapped to SLVT, 145999 nets keep their wires, no net routed again (135 s)
    eco: 0 nets with routing violations, 0 drivers to size up, 6 endpoints under the hold margin of 5 ps at FF
    eco: 6 hold buffers inserted, slow setup 5.5 ps, fast hold 5.9 ps by the estimate
    eco: 0 drivers sized up, 6 hold buffers, 771 nets to route again, 759 of them beside the changed cells (127 s)
    eco: detailed route done with 0 violations (1866 s)

The six hold endpoints were scan inputs (SI) of flops between +0.9 and +4.7 ps. The
routing ECO ran in one session: the DRT-1231 stop at ``u_quantizer.bitmap[56]_reg/SE``
seen in each first session of clean-10 did not come, and the session-loop of the make
recipe was not needed. Its detailed route peaked at 46.5 GB of the machine's 47 GB, the
highest of any run so far. The finish stage's extraction read::

    slow  setup wns      4.4 ps  tns        0.0 ps  hold wns     28.4 ps  tns        0.0 ps
    fast  setup wns    160.3 ps  tns        0.0 ps  hold wns      6.0 ps  tns        0.0 ps

The final database was written at 20:00, 2 h 38 min after the start, ECO stage
included (clean-10: 2 h 10 min to a final database without its hold ECO, plus 50 min
for the ECO with hold buffers). Views and own checks followed until 20:16, and the
sign-off run until 21:30: 4 h 08 min for the whole ``make signoff``.

Own checks
----------

::

    clock_report: FAIL slow clk skew 93.8 ps, limit 30 ps (u_combiner.t_1[2]_reg/CLK to u_snapshot_store.g_sram[1].u_sram.u_macro/clk)
    clock_report: slow    clk   insertion  449.5 ps  skew   93.8 ps over 12279 pins  port registers 478 within  23.8 ps  memories  439.1 to  509.4 ps
    clock_report: fast    clk   insertion  290.6 ps  skew   75.1 ps over 12279 pins  port registers 478 within  16.4 ps  memories  283.4 to  339.3 ps
    clock_report: typical clk   insertion  347.7 ps  skew   79.7 ps over 12279 pins  port registers 478 within  19.0 ps  memories  339.0 to  398.5 ps
    vt_share: pass, SLVT share 1.9% within 35%
    scan: PASS
    XCHECK PASS
    UNIT PASS

The withdrawn-shape check passed on the final netlist, DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-10
     - clean-12
   * - Synthesized cells
     - 111,223
     - 111,223
   * - Detailed route time (min)
     - 62
     - 55
   * - Wire after detailed routing (um)
     - 1,470,387
     - 1,470,376
   * - Setup at SS before / after the swaps (ps)
     - -47.8 / +5.4
     - -88.8 / +5.5
   * - Cells swapped to SLVT
     - 1,695
     - 1,505
   * - Hold at FF before the hold buffers (ps)
     - -18.5
     - +0.9
   * - Hold buffers from the ECO
     - 14
     - 6
   * - Routing ECO
     - 1,462 nets, two sessions (DRT-1231 in the first)
     - 771 nets, one session
   * - Setup at SS / hold at FF, finish stage (ps)
     - +4.9 / +6.3
     - +4.4 / +6.0
   * - Clock skew at SS, own check (ps)
     - 98.7
     - 93.8
   * - SLVT share
     - 2.1%
     - 1.9%
   * - Design area, memories and taps included, fill left out (um2)
     - 51,959
     - 51,957
