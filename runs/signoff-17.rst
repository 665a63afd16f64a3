signoff-17: the sign-off runs of release 1.1 on clean-17's build
=================================================================

clean-17's ``make signoff RELEASE=1 RECORD=1 THREADS=12`` (runs/clean-17.rst) built
every stage, the views and the own checks, and then stopped at the sign-off command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    signoff: own checks and sign-off run, status 1

The command writes ``runs/signoff.csv`` only in a run without the release bars. The
recipe passed both flags to one run; it now runs a record run first, in
``build/signoff-record``, and the release run after it (commit 9acf808). On clean-17's
build, in the same clone (commit b00466a), two runs followed by hand, one after the
other and alone on the machine:

* signoff-17rec: ``signoff run signoff/shimmy_csi.toml -j 12 --record --out
  build/signoff-record``, 06:40 to 08:23 on 2026-12-27;
* signoff-17: ``signoff run signoff/shimmy_csi.toml -j 12 --release``, from 08:24,
  comparing the record that signoff-17rec wrote.

signoff-17rec
-------------

It ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 3003 s
    PASS  clocks       16 of 16 items passed, 5062 s
    PASS  ir           2 of 2 items passed, 5268 s
    PASS  routing      5 of 5 items passed, 5903 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shimmy_csi: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths and the clock items, as the report lists them::

    setup/func/SS pass 0.000143 ns (at least 0), chest_valid to u_ingest.chest_ready_reg/D
    output_setup/func/SS pass 0.006058 ns (at least 0), lanes[0].u_lane/u_imag_tree.products[6].registered.operand_1[15]_reg/QN to scan_out[2]
    hold/func/SS pass 0.009677 ns (at least 0), lanes[2].u_lane/u_real_tree.staged[186]_reg/QN to lanes[2].u_lane/u_real_tree.staged[450]_reg/SI
    hold/func/FF pass 0.005108 ns (at least 0), chest_data[245] to u_ingest.chest_pin_data[245]_reg/D
    setup/shift/SS pass 0.34602 ns (at least 0), u_cdc_bridge.host_addr[2]_reg/QN to u_regfile.n4_q[3]_reg/D
    port_skew/func/SS/clk pass 0.015949 ns (at most 0.05), u_ingest.chest_pin_data[166]_reg/CLK at 0.4296, mean 0.4455; 0 of 485 port registers over
    slew/func/TT pass 38.046 ps (at most 60), lanes[1].u_lane/u_imag_tree.products[7].registered.operand_1[0]_reg/CLK; 0 of 12345 pins over
    slew/func/SS pass 0 pins over; worst _81949_/C 0.2999 ns (at most 0.32)
    drop/VDD pass 1.765 % (at most 3), 12.4 mV at clkbuf_top_84 (118.692, 226.53)
    drop/VSS pass 1.6729 % (at most 3), 11.7 mV at clkbuf_top_84 (118.692, 226.26)
    rules pass 0 violations
    opens pass 0 of 135999 signal nets open

Sign-off's own clock skew figure is 47.4 ps (``clock_skew_ns``, not a judged item);
the project's clock check reads 52.8 ps at SS over the flops and memories
(runs/clean-17.rst).

The functional setup slack at SS is +0.1 ps, on an input path: the ECO stage swaps
threshold voltages until its own estimate reaches 0.0 ps and then stops, so the layout
keeps no setup margin at SS.

The routing check's folder shows its rule check run over strips of the die with gcell
grids of two sizes, and several strips listed markers (around the store memories' top
edges at y = 326.9 um and along x = 123.0 um); the check's verdict is 0 violations.
How the check settles those markers was not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13 (release 1.0)
     - signoff-17rec (release 1.1)
   * - Verdict
     - PASS with the release bars, 30 checks
     - PASS without the release bars (record run), 29 checks
   * - Setup at SS, functional / output / shift (ps)
     - +4.4 / +20.5 / +363
     - +0.1 / +6.1 / +346
   * - Setup at TT / FF, functional (ps)
     - +108.2 / +159.2
     - +104.3 / +161.1
   * - Hold at SS / TT / FF (ps)
     - +28.4 / +19.8 / +6.0
     - +9.7 / +9.3 / +5.1
   * - Router violations, opens, shorts; rule-deck violations
     - 0, 0, 0; 0
     - 0, 0, 0; 0
   * - Pins over the slew limit at SS (worst)
     - 0 (319.4 ps against 320)
     - 0 (299.9 ps against 320)
   * - Worst flop clock-pin slew at TT (ps)
     - 36.3
     - 38.0
   * - Port registers from the mean arrival at SS, functional (ps)
     - 23.8
     - 15.9
   * - Clock latency at SS (ps), sign-off's clock skew figure (ps)
     - 449.5, 86.7
     - 445.5, 47.4
   * - Static IR drop, VDD / VSS
     - 1.77% / 1.81%
     - 1.77% / 1.67%
   * - Power on the workload at TT (mW): total, memories, clock
     - 197.7, 128.4, 9.1
     - 196.3, 128.3, 9.6
   * - Wire (um), placed cells, cell area (um2)
     - 1,470,388; 142,743; 20,627.4
     - 1,417,168; 132,717; 19,971.3
   * - Line and branch coverage; mutants caught (all, control)
     - 99.79%, 99.61%; 29 of 30, 20 of 20
     - 99.79%, 99.61%; 29 of 30, 20 of 20
   * - Bench run time (s), other checks beside it
     - 48.6
     - 75.7

The bench time is a wall time that moves with the machine's load, not a target of
the design.

signoff-17
----------

It ran from 08:24 to 09:52 on 2026-12-27, alone on the machine, and ended::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 2282 s
    PASS  routing      5 of 5 items passed, 5290 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shimmy_csi: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared every figure with the runs/signoff.csv that signoff-17rec
had written from the same build. Every figure of its report equals signoff-17rec's
apart from the bench run time (61.6 s against 75.7 s), so the figures above stand for
both runs.
