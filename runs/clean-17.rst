clean-17: release 1.1, a clean make signoff of commit b00466a
==============================================================

clean-17 is ``make signoff RELEASE=1 RECORD=1 THREADS=12`` in a fresh clone of commit
b00466a beside the locked limits, with an empty build folder. It started at 02:32 on
2026-12-27 and ran every stage, the ECO stage, the hand-off views (renewed in
``views/`` by ``RECORD=1``) and the project's own checks, and ended at 06:31 when the
sign-off command refused ``--record`` together with ``--release``; the record run and
the release run then ran by hand on the same build (runs/signoff-17.rst). Until 03:54, in its
global-route stage, scratch sessions of 2 and 3 threads ran beside it
(runs/probe-17.rst); from then on it ran alone on the machine.

Same files as earlier runs
--------------------------

Each DEF was compared by MD5 as the stage ended::

    b89cb7312cd9f602ab081f45366be72e  synth/shimmy_csi.synth.v   (clean-13's)
    b4cb291a209d6ee3bdcfee1dc37faaeb  place/shimmy_csi.def       (place-16's)
    d8bf471fa4d703257cc0c0872a70eafe  cts/shimmy_csi.def         (cts-16's)

The synthesized netlist is release 1.0's; the placement and the tree are those of
place-16 and cts-16 (runs/route-16.rst). The balance stage then repeated balance-16c,
whose flow commit b00466a contains. The abstract ``views/shimmy_csi.lef`` came out
byte-equal to release 1.0's (MD5 9fc2946e…), so the outline, the pins and the macro
obstructions are unchanged for the integration team; the flow's own pin guards passed
(``check_released_pins`` in the placement stage and ``flow/checks/abstract_pins.py``
in ``make views``). Both timing models changed (``shimmy_csi_slow.lib`` 0f65d3af…,
``shimmy_csi_fast.lib`` ef1d31d3…) and are committed from this build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - The tool's figures
   * - synthesis to placement
     - 02:49
     - 1,010 port registers and gates fenced in 24 bands; port registers within
       12.4 um (``chest_``), 11.4 um (``wt_``) and 12.3 um (``rpt_``) of their pins
   * - tree (cts)
     - 02:53
     - trunk of 2 buffers over 319 um to the root at (155.5, 204.6) um; clock-pin slew
       44.8 ps at SS by the M2 estimate, memories 34.3 ps; flops 419.2 to 493.6 ps
   * - balance
     - 02:59
     - rounds 48.8 (as built), 50.9, 36.8, 28.7, 31.4 ps; round 4 taken back;
       final 29.4 ps on global-route parasitics at SS, flops 475.3 to 504.8 ps,
       memories 481.1 to 495.7 ps
   * - global route and repair
     - 04:04
     - 3,890 s, of it 2,345 s of hold repair; 3,706 hold buffers; 0 congested
       gcells, 0 slew and 0 capacitance violations; setup -82.8 ps at SS, hold
       +10.7 ps at SS and -9.1 ps at FF
   * - detailed route
     - 05:10
     - 38,275, 7,047, 5,187, 174, 4 and 0 violations; 3,852 s; peak 39.6 GB
   * - ECO
     - 06:02
     - 891 cells swapped to SLVT (setup 0.0 ps at SS by its estimate; a second
       round taken back, since hold at FF would fall below its -2.0 ps before the
       ECO); one scan flop sized up for slew; 46 hold buffers under the 5 ps margin
       at FF; 4,727 nets routed again, 6,378, 303, 160, 22, 6, 6 and 0 violations,
       2,628 s, peak 41.0 GB
   * - finish
     - 06:08
     - setup 0.0 ps at SS (no negative endpoint), hold +9.7 ps at SS and +5.0 ps at FF
       on the finish stage's extraction; 345 s
   * - views
     - 06:16
     - abstract, netlist, GDS, SPEF, both SDCs; memory clock-to-output in both model
       sessions 196.2 ps early and 239.8 ps late; committed copies renewed

The final database was written at 06:08, 3 h 36 min after the start (clean-13:
3 h 15 min; the new tree adds the balance stage and a longer hold repair at global
route).

Clock tree
----------

The project's clock check (``flow/checks/clock_report.tcl``) on the final database
and extraction::

    clock_report: slow    clk   insertion  445.5 ps  skew   52.8 ps over 12279 pins  port registers 478 within  15.9 ps  memories  422.1 to  453.8 ps
    clock_report: FAIL slow clk skew 52.8 ps, limit 30 ps (u_snapshot_store.g_sram[15].u_sram.u_macro/clk to u_combiner.word_0[46]_reg/CLK)
    clock_report: fast    clk   insertion  288.7 ps  skew   39.7 ps over 12279 pins  port registers 478 within  14.3 ps  memories  276.0 to  295.6 ps
    clock_report: FAIL fast clk skew 39.7 ps, limit 30 ps (lanes[2].u_lane/u_imag_tree.products[12].registered.code_1[2]_reg/CLK to u_ingest.wt_wr_data[79]_reg/CLK)
    clock_report: typical clk   insertion  346.4 ps  skew   40.7 ps over 12279 pins  port registers 478 within  12.1 ps  memories  329.7 to  352.2 ps
    clock_report: FAIL typical clk skew 40.7 ps, limit 30 ps (u_snapshot_store.g_sram[15].u_sram.u_macro/clk to u_sequencer.cube_word[117]_reg/CLK)
    clock_report: slow    hclk  insertion   71.7 ps  skew    4.8 ps over 88 pins  port registers 35 within   2.7 ps
    clock_report: fast    hclk  insertion   42.0 ps  skew    3.8 ps over 88 pins  port registers 35 within   1.9 ps
    clock_report: typical hclk  insertion   53.0 ps  skew    4.1 ps over 88 pins  port registers 35 within   2.2 ps
    clock_report: FAIL 3 misses

and its clock-pin slew check (``flow/checks/clock_slew.tcl``) at TT::

    clock_slew: typical flop   clock pins 12345  worst slew   38.0 ps at lanes[1].u_lane/u_imag_tree.products[7].registered.operand_1[0]_reg/CLK
    clock_slew: typical memory clock pins    22  worst slew   25.1 ps at u_snapshot_store.g_sram[12].u_sram.u_macro/clk
    clock_slew: pass, every clock pin within 60 ps at TT

The skew of 29.4 ps that the balance left on global-route parasitics became 52.8 ps
routed, as in route-16 (29 to 33 ps became 55.6 ps): the memories come out earliest
(``g_sram[15]`` at 422.1 ps at SS) and the north-east ``comb_clk`` and ``clk_regs``
leaves latest. ``flow/checks/clock_groups.tcl`` on the same database (SS, with the
SDC's 5% derates, so its figures lie about 7% above the clock check's) gives the
mean arrival by branch: ``comb_clk`` 482.9 ps (1,073 flops), ``lanes[0]`` 480.6,
the ungated root 477.8 (3,889), ``search_clk`` 473.8, ``lanes[2]`` 473.9 and
``lanes[1]`` 472.9; the flops span 457.1 to 507.7 ps and the memories 449.1 to
482.0 ps. By tree level, the three trunk levels from the pin take the clock from 8.0
to 202.0 ps, the clock gates' level ends at 273.3 ps and the leaves at 444.4 to
478.4 ps.

The tree holds 1,705 cells under ``clk``: the drivers of its clock nets in the final
database are 1,158 ``BUFx4``, 417 ``BUFx8``, 99 ``BUFx12``, 33 ``BUFx16f`` and 2
``BUFx24`` (LVT, with ``hclk``'s nine buffers among them) and the five clock gates.

Hold buffers by class
---------------------

``flow/checks/hold_classes.tcl`` on the final database and extraction, at FF::

    class                           buffers endpoints     skew      min      max      raw no clock
    memory data                        1024       742     14.5     -3.7     30.3     30.3        0
    memory address                        8         8      9.4      7.3     15.4     25.1        0
    memory enable                         5         5     21.2     11.2     26.5     36.9        0
    scan shift                         2013      2013     22.2     -2.6     52.8     40.7        0
    flop to flop                         20        20      0.0     -0.0      0.2     39.5        0
    output port                           0         0
    other: input port to D              636       411        -        -        -        -      411

3,706 hold buffers from global routing's repair and the ECO stage's 46 (named
``eco_hold_*``, which the class report does not count), 3,752 in all, against
14,074 and 6 in release 1.0 (runs/measure-15.rst). By class against release 1.0:
memory data 1,024 (3,808), memory address 8 (47), memory enables 5 (17), scan shift
2,013 (7,845), flop to flop 20 (232) and input ports to ``D`` 636 (2,122, and 3 more from ``scan_in``).

Own checks
----------

::

    withdrawn_shape: pass (synthesized netlist, placed DEF, final netlist and DEF)
    vt_share: pass, SLVT share 1.7% within 35%
    clock_slew: pass, every clock pin within 60 ps at TT
    clock_report: FAIL 3 misses

The scan flush shifted all eight chains (1,750 flops in chains 0 to 5, 1,751 in
chain 6, 80 in chain 7 on ``hclk``).
