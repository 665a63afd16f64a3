signoff-13: the release sign-off inside clean-13's make signoff
===============================================================

signoff-13 is the sign-off part of clean-13, ``make signoff THREADS=12 RELEASE=1`` on
commit a007272 in a fresh clone, from an empty build folder, beside the locked limits.
After the views and the project's own checks (runs/clean-13.rst), it ran ``signoff run
signoff/shimmy_csi.toml -j 12 --release`` without ``--record``, from 03:01 to 04:29 on
2026-12-26, alone on the machine. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  routing      5 of 5 items passed, 5268 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shimmy_csi: 30 passed; not applicable: frozen, antenna, levels, faults

This is the first clean rebuild to pass the release bars. The rebuilt check compared
the abstract and both timing models committed from clean-12 with the ones that
clean-13's own ``make views`` wrote, and all three were equal, since clean-13 repeated
clean-12's layout byte for byte. The record check compared every figure with
runs/signoff.csv, which still holds signoff-9b's figures, and all lay within 2%.

Worst paths and the clock items, as the report lists them::

    setup/func/SS pass 0.004403 ns (at least 0), u_sequencer.srch_in_energy[20]_reg/QN to u_search.energy[886]_reg/D
    output_setup/func/SS pass 0.020527 ns (at least 0), u_combiner.word_0[66]_reg/QN to scan_out[5]
    hold/func/SS pass 0.028387 ns (at least 0), u_sequencer.cube_word[75]_reg/QN to u_combiner.real_1[29]_reg/SI
    hold/func/FF pass 0.006003 ns (at least 0), u_ingest.snap_wr_data[227]_reg/QN to u_snapshot_store.g_sram[13].u_sram.u_macro/wd_in[99]
    setup/shift/SS pass 0.36306 ns (at least 0), u_cdc_bridge.host_addr[0]_reg/QN to u_regfile.dbg_part_q[1]_reg/D
    port_skew/func/SS/clk pass 0.023778 ns (at most 0.05), u_ingest.chest_pin_data[108]_reg/CLK at 0.4257, mean 0.4495; 0 of 485 port registers over
    slew/func/TT pass 36.33 ps (at most 60), u_ingest.snap_wr_data[144]_reg/CLK; 0 of 12345 pins over
    slew/func/SS pass 0 pins over; worst _82040_/A 0.3194 ns (at most 0.32)
    rules pass 0 violations
    opens pass 0 of 146025 signal nets open

Sign-off's clock skew figure is 86.7 ps (``clock_skew_ns``, not a judged item); the
project's own check reads 93.8 ps at SS (runs/clean-13.rst).

The figures are those of signoff-12 and signoff-12r, apart from the bench time:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12 (clean-12)
     - signoff-13 (clean-13)
   * - Verdict
     - FAIL on rebuilt only, 29 checks passed with the release bars
     - PASS with the release bars, 30 checks, lock, rebuilt and record among them
   * - Setup at SS, functional / output / shift (ps)
     - +4.4 / +20.5 / +363
     - +4.4 / +20.5 / +363
   * - Hold at SS / TT / FF (ps)
     - +28.4 / +19.8 / +6.0
     - +28.4 / +19.8 / +6.0
   * - Router violations, opens, shorts; rule-deck violations
     - 0, 0, 0; 0
     - 0, 0, 0; 0
   * - Pins over the slew limit at SS (worst)
     - 0 (319.4 ps against 320)
     - 0 (319.4 ps against 320)
   * - Worst flop clock-pin slew at TT (ps)
     - 36.3
     - 36.3
   * - Port registers from the mean arrival at SS, functional (ps)
     - 23.8
     - 23.8
   * - Static IR drop, VDD / VSS
     - 1.77% / 1.81%
     - 1.77% / 1.81%
   * - Power on the workload at TT (mW)
     - 197.7
     - 197.7
   * - Wire (um), placed cells, cell area (um2)
     - 1,470,388; 142,743; 20,627
     - 1,470,388; 142,743; 20,627
   * - Line and branch coverage; mutants caught (all, control)
     - 99.79%, 99.61%; 29 of 30, 20 of 20
     - 99.79%, 99.61%; 29 of 30, 20 of 20
   * - Report time per instance at three lanes (cycles)
     - 48,688
     - 48,688
   * - Six bench runs (s), the bench check's note
     - 41.1
     - 48.6 ("the runs took 49 s in all; over 40 s makes gatesim and mutants slow")

The machine was slower through the whole of clean-13 (its detailed routing took 41%
longer for the same work), and the bench time follows it: 48.6 s against 41.1 s in
signoff-12. The 40 s target stays open in signoff/pending. The routing check took
5,268 s (signoff-12: 4,213 s) and the whole run 88 minutes (signoff-12: 74).

``--record`` cannot be combined with ``--release``, so signoff-13 left runs/signoff.csv
with signoff-9b's figures, which it reproduced within 2%. signoff-13rec, below, wrote
clean-13's.

signoff-13rec: the record run on clean-13's build
-------------------------------------------------

signoff-13rec is ``signoff run signoff/shimmy_csi.toml -j 12 --record --out
build/signoff-13rec`` on clean-13's build folder, unchanged since clean-13, in the same
checkout moved forward to commit e668360 (the commits after a007272 changed documents
and the default of ``THREADS``, which the stage stamps leave out; no stage was run
again). It ran from 05:15 to 06:45 on 2026-12-26, alone on the machine apart from a
two-thread timing session of under a minute early on. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        10 of 10 items passed, 147 s
    PASS  routing      5 of 5 items passed, 5390 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shimmy_csi: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every judged figure equalled signoff-13's apart from the bench time: the six runs took
62.0 s (note "the runs took 62 s in all"), against 48.6 s in signoff-13, with the
other checks beside them as before. runs/signoff.csv now holds this run's figures.
Against signoff-9b's, which it replaces, they changed in five rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9b (clean-9)
     - signoff-13rec (clean-13)
   * - ``cell_area_um2``
     - 20,620.9
     - 20,627.4
   * - ``hold_slack_ns``
     - 0.001358
     - 0.006003
   * - ``setup_slack_ns``
     - 0.005974
     - 0.004403
   * - ``power_mw``
     - 197.667
     - 197.692
   * - ``wire_length_um``
     - 1.47157e+06
     - 1.47039e+06

The other eleven rows (die and core area, synthesized cells, endpoints, exceptions,
period, report cycles) are unchanged.
