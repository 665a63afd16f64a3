signoff-9: the sign-off runs of clean-9
=======================================

Three sign-off runs judged the final database of clean-9 in its build folder, in
checkouts beside the locked limits, so the lock check applied to each.

signoff-9a is the ``make signoff THREADS=12`` of commit b1f0308 on clean-9's build.
It wrote the views again (equal to the committed ones), ran the project's own checks
and then ``signoff run signoff/shimmy_csi.toml -j 12`` from 03:48. signoff-9b is
``signoff run -j 6 --record`` from 03:59, started beside signoff-9a in a second
checkout of the same commit. signoff-9c is ``signoff run -j 12 --release`` from
05:40 in that second checkout at commit c897d93, which holds signoff-9b's record.

signoff-9a
----------

The own checks passed except the clock check, as in clean-9::

    clock_report: FAIL slow clk skew 101.1 ps, limit 30 ps (u_combiner.t_1[2]_reg/CLK to u_snapshot_store.g_sram[1].u_sram.u_macro/clk)
    vt_share: pass, SLVT share 2.0% within 35%
    scan: PASS
    withdrawn_shape: pass build/flow/final/shimmy_csi.gds
    XCHECK PASS
    UNIT PASS

The scan simulation shifted 2,007 cycles through all eight chains of the final
netlist. The sign-off run ended::

    ERROR routing      4 of 5 items passed, 4968 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 121 STEP 3042 ;; see .../routing/tile21-2.log
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.4716e+06, recorded as 1.3798e+06 (within 2.76e+04)
    SIGNOFF FAIL shimmy_csi (not signed off): 28 passed; failed: routing, record; not applicable: frozen, antenna, levels, faults

The kernel log shows the cause of the routing error::

    Out of memory: Killed process 23934 (openroad.bin) total-vm:15886600kB, anon-rss:15348760kB

The rule check of one routing tile needs about 15 GB, the sign-off process itself
holds about 12 GB, and signoff-9b ran the same check beside it on the 47 GB machine.
Run one sign-off at a time on this machine. The record check compared the figures
with those of signoff-8b, taken on the earlier layout. Every figure but one stayed
within 2%: clean-9 has 6.6% more wire (1.472 m against 1.380 m), on a placement that
differs from clean-8's by the port-register fences and the output gate split of
place-9. The record was then renewed from signoff-9b.

signoff-9b
----------

With the machine to itself from 05:24, the routing check of signoff-9b passed::

    PASS  routing      5 of 5 items passed, 5536 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shimmy_csi: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of signoff-9a and signoff-9b are equal. runs/signoff.csv holds those of
signoff-9b.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8b (finish-8b)
     - signoff-9b (clean-9)
   * - Verdict
     - OPEN
     - PASS
   * - Setup at SS, functional (ps)
     - +6.7
     - +6.0
   * - Hold at SS / TT / FF (ps)
     - +30.0 / +16.1 / +2.0
     - +30.5 / +16.1 / +1.4
   * - Shift-mode setup at SS (ps)
     - +334
     - +372
   * - Router violations
     - 1
     - 0
   * - Pins over the slew limit at SS (worst)
     - 1 (320.4 ps)
     - 0 (317.3 ps)
   * - Worst flop clock-pin slew at TT (ps)
     - 104.9 on 5 pins
     - 36.8
   * - Port registers from the mean arrival at SS (ps)
     - 47.4
     - 22.3
   * - Clock skew at SS as sign-off reports it (ps)
     - not kept
     - 89.8
   * - IR drop VDD / VSS
     - 1.76% / 1.66%
     - 1.95% / 1.99%
   * - Power at TT (mW)
     - 197.0
     - 197.7
   * - Wire length (m)
     - 1.380
     - 1.472
   * - Bench time (s)
     - 47.7
     - 55

Worst paths in signoff-9b:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Functional setup, SS
     - +6.0 ps
     - ``u_sequencer.project_phase_reg`` to ``u_beam_buffer.u_weight.u_macro/addr_in[3]``
   * - Functional hold, FF
     - +1.4 ps
     - ``lanes[2].u_lane/u_square_tree.staged[108]_reg`` to ``u_sequencer.cube_word[76]_reg/SI``
   * - Shift setup, SS
     - +372 ps
     - ``u_cdc_bridge.host_addr[0]_reg`` to ``u_regfile.dbg_part_q[1]_reg``

The worst setup path ends at a memory, whose view is typical only, so it is an
estimate. The worst hold path is a scan-in path between two registers.

Not judged by sign-off and still open: the plan's 30 ps clock skew (the project's
clock check gives 101.1 ps at SS) and the bench run time, which sign-off reports as
a note (55 s in all, taken while a second sign-off ran) against the specification's
40 s. The DRC deck ran on 185 of the die's 925 windows, as sign-off draws them, and
130,375 markers of the 18 rules that stock blocks also break were not judged.

signoff-9c
----------

The release run had the machine to itself apart from one CI run in its first
25 minutes. It applied the release bars and compared its figures with those that
signoff-9b recorded::

    PASS  routing      5 of 5 items passed, 5424 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shimmy_csi: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal signoff-9b's. The record check passing here shows that a second
run on the same build reproduces runs/signoff.csv. It does not show that a second
rebuild from an empty folder does, which no run has tried since the record was
renewed.

The sign-off command judges neither of the two targets that stay open, the 30 ps
clock skew and the 40 s bench run time, so its release bars pass with them open.

Fresh clone
-----------

After these runs, ``.ci/run`` with an empty ``HOME`` ended ``11 passed, 0 failed`` in
1,058 s on commit 3efa25c, alone on the machine. In a fresh clone of commit 6f4364d
with an empty build folder, ``make synth`` took 6 min 37 s and wrote a netlist of
111,223 cells, byte for byte equal to that of clean-9. The rest of the README's
commands were not run again in a fresh clone after clean-9.
