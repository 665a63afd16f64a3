rebuild-18: the release 1.1 flow rebuilt on a new machine
=========================================================

rebuild-18 is ``make finish THREADS=12`` of commit d606b27, whose flow up to the final
database is commit b00466a's (release 1.1, clean-17), in the project checkout with an
empty build folder, on a machine of the project's kind that was new on 2026-12-27
(15 cores of an Intel Xeon at 2.00 GHz, 48 GiB). It started at 20:08 on 2026-12-27.
The hand CI of d606b27 (about 30 minutes) and a unit bench ran beside its first
stages; from global route on it ran alone. It was stopped in detailed routing, after
the router's first two iterations, as the session ended, so it has no routed database,
no ECO stage, no final database and no sign-off run.

Same files as clean-17
----------------------

Each file was compared by MD5 with the digests that runs/clean-17.rst gives::

    b89cb7312cd9f602ab081f45366be72e  synth/shimmy_csi.synth.v   (clean-17's)
    b4cb291a209d6ee3bdcfee1dc37faaeb  place/shimmy_csi.def       (clean-17's)
    d8bf471fa4d703257cc0c0872a70eafe  cts/shimmy_csi.def         (clean-17's)

The balance stage printed clean-17's rounds (50.9, 36.8, 28.7 and 31.4 ps, round 4
taken back, 29.4 ps final at SS on global-route parasitics); clean-17 recorded no
digest of its database.

Global route diverged
---------------------

The global-route stage's repair did not repeat clean-17's:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - clean-17
     - rebuild-18
   * - hold buffers
     - 3,706
     - 3,705
   * - setup at SS after repair
     - -82.8 ps
     - -81.1 ps
   * - hold after repair
     - +10.7 ps at SS, -9.1 ps at FF
     - +10.7 ps at SS, -9.1 ps at FF
   * - stage time
     - 3,890 s, of it 2,345 s of hold repair
     - 6,317 s, of it 3,811 s of hold repair

The files before it are byte-equal and the thread count is the same, so the machine
or the time the stage takes enters the repair's result; which of the two was not
found. The flow's claim that a fixed thread count repeats the layout holds on one
machine (runs/clean-11.rst, runs/clean-13.rst, clean-17 against place-16 and cts-16)
and, from this run, not across machines. A layout that differs gives timing models
that differ, so sign-off's rebuilt check of the committed models can fail on a
rebuild made on another machine; that was not run here.

The machine is also slower: the stages before global route took 45 minutes with the
CI beside them (clean-17: 27), global route 105 minutes alone (65) and the detailed route's first two
iterations 40 and 42 minutes, leaving 37,774 and then 7,187 violations.
