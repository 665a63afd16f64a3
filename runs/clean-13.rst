clean-13: a clean rebuild that repeats clean-12 byte for byte
=============================================================

clean-13 is ``make signoff THREADS=12 RELEASE=1`` in a fresh clone of commit a007272
beside the locked limits, with an empty build folder, alone on the machine. It started
at 23:25 on 2026-12-25 and ran without a stop: every stage, the ECO stage, the
hand-off views, the project's own checks and the sign-off run with the release bars
(sign-off part in runs/signoff-13.rst). Its flow files are those of clean-12 (commit
384d1bb); the commits between them changed documents, the committed timing models
and the ``RELEASE`` variable of the make recipe.

Same files as clean-12
----------------------

Each stage's DEF was compared by MD5 with clean-12's, in clean-12's build folder, as
the stage ended. All were equal::

    b89cb7312cd9f602ab081f45366be72e  synth/shimmy_csi.synth.v
    92d481d7ec2e6dba44e3bfd782f837e2  floorplan/shimmy_csi.def
    8746e54eeafa4bf49609045e30158661  pdn/shimmy_csi.def
    74ffea3eade8dd3c365bb151ff080032  place/shimmy_csi.def
    6f2f23653e03ba8c95076c59524abfff  cts/shimmy_csi.def
    fbd48fcecbadc66d87407c0e1c5764f5  balance/shimmy_csi.def
    6feb3b34264662742b1ae1b9c74ad734  groute/shimmy_csi.def
    3754d2d5322cfa8a2135a8b21d0b0829  route/shimmy_csi.def
    a17983621f2d0b1d0948ff85621592ef  eco/shimmy_csi.def
    a17983621f2d0b1d0948ff85621592ef  final/shimmy_csi.def

The detailed router ran the same iterations (41,052, 7,615, 6,010, 161, 1 and 0
violations), and the ECO stage made the same 1,504 + 1 SLVT swaps, the same six hold
buffers on scan inputs and the same 771 nets to route again. This is the first check
that detailed routing and the ECO stage repeat at a fixed thread count; clean-12 had
shown it only up to global routing. The hand-off views came out byte-equal to the
models committed from clean-12 (``shimmy_csi_slow.lib`` MD5 11355b71…,
``shimmy_csi_fast.lib`` 65c42b63…, ``shimmy_csi.lef`` 9fc2946e…).

Stages
------

The tool's lines::

    route: detailed route done with 0 violations (4656 s)
    eco: setup round 1, 1504 cells swapped, slow setup 5.5 ps
    eco: 1505 cells swapped to SLVT, 145999 nets keep their wires, no net routed again (256 s)
    eco: 0 nets with routing violations, 0 drivers to size up, 6 endpoints under the hold margin of 5 ps at FF
    eco: 6 hold buffers inserted, slow setup 5.5 ps, fast hold 5.9 ps by the estimate
    eco: 0 drivers sized up, 6 hold buffers, 771 nets to route again, 759 of them beside the changed cells (194 s)
    eco: detailed route done with 0 violations (2544 s)

and the finish stage's extraction::

    slow  setup wns      4.4 ps  tns        0.0 ps  hold wns     28.4 ps  tns        0.0 ps
    fast  setup wns    160.3 ps  tns        0.0 ps  hold wns      6.0 ps  tns        0.0 ps

The same work took longer on the machine this time: detailed routing 4,656 s against
3,310 s in clean-12, with 4 h 00 min of processor time in its first iteration against
2 h 45 min, and the routing ECO 2,544 s against 1,866 s. The final database was
written at 02:40, 3 h 15 min after the start (clean-12: 2 h 38 min).

Memory
------

Detailed routing peaked at 40,849 MB, as in clean-12. The routing ECO's detailed route
peaked at 47,497 MB, against 48,328 MB of memory on the machine (``free -m``); clean-12's
reached 46.5 GB. It ended clean, but with under 1 GB to spare: a run beside it, or a
machine with less memory, stops it. The thread count is pinned at 12 for
repeatability, so lowering it to save memory would give a different layout. eco-14
(runs/eco-14.rst) later moved that detailed route into a session of its own and ran
it again on this build: 41,384 MB, with the same database.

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

The withdrawn-shape check passed on the synthesized netlist, the placed DEF and the
final netlist, DEF and GDS. The clock skew stays open (signoff/pending), as in clean-12,
and its check's failure sets the exit status of ``make signoff``.

The sign-off run started at 03:01 and ended at 04:29 with ``SIGNOFF PASS``
(runs/signoff-13.rst). The make ended::

    SIGNOFF PASS shimmy_csi: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: own checks and sign-off run, status 1
    make: *** [flow/backend.mk:204: signoff] Error 1

after 18,231 s (5 h 04 min; clean-12: 4 h 08 min), the status 1 coming from the own clock
check alone.

Afterwards, in the same checkout, ``make synth``, ``make place``, ``make cts``, ``make
groute``, ``make route``, ``make eco`` and ``make finish`` each found their stage up to
date and ran nothing, as the README says they should, and ``make views RECORD=1`` wrote
the views again in 318 s and left the committed ``views/`` files unchanged (``git
status`` clean). ``make signoff RECORD=1`` and a separate ``signoff run --release`` were
not run on this build.

Figures read from the build afterwards
--------------------------------------

On 2026-12-26, for the integration guide and the README, these were read from
clean-13's build folder without running any stage again:

* the tree stage's DEF holds 12,970 hold buffers (instances named ``hold*``; clean-9:
  13,039), and global routing's DEF 14,074;
* the global-route log ends ``route: 0 slew and 0 capacitance violations after
  repair``;
* the final netlist has 207 ``BUFx12`` and 798 ``BUFx8`` clock buffers (LVT), the
  ``clk`` pin drives a chain of three SLVT ``BUFx12f`` before the roots, and 12,331
  ``SDFH`` scan flops, 11,937 of them ``SDFHx1``;
* the power check's instance table of signoff-13 gives 62.4 mW for the 22 memories'
  own cells, which with the specification's 3 mW for each memory makes 128.4 of the
  197.7 mW;
* a timing session in OpenROAD (final database, TT cell libraries and the memory's
  view, the final SPEF, the functional SDC, 2 threads) read the clock-pin slew of each
  memory: ``u_snapshot_store.g_sram[9]`` 137.3 ps, ``g_sram[1]`` 59.6 ps,
  ``u_coef_cube.g_sram[1]`` 56.8 ps and the other 19 at 53.4 ps or less. The memory's
  view allows 227 ps; sign-off's 60 ps clock-pin limit applies to the flops.

A second session of the same kind, with the SS libraries, read the arrival of every
``clk`` pin: the 12,257 flop clock pins span 415.6 to 502.4 ps (mean 449.5 ps; 90% of
them within 429.2 to 467.2 ps), so the flops alone spread 86.8 ps, as sign-off's
``clock_skew_ns`` of 86.7 ps says. By gated branch the mean arrival is 440.4 ps for
``comb_clk`` (1,068 flops), 440.7 ps for ``clk_regs`` (3,876), 447.4, 455.6 and
459.2 ps for ``lanes[2]``, ``lanes[1]`` and ``lanes[0]`` (about 1,950 each) and
461.1 ps for ``search_clk`` (1,376); within ``lanes[0]`` the flops span 439.2 to
502.4 ps. The memories arrive at 439.1 to 509.4 ps.

The latest flops are those of ``lanes[0]`` leaves 39 to 53 (means of 485 to 502 ps),
whose drivers and sinks lie at x = 86 to 98 um and y = 117 to 170 um, in the channel
between the store's memory columns that end near x = 84 um and start at x = 100.4 um.
The same session on the balance stage's database, with the placement estimate and the
M5 clock wire resistance that the tree stage uses, put them at 466 to 471 ps against a
flop mean of 461.6 ps there (flops 432.1 to 494.0 ps). Routing thus makes them 35 to
40 ps later relative to the mean than the tree stage sees; over all flops the final
arrival differs from the estimate, after the shift of the mean, by -18.3 to +45.6 ps
(standard deviation 8.4 ps).

The pin, strap and memory records of the final DEF equal clean-10's (MD5 of the
``PINS`` section and of the memory lines compared).
