clean-11: a clean rebuild stopped on a placement that did not repeat
====================================================================

clean-11 is ``make signoff THREADS=12 RELEASE=1`` in a fresh clone of commit 5588a15
beside the locked limits, with an empty build folder, alone on the machine. It started
at 16:14 on 2026-12-25 and was stopped at 17:13, during global routing, because its
placement had already left clean-10's.

What was read
-------------

The synthesized netlist was byte-equal to clean-10's (same MD5), and the floorplan and
power-grid logs were equal line for line. In the placement log, every one of the 448
Nesterov iterations of the timing-driven global placement printed the same overflow
and HPWL to seven digits as clean-10, the 2,436 synthesis buffers removed and the 1,010
fenced port registers were the same, and the first line that differed was the
electrical repair that follows the fences::

    clean-10  [INFO RSZ-0038] Inserted 17158 buffers in 3391 nets.
    clean-11  [INFO RSZ-0038] Inserted 17166 buffers in 3395 nets.

The tree stage then clustered 260 against 261 sinks, and the placed DEF differed.

Why it matters
--------------

Sign-off's rebuilt check compares the committed abstract and timing models with the
ones the build writes, Liberty figures within 1% or 0.5 ps. The models of clean-9 and
clean-10, two rebuilds of one netlist, differed by up to 124 ps on one output arc of
the slow model (``values`` 555.5 against 679.6 ps) and by 10% in the capacitance of
``chest_ready`` (0.675 against 0.741 fF). A rebuild that does not repeat its layout
exactly cannot pass that check against models committed from an earlier build, so
clean-11 would have ended with a failed rebuilt check after five hours.

Cause and fix
-------------

The placement script took each fence's members with ``lsort -unique`` over the
database handles. A handle is a pointer string, so their order follows the memory
addresses of the session, and the members were set on the fence's rows in a
different order in each run. Commit 384d1bb sorts the members by instance name, and
the routing ECO's list of nets to route again likewise (it was sorted by handle too).
The other sorts in the flow's scripts (read with ``grep lsort``) sort names or
numbers, and no script keeps handles in a Tcl array.

Check
-----

The placement, tree, clock-balance and global-route stages of commit 384d1bb were run
twice side by side at 12 threads, from clean-11's power-grid database, in two build
folders. Each stage wrote byte-equal DEF and database files in both, and clean-12 (the
next clean rebuild, from an empty folder) wrote the same files again::

    place   shimmy_csi.def  74ffea3eade8dd3c365bb151ff080032  (both, and clean-12)
    cts     shimmy_csi.def  6f2f23653e03ba8c95076c59524abfff  (both, and clean-12)
    balance shimmy_csi.def  fbd48fcecbadc66d87407c0e1c5764f5  (both, and clean-12)
    groute  shimmy_csi.def  6feb3b34264662742b1ae1b9c74ad734  (both, and clean-12)

Detailed routing and the ECO stage were not run twice, since each takes up to 42 GB
of the machine's 47 GB.
