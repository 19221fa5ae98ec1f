Run p13: main's base rebuilt from the start at 12 threads
==========================================================

Run p13 is one call of ``make -f flow/Makefile gds`` on a clean clone of
9e0b31e, with ``build`` linked to a cache folder of its own, started at
13:30 UTC. Its RTL, constraints and flow scripts are those of run p12
(a89afd7) but for ``limit_slvt``'s pin lookup in ``flow/load.tcl``, and
the pinned thread count is 12 instead of 8. The machine that held p12's
databases had been replaced, so nothing was taken from an earlier run.

Stage times
-----------

From the databases' times: synthesis 13:30 to 13:33, floorplan, power grid,
scan swap, global placement and scan stitch by 13:36, placement 13:38, the
placement repair 13:48, the tree 13:51, the scan re-stitch 13:52, the repair
after the tree 13:56, global route 13:58, the late repair 14:15, and the
detailed route from 14:19. p12's stages took hours, because they shared
the machine with the release's sign-off runs and were run in several calls.

Figures up to the late repair
-----------------------------

Every stage summary up to and including the late repair equals run p12's
to the tenth of a picosecond (``runs/p12_base.rst``): setup at SS -768.9 ps
placed before repair, -254.6 ps after the placement repair, -320.2 ps after
the repair after the tree, -364.3 ps at global route and -361.8 ps after
the late repair, with 695 hold buffers in the late repair and hold at
+10.0 ps. So at this design's size, 12 threads give the same placement,
tree and global route as 8, and p12's records at those stages hold for
p13.

``limit_slvt``
--------------

On p13's ``repair.odb`` (probe sv1: ``flow/load.tcl`` sourced in an
OpenROAD session of its own, with placement parasitics, ``SLVT_LIMIT`` set
to 1%), the procedure found all 2,514 SLVT cells' output pins and turned
946 of them back to LVT, leaving 1,568 of 156,829 cells, the 1% it was
asked for. Before the fix it stopped on the first bracketed name (trial h1).
The flow calls it at the limit of 35%, which no stage reaches, so it
changed nothing in p13.
