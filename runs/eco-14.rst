eco-14: the routing ECO's detailed route in a session of its own
================================================================

Why
---

In clean-13 the routing ECO's detailed route peaked at 47,497 MB on a machine with
48,328 MB, against 40,849 MB for the route stage's full detailed route. Its log shows
where the difference comes from: the router's first pass began at 8,189 MB in the ECO
session, which had read two corners' cell libraries, the slow and fast parasitics of
the whole block, the constraints and the timing graph for its hold repair, and at
1,539 MB in the route stage, which reads the database and the libraries only. The
router itself then needs the same again in both.

Change
------

``flow/scripts/eco_route.tcl`` now stops after the incremental global route and saves
the database with its route guides (``build/flow/eco/guides.odb``). A new script,
``flow/scripts/eco_detail.tcl``, reads that database in a second session, with no
libraries, parasitics or constraints, runs the same ``detailed_route`` command with
the same routing layers, refills the rows, connects the supplies, counts open nets and
writes the stage. The DRT-1231 take-up (rip up the net, save ``resume.odb``, exit
with status 3) moved with the route into the second session; make then starts a new
pair of sessions, at most four, as before. The route stage already reads its guides
from the global route's database in the same way.

Run
---

On 2026-12-26 the ECO stage was run again with the change on a copy of clean-13's build
folder (``make eco THREADS=12`` in a checkout of commit b197b34 with the change and
with ``flow/config.mk`` as at a007272, so that only the ECO stage was out of date),
from 06:58 to 07:44, 2,746 s in all. Its first seven minutes ran beside a CI run; the
detailed route ran alone on the machine. The tool's lines::

    eco: 6 hold buffers inserted, slow setup 5.5 ps, fast hold 5.9 ps by the estimate
    eco: 0 drivers sized up, 6 hold buffers, 771 nets to route again, 759 of them beside the changed cells (224 s)
    eco: global route done, database with guides written for detailed routing (225 s)
    eco: detailed route done with 0 violations (2243 s)
    eco: routing ECO done (2272 s)

and the router's::

    [INFO DRT-0267] cpu time = 00:43:41, elapsed time = 00:03:40, memory = 1954.78 (MB), peak = 2042.95 (MB)
    [INFO DRT-0267] cpu time = 05:40:41, elapsed time = 00:32:55, memory = 37424.92 (MB), peak = 41383.68 (MB)

against clean-13's::

    [INFO DRT-0267] cpu time = 00:55:03, elapsed time = 00:04:38, memory = 8189.21 (MB), peak = 8274.20 (MB)
    [INFO DRT-0267] cpu time = 05:44:24, elapsed time = 00:33:40, memory = 43370.18 (MB), peak = 47497.05 (MB)

The router ran the same iterations (1,273, 134, 104, 3, 1 and 0 violations), and the
stage wrote the same files as clean-13: the ECO stage's DEF has MD5
``a17983621f2d0b1d0948ff85621592ef`` and its database ``1d4b7e1273b6c2d9a72b39fd374537ac``,
both equal to clean-13's. The finish stage was therefore up to date, and ``make
views`` wrote the abstract and both timing models again (below).

Result
------

The peak of the routing ECO fell from 47,497 MB to 41,384 MB, about the route stage's
40,849 MB, with the same layout. The take-up path after DRT-1231 did not occur in
this run.

``make views`` (299 s) then wrote ``shimmy_csi.lef``, ``shimmy_csi_slow.lib`` and
``shimmy_csi_fast.lib`` byte-equal to the committed ones (``cmp``), and the final DEF
in the copied build folder is clean-13's (MD5 ``a17983621f2d0b1d0948ff85621592ef``).

Take-up path
------------

The take-up after DRT-1231 was then run by hand on the same copy, without a DRT-1231:
a session read eco-14's final database, removed the fillers, destroyed the wires of
one net (``eco_hold_net_133477``, a hold buffer's output) and saved it as
``resume.odb``, as the detail session does before it exits with status 3. Then
``eco_route.tcl`` and ``eco_detail.tcl`` ran as make's second pair of sessions would::

    eco: taking up the route from build/flow/eco/resume.odb
    eco: global route done, database with guides written for detailed routing (24 s)
    eco: detailed route done with 0 violations (3779 s)
    eco: routing ECO done (3823 s)

The router ran through 45, 45, 45, 8, 8 and 0 violations at a peak of 40,914 MB,
refilled the rows and wrote the stage, and ``guides.odb`` was removed. One net took 63
minutes, since each detailed route on a routed database reworks the whole block.
The trigger itself, a pin without access point, was not produced, and the make loop
around the pair was not run in this test.
