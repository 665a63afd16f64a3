Shimmy-CSI design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the fix
now in the specification (or the reason for none) and the test or run that covers it.
A run named ``test=NAME`` is a run of the top-level testbench. Rows whose cover is
marked open are listed in signoff/pending or tb/pending until it exists.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 35 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Mv = 2, Q = 2, energy in one Doppler bin: the four strongest (delay, Doppler)
       pairs are four delays in one bin, so no index field can code them
     - high
     - Two steps through the sorted list: Q bins by energy over all delays, then Mv
       delays over those bins
     - ``test=extremes +part=1`` on the case basis_mv4q1 (and basis_mv1q2 with
       ``+part=2``, run by hand), whose generator asserts that the two rules differ;
       model unit test of the rule
   * - Rank 2, L = 4, eight instances: the lanes' second operand is a 10-bit twiddle,
       so nothing can multiply by a 16-bit weight
     - high
     - ``csi_combiner`` with two complex 16 x 16 multiply-accumulators
     - ``test=workload`` (rank 1 and rank 2 reports compared bit for bit); mutants
   * - Weights for report N+1 accepted during report N overwrite N's before combining
     - high
     - ``wt_last`` ends a set; ``wt_ready`` is low from a complete set until combining
       has read it; combining waits for a set
     - ``test=workload`` (each next set offered as soon as the engine takes it, during
       the report before)
   * - A debug read and an ingest write of the weight macro in one cycle lose one access
     - medium
     - Ingest first, the debug read waits behind AHB wait states
     - ``test=ahb`` (debug read during weight ingest)
   * - N4 = 3: 120 degrees is not a multiple of 11.25 degrees, so the Doppler basis is
       off the twiddle table
     - medium
     - N4 limited to 1, 2, 4 or 8; the register file refuses other values
     - ``test=ahb`` (N4 = 0, 3, 16 end with ERROR); reports at N4 = 1, 2, 4 and 8
   * - Reset during quantize: gated lanes and the list keep stale values because their
       gates are off
     - high
     - Every clock-gate enable ORed with the synchronized reset
     - four-state simulation (tb/csi_xcheck_tb.v); ``test=reset_core``
   * - Reset edge just before a clock edge: the ready flop and the source disagree on
       a transfer; a bridge read acknowledged before a core reset returns zeros
     - medium
     - Resets synchronized on assertion too, ready and valid cleared by the
       synchronized reset; bridge payload never reset; an acknowledged access ends
       OKAY with its data; each side waits for the other to be idle after its reset
     - ``test=reset_core``, ``test=reset_sweep``
   * - A byte store would write all 32 bits with undriven lanes
     - medium
     - Sub-word writes end with ERROR and change nothing
     - ``test=ahb``
   * - At three lanes the core is 223.5 x 335.2 um, under the 336 um that four-high
       macro columns need
     - high
     - Arrangement B, eight three-high columns along the north edge
     - floorplan script chooses by core height; ``make check-floorplan``
   * - Four AND-array lanes alone are about 54,800 cells
     - medium
     - Booth recoding allowed; LANES set from the first synthesis count
     - first-synthesis cell count per unit in runs/
   * - The stage budget was taken as 840 ps; (1000 - 90) / 1.05 - 50 = 817 ps, less
       clock derate about 800 ps
     - medium
     - 800 ps, at most nine full-adder levels a stage
     - placed timing at SS with scan, gates, OCV and uncertainty (runs/)
   * - The ``hclk`` domain has 50 to 120 flops, so eight chains cannot be within 10%
     - medium
     - Seven ``clk`` chains within 10%, the ``hclk`` chain as long as its domain
     - ``make check-floorplan`` (chains); scan shift simulation (open)
   * - 14 um channels get no tap cells
     - medium
     - Channels 16 um wide
     - ``signoff run --early`` tap rule on the placed database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 35 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Report A (N4 = 8, rank 2) is still in its tail when software writes report B's
       settings; live registers would change A midway
     - high
     - Every setting is copied when ``last`` is accepted and kept with the report
       through ``rpt_last``; later writes affect only later reports
     - ``test=workload`` (a report's ``last`` accepted while the one before runs)
   * - After a core reset in mid-stream, the rest of a weight set (no tags) is stored
       from address 0, and the rest of a snapshot stream starts a report
     - high
     - After a core reset ``chest_ready`` and ``wt_ready`` stay low until software sets
       ``CTRL.RUN``; the sources must restart at the beginning of a set
     - ``test=reset_core``
   * - A NONSEQ write in the first cycle after ``hresetn`` rises is answered OKAY while
       the slave is still in its synchronized reset, and is lost
     - medium
     - The address phase is recorded by a flop outside the synchronized reset; wait
       states until that reset ends, then ERROR
     - ``test=reset_sweep`` (its fabric-reset steps)
   * - An asynchronously asserted reset reaches ready outputs and clock-gate enables
       between clock edges
     - medium
     - Assertion synchronized as well as release; its latency is in the minimum
       reset length
     - ``test=reset_core``, ``test=reset_sweep``, four-state simulation
   * - After an ``hclk`` reset, a new read receives the data of an abandoned debug read
     - medium
     - The core side drops a waiting debug read when the synchronized request falls;
       a debug read ends with ERROR if the engine is or becomes busy
     - ``test=reset_sweep`` (its fabric-reset steps), ``test=ahb``
