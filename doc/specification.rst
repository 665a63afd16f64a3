Shimmy-CSI specification
========================

Shimmy-CSI computes the Rel-18 Doppler-domain Type II CSI report of the modem. It
buffers channel estimates for up to eight CSI-RS instances (32 ports, four receive
antennas, 16 subbands, 16-bit I/Q), projects them onto the 256 oversampled 2D-DFT
beams, picks the beams, combines the receive antennas into one or two layers with the
weights it is given, projects the picked beams onto delay and Doppler DFT bases,
keeps and quantizes the strongest coefficients and streams the report to the UCI
encoder. One engine serves all carriers of the modem.

The block is implemented flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 22
``fakeram_256x128`` macros and about 110,000 standard cells. It is one level,
``shimmy_csi``, synthesized with the lanes kept as hierarchy and laid out flat.

The specification is in four parts:

* this page, with the targets, clocking, resets, floorplan and budgets,
* the interface (doc/interface.rst): ports, registers and the outcome wherever two
  requests meet,
* the processing specification (doc/processing.rst): the arithmetic bit for bit,
* the microarchitecture (doc/microarchitecture.rst): memory maps, schedule and unit
  interfaces.

The reference model in model/ implements the processing specification, and the
testbench compares every report word with it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock ``clk``
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - fabric clock ``hclk``
     - 250 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz on both clock pins
   * - uncertainty
     - 30 ps setup, 8 ps hold, 5% OCV derate
   * - ``chest_`` ports, west
     - 650 ps input delay and ready output delay
   * - ``wt_`` ports, west
     - 500 ps
   * - ``rpt_`` ports, east
     - 450 ps
   * - AHB-Lite and ``irq``, south
     - 1.6 ns against ``hclk``
   * - report time
     - 80,000 cycles per buffered instance at four lanes, scaled by 4 / LANES, from
       the acceptance of the ``last`` word, or of the set's ``wt_last`` word if that
       comes later, to the acceptance of the word with ``rpt_last``
   * - outline
     - rectangle, height to width 3:2, long edges west and east, 53% starting
       utilization counting macros and cells
   * - routing
     - M1 to M7 for signals, M8 and M9 for power only
   * - threshold voltage
     - LVT by default, SLVT at most 35% of cells
   * - static IR drop
     - 3% of the supply on each rail, at 3 mW per macro with all macros active
   * - memory release
     - no netlist, DEF or GDS holds ``fakeram7_256x256``

Lanes and size
--------------

The lane count LANES is a parameter of the top, 3 to 5, and the capability register
reports it. The report time scales with it because the energy phase, which is most
of the work, takes ceil(256 / LANES) passes over the snapshots.

LANES was chosen at the first syntheses, to bring the cell count nearest the 50,000
cells first planned. Those syntheses counted far more cells than that, because each
lane forms 32 exact 16 x 10 products a cycle in two compressor trees and a square
tree. At three lanes, the lowest setting, the design has 111,223 cells (Shimmy-CSI
runs, synth-6), so LANES is 3 and the block's size is about 110,000 cells. No logic
was added or removed to reach a size.

Clocks and resets
-----------------

``clk`` drives everything but the AHB-Lite slave, which runs on ``hclk``. The register
file sits in the core domain behind a four-phase bridge. Every crossing is one of
these:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - bridge request (``hclk`` to ``clk``) and acknowledge (``clk`` to ``hclk``)
     - two-flop synchronizers
   * - bridge address, write data, write flag, read data and response
     - held while the request or acknowledge is up, qualified by it, never reset
   * - core reset state and interrupt to ``hclk``
     - two-flop synchronizers
   * - ``rst_n``, ``hresetn``
     - reset synchronizers

Each reset is synchronized on assertion and on release by two flops of its own clock.
Registers use a synchronous reset because the ASAP7 scan flop has no asynchronous
one, and synchronizing the assertion too means that no port, register or clock-gate
enable sees a reset edge between clock edges. ``chest_ready``, ``wt_ready`` and
``rpt_valid`` are flops cleared by the synchronized reset, so they fall within three
cycles of ``rst_n`` and are low whenever the logic behind them is in reset. Every
clock-gate enable is ORed with its domain's synchronized reset, so gated registers see
the reset. In test mode the reset synchronizers are bypassed by the reset pins. The
bridge's ``hclk`` synchronizer takes the second flop of the core reset synchronizer in
every mode, never the bypassed reset, so that no path from a ``clk`` port reaches ``hclk``
logic without a flop in between.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be held low for at least 40 ``clk`` cycles and 10 ``hclk`` cycles
(40 ns at the target frequencies). The core reset reaches the core
registers after at most 3 ``clk`` cycles and then clears every pipeline in one cycle,
the six lane stages included. It reaches the ``hclk`` side of the bridge through a
two-flop synchronizer after at most 3 ``clk`` plus 3 ``hclk`` cycles (15 ns), and the
slave then ends a pending access with ERROR within two more ``hclk`` cycles. The
10 ``hclk`` cycles leave the rest as margin for the bridge to see both sides
idle. The same length serves the fabric reset.

Timing budget
-------------

A 1,000 ps cycle leaves about 800 ps for logic and wire after 30 ps of
uncertainty, 30 ps of setup, 30 ps of skew, about 50 ps of clock-to-output and a 5%
derate on the data path: (1000 - 30 - 30 - 30) / 1.05 - 50 = 817 ps, less the clock
path derate. An ASAP7 full adder takes 85 to 94 ps at SS, so a lane stage holds at
most nine full-adder levels. The sorted list compares a 42-bit key against 32 entries
and selects the shift in one cycle, about 450 ps.

The ``chest_`` input delay of 650 ps leaves 350 ps, less 30 ps of uncertainty, for the
pin, a buffer, the wire and setup, so the input registers stand within 20 um of the
west pins and ``chest_ready`` and ``wt_ready`` come from flops there. The ``rpt_``
outputs and the ``rpt_ready`` capture flop stand at the east pins.

The snapshot read takes three cycles from the sequencer's address register to the
lane operand register. The macros' clock-to-output is 218 ps at typical, derated by
10% because the macros have only a typical view.

Floorplan
---------

The core is sized from the synthesized cell area at 53% utilization, counting macros
and standard cells. The 22 macros take 30,899 um2 (16.72 by 84 um each). Data flows
from west to east. The snapshot store is four columns of four macros over the core
height when the core is at least 340 um tall (arrangement A), with 16 um channels
between the column pairs and the bank select along them. The beam buffer and the
coefficient cube stand as two columns of three in the north-east corner, with the
quantizer and packer south of them at the report pins. The lanes, read register,
sequencer, combiner and search unit fill the centre. The AHB-Lite pins that are read,
``hclk`` and the reset pins stand on the south edge between x = 181.9 and 226.4 um, and
the 16 unread inputs in the south-west corner. The AHB slave, bridge and register file
are left to the placer. The core clock pin ``clk`` stands on the
south edge at x = 39.1 um, in the channel between the first two store columns. For a
shorter core, arrangement B places eight columns of three macros along the north edge
and the logic in a band along the south. No macro is rotated, and channels are at
least 16 um wide because shorter rows get no tap cells. The implementation guide
(doc/implementation.rst) gives the outline of the current netlist.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, a macro grid of M5 straps across the macros' M4
supply stripes, and a mesh on M7, M8 and M9. The supply pins are the M9 straps, fed
at points on a bump pitch of about 50 um. The budget at TT is 21 mV (3% of 0.7 V) on
each rail, with 3 mW for each of the 22 macros (66 mW) and about 50 mW of logic.

Clock tree
----------

The tree is balanced over the flops and the 22 macro clock pins together. Targets at every corner are skew under 30
ps, port registers within 30 ps of the mean arrival and insertion delay about 300 ps.
Clock gates stop the lanes, the combiner and the search unit when idle.

Scan
----

Eight chains: seven in ``clk``, stitched by location with lengths within 10% of each
other, and one in ``hclk``. Plain flops are swapped for SDFH scan flops, which have
only an inverted output, so the chains invert. Synchronizer stages are not scanned.
``test_mode`` enables every clock gate, bypasses the reset synchronizers and holds
every macro's chip enable low.

Verification plan
-----------------

The testbench (tb/shimmy_csi_tb.sv) is self-checking and compares every report word
with the model's expected words. Its runs are listed in tb/README.rst. The sustained
workload run prints ``FIGURE report_cycles_per_instance`` and ``FIGURE lanes``. A unit
testbench measures the three-cycle snapshot read, and a four-state simulation checks
that no control output is unknown after reset. Sign-off is the installed ``signoff``
command with the configuration signoff/shimmy_csi.toml.
