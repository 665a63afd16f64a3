Shimmy-CSI microarchitecture
============================

The engine is one clock domain (``clk``) built around LANES multiply-accumulate
lanes that share one 256-bit operand bus. The sequencer drives every memory address
and every lane command. Only the AHB-Lite slave runs on ``hclk``. This page gives the
memory maps, the schedule and the interfaces between the units, which is what you
need to change one unit without breaking another.

Memories
--------

Every memory is a ``fakeram_256x128`` behind ``csi_sram_256x128``: one port, 256
words of 128 bits, no write mask, read data registered inside the macro and valid in
the cycle after the address is sampled. ``test_mode`` forces every chip enable low.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
     - Contents
   * - snapshot store
     - 16 (bank b = macros 2b, 2b+1)
     - bank = instance, address = {subband, rx, port group}
     - low macro bits 127:0, high macro bits 255:128 of the ``chest_data`` word
   * - weights (beam buffer macro 0)
     - 1
     - weight address (16 t + f) rank + h
     - ``wt_data`` word
   * - beam-domain store z (beam buffer macros 1, 2)
     - 2
     - address ((8 h + bp) 8 + t) 2 + (f div 8), same address in both
     - zq of subband f in slot f mod 8; slots 0 to 3 in macro 1, 4 to 7 in macro 2
   * - scratch (beam buffer macro 3)
     - 1
     - words 0 to 63: beam energy of schedule number s in word s div 4, slot s mod 4;
       words 64 + 2 tau + dq: pair energy of (tau, 4 dq + slot)
     - four 32-bit values a word, slot k in bits 32k+31:32k, unused slots zero
   * - coefficient cube
     - 2 (macro dq holds bins 4 dq to 4 dq + 3)
     - address (8 h + bp) 16 + tau
     - cq of bin d in slot d mod 4 of macro d div 4, unused slots zero

Schedule
--------

A report runs these phases in order. The cycle counts are for N4 = 8, rank 2, L = 4
and four lanes.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - energy
     - ceil(256 / LANES) passes; lane k of pass m takes schedule number s = m LANES + k;
       each pass reads every snapshot word of instances 0 to N4 - 1 in the order
       instance, subband, rx, port group, one a cycle
     - 131,072
   * - beam pick
     - energies go to the search unit one a cycle in order of s, and to the scratch store;
       after the 16th energy of a group its top L are read and summed
     - overlapped
   * - projection and combining
     - 2L passes, bp = 0 to 2L - 1, lane 0 only; each pass reads port groups 2P and 2P + 1
       of every (instance, subband, rx), one read every two cycles; the combiner forms zq
       and writes it to the z store
     - 16,384
   * - delay and Doppler projection
     - for tau, dq, h, bp, and then sub-passes of LANES bins: each pass reads the 2 N4
       z words of (h, bp); lane k computes bin d = 4 dq + sub LANES + k if d < min(N4, 4 dq + 4);
       one cube word is written for each (h, bp), and one scratch word of pair energies for
       each (tau, dq)
     - 8,192
   * - Doppler and delay search
     - Doppler energies to the search unit, Qe read; then 16 delay energies, Mv read
     - about 100
   * - quantize and pack
     - per layer: n = 2 L Mv Q coefficients to the search unit, K = min(K0, n) read; codes;
       fields to the packer; about 13 cycles a coefficient searched and 55 a coefficient
       kept (one 9-cycle product for the energy, two products and two 17-step divides for
       the codes), counted from the quantizer's states
     - 5,121 to the last field at Mv = 4, Q = 2, K0 = 32 (quantizer unit bench, case 0,
       field ready held high); about 110 more for each step of K0 at rank 2

``chest_ready`` may rise again after the last snapshot read of the projection phase.
A second report whose ``last`` has been accepted starts when the first has sent its
final word.

Operand bus and read latency
----------------------------

The sequencer's address register is loaded at edge 0. In cycle 1 it drives the
macros, which sample at edge 1. In cycle 2 the store selects the bank and loads its
256-bit read register at edge 2. In cycle 3 the read register drives every lane, which
loads its operand register at edge 3. The z store has the same latency through its own
read register. Each read register is zero in a cycle with no read, and the operand bus
is the OR of the two. The sequencer sends each lane command so that it arrives in the
same cycle as its data (cycle 3).

Unit interfaces
---------------

``rst`` is the synchronized core reset, active high. Unless stated, an output is
registered and a pulse lasts one cycle.

``csi_sram_256x128``
~~~~~~~~~~~~~~~~~~~~

``clk, test_mode, ce, we, addr[7:0], wdata[127:0] -> rdata[127:0]``. The macro
instance is ``u_macro``. ``rdata`` is the macro output, valid in the cycle after a
read with ``ce`` high and unknown otherwise.

``csi_snapshot_store``
~~~~~~~~~~~~~~~~~~~~~~

``clk, rst, test_mode, wr_en, wr_bank[2:0], wr_addr[7:0], wr_data[255:0],
rd_en, rd_bank[2:0], rd_addr[7:0] -> rd_data[255:0], rd_valid``.
``rd_*`` come straight from the sequencer's address register and are decoded in the
store. ``rd_data`` is the read register, valid and nonzero only in cycle c + 2 for a
read presented in cycle c. A write and a read never come in the same cycle.

``csi_ingest``
~~~~~~~~~~~~~~

``clk, rst``, the ``chest_*`` and ``wt_*`` ports, ``chest_allow, wt_allow ->``
``snap_wr_en, snap_wr_bank, snap_wr_addr, snap_wr_data`` to the store,
``wt_wr_en, wt_wr_addr[7:0], wt_wr_data[127:0]`` to weight macro,
``last_taken`` (pulse in the cycle the ``last`` word is accepted),
``last_written`` (pulse when that word's write has been issued to the store) and
``wt_set_done`` (pulse when the ``wt_last`` word has been written).
``chest_ready`` and ``wt_ready`` are flip-flops, high only when the matching allow is
high and the skid buffer has room. The weight address counter restarts at 0 after
``wt_last`` and after reset.

``csi_beam_buffer``
~~~~~~~~~~~~~~~~~~~

``clk, rst, test_mode``;
``wt_wr_en, wt_wr_addr[7:0], wt_wr_data[127:0]`` (ingest, macro 0, takes priority);
``w_rd_en, w_rd_addr[7:0] -> w_rd_data[127:0]`` (macro 0, raw macro output next cycle);
``z_wr_en, z_wr_addr[7:0], z_wr_data[255:0]`` (macros 1 and 2);
``z_rd_en, z_rd_addr[7:0] -> z_rd_data[255:0]`` (read register, cycle c + 2, zero otherwise);
``sc_en, sc_we, sc_addr[7:0], sc_wdata[127:0] -> sc_rdata[127:0]`` (macro 3, raw next cycle);
``dbg_req, dbg_macro[1:0], dbg_addr[7:0] -> dbg_ack, dbg_data[127:0]``. A debug read
is made in a cycle when its macro has no other access, and ``dbg_ack`` pulses with
the data. ``dbg_req`` stays high until ``dbg_ack`` or until the requester drops it.

``csi_coef_cube``
~~~~~~~~~~~~~~~~~

``clk, rst, test_mode, cc_en[1:0], cc_we, cc_addr[7:0], cc_wdata[127:0] ->
cc_rdata[255:0]`` (macro 1 in bits 255:128, raw next cycle), and a debug port as the
beam buffer's with ``dbg_macro[0]``.

``csi_lane``
~~~~~~~~~~~~

Inputs in cycle t: ``op_valid, op_data[255:0], op_phase[47:0]`` (slot k in bits
6k+5:6k, bit 5 switches the slot off, bits 4:0 the phase index), ``op_y_first,
op_y_last, op_e_first, op_e_last, op_shift`` (0: shift 13, 1: shift 14). y accumulates
the eight products of every word from ``op_y_first`` to ``op_y_last``. On
``op_y_last``, ``y_valid`` is high in cycle t + 5 with ``y_data[31:0]`` = yq. The
energy accumulator adds e of every yq from the one whose group began with
``op_e_first`` to the one that ends with ``op_e_last``, and ``e_valid`` is high in cycle
t + 8 with ``e_data[31:0]``. The lane runs on a gated clock from ``csi_clock_gate``.

``csi_search``
~~~~~~~~~~~~~~

``clk, rst, clear, in_valid, in_energy[31:0], in_index[9:0], rd_pos[4:0] ->
rd_energy[31:0], rd_index[9:0], rd_valid, count[5:0]``. The list holds up to 32
entries in order of energy, highest first, ties with the lower index first. A
candidate presented with ``in_valid`` is in the list from the next cycle, and the
lowest entry falls out when 32 are held and the candidate ranks above it. ``clear``
empties the list. ``rd_*`` show entry ``rd_pos`` combinationally; ``rd_valid`` is
low past the last entry.

In the engine every input of the list comes straight from a sequencer flip-flop, and
every user registers ``rd_energy`` and ``rd_index`` before it uses them, so the read
multiplexer is the only logic between two registers. The sequencer's own accesses
therefore reach the list a cycle after it issues them, and each of its reads is used
two cycles after issue. The quantizer's accesses are registered from its early
outputs (see ``csi_quantizer``), so they reach the list in the same cycle as they
would from the quantizer's own registers.

``csi_combiner``
~~~~~~~~~~~~~~~~

Takes lane 0's ``y_valid, y_data`` with the tags (h count, bp, t, f, r) from the
sequencer, reads the weights from macro 0, and writes each z word (eight subbands)
to macros 1 and 2. Its two complex multiply-accumulators serve layers 0 and 1.

``csi_quantizer``
~~~~~~~~~~~~~~~~~

``clk, rst, start`` with the report's settings and choices (group, beams, bins,
delays, sequence number) held until ``done``; a cube read port ``q_cc_en,
q_cc_addr[7:0]`` with ``cc_rdata`` one cycle later; the search port ``q_clear,
q_in_valid, q_in_energy, q_in_index, q_rd_pos`` with the search outputs; and the field
port to the packer. The early outputs ``q_clear_next``, ``q_in_valid_next`` and
``q_rd_pos_next`` give the values that ``q_clear``, ``q_in_valid`` and ``q_rd_pos``
take in the next cycle, and ``q_in_energy`` and ``q_in_index`` already hold their
values in the cycle before ``q_in_valid``. A list entry read at ``q_rd_pos`` is
registered and used in the following cycle.

``csi_packer``
~~~~~~~~~~~~~~

Field port: ``fld_valid, fld_bits[63:0], fld_width[6:0]`` (1 to 64), ``fld_align``
(start the next field on a new word), ``fld_end`` (final field of the report) ->
``fld_ready``. It outputs ``rpt_valid, rpt_data, rpt_last`` from registers at the
east edge, with a two-word skid buffer for ``rpt_ready``, and ``rpt_done`` when the
word with ``rpt_last`` is taken.

``csi_regfile``
~~~~~~~~~~~~~~~

Receives one access at a time from the bridge (``req, write, addr[11:2],
wdata[31:0] -> done, rdata[31:0], err``) and gives the engine the live ``CFG``
fields, ``CTRL.RUN`` and the debug requests (``dbg_bb_req, dbg_cc_req, dbg_macro[1:0],
dbg_addr[7:0]``). It takes ``busy, weights_full, pending, rpt_done, last_taken`` and
the debug answers from the engine.
