Shimmy-CSI interface
====================

Shimmy-CSI takes channel estimates and layer combining weights on its west edge,
streams the Doppler-domain Type II CSI report on its east edge, and is configured
through an AHB-Lite slave on its south edge. This page gives everything that is
seen at the ports and registers. The arithmetic behind the report is given in
the processing specification (doc/processing.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except the AHB-Lite group is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``hclk``
     - in
     - Fabric clock, 250 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous at the pin.
   * - ``test_mode``
     - in
     - Held low in functional operation. High during scan test.
   * - ``scan_en``
     - in
     - Scan shift enable, low in functional operation.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, one a chain.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Low until the scan chains are stitched in the layout.

Each reset is synchronized to its own clock on assertion and on release, by two
flip-flops, so every register sees it on a clock edge. A reset must be held low for
at least 40 ``clk`` cycles and 10 ``hclk`` cycles (40 ns at the target frequencies).
This covers both synchronizers, the bridge handshake and every pipeline in the engine.
The two resets may be applied alone or together, in any order.

Either clock may run below its target frequency, at any phase, with ``hclk`` no faster
than ``clk``. The wait-state counts under AHB-Lite slave are those at the target
frequencies.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

* ``chest_ready``, ``wt_ready`` and ``rpt_valid`` go low within three ``clk`` cycles
  of ``rst_n`` falling, and stay low while the core is in reset.
* A report in progress is lost. The next report starts with a clean header.
* The snapshot store and the weight set are emptied. After the core reset ends,
  ``chest_ready`` and ``wt_ready`` stay low until software sets ``CTRL.RUN``. You must
  restart both sources at the beginning of a set, for the same report.
* All registers return to their reset values.
* The AHB-Lite slave keeps running. An access that reaches the core while it is in
  reset ends with an ERROR response. An access that the core had already completed
  before the reset ends with OKAY and the data read before the reset.
* The end of the core reset takes three or four ``hclk`` cycles to reach the slave,
  so an access that starts in that time can still end with ERROR.

Fabric reset (``hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The AHB-Lite slave returns to idle. ``hreadyout`` is high and ``hresp`` OKAY from
  the moment ``hresetn`` falls, because both are gated by the pin itself rather than
  by the synchronized reset.
* An access whose address phase is sampled at the first or second ``hclk`` edge after
  ``hresetn`` rises is held with wait states until the slave's synchronized reset
  ends, and then ends with ERROR. It changes nothing.
* An access abandoned by the reset is also abandoned on the core side, without any
  register change if it had not yet been performed. A debug read that was waiting is
  dropped, so the next read returns its own data.
* ``irq`` is low while ``hresetn`` is low and until the second ``hclk`` edge after
  ``hresetn`` rises. From then it again shows ``IRQ.DONE`` and ``CTRL.IRQ_EN``.
* The engine, its registers and its reports are not affected.

Channel estimates (west edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``chest_valid``
     - in
     - Word offered.
   * - ``chest_ready``
     - out
     - Word accepted when ``chest_valid`` and ``chest_ready`` are high at a ``clk`` edge.
   * - ``chest_data[255:0]``
     - in
     - Eight complex samples. Sample k has I in bits 32k+15:32k and Q in bits 32k+31:32k+16, two's complement.
   * - ``chest_tag[11:0]``
     - in
     - {last, instance[2:0], subband[3:0], rx[1:0], port group[1:0]}.

A buffered instance is 256 words. Word ``{subband, rx, port group}`` of instance i
holds antenna ports 8g to 8g+7 (g is the port group) of receive antenna rx in that
subband. Ports 0 to 15 are polarization 0 and ports 16 to 31 polarization 1.

Words may arrive in any order. Each accepted word is written to the store at the
place its tag gives. A repeated tag overwrites the earlier word. A word that is never
sent for a report reads as whatever the store held before, which is the previous
report's word or, after a core reset, an unknown value.

The word with the tag bit ``last`` set starts a report with the settings held in
``CFG`` at the cycle it is accepted. It is stored like any other word. From the cycle
after it is accepted, ``chest_ready`` is low until the engine has made its last read
of the store for that report. Only instances 0 to N4-1 are read, so words for higher
instances are stored and ignored. A ``last`` sent early, before all words of the
report, starts the report with whatever the store holds.

While one report is in its tail (after its last snapshot read), the next report's
words may be sent. If its ``last`` is accepted before the first report has sent its
final report word, the second report waits and starts right after it.

Combining weights (west edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wt_valid``
     - in
     - Word offered.
   * - ``wt_ready``
     - out
     - Word accepted when both are high at a ``clk`` edge.
   * - ``wt_data[127:0]``
     - in
     - Four complex weights for receive antennas 0 to 3, weight r in bits 32r+31:32r (I low, Q high).
   * - ``wt_last``
     - in
     - Marks the final word of a weight set.

A weight set has N4 x 16 x rank words, in the order instance, subband, layer, with
the layer changing fastest. Word w of the set is stored at weight address w. The set
is complete when the word with ``wt_last`` is accepted. ``wt_ready`` is then low
until the engine has read its last weight for the report that uses the set. Each
report uses exactly one set, and starts its store reads only when its weight set is
complete. The word count is not checked. A set that is short leaves the later
addresses at their previous values. A set longer than 256 words wraps to address 0.

Weights may arrive before, during or after the snapshot words of their report.

Report (east edge)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rpt_valid``
     - out
     - Word offered.
   * - ``rpt_ready``
     - in
     - Word taken when both are high at a ``clk`` edge.
   * - ``rpt_data[63:0]``
     - out
     - Report word. Its layout is given in the processing specification.
   * - ``rpt_last``
     - out
     - High with the final word of a report.

``rpt_valid`` stays high until its word is taken. ``rpt_data`` and ``rpt_last`` are
stable while ``rpt_valid`` is high and ``rpt_ready`` is low. ``rpt_ready`` may be held
low for any time. The engine then stops when its output buffer is full.

AHB-Lite slave (south edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``
     - in
     - Slave select.
   * - ``haddr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``htrans[1:0]``
     - in
     - IDLE, BUSY, NONSEQ or SEQ. Only NONSEQ and SEQ start an access.
   * - ``hwrite``
     - in
     - Write when high.
   * - ``hsize[2:0]``
     - in
     - Access size. Writes must be 32-bit (``hsize`` = 2).
   * - ``hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``hready``
     - in
     - Previous transfer complete on the bus.
   * - ``hrdata[31:0]``
     - out
     - Read data.
   * - ``hreadyout``
     - out
     - Low for wait states.
   * - ``hresp``
     - out
     - ERROR when high, given as the usual two-cycle response.
   * - ``irq``
     - out
     - Interrupt, level, high while ``IRQ.DONE`` and ``CTRL.IRQ_EN`` are both set.

Every access crosses to the core clock, so each one takes wait states. A single
register access takes four or five ``hclk`` cycles of wait states. An access that
follows another directly takes about one more, while the previous handshake completes,
and a ``DBG_DATA`` read also waits for the memory. An access ends with ERROR, and
changes nothing, when it is a write with ``hsize`` other than 2, when the address is
not in the table below, when the core is in reset, or in the cases given under the
registers. A write with a wrong ``hsize`` ends with ERROR at once, without wait states
and without crossing to the core. Reads of any size return the whole word. Writes to
the read-only registers (``ID``, ``CAP``, ``STATUS`` and ``DBG_DATA``) are ignored and
end with OKAY.

``irq`` is ``IRQ.DONE`` and ``CTRL.IRQ_EN`` registered in the core and synchronized
to ``hclk``, so it follows a change of either bit after one ``clk`` cycle and two or
three ``hclk`` cycles.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43534931
     - Block identifier.
   * - 0x004
     - ``CAP``
     - RO
     - see fields
     - [2:0] LANES, [15:8] number of memory macros (22).
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] RUN, [1] IRQ_EN.
   * - 0x00C
     - ``CFG``
     - RW
     - 0x00080101
     - [3:0] N4, [4] LAYOUT, [5] L4, [6] RANK2, [10:8] MV, [12] Q2, [21:16] K0.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] BUSY, [1] WEIGHTS_FULL, [2] PENDING, [15:8] REPORTS.
   * - 0x014
     - ``IRQ``
     - RW1C
     - 0
     - [0] DONE.
   * - 0x018
     - ``DBG_ADDR``
     - RW
     - 0
     - [7:0] word address, [10:8] memory, [13:12] 32-bit part.
   * - 0x01C
     - ``DBG_DATA``
     - RO
     - 0
     - Data at ``DBG_ADDR``, read on each access.

Bits outside the fields read as zero, and writes to them are ignored.

Register fields
~~~~~~~~~~~~~~~

``CTRL.RUN``
  When set, ``chest_ready`` and ``wt_ready`` are high except in the cases given on
  this page. When clear, both stay low and no word is accepted. Cleared by the core
  reset.

``CFG``
  N4 is the number of buffered instances, 1, 2, 4 or 8. LAYOUT selects the antenna
  layout (N1, N2): 0 for (4, 4), 1 for (8, 2). L4 selects L = 4 beams, else L = 2.
  RANK2 selects rank 2, else rank 1. MV is the number of delay bases, 1, 2 or 4. Q2
  selects Q = 2 Doppler bins, else 1; with N4 = 1 a single bin is used. K0 is the
  number of coefficients kept per layer, 1 to 32. A write that holds any other value
  of N4, MV or K0 ends with ERROR and leaves ``CFG`` unchanged. A report uses the
  values held when its ``last`` word is accepted, throughout, so a later write only
  affects later reports.

``STATUS``
  BUSY is set from the acceptance of a ``last`` word until the report's final word
  is taken at the port. WEIGHTS_FULL is set from the acceptance of a set's ``wt_last``
  word until the engine has read the set's last weight, when ``wt_ready`` may rise.
  PENDING is set while a second report waits for the first. REPORTS counts the
  reports whose final word was taken since the core reset, modulo 256.

``IRQ.DONE``
  Set when a report's final word is taken. Writing 1 clears it. If a report ends in
  the same cycle as the clearing write, the bit stays set.

Debug window
~~~~~~~~~~~~

``DBG_DATA`` reads 32 bits of one memory word while the engine is idle. Memory 0 is
the weight store, 1 and 2 the low and high halves of the beam-domain store, 3 the
scratch store, 4 and 5 the low and high halves of the coefficient cube. The part
field selects bits 32p+31:32p of the 128-bit word. With memory 6 or 7 in
``DBG_ADDR``, the ``DBG_DATA`` read ends with ERROR; the ``DBG_ADDR`` write itself ends
with OKAY. A report writes only the words of its own N4, rank and L; other words are
not defined by it.

A read of ``DBG_DATA`` while ``STATUS.BUSY`` is set, or that is still waiting when a
``last`` word is accepted, ends with ERROR. If the memory answers in the same cycle
as the ``last`` word is accepted, the read ends with OKAY and the data. A debug read
of the weight store waits for any weight word being written in the same cycle. It
waits while weight words are accepted in consecutive cycles, up to the length of the
set (about 64 ``hclk`` cycles for 256 words at full rate). The value returned is that
after the write.
