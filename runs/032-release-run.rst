Run 032: release run from a clean checkout (commits 8d6ecf3 and 09d4591)
========================================================================

``make signoff RUN=032 SIGNOFF_RECORD=1`` from a fresh clone of commit
8d6ecf3 in an empty build folder, at the Makefile's pinned thread counts
(tile stages 8, top stages 12, sign-off 8), beside CI's run at low
priority. Figures that rest on the tile's views or on the SRAMs'
typical-only Liberty are estimates.

First start: stopped in the top's clock stage
---------------------------------------------

The tile was built through its ECO and views. Its final database has the
same SHA-256 sum as trial run 031's (``fa8dcb6a...``); its GDS differs in
its sum. The top's clock stage stopped after 14 min::

   Error: cts.tcl, 90 /work/rel32/build/dmsr_tile/abstract/dmsr_tile_slow.lib gives no min clock tree path

flow/dmsr_top/clock.tcl reads the tile's insertion as one number, and
commit 8d6ecf3 had made it a table over the clock slew. Commit 09d4591
gives it as one number again, at 30 ps of clock slew (run 029's record).

Second start
------------

Commit 09d4591 was pulled into the same checkout and ``make signoff`` run
again. The tile's stages were up to date (content unchanged); its views
were written again, and the top was built from synthesis.

Stage times (12 threads): placement 371 s, clock tree 918 s, route
2,113 s.

The top's clock stage, whose flow constraints keep 10 ps of extra setup and
hold margin at the tile clock pins (40 ps and 20 ps before), ended its hold
repair short of its target::

   [INFO RSZ-0046] Found 4978 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -210.280 | -87562.203 | u_station_4/u_parser/state[1]$_DFF_P_/SI
       final |       0 |    1567 |            0 |    +0.4% | -137.918 | -12428.486 | u_station_4/u_parser/state[1]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1567 hold buffers.

Run 027's repair started from 4,537 endpoints and -175.2 ps, inserted 8,443
hold buffers in about 6,860 iterations and ended at +10.0 ps; this one
stopped after about 7,000 iterations with 1,567. Read at FF on the clock
stage's database (placement estimate), 547 endpoints miss hold by more than
10 ps: ring_clk paths inside the stations, whose parser registers behind
the header clock gate are clocked about 180 ps before the registers of the
ring_clk register tree (``u_station_4/u_parser/opcode[0]`` at 407.4 ps,
``state[1]`` at 588.2 ps), the raw lane inputs into ``u_lane_forward``, and
the tile outputs of tiles 5 and 1 into the merge registers. The global
route report reads setup -129.6 ps and hold -140.5 ps (run 027: -162.1 and
-43.3 ps). The ECO stage repairs hold again on the routed top.

Read again on the clock stage's database (placement estimate, each
endpoint's worst hold path at FF and its setup slack), the 547 endpoints
that miss hold by more than 10 ps are 343 in the stations (hold down to
-114.3 ps, setup slack above 9 ns), 66 in ``u_lane_forward`` (down to
-43.9 ps, setup +241 ps or more), 12 others, and 126 merge registers behind
the tiles (down to -44.4 ps, setup from +10.2 ps). For 37 of the merge
registers the setup slack is smaller than the hold miss, so that no delay
meets both; the others leave room. The new views put the tile's clocked
outputs later at SS (derates and the clock pin's slew) and ask 20 ps more
hold than the clock's 10 ps at these registers, so their window has
narrowed. The station and lane endpoints leave room for buffers.

ECO
---

The ECO stage's repair, at its estimate on the routed top::

   [WARNING RSZ-0062] Unable to repair all setup violations.      (worst: tile_pwr_req, -63.1 ps)
   [INFO RSZ-0046] Found 1109 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 350 hold buffers.
   eco: hold round 1, 48 endpoints left, 153 buffers at their pins
   eco: hold round 2, 4 endpoints left, 4 buffers at their pins
   worst slack max -65.0
   worst slack min 10.0
   eco: 2497 new or resized cells
   eco: 11507 nets to route again (changed)

Hold reaches its 10 ps margin at the estimate; setup stays at -65.0 ps
(the setup repair's last worst endpoint was ``tile_pwr_req``, at
-63.1 ps; run 027's ECO estimate had been -24.2 ps, met at its sign-off).
The edit is three times run 027's (837 cells, 5,471 nets to route).

scripts/check_floorplan.tcl on this run's tile, by hand beside the run::

   ok   utilisation            53.13% of 17110 um2 (37547 cells and taps, target 53 +/- 0.5)
   check_floorplan: all passed

The ECO's detailed route converged to 1 marker (9,666, 953, 789, 24, 3,
then 1 through the last passes) in one session; the stage took 3,723 s.

Sign-off and own checks
-----------------------

The tile::

   SIGNOFF PASS dmsr_tile (report.json: setup +27.1 ps, hold +6.8 ps, 40.45 mW,
   4,801.2 um2 of cells, wire 187,893 um; record renewed with --record)

Own checks, from the run's log (``make own-checks`` beside the sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/check_vt.py
     - pass: SLVT 24.9% of 34,973 tile cells, 13.8% of 35,256 top cells
   * - scripts/check_clamps.py
     - pass: 1,048 of 1,048
   * - scripts/check_floorplan.tcl
     - pass: tile utilisation 53.13% (C8 closed)
   * - scripts/check_channels.tcl
     - pass: widest 12.000 um
   * - scripts/clock_report.tcl
     - pass: tile clk 229.0 ps mean, 30.8 ps skew at SS; top clk 687.5 and
       103.2 ps, ring_clk 642.4 and 316.5 ps at SS (run 027: 234.3 ps)
   * - scripts/flat_timing.tcl
     - fail at SS: setup -28.5 ps (TNS -55.3 ps), hold +13.0 ps (run 027:
       +3.4 and +15.1 ps); failing endpoints ``tile_pwr_req`` (-28.5 ps)
       and ``irq`` (-14.6 ps), outputs fed from the reset synchroniser by
       the west edge, and ``u_lane_forward/commit_armed`` (-12.1 ps); paths
       into the tiles +1.9 ps at worst (read by hand on the run's flat
       netlists after the run); the fast
       corner was not run, since the make rule stops at the first corner
       that fails
   * - scripts/abstract_check.tcl
     - slow pass (370 endpoints, -0.1 to +4.9 ps); fast fail (422
       endpoints, -2.3 to +10.6 ps, 5 over, largest at
       ``u_merge/gen_tile_block[1].word[28]``)
   * - scripts/pwr_ok_timing.tcl
     - fail at SS: the 1 ns bound from ``tile_pwr_ok`` missed by 65.0 ps at
       ``u_merge/gen_tile_block[5].word[117]`` (run 027: +50.9 ps); pass at
       FF (+269.9 ps); recovery and removal of ``rail_fall`` met
   * - scripts/scan_shift (tile)
     - pass: 2 chains, 4,390 flops

The top's sign-off (``signoff run signoff/dmsr_top.toml -j 8 --record``),
from its report.json::

   SIGNOFF FAIL dmsr_top: failed routing, slack; drc (385 windows) and levels pass
   routing  rules/Short/M6: inst:u_tile_4 and net8130 at 12.005 111.760 um
   setup/func/SS         -0.012147 ns, s_raw_tvalid[0] to u_lane_forward/commit_armed$_SDFF_PP0_/D
   output_setup/func/SS  -0.028473 ns, u_reset_sync/stage_2$_DFF_PN0_/QN to tile_pwr_req (2 of 191 endpoints)
   hold/func/FF          -0.020636 ns, u_merge/gen_chain[4].gen_stage.word[48]$_SDFF_PN0_/QN to u_power_ctrl/tile_rst_n[5]$_DFF_P_/SI (2 endpoints)
   hold/func/TT          -0.004309 ns, the same path
   figures: power 333.0 mW, 5,000.0 um2 of cells, wire 446,643 um

The short is the ECO route's last marker, a wire of net8130 against tile 4
at the die's west margin. The top's scan shift, the four-state runs and IR
at 1.25 times the workload were not reached before the session ended.

The top built with the new views and margins therefore misses setup at SS
in flat timing and the ``tile_pwr_ok`` bound by 65.0 ps, where run 027 met
both; the ECO's estimate had already read -65.0 ps of setup.
Release 1.0 (run 027) stays the signed-off design.
