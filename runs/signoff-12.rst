signoff-12: the sign-off inside clean-12's make signoff
=======================================================

signoff-12 is the sign-off part of clean-12, ``make signoff THREADS=12 RELEASE=1`` on
commit 384d1bb from an empty build folder, beside the locked limits. After the views
and the project's own checks (runs/clean-12.rst), it ran ``signoff run
signoff/shimmy_csi.toml -j 12 --release`` without ``--record``, from 20:16 to
21:30 on 2026-12-25, alone on the machine. It ended::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    PASS  routing      5 of 5 items passed, 4213 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL shimmy_csi (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
    signoff: own checks and sign-off run, status 1

Every check but one passed with the release bars, the lock and the record among them.
The record check compared every figure with runs/signoff.csv (signoff-9b's) and all
lay within 2%. The one failure is the rebuilt check of the timing models::

    views/shimmy_csi.lef pass equals build/views/shimmy_csi.lef
    views/shimmy_csi_slow.lib fail 2079 entries differ from build/views/shimmy_csi_slow.lib: shimmy_csi/chest_ready/capacitance (0.7409 against 0.4732), ...
    views/shimmy_csi_fast.lib fail 1862 entries differ from build/views/shimmy_csi_fast.lib: shimmy_csi/chest_ready/capacitance (0.7409 against 0.4732), ...

The committed models were written from clean-10, whose placement did not repeat
(runs/clean-11.rst), so clean-12's layout, and with it its models, differ from them.
The abstract, which depends only on the outline and the pins, is equal. After the run,
``make views RECORD=1`` in clean-12's build wrote the models again, byte-equal to the
ones that ``make signoff`` had built, and they were committed as the project's models;
a clean rebuild of a flow that repeats should now reproduce them.

signoff-12r
-----------

``signoff run signoff/shimmy_csi.toml -j 12 --release --out build/signoff-12r`` then ran
on clean-12's build, unchanged, in the same checkout moved to commit 6eb4f43 (the
models committed from clean-12, and documents), from 21:52 to 23:09, alone on the
machine. It ended::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  routing      5 of 5 items passed, 4306 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shimmy_csi: 30 passed; not applicable: frozen, antenna, levels, faults

with the same slack, power and wire figures as signoff-12, and the six bench runs at
42.2 s. This is the release verdict on clean-12's layout; it is not a clean rebuild,
since the models it compared were written from the same build. ``--record`` cannot be
combined with ``--release``, so runs/signoff.csv still holds signoff-9b's figures,
which signoff-12 and signoff-12r reproduced within 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (clean-10)
     - signoff-12 (clean-12)
   * - Verdict
     - PASS, 30 checks, record compared
     - FAIL on rebuilt only, 29 checks passed with the release bars, record compared
   * - Setup at SS, functional (ps)
     - +6.1
     - +4.4
   * - Hold at SS / TT / FF (ps)
     - +34.4 / +19.6 / +6.3
     - +28.4 / +19.8 / +6.0
   * - Shift-mode setup at SS (ps)
     - +376
     - +363
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Pins over the slew limit at SS (worst)
     - 0 (319.0 ps)
     - 0 (319.4 ps)
   * - Worst flop clock-pin slew at TT (ps)
     - 36.8
     - 36.3
   * - Port registers from the mean arrival at SS, functional (ps)
     - 25.6
     - 23.8
   * - Clock skew at SS as sign-off reports it (ps)
     - 94.2
     - 86.7
   * - IR drop VDD / VSS
     - 1.59% / 1.86%
     - 1.77% / 1.81%
   * - Power at TT (mW)
     - 197.6
     - 197.7
   * - Wire length (m)
     - 1.470
     - 1.470
   * - Placed cells
     - 142,810
     - 142,743
   * - Bench time (s)
     - 47
     - 41

Worst paths in signoff-12:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Functional setup, SS
     - +4.4 ps
     - ``u_sequencer.srch_in_energy[20]_reg`` to ``u_search.energy[886]_reg/D``
   * - Functional hold, FF
     - +6.0 ps
     - ``u_ingest.snap_wr_data[227]_reg`` to ``u_snapshot_store.g_sram[13].u_sram.u_macro/wd_in[99]``
   * - Functional hold, SS and TT
     - +28.4 ps, +19.8 ps
     - ``u_sequencer.cube_word[75]_reg`` to ``u_combiner.real_1[29]_reg/SI``
   * - Output setup, SS
     - +20.5 ps
     - ``u_combiner.word_0[66]_reg`` to ``scan_out[5]``
   * - Output hold, FF
     - +46.8 ps
     - ``u_ingest.wt_ready_reg`` to ``wt_ready``
   * - Shift setup, SS
     - +363 ps
     - ``u_cdc_bridge.host_addr[0]_reg`` to ``u_regfile.dbg_part_q[1]_reg``

The worst hold path at FF ends at a memory, whose view is typical only, so it is an
estimate. The six bench runs took 41.1 s in all (sign-off's ``rtl_simulation_s``),
against the specification's 40 s. Mutants: 29 of 30 caught, the survivor
``u_sequencer.own_index[4]`` stuck at 0 as before; 20 of 20 in control logic. Coverage 99.79% of lines and 99.61% of branches. The
configuration lists no ``[[fault]]``, so the faults check had nothing to judge with
the release bars either (the project's own checks are tried on their bad inputs by
``make check-faults`` in CI).
