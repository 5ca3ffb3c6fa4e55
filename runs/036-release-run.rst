Run 036: release run of the lanes' lead and lag bounds (commit 79353fb)
=======================================================================

``make signoff RUN=036 SIGNOFF_RECORD=1`` from a fresh clone of commit
79353fb, at the Makefile's pinned thread counts (tile stages 8, top stages
12, sign-off 8). The build folder was run 035's (same machine). Every tile
stage was up to date by content, so the tile is run 033's (final database
``ef8bc87fd575bb7c...``), and the top ran again from synthesis. Figures
that rest on the tile's views or on the SRAMs' typical-only Liberty are
estimates.

Changes against run 035
-----------------------

One RTL change at the top, in ``dmsr_lane_forward``. A COMMIT never armed
while lanes 1 to 7 led lane 0 by a frame, and a lane more than a frame
behind lane 0 took a later frame's commit mark, because two flags per lane
tracked a difference of one frame only. The round logic now counts each
lane's lead (0 or 1 frame) and lag (0 to 2 frames) and holds both within
those bounds through ``s_raw_tready``; the commit marks, on every lane, the
first frame that no lane had begun when it armed; and a round without lane
0 waits 9 cycles instead of 10, so that a beat that a leading lane first
shows in its own cycle is still taken within 62 cycles. The bench runs
``commit_lead`` and ``commit_lag`` fail on the RTL of 401acbf and pass on
79353fb, as do ``cut_tuser`` and every other top run (sign-off's top bench,
coverage and mutants pass on commit 802cda9). Commits after 79353fb change
the bench, documents, records and ``make test`` only, and no flow stage
reads those files.

Tile
----

Every stage up to date by content (same RTL, flow and views as runs 033 to
035).

Top
---

Stage times (12 threads): synthesis 277 s, floorplan 123 s, global
placement 501 s, placement 594 s, clock tree 1,660 s. The clock stage's
hold repair stopped short of its margin on a shift path into a loader's
pointer, as in run 035 (-27.4 ps there)::

   final |       0 |       5 |            0 |    +0.5% | -60.288 | -464.853 | u_station_4/u_loader/u_fifo/write_gray[0]$_SDFFE_PP0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing left no overflow (11.99% of the resources used, M7 1.30%).
Its report reads setup -34.6 ps (TNS -432.7 ps) on the recovery check of
``merge_reset_n`` from the core reset synchroniser at the west edge, the
path family of the open item on the reset's reach (README).

Route 6,658 s, to 0 violations after its last iteration (10,392 after the
first, 1,111 after the second). Finishing 504 s. Its report, before the
ECO::

   finish report_worst_slack     worst slack max -23.27   (tns max -40.14)
   hold: s_raw_tuser[2] -> u_lane_forward/gen_lane[2].user[0]              -47.44 (VIOLATED)
   hold: u_station_4/u_parser/opcode[3] -> u_loader/u_fifo/write_gray[0]  -54.77 (VIOLATED)

runs/top_routed_036.png is the routed top at this point, before the ECO
(scripts/layout_png.tcl at 1.2 um a pixel on the flow's 6_final.odb).

The ECO is two stages from commit 25a6d0f on: the repair with its
incremental global route (``eco_edit``) and the detailed route from the
first round that DRT-1231 has not stopped (``eco``). Run 036's make was
restarted in its checkout, pulled to 25a6d0f, once the top's finishing had
ended; every stage up to it was then up to date by content. The repair took
176 s, and its estimate on the routed top meets setup and hold::

   eco before repair
   worst slack max -23.3
   worst slack min -54.8
   worst slack max 12.3
   worst slack min 10.0
   eco: 953 new or resized cells
   eco: 6083 nets to route again (changed)

As in run 035, the routed top's SPEF has no parasitics for the three clones
of the clock gate under their names (STA-1650), so the estimate times those
three clock nets without them. Sign-off extracts its own parasitics.
