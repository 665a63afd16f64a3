route-16: why route-15c's detailed route stalled, and the placement that keeps the pins
=======================================================================================

route-15c (runs/tree-15.rst) was the first detailed route of the rebuilt clock tree.
Its later iterations, read from its log after the record was written::

    Number of violations = 1426.      (iteration 8)
    Number of violations = 1179.      (iteration 9)

It was stopped during iteration 10, when the session that ran it ended, so it wrote
no routed database and no marker file (the stage asks for markers every tenth
iteration).

Diagnosis
---------

Iterations 0 to 2 left about as many violations as clean-13's (40,469, 8,461 and
7,280 against 41,052, 7,615 and 6,010); from iteration 3 on, clean-13's fell to 161 and
route-15c's stayed near 1,400. A few dense places that the router cannot clear would
give that. The instances of groute-15c's and of clean-13's global-route databases
were counted in 5 x 5 um bins (instance pins on signal nets, and cell area over bin
area; a scratch dump read with ``read_db`` alone, not committed):

.. list-table::
   :header-rows: 1

   * - Bins, x = 230 to 235 um
     - groute-15c, pins / area
     - clean-13, pins / area
   * - y = 85
     - 610 / 78%
     - none
   * - y = 90
     - 803 / 96%
     - none
   * - y = 95
     - 800 / 94%
     - none
   * - y = 100
     - 851 / 100%
     - none
   * - y = 105
     - 757 / 80%
     - none

No bin of clean-13's held over 626 pins. The dense bins lie west of the east port
fences, below the memory ``u_beam_buffer.u_z_low``, and hold the logic of the port
registers (``u_packer``, fanout and slew buffers). place-15b's placement log gave the
cause: the port registers were fenced in 32 bands where clean-13's had 24, and the
east edge's fences covered y = 82.2 to 114.2 um (four bands) where clean-13's
covered y = 98.2 to 114.2 um (two). The bands follow the pins, and the pins had moved:
548 of the 577 signal pins of groute-15c's database differ from clean-13's and from the
committed abstract. The placement stage places the pins against the first spread of
the cells, and the store-channel density limit, then set in the floorplan, changed
that spread (free area 46,828 against 54,398 um2). The same check now fails on
groute-15c's database::

    FAIL: 548 pins differ from the released abstract .../views/shimmy_csi.lef, first {chest_data[0]} ...

and passes on clean-13's::

    pins: all 577 signal pins stand where the released abstract has them

The moved pins alone break the release's terms (the pins stay where release 1.0 has
them). The stalled route is explained by the dense bins only by reasoning: no marker
file was written, and a detailed route to iteration 4 with markers every iteration,
started on groute-15c's database, was stopped after its pin-access step, once the
pin placement was found, so no marker was read.

Fix (commit e806160 and the next)
---------------------------------

- The channel limit is set in the placement stage after the pins are placed, so the
  first spread and the pins are those of release 1.0.
- The placement stage stops unless every signal pin stands where the committed
  abstract has it (``check_released_pins`` in ``flow/scripts/common.tcl``).
- ``make views`` stops unless the rebuilt abstract's size and every ``PIN`` section
  equal the committed abstract's (``flow/checks/abstract_pins.py``), before
  ``RECORD=1`` may renew it.
- Both checks were seen to fail on a pin moved by one track in ``make check-faults``
  (``moved_pin`` and ``abstract_pins``), and the placement check to pass on an
  abstract written from the same database.
