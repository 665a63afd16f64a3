Shimmy-CSI integration
======================

Shimmy-CSI is delivered as one flat hard block on ASAP7, ``shimmy_csi``, with 22
``fakeram_256x128`` memories and about 110,000 standard cells after synthesis. It
runs its engine on ``clk`` at 1.0 GHz and its AHB-Lite slave on ``hclk`` at 250 MHz.
Channel estimates and weights enter on the west edge, the report leaves on the east
edge, and the bus, clocks, resets and test ports are on the south edge. The ports
and registers themselves are described in Shimmy-CSI interface.

The block's release 1.1 layout, and the one whose abstract and timing models are
committed, is clean-17, a clean ``make signoff`` of commit b00466a, whose sign-off run
with the release bars, signoff-17, ended ``SIGNOFF PASS`` with 30 checks (runs/clean-17.rst,
runs/signoff-17.rst). Release 1.1 is not signed off: the project's clock check fails
on the 30 ps clock skew (see Clocks). Figures in this guide come from clean-17 and
signoff-17 unless another run is named. Release 1.1 keeps release 1.0's RTL,
outline, pins, memory positions and power grid: its abstract is byte-equal to release
1.0's (clean-13), and the memory records and M9 straps of its final DEF equal
clean-13's; its clock tree, placement inside the core and everything after them
differ. Renew the figures from the run that you integrate.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 246.672 x 369.360 um (91,111 um2), origin at the south-west corner
   * - Core
     - 2.16 to 244.512 um in x and 2.16 to 367.200 um in y (242.352 x 365.040 um)
   * - Site and rows
     - ``asap7sc7p5t``, 1,352 rows
   * - Signal routing
     - M2 to M7
   * - Power grid
     - M1 and M2 rails, M5 to M7 straps, an M8 and M9 mesh
   * - Signal pins
     - M4 on the west and east edges, M5 on the south edge
   * - Supply pins
     - the M9 straps

The outline is fixed in the flow, so a rebuild keeps it. The north edge carries no
pin. The memories stand in four columns in the west half of the core and in two
columns along the east edge, which run from y = 114.48 um to the top of the core in
clean-17 (as in clean-13). The flow places no memory rotated.

The LEF abstract is written with its occupied layers bloated, so it blocks every
layer that the block uses, M9 included. Plan no chip wiring over the block. In the
abstract of clean-17 (byte-equal to clean-13's) the obstructions cover the full width and run from y = 0 to
367.223 um, and the 2.1 um strip along the north edge holds no shape of the block.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape, lying across the edge, at least two
tracks from its neighbour. The edge and layer of each group are fixed by the flow.
The position along the edge is chosen by the pin placer against the first spread of
the cells, and the flow holds it there: the placement stage stops unless every signal
pin stands where the committed abstract (``views/shimmy_csi.lef``) has it, and ``make
views`` stops unless the rebuilt abstract's size and every ``PIN`` section equal the
committed ones (``flow/checks/abstract_pins.py``), before ``RECORD=1`` may renew them.
Both checks are run on a moved pin by ``make check-faults``. The spans below are pin centres in the final DEF of clean-13, whose abstract clean-17's equals byte for byte, measured
from the south-west corner along the edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge and layer
     - Span along the edge in clean-13 (um)
   * - Channel estimates
     - ``chest_valid``, ``chest_ready``, ``chest_data[255:0]``, ``chest_tag[11:0]``
     - 270
     - west, M4
     - 121.0 to 277.5
   * - Combining weights
     - ``wt_valid``, ``wt_ready``, ``wt_data[127:0]``, ``wt_last``
     - 131
     - west, M4
     - 215.5 to 282.6
   * - Report
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``, ``rpt_last``
     - 67
     - east, M4
     - 106.1 to 112.5
   * - AHB-Lite slave, fabric reset and interrupt
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
       ``hrdata``, ``hreadyout``, ``hresp``, ``hresetn``, ``irq``
     - 72 read or driven, 16 unread
     - south, M5
     - 217.9 to 226.4 (unread inputs 0.7 to 2.2)
   * - Clocks
     - ``clk``, ``hclk``
     - 2
     - south, M5
     - ``clk`` at 39.1, ``hclk`` at 216.3
   * - Core reset
     - ``rst_n``
     - 1
     - south, M5
     - 181.9
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - south, M5
     - ``scan_in`` 2.3 to 2.9, ``scan_out`` 7.5 to 8.1, ``scan_en`` 39.2,
       ``test_mode`` 173.5

The block has 577 signal pins, 401 on the west edge, 67 on the east edge and 109 on
the south edge. The report pins are placed below the memory column that lines the
east edge, whose lowest memory starts at y = 114.48 um in clean-13 and clean-17, so the whole
group lies between 106.1 and 112.5 um.

The 16 unread inputs are ``haddr[1:0]``, ``htrans[0]`` and ``hwdata`` bits 11, 14,
15 and 22 to 31. They connect to no cell inside the block, so the pin placer put them
in the south-west corner, away from the rest of the bus. Connect or tie them as your
chip's rules require.

Power
-----

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the vertical M9 straps of the block's mesh. In the final DEF
of clean-13 and clean-17 (the same records) each strap is 1.6 um wide and runs from y = 2.151 to y = 367.209 um. The
two nets alternate, each at a pitch of 10.8 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (um)
   * - ``VDD``
     - 22
     - x = 8.56 + 10.8 k, k = 0 to 21 (8.56 to 235.36)
   * - ``VSS``
     - 23
     - x = 6.16 + 10.8 k, k = 0 to 22 (6.16 to 243.76)

Feed points
~~~~~~~~~~~

Sign-off feeds the straps at points under 16 um bumps, 50 um apart on each rail. The
bumps stand on a lattice of 25 um centred on the die, ``VDD`` on the even columns of
the even rows and ``VSS`` on the odd columns of the odd rows. Each bump is moved
across onto the nearest strap of its net, and the strap points under its pad become
feed points. The bump step of ``make signoff`` gives these figures for clean-17, as
for clean-13 and clean-9 (the same power table).

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Largest move onto a strap
     - Feed points
   * - ``VDD``
     - 40
     - 5.1 um
     - 110
   * - ``VSS``
     - 35
     - 4.1 um
     - 105

The feed points of the current layout are listed in the sign-off power table
(``signoff/shimmy_csi.power.toml``), which ``make signoff`` writes again from the
final DEF. Your package or chip grid must hold each rail at these points. With a
coarser feed the drop figures below no longer hold.

IR drop
~~~~~~~

The specification allows a static drop of 3% of the supply on each rail, which is
21 mV at 0.7 V, with 3 mW for each memory and all memories active. Sign-off analyses
the static drop of the block alone, with ideal supplies at the feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (signoff-17rec)
     - Share of the 3% budget
     - Worst point
   * - ``VDD``
     - 1.77% (12.4 mV)
     - 59%
     - ``clkbuf_top_84`` at (118.7, 226.5) um
   * - ``VSS``
     - 1.67% (11.7 mV)
     - 56%
     - ``clkbuf_top_84`` at (118.7, 226.3) um

If the chip keeps the same 3% from its bumps to the block's cells, about 8.6 mV on
``VDD`` and 9.3 mV on ``VSS`` are left for the bumps and the package. The block draws
196.3 mW at TT on the workload (signoff-17rec; release 1.0 197.7 mW), 128.3 mW of it in
the memories, which is about 280 mA at 0.7 V.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Insertion SS / TT / FF (ps)
     - Skew SS (ps)
   * - ``clk``
     - south edge, x = 39.1 um, M5
     - 1,000 ps
     - 10,000 ps
     - 445.5 / 346.4 / 288.7
     - 52.8 over 12,279 pins
   * - ``hclk``
     - south edge, x = 216.3 um, M5
     - 4,000 ps, asynchronous to ``clk``
     - 10,000 ps
     - 71.7 / 53.0 / 42.0
     - 4.8 over 88 pins

Insertion is the mean clock arrival at the flops and skew the spread over every
clock pin, memories included, as the project's clock check
(``flow/checks/clock_report.tcl``) takes them on the final database and parasitics of
clean-17. At SS the memory clock pins of ``clk`` arrive at 422.1 to 453.8 ps.

Each input and output budget is taken from the mean clock arrival at the block's own
port registers, which sign-off measured at 445.5 ps at SS in signoff-17rec. The
project's clock check puts the 478 port registers of ``clk`` within 15.9 ps of the
mean flop arrival, which meets the specification's 30 ps, and the 35 of ``hclk``
within 2.7 ps; sign-off, which counts 485 port registers of ``clk``, gives
15.9 ps. Treat the ``clk`` pin as a sink with that insertion delay when you
balance the chip tree, so that the registers outside see their clock at the same time
as the block's port registers.

The clock tree of ``clk`` is rebuilt above its leaves by the flow's own tree stage: a
trunk of two buffers runs on M6 and M7 from the pin to the root at (155.5, 204.6) um,
the root feeds the five clock gates and the ungated branches, and the leaves are then
balanced on global-route parasitics. In clean-17 the clock nets are driven by 1,158
``BUFx4``, 417 ``BUFx8``, 99 ``BUFx12``, 33 ``BUFx16f`` and 2 ``BUFx24`` (LVT, the nine
of ``hclk`` among them) and the five clock gates; each memory clock pin has a buffer
of its own. The trunk takes the clock from the pin to 202.0 ps at SS (with the SDC's
derates, ``flow/checks/clock_groups.tcl``), and the clock gates stand at the next
level. Five clock gates stop the lanes, the combiner and the search unit when they
are idle.

Two clock targets are still open. The skew of ``clk`` is 52.8 ps at SS, 40.7 ps at TT
and 39.7 ps at FF in clean-17 (release 1.0: 93.8, 79.7 and 75.1 ps) against the
specification's 30 ps, between the store memory ``u_snapshot_store.g_sram[15]``
(earliest) and ``u_combiner.word_0[46]_reg`` (latest). The insertion is 445.5 ps at
SS against the plan's about 300 ps, since the pin lies 304 um from the root. The
project's clock-pin slew check reads 38.0 ps at the flops and 25.1 ps at the memories
at TT against 60 ps (release 1.0: 137.3 ps at ``g_sram[9]``), and sign-off reads
38.0 ps at the flops. Setup and hold are met with this skew in signoff-17rec, at
+0.1 ps setup at SS and +5.1 ps hold at FF.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizers
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset`` for the core, ``u_gate_reset`` for the clock-gate enables,
       and ``u_cdc_bridge.u_core_rst_sync``, which carries ``u_core_reset``'s second
       flop into ``hclk``
     - 40 ``clk`` cycles and 10 ``hclk`` cycles (40 ns at the target frequencies)
   * - ``hresetn``
     - ``hclk``
     - ``u_ahb_slave.u_reset_sync``
     - the same

Both resets are active low and asynchronous at the pin. Each is synchronized by two
flops of its own clock on assertion and on release, and the registers behind it
reset synchronously. The minimum low time is counted in cycles of both clocks, so
both clocks must run while a reset is low.

Power-up sequence
~~~~~~~~~~~~~~~~~

1. Start ``clk`` and ``hclk`` with ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` and ``hresetn`` low for at least the minimum low time.
3. Release them in either order.
4. Configure the block over AHB-Lite and set ``CTRL.RUN``. Until then
   ``chest_ready`` and ``wt_ready`` stay low.

Reset in operation
~~~~~~~~~~~~~~~~~~

You can apply either reset alone, for at least the same minimum low time.

* ``rst_n`` takes ``chest_ready``, ``wt_ready`` and ``rpt_valid`` low within three
  ``clk`` cycles. It reaches the ``hclk`` side of the bridge within 3 ``clk`` and
  3 ``hclk`` cycles (15 ns), and the slave then ends a pending access with ERROR
  within two more ``hclk`` cycles. The end of the core reset takes three or four
  ``hclk`` cycles to reach the slave, and an access in that window can still end
  with ERROR. A report in progress is lost.
* ``hresetn`` forces ``hreadyout`` high, ``hresp`` to OKAY and ``irq`` low
  directly from the pin, without waiting for its synchronizer. These are
  combinational paths from ``hresetn`` to the outputs, timed as ``hclk`` paths. The
  engine and its registers are not affected.

The outcome of each access and stream at a reset is given in Shimmy-CSI interface,
section Clocks and resets.

In scan test (``test_mode`` high) the reset synchronizers are bypassed and both reset
pins act directly, as ordinary inputs driven by the tester. The bridge's ``hclk``
synchronizer still takes the registered core reset, so no path from a ``clk`` port
reaches ``hclk`` logic without a flop in between.

Scan test
---------

Every flop outside the synchronizers is an ``SDFH`` scan flop, 12,331 in all in
clean-17, with the 14 synchronizer flops (``DFFHQNx1``) left out of the chains. Of the
scan flops, 11,858 are ``SDFHx1`` and 473 were sized up to ``SDFHx2``, ``SDFHx3`` or
``SDFHx4`` by repair. The chains are stitched by location in the layout, so the RTL
ties ``scan_out`` low and only the final netlist carries the chains.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``test_mode``
     - High for the whole scan test. Opens every clock gate, bypasses the reset
       synchronizers and holds the chip enable of every memory low.
   * - ``scan_en``
     - High to shift, low to capture. Drives ``SE`` of every scan flop.
   * - ``scan_in[i]``, ``scan_out[i]``
     - Input and output of chain i.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain (clean-17)
     - Inversion from ``scan_in`` to ``scan_out``
   * - 0 to 5
     - ``clk``
     - 1,750
     - none
   * - 6
     - ``clk``
     - 1,751
     - one
   * - 7
     - ``hclk``
     - 80
     - none

Every ``SDFH`` size has only an inverted output (``QN``), so every stage inverts, and
the state of the flop at position j is inverted j times from ``scan_in``. The flow
writes the order of every chain, with the inversions at each flop, to
``build/flow/place/scan_chains.txt``.

Shift is timed at 100 MHz on both clocks, with 4 ns input and output budgets at the
tester. The memories take no part in the test, because ``test_mode`` disables them.
A capture cycle (``test_mode`` high, ``scan_en`` low) has no constraint set of its
own, so its timing is not signed off.

The project's scan simulation shifted 2,007 cycles through all eight chains of the
final netlist of clean-17 and passed in clean-17's ``make signoff``.

Timing constraints
------------------

Sign-off times two modes at SS, TT and FF. Both constraint files are in ps and fF,
drive every input from ``BUFx2_ASAP7_75t_L``, load every output with 5 fF, and give
every input a minimum delay of 0. Budgets are taken from the mean clock arrival at
the registers on port paths, as given under Clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Functional (``flow/constraints/func.sdc``)
     - Shift (``flow/constraints/shift.sdc``)
   * - ``clk``, ``hclk``
     - 1,000 ps and 4,000 ps
     - 10,000 ps each
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
   * - ``chest_*``
     - 650 ps in and out
     - 4,000 ps
   * - ``wt_*``
     - 500 ps
     - 4,000 ps
   * - ``rpt_*``
     - 450 ps
     - 4,000 ps
   * - AHB-Lite group and ``irq``, against ``hclk``
     - 1,600 ps
     - 4,000 ps
   * - ``rst_n`` (``clk``), ``hresetn`` (``hclk``)
     - half the period, into the first synchronizer stage
     - 4,000 ps
   * - Test ports (``clk``), ``scan_in[7]`` and ``scan_out[7]`` (``hclk``)
     - half the period
     - 4,000 ps
   * - Uncertainty
     - 30 ps setup, 8 ps hold
     - as functional
   * - Derates
     - 5% early and late on cells and nets, 10% on the memories
     - as functional

Both modes carry the same exceptions between the clocks.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``clk`` to ``hclk`` and back
     - Every crossing is a request, an acknowledge or a held word qualified by a
       two-flop synchronizer in the bridge, and the specification bounds each to one
       core period.
   * - ``set_false_path -hold`` from ``clk`` to ``hclk`` and back
     - The synchronizers sample at any phase of the other clock.

The reset pins are timed as ordinary inputs of their own clocks. A
``set_max_delay`` on them would have to hold the outside delay as well, and half an
``hclk`` period is already longer than the 1 ns crossing limit.

Sign-off counted 12 exceptions in the two modes in signoff-17rec, each with its reason.

Timing of the handed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check (signoff-17rec, slack check passed)
     - Worst slack
     - Path
   * - Functional setup, SS
     - +0.1 ps
     - input ``chest_valid`` to ``u_ingest.chest_ready_reg/D``
   * - Functional hold, FF
     - +5.1 ps
     - input ``chest_data[245]`` to ``u_ingest.chest_pin_data[245]_reg/D``
   * - Output setup, SS
     - +6.1 ps
     - ``lanes[0].u_lane/u_imag_tree.products[6].registered.operand_1[15]_reg`` to
       ``scan_out[2]``
   * - Output hold, FF
     - +50.9 ps
     - ``u_ingest.wt_ready_reg`` to ``wt_ready``
   * - Shift setup, SS
     - +346 ps
     - ``u_cdc_bridge.host_addr[2]_reg`` to ``u_regfile.n4_q[3]_reg``

The worst setup and hold paths both start at a port, so they hold as long as your
drivers keep to the ``chest_*`` budget of 650 ps under Timing constraints; the setup
path into ``chest_ready_reg`` has 0.1 ps to spare at SS. Input hold is checked with a minimum
delay of 0 from the mean clock arrival at the port registers, so your sources must not
change before that edge. Hold at FF has 5.1 ps of margin over the whole block. That
margin is about the few picoseconds by which hold inside a block can read worse in the
top's flat timing (both netlists with their parasitics) than in the block timed alone,
so judge hold of paths inside and across this block in flat timing at FF, and not from
the fast timing model alone. Flat timing of the block inside a chip has not been run
here.

Estimates
~~~~~~~~~

The memory has only a typical timing view, which serves the slow and the fast corner
alike. The constraints derate its cell delays by 10% early and late
(``set_timing_derate`` on ``*/fakeram_256x128``) in both modes, in place of the
missing corners. Every figure of a path that starts or ends at a memory, at any
corner, is therefore an estimate, and sign-off says so in its notes. The power of the
memories, and with it the total power and the IR drop, is an estimate for the same
reason. One set of extraction rules serves the slow and the fast corner.

Rebuilding and signing off
--------------------------

You need the tools of the ASAP7 machine, with the platform read in place from
``$FLOW_HOME``. Every command runs from the root of the repository.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff THREADS=12``
     - Every stage from the committed files, the feed points, the views, the
       project's own checks and ``signoff run signoff/shimmy_csi.toml``
   * - ``make signoff THREADS=12 RELEASE=1``
     - The same, with the sign-off run under the release bars (``--release``)
   * - ``make signoff THREADS=12 RECORD=1``
     - The same, with the run's figures written to ``runs/signoff.csv`` and the
       committed views renewed
   * - ``make views``
     - The hand-off views from the final database of the last finish stage
   * - ``make views RECORD=1``
     - The same, with the committed abstract and timing models renewed
   * - ``make finish``
     - The final database, DEF, netlist, parasitics and GDS
   * - ``signoff run signoff/shimmy_csi.toml -j 12 --out build/signoff-all``
     - The sign-off verdict on the build as it stands
   * - ``signoff run signoff/shimmy_csi.toml --only ir --out build/signoff-ir``
     - One check or group while you work, which is no sign-off

A stage is rebuilt only when its inputs change, so ``make signoff`` on a built tree
runs only what is out of date. At a fixed thread count the flow repeats its layout
exactly, which the rebuilt check of the committed models needs; the count was seen to
repeat at 12, the default, on one machine, and two rebuilds on new machines diverged at
global route (runs/rebuild-18.rst, runs/rebuild-19.rst). clean-17 took 3 h 36 min to the final database at 12
threads, with 64 minutes of detailed routing at a peak of 39.6 GB and an ECO route in
a session of its own at a peak of 41.0 GB, then 23 minutes of views and own checks;
the record run took 103 minutes and the release run 88 (runs/clean-17.rst, runs/signoff-17.rst). Run nothing beside it on a 48 GB machine. Every sign-off run
empties its output folder first, so give each run its own ``--out`` folder. The last
line of a run is its verdict, and only ``SIGNOFF PASS`` is signed off.

In clean-17, ``make signoff RELEASE=1 RECORD=1`` built every stage, the views and the
own checks, and the sign-off command then refused to write its record in a release
run; the recipe now runs a record run (``build/signoff-record``) and then the release
run. On clean-17's build the record run signoff-17rec ended ``SIGNOFF PASS`` with 29
checks, and the release run signoff-17 ended ``SIGNOFF PASS`` with 30 checks. The specification's 30 ps
clock skew, which sign-off does not judge, is still open (52.8 ps at SS in clean-17),
and the project's clock check makes ``make signoff`` end with a failing status, so
release 1.1 is not signed off. Release 1.0 (signoff-13, commit a007272) passed
sign-off under the release bars and failed the same check at 93.8 ps. A sign-off run needs
about 27 GB of memory in its routing check, so run one at a time on a 47 GB machine.
signoff-9a, run beside signoff-9b, lost a routing tile to the kernel's out-of-memory
killer.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views`` from the final database
of the finish stage and its extraction. Each timing model is written in a session of
its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``shimmy_csi.gds``
     - Layout of the block, as the finish stage streamed it into
       ``build/flow/final``
   * - ``shimmy_csi.lef``
     - Abstract with the occupied layers bloated into obstructions
   * - ``shimmy_csi.v``
     - Final netlist without the fill cells
   * - ``shimmy_csi_nominal.spef``
     - Parasitics of the single extraction corner, used by both timing models
   * - ``shimmy_csi_func.sdc``
     - Functional constraints as the block was timed
   * - ``shimmy_csi_shift.sdc``
     - Scan shift constraints as the block was timed
   * - ``shimmy_csi_slow.lib``
     - Timing model at SS (library ``shimmy_csi_slow``)
   * - ``shimmy_csi_fast.lib``
     - Timing model at FF (library ``shimmy_csi_fast``)

There is one SPEF and not one for each corner. The kit's extraction rules hold a
single corner, so the finish stage extracts once, and the slow and the fast model are
both timed with that one set of parasitics.

The two SDC files are written by the timer from the project's constraints. The port
budgets of the constraints come from procedures of the sign-off tool, which the
written copies resolve into plain commands, so each file stands alone. The views
stage fails if either copy sources a file or names an absolute path.

Each model is written with only its own corner's cell libraries loaded, because with
several corners loaded a model takes the slow corner's clock-to-output at the fast
corner as well. The model is timed from the functional constraints without their
``set_driving_cell`` commands, because the driver of the clock port would otherwise
add about 25 ps to every arc. The timer sets the constraints' derates aside while it
writes a model, so the memories' typical-only view is derated as in the constraints
(0.90 early and 1.10 late) in two Liberty copies, read for early and late delays. In
clean-17, as in clean-13, both sessions report the memory's clock-to-output arc at
196.2 ps early and 239.8 ps late. The 5% derate on cells and nets is left out of the models, so apply
your own derates to their arcs.

The abstract and both timing models are also committed under ``views/``. Sign-off
compares each committed copy with the one rebuilt in ``build/views`` (the
``[[rebuilt]]`` entries of ``signoff/shimmy_csi.toml``), so a rebuild that changes
them fails that comparison. ``make views RECORD=1`` renews the committed copies, and
without ``RECORD`` they are left alone. The committed abstract and timing models are
those of clean-17, written by its ``make views RECORD=1`` step; the abstract is
byte-equal to release 1.0's (clean-13), and both timing models changed with the new
clock tree. A rebuild repeats them only when it repeats the layout (runs/clean-11.rst).
