Run 034: release run from a clean checkout (commit 4da902e)
===========================================================

``make signoff RUN=034 SIGNOFF_RECORD=1`` from a fresh clone of commit
4da902e in an empty build folder, at the Makefile's pinned thread counts
(tile stages 8, top stages 12, sign-off 8). The build folder of run 033
was not there on this machine, so run 033 could not be finished and this
run starts again from synthesis. No file that a flow stage reads differs
between 43fbc4e (run 033) and 4da902e. The machine has 15 cores at
2.0 GHz; its stages took 1.1 to 1.8 times as long as run 033's. CI's
``.ci/run`` ran beside the tile's first stages (below). Figures that rest
on the tile's views or on the SRAMs' typical-only Liberty are estimates.

Changes against run 033
-----------------------

None in the design, the flow or the checks; commits c08fc76 and 4da902e
change the README and the run records only.

Tile
----

Stage times (8 threads): synthesis 211 s, floorplan 142 s, global
placement 341 s, placement 261 s, clock tree 194 s, route 2,844 s,
finishing 245 s, ECO 1,487 s, views 234 s. The clock stage inserted 2,106
hold buffers and the ECO edited one cell, as in run 033, and the tile's
final database has the same SHA-256 sum as run 033's
(``ef8bc87fd575bb7c...``): the tile is run 033's tile.
runs/tile_routed.png shows it (``make pictures``).

Top
---

Stage times (12 threads): synthesis 277 s, floorplan 105 s, global
placement 416 s, placement 594 s, clock tree 1,362 s, route 5,129 s, finishing 431 s.
The clock stage inserted 5,060 hold buffers, as in run 033.

The output ports ``tile_pwr_req`` and ``irq`` were read on the run's
global-route database (``5_1_grt.odb``; report_checks with the SS
Liberty, the tile's slow view, flow/dmsr_top/flow.sdc with the clock
propagated, and estimate_parasitics -global_routing, before the route
stage's repair). Both paths start at the core reset synchroniser
``u_reset_sync/stage_2``, which stands at the west edge beside ``rst_n``
(x = 9.4 um), and end at the ports in the middle of the north edge
(x = 368.6 um, y = 251.8 um on a 737.4 x 251.9 um die)::

   u_reset_sync/stage_2 CLK           891.2 ps (the output budgets count from 852.8 ps)
   stage_2 QN, u_reset_sync/_5_       959.4
   reset buffers place7375, wire20755, place7372 (x 10 -> 184 um)   1189.2
   u_power_ctrl/_322_ (AO21, tile_pwr_req = request & reset_n | scan_mode)   1240.3
   three buffers to the port (x 191 -> 367 um)   1374.6
   required (852.8 + 1000 - 30 - 500)   1322.8     slack -51.8 ps
   irq, through u_top_regs (reset_n gates the flag)                 slack -74.5 ps

Of the 483 ps from the synchroniser's clock to the port, 68 ps are the
flop and its NAND, and 415 ps the reset's buffers, the gate and the
buffers across half the die: the reset that gates both outputs comes
from the far edge, and the synchroniser is clocked 38 ps after the
budgets' reference. This is the cause of the
``tile_pwr_req`` misses of runs 032 and 033 (ECO estimates -28.5 and
-30.1 ps). The design was not changed in this run.

State at the end of the session
-------------------------------

The session ended during the top's ECO, 5 h 20 min after the run's start,
so the run was stopped there. The ECO's estimate was that of run 033
(setup -30.1 ps at ``tile_pwr_req``, hold +10.0 ps, 886 new or resized
cells, 5,863 nets to route again). Its first route session routed for
67 minutes (7,792 and 748 markers after the first two iterations) and then
stopped with DRT-1231 on ``u_merge/gen_tile_block[0].word[87]/SI``, the pin
of run 033's first stop; the second session was routing when the run was
stopped. On this machine a route session that DRT-1231 stops costs about
an hour, so the top's ECO takes about three hours here.

Not reached: the top's ECO route to the end, the hand-off, sign-off of
either level, and the own checks. The tile's files equal run 033's, whose
tile sign-off by hand passed every check but ``record``.

The run was resumed in the next session from the same build folder (top
ECO from its start) and stopped again after 50 minutes, when the lanes'
frame flags (commit 401acbf) changed the top's RTL. Run 035 reuses its tile
and lays out the top again; run 034's top is not part of any result.

CI
--

``.ci/run`` from a clean clone of 4da902e with an empty HOME passed in
1,263 s beside the tile's synthesis to clock stage.
