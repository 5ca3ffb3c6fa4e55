Run 027: release run from a clean checkout (both levels, commit 68f1bbd)
========================================================================

``make signoff RUN=027 SIGNOFF_RECORD=1`` from a fresh clone of commit
96f92ba into an empty build folder, at the Makefile's pinned thread counts
(tile stages 8, top stages 12, sign-off 8), with ``make -k -j3 -o top-eco
check-xstate-final`` started by hand once the hand-off was written. While
the top's flow ran, commits 39e8d5e and 68f1bbd were pulled into the run's
checkout, before its hand-off, sign-off and own checks started. They change
records, documents, signoff/pending, and the own check
scripts/abstract_check.tcl with its self-test; no file that a flow stage
reads differs between 96f92ba and 68f1bbd, so the run is that of a clean
checkout of 68f1bbd, which the hand-off manifest names. The whole run took
3 h 47 min (wall clock). Figures that rest on the tile's views or on the
SRAMs' typical-only Liberty are estimates.

Changes against run 025
-----------------------

- The ECO's detailed route runs in sessions of its own (commit 96f92ba,
  flow/lib/eco_route.tcl and eco_route.sh; finding C13). Run 028 tried it
  first on run 025's routed top.
- scripts/abstract_check.tcl also compares the worst endpoints at a tile
  input or behind a tile (commit 68f1bbd).
- signoff/pending no longer lists run 025's routing short.

Tile
----

Stage times (8 threads): synthesis 96 s, floorplan 76 s, global placement
191 s, placement 140 s, clock tree 136 s, route 1,333 s, finishing 147 s,
ECO 167 s, views 26 s. The tile's final database, netlist, LEF and the
three Liberty views have the same SHA-256 sums as in runs 017 to 025
(``603763c6...``, ``9d957587...``, ``e76a65dc...``, ``55348c83...``,
``7093a6d1...``, ``53ef4860...``).

Top
---

Stage times (12 threads): synthesis 148 s, floorplan 57 s, global
placement 382 s, placement 384 s, clock tree 702 s, route 2,250 s,
finishing 250 s, ECO 3,903 s. Up to its ECO's detailed route the top is
run 025's (the same 8,443 hold buffers in the clock stage, the same 837
cells edited by the ECO, setup -24.2 ps and hold +10.0 ps at the ECO's
estimate, 5,471 nets to route again). The ECO's route::

   eco_route: round 1, 5471 nets of the edit and 0 stranded nets to route
   [INFO DRT-0199]   Number of violations = 7150.
   [INFO DRT-0199]   Number of violations = 822.
   [ERROR DRT-1231] Pin u_station_5/u_parser/address\[4\]$_DFF_P_/SI does not have access point
   eco_route: round 1 stopped; pins without access on 1 nets that kept their wires: net16668
   eco_route: round 2, 5471 nets of the edit and 1 stranded nets to route
   [INFO DRT-0199]   Number of violations = 7150.
   [INFO DRT-0199]   Number of violations = 822.
   [INFO DRT-0199]   Number of violations = 645.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

The top's final netlist and database have the same SHA-256 sums as run
028's (``e66b0341...``, ``6e6f239a...``).

Sign-off
--------

``signoff run signoff/NAME.toml -j 8 --record`` from the Makefile, the tile
first::

   SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed, 464 s
   PASS  drc          3 of 3 items passed, 2101 s
           note: the deck ran on 385 of the die's 1924 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top figures: setup +3.4 ps at SS, hold +2.6 ps at FF (``setup_slack_ns=0.003369
hold_slack_ns=0.002553``), 334.9 mW at the workload, 4,915.2 um2 of
cells, wire 445,168 um, 45,821 timed endpoints; gate simulation (24 runs),
LVS, clocks, electrical, IR and mutants pass. The tile: setup +8.8 ps,
hold +15.4 ps, 40.71 mW. ``--record`` wrote both rows into
runs/signoff.csv (the top's hold and wire length moved in the last digit
against run 025).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/check_vt.py
     - pass: SLVT 23.0% of 38,043 tile cells, 14.3% of 34,033 top cells
   * - scripts/check_clamps.py
     - pass: 1,048 of 1,048 tile outputs clamped
   * - scripts/check_floorplan.tcl
     - fail (listed since run 017): tile utilisation 54.44% against
       53 +/- 0.5%
   * - scripts/check_channels.tcl
     - pass: 10 channels and 12 margins, widest 12.000 um
   * - scripts/clock_report.tcl
     - pass: tile clk 228.5 ps mean, 28.7 ps skew at SS (143.4 and 27.0 ps
       at FF); top clk 682.5 and 133.0 ps at SS (443.5 and 97.1 ps at FF),
       ring_clk 638.8 and 234.3 ps at SS (410.8 and 155.7 ps at FF)
   * - scripts/flat_timing.tcl
     - pass: slow setup +3.4 ps, hold +15.1 ps; fast hold +2.6 ps, setup
       +128.8 ps
   * - scripts/abstract_check.tcl
     - fail at both corners (finding C9): slow, 391 endpoints (201 at a
       tile input or behind a tile), view minus flat -0.0 to +52.8 ps, 201
       over the 10 ps margin, largest at ``u_tile_3/rst_n``; fast, 407
       endpoints (207), +0.0 to +17.1 ps, 202 over, largest at
       ``u_tile_3/s_raw_tlast``, the merge registers behind the tiles about
       14.8 ps
   * - scripts/pwr_ok_timing.tcl
     - pass: bound slack +50.9 ps at SS and +288.0 ps at FF; ``rail_fall``
       recovery +570.3 ps and removal +143.6 ps at SS (+685.9 and +112.3 ps
       at FF)
   * - scripts/scan_shift
     - pass: tile 2 chains of 2,195 flops; top 20 chains, 41,295 flops
       (1,142 s to build, 18 s to shift)
   * - scripts/xstate/reload.sh (final netlist, tiles as RTL)
     - pass: reload 151,353 cycles, rail loss 256,214 cycles (896 blocks of
       the cut frame, then 960 a tile), power-down 257,824 cycles (904, then
       960 a tile), no unknown output in any; 24 min for the three
   * - scripts/xstate/reload.sh (synthesised netlist)
     - pass: reload 151,353 cycles, 960 blocks in 4 rows of each tile match
       the model
   * - scripts/ir_scaled.tcl (1.25 times the workload)
     - pass: tile 0.42%; top 418.621 mW: VDD 1.12% at (730.7, 127.7) um,
       VDD_TILE 1.30% at tile 5 (1.72% with the tile's 0.42%), VSS 1.34% at
       (191.4, 193.3) um (1.75% with the tile's 0.40%), limit 3%; maps in
       runs/top_ir_*.png (``make ir-maps RUN=027``)

Hand-off
--------

``make handoff RUN=027`` wrote 18 files and the manifest;
runs/027-handoff-manifest.csv is a copy of it, written by make, with each
file's SHA-256, commit 68f1bbd and run 027. ``make signoff`` ended with
``make: *** [Makefile:295: signoff] Error 2`` from the two own checks
above that fail; both sign-offs passed. runs/top_routed.png is this run's
routed top (scripts/layout_png.tcl).
