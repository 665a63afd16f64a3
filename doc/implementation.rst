Shimmy-CSI implementation
=========================

Shimmy-CSI is implemented flat on ASAP7 by the project's own Tcl flow, with the
``csi_lane`` instances kept as hierarchy. The flow runs Yosys for synthesis and
OpenROAD for every later stage, and it is driven by the top ``Makefile``. Every
setting lives in ``flow/config.mk``, grouped by stage. Timing is closed at the slow
corner (SS, 0.63 V, 100 C) against the functional constraints, with the fast corner
(FF) loaded beside it for hold.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make setup``
     - Memory list ``build/flow/tech/memories.txt`` with run-time copies of the views
   * - ``make synth``
     - Netlist ``build/flow/synth/shimmy_csi.synth.v`` and the cell counts per unit
   * - ``make floorplan``
     - Core, memories, taps, pins and scan flops in ``build/flow/floorplan/shimmy_csi.odb``
   * - ``make pdn``
     - Power grid in ``build/flow/pdn/shimmy_csi.odb``
   * - ``make place``
     - Placed, stitched, fenced and repaired design in ``build/flow/place/``
   * - ``make cts``
     - Clock tree in ``build/flow/cts/``
   * - ``make balance``
     - Clock leaves balanced and port registers moved onto leaves near their mean arrival, on globally routed clock nets
   * - ``make groute``, ``make route``
     - Global route with slew, capacitance, setup and hold repair, then detailed route and fill
   * - ``make clock-vt``
     - Clock balance by threshold-voltage swaps of tree buffers on the routed database, in ``build/flow/clockvt/``
   * - ``make eco``
     - Threshold-voltage swaps on the clock-balanced database, then the routing ECO for the drivers over the slew limit, the router's violations and the hold misses at FF, in ``build/flow/eco/``
   * - ``make eco-hold``
     - Threshold-voltage swaps to slower twins on the hold paths under the margin at SS or FF, in ``build/flow/ecohold/``
   * - ``make finish``
     - Final database, DEF, netlist, parasitics, GDS and picture in ``build/flow/final/``
   * - ``make views``
     - Hand-off views in ``build/views/``, and with ``RECORD=1`` their committed copies in ``views/``
   * - ``make signoff``
     - Everything above, the project's own checks and the sign-off run, judged against ``runs/signoff.csv`` (``RECORD=1`` renews it, ``RELEASE=1`` adds the release bars)
   * - ``make ci-flow``
     - Synthesis through global placement with every check strict
   * - ``make check-floorplan``
     - Floorplan and scan targets on the placed database
   * - ``make check-faults``
     - Each check run on its bad input (``tests/faults/``, inputs in ``tests/cases/faults/``)

Each stage starts from the database of the stage before. A stage is rebuilt only
when the contents of its inputs change (scripts, netlist, constraints, the previous
database and its settings), which is recorded in ``inputs.md5`` in its folder.
Timestamps play no part, so touching a file rebuilds nothing. Logs are kept in
``build/flow/logs/``.

``RTL_FILES`` and ``LANES`` can be given on the command line (``make synth LANES=5``).
By default the files are those listed in ``design.json``.

At a fixed thread count the flow repeats exactly: two runs of the placement, tree,
clock-balance and global-route stages at 12 threads from one power-grid database wrote
byte-equal databases (runs/clean-11.rst), and the clean rebuilds clean-12 and clean-13
wrote byte-equal files at every stage, detailed routing, the ECO stage and the
hand-off views included (runs/clean-13.rst). That was on one machine: two rebuilds on
new machines repeated synthesis, placement and the tree byte for byte, but not the
global-route repair, nor each other's (runs/rebuild-18.rst, runs/rebuild-19.rst). Other thread counts were not tried; the
make files default to 12. The stages' input stamps do not hold the thread count, so a
build folder made at another count is taken as up to date at 12: start such a rebuild
from an empty build folder. Scripts that order database objects sort them
by name, never by their handles, which are pointer strings and change from run to run.
The committed timing models can only pass sign-off's rebuilt check (1% or 0.5 ps) when
the rebuild repeats the layout they were written from.

Constraints
-----------

There are two modes. ``flow/constraints/func.sdc`` holds the functional mode and
is the one the flow repairs against. ``flow/constraints/shift.sdc`` holds scan
shift. Both are in ps and fF, and both take their port delays from the mean clock
arrival at the registers (``at_mean_arrival``), so they stay right once the clock
tree is built and ``::clock_tree_built`` is set.

.. list-table::
   :header-rows: 1

   * - Item
     - Functional
     - Shift
   * - ``clk``
     - 1000 ps
     - 10000 ps
   * - ``hclk``
     - 4000 ps, asynchronous to ``clk``
     - 10000 ps
   * - Case analysis
     - ``test_mode`` 0, ``scan_en`` 0
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``chest_*``
     - 650 ps in and out
     - 4000 ps
   * - ``wt_*``
     - 500 ps
     - 4000 ps
   * - ``rpt_*``
     - 450 ps
     - 4000 ps
   * - AHB-Lite group and ``irq`` (``hclk``)
     - 1600 ps
     - 4000 ps
   * - Test ports and ``scan_in[7]``/``scan_out[7]`` (``hclk``)
     - half the period of their clock
     - 4000 ps
   * - ``rst_n`` (``clk``), ``hresetn`` (``hclk``)
     - half the period of their clock, timed into the first synchronizer stage
     - 4000 ps
   * - Crossings ``clk`` to ``hclk`` and back
     - bounded to 1000 ps with ``-ignore_clock_latency``, no hold
     - as functional

Every input has a minimum delay of 0. Every port is driven by
``BUFx2_ASAP7_75t_L`` and loaded by 5 fF. The clock uncertainty is 30 ps for setup
and 8 ps for hold. Cells and nets are derated by 5% early and late, and the memory,
which has only a typical view, by 10%.

The reset pins are timed as ordinary inputs of their own clocks. A bound with
``set_max_delay`` would have to hold the outside delay as well, and half a period of
``hclk`` is already longer than the 1000 ps crossing limit. ``hresetn`` also gates
``hreadyout``, ``hresp`` and ``irq`` directly, and those paths are timed as ordinary
``hclk`` paths.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and sets ``LANES`` on the top. Every unit
instantiated by the top is kept whole while it is mapped, so that its cells can be
counted (``build/flow/synth/cells_by_unit.txt``). Everything except ``csi_lane`` is
then flattened, and cell names keep their unit's instance name as a prefix. Flops
are named after their register with the suffix ``_reg``.

Mapping uses the SS libraries in LVT and RVT, LVT first, so flops and clock
buffers are LVT. SLVT is left for timing repair from placement on, and must stay
below 35% of the cells. The adder map is left out. ``DFFHQx4`` is excluded because it has
no scan twin, so every flop maps to ``DFFHQNx1``. The synthesis script also writes
``synchronizers.txt``, the instance paths of every ``csi_sync`` and
``csi_reset_sync``, and ``units.txt``, the unit of each top-level instance.

The netlist and the placed DEF are both passed through
``flow/checks/withdrawn_shape``, which fails if either names ``fakeram7_256x256``.
That shape is also left out of the memory list that ``make setup`` builds.

Floorplan
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze and is held as two constants in
``flow/config.mk``, ``DIE_AREA`` and ``CORE_AREA``. They were derived from the frozen
netlist: its cell area plus the memory area (22 macros of 16.72 x 84 um, 30,899 um2)
at a utilization of 53%, with the core 1.5 times as tall as it is wide and the long
edges west and east. The width is rounded up to 0.432 um (sites and M5 tracks) and
the height to 2.16 um (rows and M4 tracks). The die adds 2.16 um on each side.

The floorplan stage builds that outline and reports the starting utilization of cells
and memories over the core. On the frozen netlist it is 52.7%, and the stage writes
the same database as the floorplan of clean-8, byte for byte. A change to the RTL
therefore moves the utilization and leaves the outline alone. ``make check-floorplan``
holds the utilization between 50% and 60%, and it fails when the die or the core
differs from the constants by a single database unit.

Memories are stacked at a pitch of 84.24 um (39 x 2.16 um), so every macro lies on
the row grid and its M4 pins lie on M4 tracks. A column of four is 336.72 um tall,
which is why arrangement A needs a core of at least 340 um.

Arrangement A
~~~~~~~~~~~~~

When the core is at least 340 um tall, the snapshot store fills four columns of
four from the south edge, after a 16 um input strip at the west for the
``chest_`` and ``wt_`` flops. Columns 1 and 3 are mirrored (MY) and columns 2 and 4
are not (R0), so the pins of each pair face a 16 um channel (A and B) between them.
The two halves of every bank go to different channels, so each channel carries one
128-bit half of the read multiplexer. The beam buffer and coefficient cube form two
columns of three in the north-east corner, B1 mirrored and B2 flush with the east
edge, with channel C between them. The lanes, sequencer, combiner and search unit
take the centre, and the quantizer and packer sit south of the beam buffer by the
east edge.

Arrangement B
~~~~~~~~~~~~~

A shorter core takes eight columns of three along the north edge, in four pairs
around 16 um channels, with the last column flush with the east edge. The store
fills the first three pairs. Its two halves each have one pair and share the
middle pair, whose two free slots are at the bottom. The beam buffer and cube take
the fourth pair, and the lanes fill the south band.

The choice is printed by the floorplan step and written to
``build/flow/floorplan/floorplan.rpt`` with the sizes. The fixed core is 365.040 um
tall, so the flow uses arrangement A. Arrangement B applies only to a shorter outline.

The figures of the frozen netlist and its outline are these:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Synthesized cells
     - 111,223, of which the three lanes hold 64,518
     - synth-6 (synth-8 of clean-8 has the same count)
   * - Core
     - 242.352 x 365.040 um (88,468 um2), arrangement A
     - ``CORE_AREA``
   * - Die
     - 246.672 x 369.360 um (91,111 um2)
     - ``DIE_AREA``
   * - Starting utilization
     - 52.7% (cells and memories)
     - floorplan stage on the frozen netlist
   * - Utilization after placement
     - 57.3%
     - place-9
   * - Scan flops
     - 12,331, with 14 synchronizer flops kept plain
     - synth-6
   * - Chains
     - seven of 1,750 or 1,751 flops on ``clk``, one of 80 on ``hclk``
     - synth-6

Rows, taps and pins
~~~~~~~~~~~~~~~~~~~

Rows are cut at the memories, 0.864 um (16 sites, ``MACRO_HALO_X``) from their side
edges and 2 um (``MACRO_HALO``) above and below them. Without the side gap, rows ran
to within 20 nm of a memory's pin edge, and route-8 left its one violation there: an
M2 spacing violation against the memory's obstruction. The gap leaves the router free
tracks to reach those pins. It is kept to 16 sites because the tap inserter places no
taps in a row shorter than 14 um, and the rows in a 16 um channel stay over that.
Taps are placed every 25 um (the rule is 30 um along both wells).

The ``chest_`` and ``wt_`` pins are on the west edge and the ``rpt_`` pins on the east
edge, on M4. Every other pin is on the south edge, on M5. On the east edge the report
pins are placed only below the memories that line that edge (those within 16 um of
it), less the 2 um halo, because no register fits near a pin on the stretch that the
memories line. In arrangement A that keeps them below 112.48 um, under column B2. Signals are routed
on M2 to M7. M8 and M9 carry only the power grid.

Scan
~~~~

Every ``DFFHQN`` flop outside the synchronizers is replaced by ``SDFHx1`` of the same
flavour, with ``SE`` on ``scan_en``. The flops of ``csi_sync`` and ``csi_reset_sync``
stay plain, so no chain can end on one. After the first global placement the scan
flops are sorted by clock root. The ``clk`` flops are ordered along 20 um vertical
strips, alternately up and down, and cut into seven chains of equal length. The
``hclk`` flops form chain 7. ``scan_in[i]`` drives the first ``SI``, each ``QN``
drives the next ``SI``, and the last ``QN`` drives ``scan_out[i]``.

``SDFHx1`` has only ``QN``, so every stage inverts. ``build/flow/place/scan_chains.txt``
gives one line a chain (clock, length and the inversions from ``scan_in`` to
``scan_out``), followed by one line a flop: chain, position from ``scan_in``,
inversions from ``scan_in`` to its state, and instance name.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - straps
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - mesh
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, supply pins on M9
     - 1.6 um
     - 10.8 um
   * - M5 over memories
     - straps across the M4 supply stripes
     - 0.12 um
     - 2.16 um

The M8 and M9 pitch was halved from 21.6 um after the static drop of finish-6 read
3.56% on VDD and 4.36% on VSS against 3%; the deck limits both layers to 2 um of
width, so the mesh is made denser rather than wider. V6 cuts are placed at a pitch of 0.08 um and V8 cuts at 0.114 um, because the
default arrays break the cut spacing rules. ``VDD`` and ``VSS`` of every cell and
memory are joined by global connections, and the step fails if
``check_power_grid`` finds an unconnected shape or any supply pin is left open.

Placement
---------

Placement reads both corners (``define_corners slow fast``, with the memory's
typical view in both) and the platform's wire RC, with clock wires estimated on M5.
From this stage on, repair may also use the SLVT cells, whose masters and libraries
are added to the database (``REPAIR_VT``). Its steps are:

1. Global placement without the pins, then pin placement against it.
2. Scan stitching by location.
3. Global placement again with the chains. The timing-driven mode is off
   (``PLACE_TIMING_DRIVEN``), because at this size it did not finish.
4. Removal of the synthesis buffers. ABC strings them into serial chains of up to ten
   stages, which placement-aware buffering replaces.
5. ``repair_tie_fanout`` for ``TIELOx1`` and ``TIEHIx1``: with the synthesis buffers
   gone, one tie cell in lane 0 drove 371 pins (2.17 ns of slew at sign-off in
   signoff-7). Every load of a constant now has a tie cell of its own beside it (423
   on the place-7 database).
6. Port buffers. ``buffer_ports`` skips the inputs under case analysis, so
   ``test_mode`` and ``scan_en`` get a buffer of their own.
7. Output gate split. Each ``chest_``, ``wt_`` and ``rpt_`` output whose port buffer is
   fed by a gate that also drives core loads gets its own copy of that gate, placed
   at the port buffer. Such a gate is placed among its core loads. ``chest_ready``'s
   inverter stood 186 um east of its register and its pin, and the port missed setup
   by 44 ps after placement.
8. Port fences, described below.
9. ``repair_design`` with a fanout limit of 24 (``MAX_FANOUT``). Without the limit,
   slew repair strung up to 17 buffers in series on a 1,216-load net. Repair aims 20%
   under the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``). At no
   margin, a ``BUFx3`` on 24 pins spread over 85 um met the 320 ps limit at its output
   and reached 513 ps at its farthest load, and place-7 left 4,099 slew violations.
   ``test_mode`` and ``scan_en`` are freed while repairing, so that their nets get
   trees.
10. Setup repair at the slow corner, then detailed placement and
    ``check_placement``.

Hold is not repaired here, because it waits for the clock tree. Scan flops are not
resized here either (see Routing).

Port fences
~~~~~~~~~~~

The input registers must stand within 20 um of the west pins, and the report
registers at the east pins (Shimmy-CSI specification, Timing budget). Left to the
placer, they follow their loads across the store columns. In place-8 they stood up to
183.4, 219.2 and 92.3 um from the ``chest_``, ``wt_`` and ``rpt_`` pins.

The first register behind each west or east pin, found through at most four cells,
is therefore fenced along that edge together with the gates between it and the pin.
There is one fence for each band of 8 um of pins (``PORT_BAND``). A fence is 8 um deep
(``PORT_DEPTH``) and is made deeper until its cells fill at most half of it, so a
register at its far corner lies 2.16 um of margin plus 8 um plus 8 um from its pin.
Clock gates and tie cells are left out, a cell reached from two bands joins the
first, and the stage stops if a fence overlaps a memory. The gates are fenced because,
with the registers alone fenced, the ``AND5`` in front of ``chest_ready_reg`` stayed
with its core inputs and drove 34 fF of wire to the register (-74.4 ps after
placement).

The fences are found after the synthesis buffers are removed, since those buffers put
``chest_ready``'s register more than four cells from its pin. They are made after
global placement, because global placement with the fences diverged (overflow 0.25).
Their cells are set at the fence edge in the order of their names, the legalizer moves them in, and the fence keeps
them there through every later stage.

place-9 is the placement of this flow, made at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8
     - place-9
   * - Setup WNS at SS after placement (ps)
     - -13.3
     - -0.1
   * - Output gates split
     - none
     - 35
   * - Registers and gates fenced
     - none
     - 1,010 in 24 bands
   * - Reach to the ``chest_`` pins, at most (um)
     - 183.4
     - 13.7
   * - Reach to the ``wt_`` pins, at most (um)
     - 219.2
     - 14.4
   * - Reach to the ``rpt_`` pins, at most (um)
     - 92.3
     - 13.6

The reach target is 20 um.

The step writes ``timing.rpt`` (WNS and TNS), ``paths.rpt`` (the 20 worst paths of
each group), ``area.rpt``, ``electrical.rpt``, ``pin_reach.rpt`` (the distance from
each ``chest_``, ``wt_`` and ``rpt_`` pin to its first or last flops), the DEF and a
picture (``shimmy_csi.png``) into ``build/flow/place/``.

Clock tree
----------

The core clock enters on the south edge at x = 39.1 um, in the store channel between
the first two store columns, and the tree spreads it over 12,257 flops and the clock
pins of the 22 memories. Five clock gates (``ICGx1``) feed ``lanes[0]`` to
``lanes[2]``, the combiner and the search unit, and the other flops and every memory
hang on the ungated clock. The tree is built in the tree stage (``make cts``) and
balanced on global-route parasitics in the balance stage (``make balance``), and timing
is repaired only after that, at global route.

.. list-table::
   :header-rows: 1

   * - Stage from the pin
     - Cells
     - Placed
   * - Trunk
     - two ``BUFx24``, the first beside the pin, at most 200 um apart
       (``CTS_TRUNK_STEP``)
     - up the channel, then across to the root
   * - Root
     - one ``BUFx24``
     - at the centre of the loads it drives
   * - Gate, or its stand-in
     - the branch's clock gate, or a ``BUFx12`` on the ungated branch
     - at the centre of the branch
   * - Head
     - ``BUFx16f``, one for each gated branch and one for each region of at most
       seven nodes on the ungated branch (``CTS_HEAD_FANOUT``)
     - beside its gate
   * - Levels
     - ``BUFx12`` over at most 20 leaves (``CTS_FANOUT``) within 100 um, half
       perimeter (``CTS_GROUP_SPAN``), and ``BUFx16f`` over those where a branch needs
       a second level
     - at the centre of its loads
   * - Leaf
     - ``BUFx8`` or ``BUFx12`` over at most 16 flops within 40 um
       (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``)
     - at the centre of its flops

The ungated branch needs two levels on this floorplan and the gated ones one, so each
gated branch takes a ``BUFx12`` behind its head for the level it lacks, and every flop
sits eight cells from the pin. The memories have a branch of their
own from the root: a ``BUFx12`` beside each memory's clock pin, which lies at the
corner of the memory that faces its channel, three ``BUFx16f`` over at most eight of
them (``CTS_MEMORY_FANOUT``) and a ``BUFx16f`` head. A memory clock pin loads 25 fF,
as much as about fifty flops, and shared with flops on a leaf it ran 40 to 100 ps late
on the tree stage's estimate, so it is a leaf of its own and bounded like one. Its
branch has one cell less than the flops', because the wires between memories make up
for it.

The leaf clusters come from OpenROAD's ``clock_tree_synthesis``, with the memory master
typed as a core cell while it runs. Everything the builder puts above its leaves is then
taken down, since its binary tree put twelve cells between the pin and the flops
(measure-15), and the levels above are built again by the script, which finds the
clock sources, the leaves and the memories by walking the netlist from the pin. The
trunk's first buffer stands beside the pin, because the SDC drives the pin with a
``BUFx2`` and 35 ps of the released tree's insertion went into the 60 um from the pin
to its first buffer. The leaf edits that follow (far sinks, port registers, flops behind a memory, the
clock-pin slew bound of 45 ps at SS) are kept from the release and listed below.

The nets above the leaves are routed on M6 and M7 (``CLOCK_TREE_LAYERS``), which have
about a quarter of the resistance of M2 and M3, and the tree stage estimates them with
M6 (``CTS_WIRE_LAYER``). The global router gives this layer range only to clock nets
that drive no register pin, so the leaves are routed with the signals. On the released
tree, routing the upper nets on M6 and M7 took the mean flop arrival at global route
from 533.0 to 465.8 ps.

The leaves are then edited on the placement estimate, in this order:

1. Far sinks. The clustering can leave a leaf with sinks far apart. One ``comb_clk``
   leaf of 16 flops spanned 127 um, and its far flops had 93.6 ps of clock slew at TT
   in signoff-7 against 60 ps. Flops farther than 45 um from their leaf driver
   (``LEAF_REACH``), where two or more of a leaf's four or more sinks are, are cut into
   groups no longer than that along their longer side, and each group takes a new
   buffer of the driver's master at its centroid, fed from the driver's input.
2. Port registers. Each register on a port path (found by ``find_timing_paths`` from
   the inputs and to the outputs) clocked more than 25 ps from the mean of those
   registers (``PORT_CLOCK_OFF``) takes its clock from the nearest leaf of the same
   clock gate within 45 um whose sinks arrive within a third of that of the mean. This
   runs in two rounds, with at most four such moves a leaf over both
   (``PORT_LEAF_ADD``).
3. Flops behind a memory. Memories block M1 to M4, so a leaf wire to a flop on the far
   side of a memory column climbs over it. In finish-8 leaf 54 of ``lanes[0].lane_clk``
   spanned the column of ``g_sram[11]`` and ``g_sram[13]``, and its wire ran 114 um (69
   um of it on M3) where the estimate took 41 um. signoff-8 found 114.5 ps of clock
   slew at SS on its five far flops, against an estimate of 33 ps. A flop is behind a
   memory when both L-shaped paths from its leaf driver cross one, with each memory
   stretched by 2 um (``MACRO_HALO``) along its stack so that the gap between two
   stacked memories is no way through. Such flops move to a new buffer of the driver's
   master at their centroid. When they are all of the driver's loads, the driver moves
   to them instead.
4. Clock-pin slew. Every leaf is held to 45 ps of clock-pin slew at SS
   (``CTS_SLEW_TARGET``). Leaf nets are routed mostly on M2 and M3 (91% of their length
   in finish-8), so this estimate takes the resistance of M2 (``CTS_SLEW_LAYER``) in
   place of M5. A leaf over the bound first gives its memory a buffer of its own, then
   takes a ``BUFx12`` driver, and last moves the farther half of its flops to a new
   buffer, for up to three rounds.

Two later edits of the release find nothing to do on this tree: no flop hangs on a net
that also drives buffers, since the rebuild moves such flops onto their nearest leaf,
and a memory still more than 30 ps after the flop mean (``MEMORY_CLOCK_LATE``) takes
its clock from the net above. The stage writes the memory arrivals against the flop
mean to ``memory_clocks.rpt``. The clock gates take a copy of the core reset from a
synchronizer of their own (``u_gate_reset``).

Balance on global-route parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage's estimate puts each wire on a straight Steiner tree with one layer's
resistance. On the release, the routed arrival of a leaf differed from it by 9.3 ps
(standard deviation) and by up to 48.7 ps, most of all for the ``lanes[0]`` leaves in
the store channel, while the arrival with global-route parasitics differed from the
routed one by 5.7 ps and by up to 29.3 ps (measure-15). The balance stage therefore
routes the design globally as the next stage does, reads the arrival of every clock
pin at SS with global-route parasitics, and moves the leaves whose pins lie more than
8 ps from a target (``BALANCE_TOLERANCE``), in up to five rounds (``BALANCE_ROUNDS``):

* an early leaf takes ``BUFx4`` delay stages ahead of its driver, as many as its
  deficit needs at the measured delay of one stage (about 34 ps), or a driver one
  size smaller where its clock-pin slew has room,
* a late leaf takes a larger driver,
* a leaf whose own pins spread over twice the window moves its late half to a new
  buffer.

The target is chosen so that few leaves are late (a late leaf counts twenty times an
early one, ``BALANCE_LATE_WEIGHT``), and no leaf is fed from the net above
(``BALANCE_RAISE`` is 0). A leaf sped up that way loads the net above and slows every
leaf beside it, while a delay stage loads that net less than the leaf driver did. With
late leaves counted four times and such feeds allowed, the skew on the tree of
cts-15b stayed between 45 and 54 ps over five rounds; delay stages alone took it from
89.2 to 25.9 ps in four (balance-15b).

Every move of a round is chosen before any is made, since a moved pin leaves its nets
without parasitics, and the new and resized cells are legalized with every other cell
held in place. The moved nets are routed again by closing the incremental route, and
the next round measures afresh. A round that widens the skew is taken back (its
delay stages removed, its sizes restored, routed again) and the rounds stop there: on
place-16's tree the fourth round put leaves past the window, the late-weighted target
rose with them, and five rounds ended at 33.3 ps where the third had reached 28.7 ps
(balance-16a); with the fourth round taken back the stage ended at 29.4 ps
(balance-16c, route-16). The port registers are then balanced as before. The
stage writes ``balance.rpt`` (the rounds and the branch means) and ``leaves.rpt`` (each
leaf before and after). No timing is repaired in this stage: clock pins moved by hand
leave the estimator's parasitics marked invalid, and a repair in the same session then
stops (EST-0104).

The balance holds only as far as global route predicts the routed clock. In clean-17
(release 1.1) the stage ended at 29.4 ps and the routed skew at SS was 52.8 ps: the
error of the global-route arrivals after routing is grouped, with the memory leaves 16
to 20 ps earlier than the mean shift and the north-east ``comb_clk`` and ``clk_regs``
leaves 15 to 17 ps later (route-16). Clock nets routed in detail alone, before the
signal nets, were tried as a better estimate and were worse (10.0 against 8.0 ps of
spread, probe-17). The routed skew is therefore balanced again on the routed database.

``make clock-vt`` (``flow/scripts/clock_vt.tcl``) is the stage between detailed
routing and the ECO. It extracts the routed database in a session of its own, as the
ECO did before it, and swaps tree buffers for their twins of another threshold
voltage, which keep the outline and pins, so that no wire moves and the parasitics stay
valid. Each round reads the latency of every ``clk`` pin at SS, FF and TT as the own
clock check measures it. At the corner with the widest spread it steps one threshold
voltage faster (R, L, SL) the highest buffers whose every clock pin lies later than the
middle of that spread by half of its half (``CLOCK_VT_BAND``), and one slower those as
much earlier, leaving out a buffer with a pin beyond the band on the other side at
another corner. A round that does not narrow the widest of the three spreads is taken
back and the band narrows by half toward the ends. When the band finds no buffer, the
rounds take the highest buffers above a pin within a quarter of the widest spread from
either end whose pins all lie in that end's half at every corner, the share halving
when a round is taken back; 16 rounds at most (``CLOCK_VT_ROUNDS``). A round taken
back must give the figures before it again, or the stage stops. Judged at SS alone,
such swaps left 33.2 ps at FF on rebuild-19's routed database, since a step changes a
buffer's delay by another share at FF. On that database the stage kept 510 swaps in 8
rounds and took the spread from 51.8, 41.4 and 42.1 ps to 27.8, 29.1 and 21.6 ps at SS,
FF and TT, with the flow's extraction and before the ECO (signoff-20). The insertion
delay stays, since the swaps slow the early branches as much as they speed the late
ones. The stage writes ``clock_vt.rpt``, each round and each swap kept.

Hold and the channels
~~~~~~~~~~~~~~~~~~~~~

Hold is repaired once, at global route, on the balanced tree. The tree stage of the
release repaired hold on its placement estimate with a 20 ps margin and inserted 12,970
of its 14,074 hold buffers there, 7,845 of the final ones on scan shift paths and 3,872
at memory inputs (measure-15). Hold repair may use the delay cells ``HB1xp67`` to
``HB4xp67`` (``HOLD_CELLS``), which the platform's list of barred cells otherwise
holds back, because one of them gives the delay of several ``BUFx2``.

The placement stage holds the placer to 20% of the sites in the two 16 um channels between
store columns (``CHANNEL_DENSITY``, a soft blockage, so that legalization and repair
may still use them). The limit is set once the pins are placed: the pin placer places
the pins against the first spread of the cells, and with the limit already in the
floorplan that spread changed and 548 of the 577 signal pins moved (route-16). Each channel carries every pin of the eight memories beside it
on M2 to M4 and the hold buffers of their inputs. In the release the placer filled a
third of the channel at x = 84.4 to 100.4 um with ``lanes[0]`` logic, and the clock
leaves there were the latest sinks after routing. With the limit the channel holds the
store's and the ingest unit's registers only (460 against 1,947 um2 of cells).

Routing
-------

``make balance`` is described under Clock tree. On the routed clock nets it also
balances the port registers again: in finish-7 three leaves on the west edge ran about
60 ps later than the placement estimates showed, and 24 ``chest_`` input registers on
them were 95 ps from the mean at sign-off.

Global routing (``make groute``) reads the SDC first, so that the clock nets are
known, and uses M2 to M7, with the clock nets above the leaves on M6 and M7. M2 and M3 are derated by 0.25 and M4 to M7 by 0.10. With
0.25 everywhere, 1,611 gcells overflowed over the fourth store column, where the
store's read data crosses to the lanes. The stage stops on any overflow. ASAP7 has no
antenna rules.

Inside an incremental route and with global-route parasitics, the stage then repairs
slew and capacitance, setup, hold at a 10 ps margin (``GROUTE_HOLD_MARGIN``), and slew
and capacitance a second time. Setup read 100 ps worse here than on the tree stage's
placement estimates (cts-7 +0.3 ps, groute-7 -99.0 ps) and hold at FF 18 ps worse, and
the repair on the routed database that was to take these up did not finish its route
(eco-7). Slew repair here aims 30% under the limit (``GROUTE_SLEW_MARGIN``), because
detailed routing took nets repaired to 20% under it up to 10% over it (signoff-8).
The second pass is there because hold buffers and resized cells load nets that the
first pass left within the margin. route-8, which had one pass, ended with 18 pins over
the slew limit at SS, up to 353 ps on 80 um nets. The pins still over a limit after
repair are listed in ``build/flow/groute/electrical.rpt``, and their counts are
printed in the log.

From this stage on, repair may also size the scan flops within ``SDFH``
(``REPAIR_DONT_USE``), because ``SDFHx1`` drives some ``QN`` nets too weakly. The
earlier stages keep them at x1. There, each resized scan flop made the timer rebuild
the Steiner trees of the unbuffered clock and scan-enable nets, 12,331 pins each, and
placement's ``repair_design`` ran for over 15 minutes instead of one.

Detailed routing (``make route``) runs ``detailed_route``, places filler cells and
connects the supplies. A route with violations is kept. Its count is written to
``build/flow/route/route.rpt`` and its markers to ``drc.rpt`` beside it, so that the
ECO and sign-off can judge it.

ECO, finish and views
---------------------

``make eco`` is the stage after the clock balance on the routed database, and part of
``make signoff``. It reads that stage's database and the parasitics it extracted
(``flow/scripts/extract.tcl``, in a session of its own, because extraction drops the
router's patches from the database in memory), or takes sign-off's parasitics from
``ECO_SPEF_DIR``. With ``ECO_FROM=route`` it skips the clock balance and extracts the
routed database itself. ``flow/scripts/eco.tcl`` then reads the
routed database afresh. When nothing fails it passes the database on unchanged.
It has two modes (``ECO_MODE``):

* ``vt``, the default, swaps cells for their SLVT twins, which have the same outline
  and pins, so no wire changes and nothing is routed again. Each round swaps every
  cell on the setup paths below the 5 ps margin (``ECO_SETUP_MARGIN``). Where a round
  makes hold at the fast corner worse than before the ECO, the swaps on the hold paths
  below that value are taken back first; a round that still leaves hold lower, or
  keeps no swap, is taken back whole and ends the swaps. Taking back the whole round at
  once left route-16's layout, whose hold at FF was -1.5 ps before the ECO, with no
  swap and setup at -81.6 ps; with the swaps on two hold paths taken back the first
  round kept 1,187 swaps for +0.8 ps by the stage's estimate (eco-16b). Since the
  rounds keep or take back the swaps of a hold path together, a setup path whose
  cells include one that costs too much hold keeps none of them: on the clock-vt
  stage's database of signoff-20 the swap of the hold buffer at the ``chest_valid``
  input took the input buffer after it back with it and left
  ``u_ingest.chest_ready_reg/D`` at -0.9 ps at SS. Each cell still on a setup path
  below the margin is then swapped alone, up to three passes, and kept when the setup
  slack at its output rises, the hold slack there stays at or above the 5 ps hold
  margin (``ECO_HOLD_MARGIN``) at every corner and the worst hold at FF stays at or
  above the floor. The drivers of pins over the slew limit are then swapped, for up to three
  rounds, and those still over it are listed for the routing ECO. The ECO sessions
  take the slew limit as 300 ps (``ECO_SLEW_TARGET``), 6% under the libraries' 320 ps,
  because detailed routing and extraction took nets that global route had repaired to
  30% under the limit up to 319.4 ps at SS in signoff-13. The swaps are made
  with ``swapMaster`` on the database in a session that has neither the global router
  nor the resizer open. Made through the resizer, they marked the swapped cells' nets
  for the incremental router, which dropped their wires (eco-8). The script stops if
  a swap changed an outline, a cell was added or removed, or the count of nets with
  wires changed. On the route-8 database it swapped 610 cells and a fresh extraction
  read setup +6.7 ps at SS (from -50.7 ps), hold +2.2 ps at FF and one pin over the
  slew limit (eco-8b).
* ``full`` repairs slew, capacitance, setup and hold (hold with a margin of 5 ps,
  ``ECO_HOLD_MARGIN``), legalizes only new and resized cells, rips up every net whose
  pins changed or moved, routes them again with an incremental global route and
  ``detailed_route``, and refills the rows. In the clean rebuild of eco-7 its
  detailed route stopped with DRT-1231 on a pin that had lost its access point,
  and the second attempt, after the rip-up of that pin's net, began again from
  about 40,000 violations, as many as a full route, so it is not the default.

In ``vt`` mode the stage goes on with the routing ECO (``flow/scripts/eco_route.tcl``)
on the swapped database. It takes the drivers still over the slew limit, the nets
named in the route stage's ``drc.rpt`` and, timed with the routed parasitics, the
endpoints under the 5 ps hold margin at FF (``ECO_HOLD_MARGIN``), and does nothing
when all three lists are empty. Otherwise it removes the fillers, sizes each driver up
by one step within its family at the same threshold voltage, and puts a
``BUFx2_ASAP7_75t_R`` (``ECO_HOLD_BUFFER``) ahead of each hold endpoint at the
endpoint's pin, a round at a time for at most four rounds, where the endpoint's setup
slack at SS is at least 60 ps (``ECO_HOLD_SETUP_ROOM``); an endpoint without that room
is reported and left. It legalizes only the new and resized cells, rips up the nets in
violation, every net on a new, resized or moved cell and the nets of the cells within
2 um of them (clock pins aside), routes them again with an incremental global route,
and saves the database with its route guides (``guides.odb``). A second session
(``flow/scripts/eco_detail.tcl``), which reads that database and no timing data, runs
``detailed_route``, so that the first session's libraries, two corners' parasitics and
timing graph do not stay in memory beside the router (its first pass began at 8.2 GB
in clean-13 and at 2.0 GB in eco-14). When a pin
loses its access point (DRT-1231), the second session rips up that pin's net, saves
``resume.odb`` and exits with status 3, and make takes the route up in a new pair of
sessions, at most four: a second ``detailed_route`` in the stopped session began a
full route (eco-7, clean-10). The take-up pair was run by hand on a database with one
net's wires removed (eco-14); the DRT-1231 trigger and make's loop around it were not
run since the route moved to a session of its own. The rows are then refilled and the supplies
connected. The script fails if any net is left without wires, and it warns when
routing violations remain.

A routing ECO that stops leaves the swapped database in place. The make prints a
warning and goes on, so that the finish stage and sign-off judge the swaps as they
stand. The detailed route of the routing ECO takes about as much memory as a full
route: in clean-10, 14 hold buffers and 1,462 nets to route again took 28 minutes in
the second session, at a peak of 42.1 GB. With the timing data in the same session,
clean-13's routing ECO peaked at 47.5 GB of the machine's 48.3 GB; eco-14 ran the
same ECO on clean-13's routed database with the route in its own session, at a peak of
41.4 GB, and wrote the same database byte for byte (runs/eco-14.rst).

``make eco-hold`` (``flow/scripts/eco_hold.tcl``) follows the ECO. The routing ECO
buffers only the endpoints that miss hold at FF, and the clock balance on the routed
database moves clock arrivals after the hold repair at global route: in signoff-20
three scan-in pins of the combiner, fed straight from ``u_ingest`` flops with no cell
between, missed hold at SS by up to 4.8 ps at the finish stage. The stage extracts the
ECO's database in a session of its own and, for each endpoint under the 5 ps hold
margin at SS or FF, steps the cells of its worst hold path one threshold voltage slower
(SL, L, R), from the launch flop on and one at a time, keeping a swap when the hold
slack at the endpoint rises, the setup slack at the cell's output stays at or above
the 5 ps setup margin and the worst setup at SS stays at or above zero. No wire moves
and nothing is routed again; the stage checks that every cell keeps its outline and
every net its wires, and writes ``eco_hold.rpt``. The finish stage reads this stage's
database (``FINISH_FROM``, default ``ecohold``).

``make finish`` writes the final database, DEF and netlist before extraction,
extracts parasitics with the platform's rules, reports timing at both corners,
streams the GDS with KLayout from the DEF (with a run-time copy of the layer
technology whose LEF paths are absolute) and draws the layout picture with M2 to M7
only, since the cells' base layers and the M8 and M9 mesh would cover the core. The
withdrawn shape check then runs on the netlist and DEF.

``make views`` empties ``build/views`` and writes the hand-off views into it from the
final database, in four OpenROAD sessions (``common``, ``shift``, ``slow`` and
``fast``) with their run-time files in ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``shimmy_csi.gds``
     - Layout, as streamed by the finish stage
   * - ``shimmy_csi.lef``
     - Abstract, with the occupied layers bloated
   * - ``shimmy_csi.v``
     - Netlist without filler cells
   * - ``shimmy_csi_nominal.spef``
     - Parasitics of the finish stage's extraction
   * - ``shimmy_csi_func.sdc``
     - Functional constraints, stand-alone
   * - ``shimmy_csi_shift.sdc``
     - Scan shift constraints, stand-alone
   * - ``shimmy_csi_slow.lib``
     - Timing model at SS
   * - ``shimmy_csi_fast.lib``
     - Timing model at FF

The kit's extraction rules hold a single corner, so the design is extracted once and
both models are timed with that one SPEF. The project's constraints source their
port budget procedures. ``write_sdc`` resolves these into plain commands, and the
stage fails if a written SDC still sources a file or names an absolute path.

Each model is written in a session of its own with only its corner's libraries
loaded, since with several corners loaded a model takes the slow clock-to-output at
the fast corner too. Its constraints are the functional SDC without
``set_driving_cell``, which would otherwise add the clock port's driving cell to every
arc (about 25 ps). ``write_timing_model`` sets every SDC derate aside, so the memory
derates of the constraints are applied through two scaled copies of the memory's
Liberty view, read for late and for early delays. The session prints one memory's
clock-to-output at both ends and fails unless the late one is the larger. The cells'
on-chip derate is left to the top level.

The LEF and both models are also committed under ``views/`` (from clean-12, written
again byte-equal by clean-13), and sign-off's rebuilt check compares them with the
built ones. ``make views RECORD=1`` renews the committed copies. Without it they are
left alone, so that a change in the views fails the comparison. Before that, ``make
views`` stops unless the rebuilt abstract's size and every ``PIN`` section equal the
committed abstract's (``flow/checks/abstract_pins.py``), so that no rebuild moves a
pin, with ``RECORD=1`` too.

``make signoff`` builds every result from the committed files, writes the bump feed
points (``signoff/shimmy_csi.power.toml``, generated by ``flow/checks/bumps.py``
from the final DEF), runs the project's own checks to the end (clock skew and
arrival at SS, TT and FF, clock-pin slew at TT of every flop and memory in a session
with the typical corner alone, SLVT share, the scan shift simulation of every chain, the withdrawn shape
in the final netlist, DEF and GDS, and the four-state reset bench, each a target of
its own so that ``make -k`` runs all of them), and then
``signoff run signoff/shimmy_csi.toml``, which judges its figures against
``runs/signoff.csv``. It fails if any of them fails. ``make signoff RECORD=1`` renews
``runs/signoff.csv`` instead, and the committed views with it.

Checks
------

``make ci-flow`` runs synthesis, floorplan and power grid, then global placement
into ``build/flow/ci/``, and fails on any of the following: an unconstrained
endpoint or any other ``check_setup`` finding, an SDC object that matches nothing
(``flow/checks/log_scan``), an illegal placement, an unconnected supply, or a
missed floorplan target.

``make check-floorplan`` (``flow/checks/floorplan_targets.tcl``) holds a database to
the limits in ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - outline
     - die and core equal to ``DIE_AREA`` and ``CORE_AREA``, to the database unit
   * - utilization
     - cells, taps and memories over the core between 50% and 60%
   * - memories
     - 22, each R0 or MY, on the site and manufacturing grids
   * - pin channels
     - 16 um of free core beside the pins of every memory
   * - keep-outs
     - no cell on a memory, and no cell in a row shorter than 14 um
   * - pins
     - each group on its edge, on M4 or M5
   * - routing layers
     - no signal shape above M7
   * - chains
     - seven on ``clk`` within 10% of each other and one on ``hclk``, connected as
       recorded, covering every scan flop, none ending on a synchronizer

``make check-faults`` runs the fault tests under ``tests/faults/`` on their bad inputs
(a netlist with the withdrawn shape, a missing file, a log with an unmatched
constraint, a database with a rotated memory, a pin on the wrong edge and a die
one site wider, and a clock report whose typical library cannot be read) and fails unless every check fails on its fault. The bad netlist and
log are kept in ``tests/cases/faults/``.
