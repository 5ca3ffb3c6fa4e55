Runs
====

Each row is one implementation run. Times are in ps at the slow corner
(SS, 0.63 V, 100 C) unless a row says otherwise; hold is at the fast
corner. A run that decided something has a record beside this table.

Runs 015 to 018 were made on an earlier history of this repository, and the
commits that their rows and records name belong to it. Their changes are in
commits 0252bc8 (RTL and bench), 295e2c9 (flow), 9cfeba0 (own checks) and
65e1a19 (records). Run 019 rebuilt run 017's tile from commit 65e1a19 with
the same results.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - 001
     - tile
     - 68116cf
     - synthesis at LANES 20 to 32
     -
     -
     -
     -
     -
     - 8,370 at LANES 24
   * - 002
     - tile
     - c79a205
     - detailed placement
     - +26.3 (worst slack)
     - 0
     - -14.0 (ideal clocks)
     - 
     - 
     - 4,444 cells
   * - 003
     - tile
     - before c79a205
     - GDS (exploratory)
     - -4.5
     - -20.6
     - -24.5 (2 scan inputs)
     - 0
     - 1
     - 4,767 cells
   * - 004
     - top
     - 9e71f98
     - detailed placement
     - -195.6
     - -33,151
     - 
     - 
     - 
     - 4,749 own cells
   * - 005
     - tile
     - ca97e1a
     - global route (detailed route stopped)
     - no violation after repair
     - 0
     - repaired (297 buffers at global route)
     - 0
     -
     - 8,746 at placement
   * - 006
     - top
     - ca97e1a
     - detailed placement
     - -47.5
     - -80.3
     -
     -
     -
     - 30,402 own cells
   * - 007
     - tile
     - 6d7fb63
     - GDS and whole sign-off run
     - -5.3
     - -5.3
     - +2.9
     - 0
     - 1 router marker
     - 4,758 cells (54.3%)
   * - 008
     - tile
     - 8e91fa0
     - GDS and whole sign-off run
     - +23.6
     - 0
     - +4.0
     - 0
     - 0
     - 4,785 cells (54.4%)
   * - 009
     - top
     - 8e91fa0
     - global route (stopped, overflow)
     - 0 (placed)
     -  0 (placed)
     - -9.7 (after the tree)
     - 51,047
     -
     - 44,612 own cells
   * - 010
     - top
     - 8e91fa0 and a clock-tree step
     - global route (stopped)
     - 0 (placed)
     - 0 (placed)
     - +4.8 (after the tree)
     -
     -
     - 
   * - 011
     - top
     - 8e91fa0 without hold repair at the tree
     - global route (stopped, overflow)
     - 0 (placed)
     - 0 (placed)
     - not repaired
     - 60,087 (fifth extra iteration)
     -
     - 35,864 own cells
   * - 012
     - top
     - 8e91fa0 database read again; then ffd4b53 and c53c0c6 on run 007's views
     - global route in a scratch session; clock tree trials
     - 0 (placed)
     - 0 (placed)
     - -89.0 (after the tree)
     - 543,722 before, 5,752 after the scan order fix
     -
     - 474,665 um of wire after
   * - 013
     - tile
     - eaa830a
     - GDS, whole sign-off, SIGNOFF PASS (recorded)
     - +64.2
     - 0
     - +0.4
     - 0
     - 0
     - 4,783 cells, 53.02% of the core
   * - 014
     - top
     - c53c0c6 with 1c7572b's routing setting
     - GDS, whole sign-off (fails: electrical, slack, clocks, IR, gate simulation)
     - -186.2
     - -307 (sign-off, SS)
     - -145.0 (FF)
     - 0
     - see runs/014
     - 31,146 own cells
   * - 015
     - tile
     - c517cbc (the same tile flow as ea5029d)
     - routed, to the flow's final report; sign-off run lost with the machine
     - +7.91 (flow report)
     -
     -
     -
     -
     - 37,846 cells
   * - 016
     - top
     - not recorded
     - global placement (stopped, no results)
     -
     -
     -
     -
     -
     -
   * - 017
     - tile
     - ea5029d, ECO and views d4f90d0, sign-off edd4e4b
     - GDS after the ECO stage, SIGNOFF PASS
     - +8.8
     - 0
     - +15.4 (FF)
     - 0
     - pass (38 of 187 windows)
     - 38,043 cells, 5,025.3
   * - 018
     - top
     - 00c85eb (flow inputs of 57fcce5 and f2ca53c)
     - GDS; whole sign-off before the ECO (23 passed; fails: slack,
       electrical, clocks, IR); the ECO's route stopped at 727 markers
     - -110.5 (sign-off before ECO); -49.7 (ECO, flow's SPEF)
     - -636.5 (sign-off, SS)
     - -92.0 (FF, before ECO); 0 (ECO, flow's SPEF)
     - 0
     - pass (385 of 1,924 windows)
     - 31,003 own cells
   * - 019
     - tile and top
     - tile 65e1a19 (sign-off 7b0bfd5); top 99052f9 to 5c7c22a
     - tile: GDS after the ECO stage, SIGNOFF PASS again; top: GDS before
       the ECO, part of sign-off (slack, electrical and clocks open)
     - tile +8.8; top -125.5 (sign-off before ECO)
     - top -4,194 (func SS, sign-off)
     - tile +15.4 (FF); top -122.2 (FF, sign-off before ECO)
     - 0
     - tile pass (38 of 187 windows); top not run
     - tile 38,043 cells, 5,025.3
   * - 020
     - tile and top
     - clock stage 3ab8f6c and 8bb5ad5, ECO a0f5e3a
     - tile: ECO and views again, same files, SIGNOFF PASS again on the
       rewritten GDS; top: GDS after the ECO, timing part of sign-off
       (slack, electrical and clocks open); IR, power, LVS and gate
       simulation pass on the database before the ECO
     - tile +8.8; top -77.2 (sign-off after ECO), -145.2 before
     - top -365.2 (func SS, sign-off after ECO)
     - tile +15.4 (FF); top -104.2 (FF, sign-off after ECO), -154.9 before
     - 0
     - tile pass; top not run on the final files
     - top: 398 cells edited by the ECO
   * - 021
     - top
     - 4047810
     - second ECO round (eco2) in detailed routing, stopped when the
       machine was shut down; no result
     - +2.2 (repair estimate, not routed)
     -
     - +5.0 (repair estimate, not routed)
     -
     - router markers 552 in pass 1 at the stop
     - 670 cells edited
   * - 022
     - tile and top
     - tile 4047810, top 8e580d8
     - both levels rebuilt; tile SIGNOFF PASS again; top routed across the
       tiles on M7, first ECO round, timing part of sign-off on final files
       written from that round (second round not run)
     - tile +8.8; top -10.5 (sign-off), -16.3 before the ECO
     -
     - tile +15.4; top -19.8 (FF, sign-off), -31.2 before the ECO
     - 0
     - router markers 0 after the ECO; DRC not run
     - top: 285 cells edited by the ECO, 40,594 instances before it
   * - 023
     - tile and top
     - tile f68a64b; top f68a64b, later ECO rounds a59cb22 and b77d153
     - both levels rebuilt (tile SIGNOFF PASS again, same checksums); top
       ECO with 12 and 20 ps margins, every net rerouted; second ECO round
       (clock wires over 70 um) and a third (stopped) made timing worse;
       final files from the first round (commit 19da2e4)
     - tile +8.8; top -12.7 (sign-off, first round), -20.2 (second round)
     - top -52.6 (func SS, first round)
     - tile +15.4; top -19.2 (FF, first round), -58.3 (second round)
     - 0
     - top DRC passes (first round's final files)
     - top: 5,837 cells added by the first round (5,765 hold buffers)
   * - 024
     - top
     - 1b6e07b (flow), 2374afa (ECO by hand), a0afd66 (sign-off)
     - clock stage buffers clock nets over 50 um; ECO edits no clock net
       and routes the nets beside its edits again; whole sign-off of the
       final files: SIGNOFF PASS (first of the top); a second top with the
       reset synchroniser moved (024b) stopped at -170.6 ps into
       ``tile_pwr_req``
     - top +4.4 (sign-off)
     - 0
     - top +4.5 (FF, sign-off)
     - 0
     - top DRC and LVS pass; router markers 0 after the ECO (570 in the
       first attempt, 024a)
     - top: 31,264 placed cells, 4,713.4 um2 of cells; 517 cells edited by
       the ECO
   * - 025
     - tile and top
     - 52a3cea (clean checkout, ``make signoff``)
     - release run: both levels from an empty build folder; tile the same
       files as run 023 and SIGNOFF PASS (also with ``--release``); top with
       20 ps more hold margin at the tile pins and merge registers; its ECO
       route stopped with DRT-1231 and stayed at 736 markers; SIGNOFF FAIL
       on routing alone (one short on M6 beside tile 3); flat timing passes
       at both corners
     - tile +8.8; top +3.4 (sign-off), +3.4 (flat)
     - 0
     - tile +15.4; top +2.6 (FF, sign-off), +2.6 (flat)
     - 0
     - top DRC (385 windows) and LVS pass; 1 short in sign-off's routing
       check, 736 router markers after the ECO
     - top: 34,033 placed cells, 4,915.2 um2 of cells; 8,443 hold buffers
       in the clock stage, 837 cells edited by the ECO
   * - 026
     - tile views
     - b908178
     - trial: tile views with the tile's derates (flow/lib/view_derate.tcl,
       committed switched off), compared with flat timing on run 024's top
     - views against flat -9.1 to +13.1 (was -0.1 to +48.0)
     -
     - views against flat -1.4 to +7.0 (FF; was +0.0 to +15.3)
     -
     -
     - no level built
   * - 027
     - tile and top
     - 68f1bbd (clean checkout of 96f92ba, records pulled in before sign-off; ``make signoff``)
     - release run: both levels from an empty build folder; tile the same
       files as run 017; top's ECO route stopped with DRT-1231 in its first
       session and routed to 0 markers in its second; SIGNOFF PASS at both
       levels; own checks pass but the tile's utilisation and the views
       against flat timing
     - tile +8.8; top +3.4 (sign-off), +3.4 (flat)
     - 0
     - tile +15.4; top +2.6 (FF, sign-off), +2.6 (flat)
     - 0
     - both levels: DRC (top 385 windows), LVS and routing pass
     - top: 34,033 placed cells, 4,915.2 um2 of cells; 837 cells edited by
       the ECO
   * - 028
     - top ECO
     - 96f92ba
     - trial: run 025's ECO again on its routed top, the detailed route in
       sessions of its own; the first session stopped with DRT-1231 as in
       run 025, the second routed to 0 markers
     - +3.4 (sign-off, in part)
     -
     - +2.6 (FF)
     - 0
     - sign-off's routing check passes (routing, slack, electrical and
       clocks run; DRC and the rest not run)
     - 837 cells edited, as in run 025
   * - 029
     - tile views
     - 8d6ecf3 (trial on run 027's files)
     - views with derates and tables over clock and input slews, timed
       against run 027's flat top; sign-off's slack, electrical, clocks and
       corners pass on run 027's top with them
     - +3.4 (sign-off, in part)
     -
     - +2.6 (FF, sign-off, in part)
     -
     - scripts/abstract_check.tcl: setup at SS -0.0 to +4.9 (pass), hold at
       FF -2.3 to +10.6 (11 over the 10 ps margin)
     - no level built
   * - 030
     - tile
     - db6a2cf with ``input_hold -10`` (trial)
     - stopped in detailed routing; 5,007 hold buffers at the clock stage
       (run 027: 5,173), so the input budget is not C8's cause
     -
     -
     -
     -
     -
     -
   * - 031
     - tile
     - db6a2cf with ``HOLD_SLACK_MARGIN = 10`` (trial; the flow of 8d6ecf3)
     - final files; 2,127 hold buffers at the clock stage; check_floorplan
       passes (53.13%); sign-off passes but ``record`` (cell area moved)
     - +27.1 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 0
     - DRC, LVS and routing pass
     - 4,801.2 um2 of cells (run 027: 5,025.3)
   * - 032
     - both
     - 8d6ecf3 with 09d4591 (release run)
     - sign-off: tile SIGNOFF PASS; top SIGNOFF FAIL on slack and one
       routing short; record runs/032-release-run.rst
     - -28.5 (top, sign-off)
     - -55.3 (flat)
     - -20.6 (FF, top sign-off)
     - 0
     - DRC passes; one M6 short
     - tile 4,801.2 um2 of cells
   * - 033
     - both
     - 05a5095 to 43fbc4e (release run, stopped in sign-off)
     - top ECO routed to 0 markers; tile sign-off passes but ``record``;
       top sign-off not ended; record runs/033-release-run.rst
     - +52.5 (tile, sign-off); -15.3 (flat)
     - -153.9 (flat)
     - +6.7 (tile, FF); -21.8 (flat, FF)
     - 0
     - tile DRC, LVS and routing pass
     - tile 4,780.6 um2 of cells
   * - 034
     - both
     - 4da902e (release run, stopped in the top's ECO)
     - tile equal to run 033's (same final database); top routed, its
       ECO's route stopped, then superseded by the RTL change of run 035;
       record runs/034-release-run.rst
     - -30.1 (top ECO estimate)
     -
     - +10.0 (top ECO estimate)
     - 0
     -
     - tile as run 033
   * - 035
     - both
     - 401acbf (release run, stopped in the top's ECO)
     - tile up to date by content (run 034's); top routed to 0
       violations, its ECO started again in a later session and stopped in
       its route, superseded by the RTL change of run 036; record
       runs/035-release-run.rst
     - +12.2 (top ECO estimate)
     -
     - +10.0 (top ECO estimate)
     - 0
     -
     - tile as run 033
   * - 036
     - both
     - 79353fb (release run)
     - tile SIGNOFF PASS (up to date by content, run 033's); top routed
       through its ECO to 0 markers, sign-off stopped before its verdict;
       flat timing fails hold at FF; record runs/036-release-run.rst
     - +52.5 (tile, sign-off); +8.9 (top, sign-off reports); +8.5 (flat)
     - 0.0 (top ECO report)
     - +6.7 (tile, FF); -3.7 (top, FF, sign-off reports); -11.1 (flat, FF)
     - 0
     - tile DRC, LVS and routing pass
     - tile 4,780.6 um2 of cells
   * - 037
     - both
     - b78deb8 (release run; started at d4eaa14, flow commits pulled before
       the stages that read them)
     - SIGNOFF PASS at both levels on the current design; the top's ECO and
       a hold round routed to 0 markers; flat timing passes at both
       corners; record runs/037-release-run.rst
     - +52.6 (tile, sign-off); +12.6 (top, sign-off); +12.6 (flat)
     - 0.0
     - +6.7 (tile, FF); +7.8 (top, FF); +6.7 (flat, FF)
     - 0
     - DRC, LVS and routing pass at both levels
     - tile 4,780.5 and top 4,972.9 um2 of cells
