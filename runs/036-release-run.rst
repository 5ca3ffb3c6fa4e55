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

The route ran in one session (round 1) and converged without a DRT-1231
stop: 7,773 markers after the first iteration, 878 after the second, 716,
then 12, 4 and 0. The ECO stage took 6,338 s in all, with the flow's report
and GDS. Its final report (flow's estimate)::

   finish report_worst_slack     worst slack max 12.04   (tns max 0.00)
   hold: u_station_0/flit_out_data[13] -> u_station_1/u_loader/u_fifo/gen_entry[0].word[45]   7.94 (MET)
   hold: u_tile_7 -> u_merge/gen_tile_block[7].word[20]                                       8.13 (MET)

The ECO's route left no marker in its DRC report. The hand-off wrote 18
files and the MANIFEST (run 036, commit 25a6d0f).

Before and after the ECO (flow's estimates, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - finishing
     - ECO repair estimate
     - ECO final report
   * - setup (worst)
     - -23.3
     - +12.3
     - +12.0
   * - hold (worst)
     - -54.8
     - +10.0
     - +7.9

Sign-off and own checks
-----------------------

The hand-off ran, then ``make -k -j2 signoff-levels own-checks``. The
session's time ran out 28 minutes into them, and the run was stopped.

The tile's sign-off ended: **SIGNOFF PASS dmsr_tile** (every check passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record), recorded
in runs/signoff.csv. Setup +52.5 ps at SS, hold +6.7 ps at FF, clock skew
36.6 ps, port skew 18.4 ps, clock slew 20.6 ps, IR drop 0.30%, 0 DRC
markers, routed utilisation 53.01%, 34,934 cells.

The top's sign-off was stopped before its verdict. The timing reports of
the func mode that it had written read (ps; estimates, from the tile's
views)::

   func SS   setup +8.9   hold +11.7
   func FF   setup +161.6 hold -3.7  u_tile_2 -> tile_error[10]
                          hold -2.7  u_tile_2 -> tile_error[8]
                          hold -2.5  s_raw_tuser[0] -> u_lane_forward/gen_lane[0].user

so the top would fail on hold at FF. The ECO's own estimate had +7.9 ps
there: it reads one SPEF for both corners, which leaves fast-corner hold a
few picoseconds off, and the tile error copies behind tile 2 do not get
the extra 20 ps of hold margin that the merge registers behind the tiles
get.

Own checks that ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_vt
     - pass, SLVT 23.0% of 34,934 tile cells and 16.1% of 34,982 top cells
   * - check_clamps
     - pass, 1,048 of 1,048
   * - check_floorplan
     - aspect fails, 1.568:1 (listed in signoff/pending); utilisation passes
   * - check_channels
     - pass, widest 12.000 um
   * - clock_report
     - pass at both corners; top clk 712.5 ps mean, 140.3 ps skew at SS,
       468.2 ps and 108.9 ps at FF
   * - flat_timing slow
     - pass, setup +8.5 ps, hold +11.7 ps
   * - flat_timing fast
     - fail, hold -11.1 ps (TNS -28.4 ps) at tile_error[10], [8], [9] and
       [11], the copies of tile 2's error outputs; setup +161.6 ps
   * - abstract_check slow
     - fail, 1 endpoint of 353 over the 10 ps margin, at
       u_lane_forward/ready[7] (views minus flat -21.3 to +5.2 ps)

Not reached: the top's sign-off verdict, abstract_check fast,
pwr_ok_timing, scan shift, the IR drop at 1.25 times the workload, and the
four-state run on the final netlist.

Next
----

The hold misses at FF call for a new ECO of the top. Every tile stage and
the top's stages through finishing are up to date by content in the run's
build folder. The tile error copies need the same extra hold margin as the
merge registers behind the tiles, and the ECO's estimate should read the
SPEF once for each corner. With those changes the top's ``eco_edit`` and
``eco`` stages run again (about 1 h 50 min here), then the hand-off, the
sign-off of both levels and the own checks.
