Run 025: release run from a clean checkout (both levels, commit 52a3cea)
========================================================================

``make signoff RUN=025 SIGNOFF_RECORD=1`` from a fresh clone of commit
52a3cea into an empty build folder, at the Makefile's pinned thread counts
(tile stages 8, top stages 12, sign-off 8), with ``make -j3 -o top-eco
check-xstate-final`` started by hand beside the sign-off once the hand-off
was written. It started at 02:07 and built the tile, its views, the top,
the hand-off, then ran sign-off on both levels beside the own checks.
Figures that rest on the tile's views or on the SRAMs' typical-only
Liberty are estimates.

Changes against run 024
-----------------------

Commit 52a3cea gives the top's flow 20 ps more hold margin at the tile
clock pins and at the clock pins of the merge registers behind the tiles
(``set_clock_uncertainty -hold 30`` in flow/dmsr_top/flow.sdc against the
clock's 10 ps), where the tile's views read hold 10 to 15.3 ps better than
flat timing on run 024's top (finding C9). It also makes ``make signoff``
run the own checks beside the sign-off runs, on the built levels as they
are (``make -o``), each check a goal of its own so that ``-k`` goes past a
miss, and lets ``SIGNOFF_RECORD=1`` record the verdicts.

Tile
----

Stage times (8 threads): synthesis 77 s, floorplan 62 s, global placement
145 s, placement 135 s, clock tree 146 s, route 1,366 s, finishing 136 s,
ECO 170 s, views 26 s; 38 minutes in all. The tile's final database,
netlist, LEF and the three Liberty views have the same SHA-256 sums as in
runs 022 and 023 (``603763c6...``, ``9d957587...``, ``e76a65dc...``,
``55348c83...``, ``7093a6d1...``, ``53ef4860...``).

Top
---

Stage times (12 threads): synthesis 146 s, floorplan 59 s, global
placement 249 s, placement 463 s, clock tree 860 s, route 2,894 s,
finishing 315 s, ECO 4,590 s.

The clock stage buffered the same 79 long clock nets as in run 024 (165
buffers), and its repair left setup at -18.1 ps on ``tile_pwr_req`` at its
estimate and put in 8,443 hold buffers (run 024: 5,988), the increase being
the new margin at the tile pins and merge registers. The stage ended with
33,226 cells. The global route had no overflow, and the detailed route
ended at 0 markers.

The ECO started from setup -42.6 ps (the flow's margin at the tile pins
included) on 38 endpoints and hold -15.6 ps on 127 (run 024: -46.7 and
-10.7 ps on 17 and 57)::

   eco after repair, new wires estimated
   worst slack max -24.2
   worst slack min 10.0
   endpoints failing setup 2, hold 0
   eco: 837 new or resized cells
   eco: 1665 nets changed
   eco: 3806 signal nets of cells within 0.05 um of the edits are routed again as well
   eco: 5471 nets to route again (changed)

Its detailed route stopped in its third pass::

   [INFO DRT-0199]   Number of violations = 7150.
   [INFO DRT-0199]   Number of violations = 822.
   [ERROR DRT-1231] Pin u_station_5/u_parser/address\[4\]$_DFF_P_/SI does not have access point
   eco: round 1 left 1 pins without access, their nets route again: net16668
   [INFO DRT-0199]   Number of violations = 7885.
   [INFO DRT-0199]   Number of violations = 1557.
   [INFO DRT-0199]   Number of violations = 1378.
   [INFO DRT-0199]   Number of violations = 750.
   [INFO DRT-0199]   Number of violations = 736.     (and 29 more passes at 736)

The stage does not fail on markers that the router leaves, so the final
files were written with 736 markers: 528 metal spacing, 68 shorts, 65
rechecks, 60 end-of-line keep-outs, 9 end-of-line spacing, 5 cut spacing
and 1 cut short. Most lie between the clock root nets of the stations'
FIFO entry and parser clocks and the supply rails, and on the scan enable
tree's nets (finding C13, as in run 024's first attempt, which stayed at
570 after the same DRT-1231 retry).

Sign-off
--------

Both levels were judged by ``signoff run signoff/NAME.toml -j 8 --record``
from the Makefile, the tile first::

   SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   FAIL  routing      5 of 6 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 2841 s
           note: the deck ran on 385 of the die's 1924 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL dmsr_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The routing check's one failing item::

   rules/Short/M6: 1 in .../routing/violations.txt: clamped[576] and inst:u_tile_3 at 725.339 164.176 um
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

This is one of the ECO route's 736 markers (the router gave it as a short
between ``clamped[576]`` and tile 3 at the same place); the check finds no
other. Every other check of the top passes:

- setup +3.4 ps at SS (``u_reset_sync/stage_2`` to
  ``u_power_ctrl/tile_rst_n[3]``; +21.6 ps to the output ``tile_pwr_req``),
  hold +2.6 ps at FF (``u_merge/gen_tile_block[0].word[56]`` to
  ``u_merge/gen_chain[0].gen_stage.word[56]``), +15.1 ps at SS;
- the ``tiles_off`` mode reads the same worst paths and figures as ``func``
  at every corner (setup figure +3.4 ps at SS, +128.8 ps at FF; hold +15.1 ps at
  SS, +2.6 ps at FF): none of them runs through a tile or a clamp, and the
  mode holds ``tile_pwr_ok`` at 0, so the clamp path itself is timed only
  by scripts/pwr_ok_timing.tcl (below); the shift mode reads setup
  +465.7 ps at SS and the same hold;
- clock slew 39.2 ps at TT at most; port skew on clk 25.2 ps at SS (limit
  50 ps), on ring_clk 118.8 ps (limit 500 ps);
- IR at the workload: VDD 0.98% at (730.7, 127.7) um, VDD_TILE 0.48% at
  tile 7, VSS 0.72% (limit 1.8%);
- power 334.90 mW at the workload, of which 325.67 mW in the eight tiles'
  views; 34,033 placed cells, 4,915.2 um2 of cells; wire 445,166 um;
- DRC on 385 of 1,924 windows, LVS, gate simulation (24 runs), equivalence,
  RTL, crossings, mutants (96.7%), coverage (99.0% lines), bench and levels
  (on this run's tile PASS) pass.

The tile's sign-off gave the same figures as run 023 (setup +8.8 ps at SS,
hold +15.4 ps at FF, 40.71 mW, 38,043 placed cells). ``signoff run
signoff/dmsr_tile.toml --release -j 3`` on the same tile files, started by
hand beside the top's flow, gave ``SIGNOFF PASS dmsr_tile: 29 passed``
with the release bars.

With the row ``dmsr_top:routing:rules/Short/M6`` in signoff/pending,
``signoff run signoff/dmsr_top.toml --only routing -j 8`` on the same files
reads ``open: routing`` (SIGNOFF PARTIAL), so the row names the miss.

``--record`` wrote both levels' rows into runs/signoff.csv; the top's row
now holds this run's figures (cell area, wire length and slacks moved with
the new hold margin), and the file is committed with them.

Own checks
----------

Run by the same ``make signoff`` on the same final files, one at a time
beside the sign-off; the three four-state runs on the final netlist ran
side by side by hand (``make -j3 -o top-eco check-xstate-final``, 31.7
minutes).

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
       at FF); top clk 682.5 ps and 133.0 ps at SS (443.5 and 97.1 ps at
       FF), ring_clk 638.8 and 234.3 ps at SS (410.8 and 155.7 ps at FF)
   * - scripts/flat_timing.tcl
     - pass at both corners: slow setup +3.4 ps, hold +15.1 ps; fast hold
       +2.6 ps, setup +128.8 ps (run 024: hold -9.7 ps at FF)
   * - scripts/abstract_check.tcl
     - slow: fail, 213 endpoints, view minus flat -0.0 to +47.5 ps, 23
       over the 10 ps margin (largest at ``u_tile_7/cfg_addr[11]``); fast:
       pass, 200 endpoints, +0.0 to +0.0 ps: with the new margin the 200
       worst hold endpoints are all paths of the top alone, which both
       models time alike, so at FF the comparison reached no tile path
   * - scripts/pwr_ok_timing.tcl
     - pass: bound slack +50.9 ps at SS (``u_merge/gen_tile_block[1].word[106]``;
       run 024: +95.8 ps, the merge registers' new hold buffers lie on
       the clamp paths) and +288.0 ps at FF; ``rail_fall`` recovery
       +570.3 ps and removal +143.6 ps at SS (+685.9 and +112.3 ps at FF)
   * - scripts/scan_shift
     - tile: pass, 2 chains of 2,195 flops; top: pass, 20 chains, 41,295 flops on the final netlists of the top and
       the tile (1,447 s to build, 32 s to shift)
   * - scripts/xstate/reload.sh (final netlist, tiles as RTL)
     - pass: reload 151,353 cycles (960 blocks in 4 rows of each tile match
       the model), rail loss 256,214 cycles (896 blocks of the cut frame,
       then 960 a tile), power-down 257,824 cycles (904, then 960 a tile),
       no unknown output in any
   * - scripts/xstate/reload.sh (synthesised netlist)
     - pass: reload 151,353 cycles, no unknown output, 960 blocks in 4 rows
       of each tile match the model (1,031 s)
   * - scripts/ir_scaled.tcl (1.25 times the workload)
     - pass: tile 0.42% (50.885 mW); top 418.621 mW: VDD 1.12% at
       (730.7, 127.7) um, VDD_TILE 1.30% at tile 5 (1.72% with the tile's
       0.42%), VSS 1.34% at (191.4, 193.3) um (1.75% with the tile's 0.40%),
       limit 3%; drop maps in runs/top_ir_*.png (``make ir-maps RUN=025``,
       from this check's node voltages; the first maps were titled run 21,
       since scripts/ir_map.tcl read the run name through ``expr`` as an
       octal number, and were made again after the fix in the same commit
       as this record)

Hand-off
--------

``make handoff RUN=025`` (from ``make signoff``) wrote 18 files and the
manifest into build/handoff; runs/025-handoff-manifest.csv is a copy of
that manifest, written by make, with each file's SHA-256, commit 52a3cea
and run 025. The views come from a top that is not signed off (one short,
above).

``make signoff`` ended with ``make: *** [Makefile:289: signoff] Error 2``
after 4 h 34 min (wall clock), from the top's sign-off, the views'
comparison and the tile's utilisation, as above.

Follow-up
---------

- The ECO's route (finding C13): a trial after this run took the 372 nets
  named by the 736 markers off the final database and routed them again
  (4 threads, at low priority beside the sign-off); its first pass left
  1,578 markers and it was stopped after 40 minutes, before a result.
- The flow's hold margin at the tile pins met flat hold (+2.6 ps at FF) but
  left sign-off's hold at +2.6 ps on a path of the top alone, and the
  clamp bound fell to +50.9 ps.
