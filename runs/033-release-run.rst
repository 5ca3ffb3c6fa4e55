Run 033: release run from a clean checkout (commits 05a5095 to 43fbc4e)
=======================================================================

``make signoff RUN=033 SIGNOFF_RECORD=1`` from a fresh clone of commit
05a5095 in an empty build folder, at the Makefile's pinned thread counts
(tile stages 8, top stages 12, sign-off 8), beside CI's run and bench
builds at low load. Commits ff6b480 and 43fbc4e, which change only the
benches (tb/) and their run lists (designs/), were pulled into the run's
checkout while the top's flow ran, before its hand-off, sign-off and own
checks. No file that a flow stage reads differs between 05a5095 and
43fbc4e, so every file that the run read is that of 43fbc4e. Figures that
rest on the tile's views or on the SRAMs' typical-only Liberty are
estimates.

Changes against run 032
-----------------------

- RTL (commit 27775b3): the lanes' rounds without lane 0, the output block
  held across the tile reset command and a rail loss, the committed ENABLE
  deciding weight writes from the cycle after the commit beat, and the
  overflow flag's ring side held in reset with the clk side (a new reset
  synchroniser ``u_overflow_sync.u_dst_reset_sync`` on ``ring_clk``).
- Own checks (commit 05a5095): flat timing and the clock report run both
  corners; check_floorplan holds an unrouted tile to a band and measures
  the aspect on the die.
- Nothing in the flow's scripts, settings or constraints changed but a
  comment in top.sdc.

Tile
----

Stage times (8 threads): synthesis 119 s, floorplan 95 s, global
placement 175 s, placement 156 s, clock tree 112 s, route 1,611 s,
finishing 197 s, ECO 931 s, views 211 s. The clock stage inserted 2,106
hold buffers (run 032: 2,127). The ECO edited one cell and routed to 0
markers. scripts/check_floorplan.tcl on the final database::

   ok   utilisation            53.01% of 17110 um2 (37508 cells and taps, routed, target 53 +/- 0.5)
   FAIL aspect                 1.568:1 (1.6 +/- 0.016), die 169.344 x 108.000 um, long side east-west

The aspect miss is listed in signoff/pending: no outline on the
floorplan's grids meets the aspect, 53% and the die goal together.

Top
---

Stage times (12 threads): synthesis 213 s, floorplan 86 s, global
placement 287 s, placement 551 s, clock tree 1,052 s, route 3,178 s,
finishing 299 s. The clock stage's hold repair reached its margin this
time::

   [INFO RSZ-0046] Found 4543 endpoints with hold violations.
       final |       0 |    5060 |            0 |    +0.5% |  10.002 |   0.000 | u_station_1/u_loader/u_fifo/gen_entry[0].word[65]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5060 hold buffers.

Run 032's repair stopped at -137.9 ps with 1,567 buffers (RSZ-0064) on the
same flow; the RTL change moved the placement, and this repair converged.
The setup repair before it ended at -26.6 ps (``u_merge/out_drop``).

The ECO, at its estimate on the routed top::

   [WARNING RSZ-0062] Unable to repair all setup violations.      (worst: tile_pwr_req, -30.1 ps)
   [INFO RSZ-0032] Inserted 322 hold buffers.
   worst slack max -30.1
   worst slack min 10.0
   eco: 886 new or resized cells
   eco: 5863 nets to route again (changed)

The ECO's route ran in three sessions: the first two stopped on DRT-1231
(pins without access, ``u_merge/gen_tile_block[0].word[87]/SI`` and
``u_station_7/u_loader/u_fifo/gen_entry[3].word[52]/D``), and the third
routed to 0 markers (7,789, 747, 626, 10, 0). The stage took 6,830 s.

Sign-off and own checks
-----------------------

The run was stopped at the end of the session, 4 h 45 min after its
start, while the sign-off and own checks ran (``make -k -j2``). The
top's ``signoff run``, its scan shift, IR at 1.25 times the workload,
``abstract_check`` and ``pwr_ok_timing`` had not ended, so the top has no
verdict from this run.

The tile's sign-off was run by hand on the run's tile files beside the
top's ECO (``signoff run signoff/dmsr_tile.toml -j 6 --out ...``, without
``--record``)::

   SIGNOFF FAIL dmsr_tile (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup_slack_ns: 0.052474, recorded as 0.027111 (within 0.02)
   setup +52.5 ps, hold +6.7 ps, 40.36 mW, 4,780.6 um2 of cells, wire 187,590 um

Every check but ``record`` passes, bench, gate simulation and mutants
with the new runs included; ``record`` fails because setup moved from
run 032's +27.1 ps, and the run's own ``--record`` sign-off did not
happen. runs/signoff.csv keeps run 032's rows.

Own checks read from the run's log, and those run by hand on its files:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/check_vt.py
     - pass: SLVT 23.0% of 34,934 tile cells, 16.2% of 34,395 top cells
   * - scripts/check_clamps.py
     - pass: 1,048 of 1,048
   * - scripts/check_floorplan.tcl
     - fail: aspect 1.568:1 (listed in signoff/pending); utilisation
       53.01% passes
   * - scripts/check_channels.tcl
     - pass: widest 12.000 um
   * - scripts/clock_report.tcl
     - pass at both corners: tile clk 230.3 ps mean, 36.6 ps skew at SS,
       144.8 and 33.2 ps at FF; top clk 711.4 and 128.2 ps, ring_clk 630.0
       and 222.9 ps at SS; top clk 465.9 and 103.8 ps, ring_clk 400.8 and
       145.8 ps at FF
   * - scripts/flat_timing.tcl
     - fail at both corners: setup at SS -15.3 ps (TNS -153.9 ps; the first
       path listed runs from ``u_station_3/u_loader`` into
       ``u_tile_3/u_weight_store``), hold at FF -21.8 ps (TNS -371.9 ps);
       hold at SS +19.3 ps, setup at FF +110.4 ps. The failing endpoints
       were not read further
   * - scripts/scan_shift (tile, by hand)
     - pass: 2 chains, 4,390 flops
   * - scripts/xstate/reload.sh on the synthesised top (by hand)
     - pass: 151,353 cycles, no unknown output, 960 blocks in 4 rows of
       every tile match the model
   * - top scan shift, abstract_check, pwr_ok_timing, IR at 1.25 times
     - not reached

To finish the run, ``make signoff RUN=033 SIGNOFF_RECORD=1`` can be started
again in a checkout of 43fbc4e with build/ on the same cache folder: every
stage is up to date by content, so only the hand-off, sign-off and own
checks run.
