signoff-10: the sign-off inside clean-10's make signoff
=======================================================

signoff-10 is the sign-off part of ``make signoff THREADS=12`` on commit d659e81, in
the clean-10 checkout beside the locked limits and on clean-10's build, where every
stage was up to date after the hold ECO. It ran alone on the machine from 13:50 to
15:33 on 2026-12-25: the bumps and views again (the views equal to the committed
ones), the project's own checks, then ``signoff run signoff/shimmy_csi.toml -j 12``
without ``--record``.

The own checks passed except the clock check::

    clock_report: FAIL slow clk skew 98.7 ps, limit 30 ps (u_combiner.t_1[2]_reg/CLK to u_snapshot_store.g_sram[1].u_sram.u_macro/clk)
    clock_report: slow    clk   insertion  449.5 ps  skew   98.7 ps over 12279 pins  port registers 478 within  25.6 ps  memories  442.5 to  513.3 ps
    vt_share: pass, SLVT share 2.1% within 35%
    scan: PASS
    withdrawn_shape: pass build/flow/final/shimmy_csi.gds
    XCHECK PASS
    UNIT PASS

The sign-off run ended::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  routing      5 of 5 items passed, 5250 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shimmy_csi: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared every figure with runs/signoff.csv, written by signoff-9b
on clean-9's build, and all lay within 2%: for example wire 1,470,378 um against
1,471,575, power 197.64 mW against 197.67, setup 6.06 ps against 5.97 and hold
6.29 ps against 1.36 (within 20 ps). ``make signoff`` ended with status 2 because
the project's clock check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9b (clean-9)
     - signoff-10 (clean-10)
   * - Verdict
     - PASS, 29 checks (record not compared)
     - PASS, 30 checks, record compared
   * - Setup at SS, functional (ps)
     - +6.0
     - +6.1
   * - Hold at SS / TT / FF (ps)
     - +30.5 / +16.1 / +1.4
     - +34.4 / +19.6 / +6.3
   * - Shift-mode setup at SS (ps)
     - +372
     - +376
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Pins over the slew limit at SS (worst)
     - 0 (317.3 ps)
     - 0 (319.0 ps)
   * - Worst flop clock-pin slew at TT (ps)
     - 36.8
     - 36.8
   * - Port registers from the mean arrival at SS (ps)
     - 22.3
     - 25.6
   * - Clock skew at SS as sign-off reports it (ps)
     - 89.8
     - 94.2
   * - IR drop VDD / VSS
     - 1.95% / 1.99%
     - 1.59% / 1.86%
   * - Power at TT (mW)
     - 197.7
     - 197.6
   * - Wire length (m)
     - 1.472
     - 1.470
   * - Placed cells
     - 142,695
     - 142,810
   * - Bench time (s)
     - 55
     - 47

Worst paths in signoff-10:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Functional setup, SS
     - +6.1 ps
     - ``chest_data[204]`` to ``u_ingest.chest_pin_data[204]_reg/D``
   * - Functional hold, FF
     - +6.3 ps
     - ``u_regfile.dbg_word_q[0]_reg`` to ``u_beam_buffer.u_scratch.u_macro/addr_in[0]``
   * - Output setup, SS
     - +11.9 ps
     - ``u_combiner.word_0[66]_reg`` to ``scan_out[5]``
   * - Output hold, FF
     - +46.4 ps
     - ``u_ingest.wt_ready_reg`` to ``wt_ready``
   * - Shift setup, SS
     - +376 ps
     - ``u_cdc_bridge.host_addr[0]_reg`` to ``u_regfile.dbg_part_q[1]_reg``

The worst hold path at FF ends at a memory, whose view is typical only, so it is an
estimate. The bench runs took 47 s in all with the other checks running beside them
(sign-off's note), against the specification's 40 s. Mutants: 29 of 30 caught, the
survivor ``u_sequencer.own_index[4]`` stuck at 0 as before; 20 of 20 in control
logic. Coverage 99.79% of lines and 99.61% of branches.

No release run (``--release``) was made on clean-10's build in this session.
