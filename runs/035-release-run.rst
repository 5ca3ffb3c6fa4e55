Run 035: release run of the lanes' frame flags (commit 401acbf)
===============================================================

``make signoff RUN=035 SIGNOFF_RECORD=1`` from a fresh clone of commit
401acbf, at the Makefile's pinned thread counts (tile stages 8, top stages
12, sign-off 8). The build folder was run 034's (same machine). Every tile
stage was up to date by content, so the tile is run 034's tile, which is
run 033's (final database ``ef8bc87fd575bb7c...``), and the top ran again
from synthesis. Figures that rest on the tile's views or on the SRAMs'
typical-only Liberty are estimates.

Changes against run 034
-----------------------

One RTL change at the top, in ``dmsr_lane_forward``: a lane that begins a
frame before lane 0 takes the armed commit as its mark, no commit arms
while a lane leads lane 0 by a frame, and a leading lane does not take a
second ``tuser`` beat before lane 0 has begun the frame. Before it, lanes 1
to 7 that had run one beat ahead of lane 0 after a round without lane 0
began the next frame without the mark, and their tiles computed that frame
with the previous registers. The bench run ``lane_ahead`` (commit f7dee9f)
fails on the RTL before the change and passes on it. Commit f7dee9f
changes the bench, a test case and the specification only, and no flow
stage reads those files. The bench that sign-off runs is that of the
checkout in which the run ends.

Run 034 was stopped in its top's ECO when this change was made; its top is
not part of any result.

Tile
----

Every stage up to date by content (same RTL, flow and views as run 034).

Top
---

Stage times (12 threads): synthesis 239 s, floorplan 97 s, global
placement 526 s, placement 671 s, clock tree 1,352 s. The clock stage's
hold repair did not reach its margin this time (run 033's converged with
5,060 buffers; run 032's stopped at -137.9 ps)::

   [INFO RSZ-0046] Found 4948 endpoints with hold violations.
       final |       0 |     125 |            0 |    +0.5% | -27.379 | -45.051 | u_ring_station/u_fifo/gen_entry[3].word[3]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst remaining miss is a shift path into the ring station's FIFO.
The misses are left to the later repairs (the ECO's hold repair ended at
+10.0 ps in runs 033 and 034).

Route 5,437 s (0 violations after its last iteration), finishing 457 s.
The finishing report, before the ECO::

   finish report_worst_slack     worst slack max -6.79
   hold: s_raw_tdata[106] -> u_lane_forward/gen_lane[6].data[0][10]    -10.25 (VIOLATED)
   hold: u_ring_station/u_fifo/write_gray[1] -> gen_entry[3].word[3]   -26.78 (VIOLATED)

The ECO's estimate on the routed top meets setup and hold, for the first
time since run 027 (runs 033 and 034: setup -30.1 ps at ``tile_pwr_req``)::

   eco before repair
   worst slack max -7.8
   worst slack min -26.8
   [INFO RSZ-0032] Inserted 144 hold buffers.
   worst slack max 12.2
   worst slack min 10.0
   eco: 800 new or resized cells
   eco: 5368 nets to route again (changed)

The ECO read the routed top's SPEF with 30 STA-1650 warnings: the nets of
the three clones of the clock gate (``clone_1_u_clock_gate/u_icg`` to
``clone_3``) are not found under that name, so those three clock nets are
timed without their parasitics in the ECO's estimate. Sign-off extracts its
own parasitics and is not affected.

The ECO's route runs in sessions (``flow/lib/eco_route.sh``). The first
session routed for 81 minutes (6,488 and 767 markers after its first two
iterations) and then stopped with DRT-1231 on a pin that run 034's did not
stop on::

   [ERROR DRT-1231] Pin u_station_4/u_loader/u_fifo/gen_entry\[2\].word\[43\]$_DFF_P_/D does not have access point

The second session started at once and repeated the first one's marker
counts through 90% of its first iteration (4,578 markers) when the run was
stopped.

State at the stop
-----------------

The session ended 5 h 50 min after its start, with the top's ECO in its
second route session, so the run was stopped there. A later session
started the run again in a clean clone of 8976bf3 with build/ on the same
cache folder: every stage up to the top's finishing was up to date by
content, and the ECO ran from its start (same estimate as above). It was
stopped in the ECO's first route session when commit 79353fb changed the
top's RTL again (the lanes' lead and lag, and the commit marked per lane).
The hand-off, sign-off of either level and the own checks were not reached,
so this run has no sign-off figure, and its top is not part of any result.
Run 036 takes over its build folder.

CI
--

``.ci/run`` from a clean clone of 316cd5d with an empty HOME passed in
1,337 s beside the top's route. Sign-off's top bench, coverage and
mutants (``signoff run signoff/dmsr_top.toml --only
lock,design,bench,coverage,mutants``) pass on f7dee9f: bench 16 of 16,
mutants 2 of 2, with top survivors 19, 90, 97 and 109 (tb/README.rst).
