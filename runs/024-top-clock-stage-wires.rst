Run 024: long clock wires buffered in the clock stage, an ECO that edits no clock net
=====================================================================================

The tile was not rebuilt: its final files and views are those of run 023
(the same SHA-256 sums as run 022), and its sign-off of run 023 stands.
The top was built on 12 threads from its floorplan (the flow's constraints
changed) through its ECO. Figures that rest on the tile's views or on the
SRAMs' typical-only Liberty are estimates.

Changes against run 023
-----------------------

The three misses of run 023 (setup -12.7 ps at SS, hold -19.2 ps at FF,
clock slew 82.4 ps at TT) all ran through clock buffers that the ECO had
put on the routed top and judged by estimate (findings C10 and C12 of
*Portumna-DMSR design review*). Commit 1b6e07b therefore:

- buffers every clock net longer than 50 um in the clock stage
  (flow/dmsr_top/clock.tcl), ahead of the leaf balancing, the tile and
  port-register alignment and the timing repair;
- takes the clock-wire repair out of both ECO scripts, so that no ECO round
  edits a clock net, and lowers the first round's hold margin from 20 to
  10 ps;
- keeps 40 ps more setup margin at the tile clock pins in the flow's
  constraints (flow/dmsr_top/flow.sdc), since the tile's views carry no
  derate and flat timing read run 023's worst setup path 34 ps deeper than
  sign-off did (finding C9). Sign-off's modes are unchanged.

First top (run 024a, commit 1b6e07b)
------------------------------------

Stage times: floorplan 72 s, global placement 250 s, placement 419 s,
clock tree 702 s, route 2,254 s, finishing 256 s, ECO 4,048 s.

The clock stage's repair found 79 clock nets over 50 um and put 165
buffers in them (``RSZ-0047``, ``RSZ-0048``); the tree builder's own repair
had put 50 in 18. Wires that cross a tile keep their length, since their
buffers are legalised at the tile's edges. The leaf balancing then moved
30, 6 and 5 groups of leaves in its three rounds (run 023: 9), the tile
clock pins ended 20 to 43 ps later than the top's registers at SS (run
023: 10.5 ps earlier), and 154 port registers got a delay buffer with none
left outside 25 ps of the mean. The stage's repair left setup at -18.1 ps
on ``tile_pwr_req`` at its estimate and put in 5,988 hold buffers (run
023: 6,795).

The global route had no overflow (494,505 um), and the detailed route ended
at 0 markers.

The ECO started from setup -46.7 ps (the flow's margin at the tile pins
included) on 17 endpoints and hold -10.7 ps on 57 (run 023: -14.9 and
-31.2 ps on 12 and 562)::

   eco after repair, new wires estimated
   worst slack max -19.9
   worst slack min 10.0
   endpoints failing setup 2, hold 0
   eco: 517 new or resized cells
   eco: 1030 nets to route again (changed)

The remaining setup miss is ``tile_pwr_req`` (and ``irq``): both fall with
the core reset, so their paths start at the reset synchroniser at the west
edge and cross half the die to the middle of the north edge; the repair
resized every gate on them.

Its detailed route stopped in its third pass with ``[ERROR DRT-1231] Pin
u_station_3/u_loader/u_fifo/gen_entry\[2\].word\[62\]$_DFF_P_/SE does not
have access point``, beside a new hold buffer. The ECO removed that net's
wires and routed again; the markers went 2,128, then down to 570, and then
stayed at 570 for the remaining 60 passes, each of which took under a
second. Of the 570, 254 are spacing between the root nets of the loader
FIFOs' entry clocks (which carry the tree's non-default rule) and the
supply rails on M1 and M2, and the rest spacing and shorts among signal
nets and rails on M1 to M3 (finding C13).

Sign-off's timing part on its final files (``--only
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,routing
-j 3``)::

   FAIL  slack        60 of 61 items passed, 221 s
           fail pending/*: nothing fails under the pending row dmsr_top:slack:*: remove the row
   PASS  routing      6 of 6 items passed, 475 s
   FAIL  clocks       24 of 25 items passed, 667 s
           fail pending/*: nothing fails under the pending row dmsr_top:clocks:*: remove the row
   figures: wire_length_um=4.4305e+05 period_ns=1 setup_slack_ns=0.004919 hold_slack_ns=0.004356

Setup +4.9 ps at SS, hold +4.4 ps at FF and clock slew 39.2 ps at TT at
most: every timing and clock item passes, and the only failures are the
pending rows that no longer fail. The ECO's estimate of hold (+10.0 ps)
lay 5.6 ps from sign-off's, against 39 ps in run 023. ``tile_pwr_req``,
-19.9 ps at the ECO's estimate, passes at sign-off.

Second top (run 024b, commits 8e72151 and ded18f3)
--------------------------------------------------

To take the reset paths to ``irq`` and ``tile_pwr_req`` off the ECO's list,
commit 8e72151 moved the reset synchroniser's eight cells after global
placement from (5.4, 162.2) um to the output gates at (190.7, 238.8) um.
The clock stage then stopped::

   port registers: 325 on clk port paths
   [ERROR EST-0104] inconsistent parasitics state

where a late port register was moved onto a net that the long-wire repair
had made. No such move stood in run 023 and none was needed in run 024a,
so commit ded18f3 reports late port registers instead of moving them; the
stage then left 18 of them 28 to 33 ps late at SS, within sign-off's
50 ps. The routed top, however, read setup -170.6 ps into
``tile_pwr_req`` at the flow's SPEF (-192.6 ps into ``irq`` at the ECO's
start): the timing-driven global placement had already buffered the reset
net for the west edge, and the path ran out to the west and back. The run
was stopped in its ECO and the move reverted (commit 2374afa).

ECO again on the first top (run 024c, commit 2374afa)
-----------------------------------------------------

Commit b95ae2a lets a level route the signal nets of every cell beside its
edits again with them (within 0.05 um; clock nets keep their wires), and a
detailed route stopped by DRT-1231 starts every net of the edit again; the
top asks for the first (finding C13). Commit 2374afa (the revert) and
ded18f3 (late port registers reported, not moved) change nothing in run
024a's routed top, which made no move, so its ECO stage was run again on
that routed top by hand rather than by make, whose stamps follow the
changed clock script::

   rm -rf build/dmsr_top/results/asap7/dmsr_top/eco
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/dmsr_top/config.mk FLOW_VARIANT=eco NUM_CORES=12 ... \
       run RUN_SCRIPT=flow/dmsr_top/eco.tcl ECO_SOURCE=build/dmsr_top/results/asap7/dmsr_top/base
   make ... do-6_report do-gds
   make ... run RUN_SCRIPT=flow/lib/names.tcl (the final_files step of the Makefile)

The repair made the same 517 edits as in run 024a. The route took 1,030
changed nets and 2,640 neighbouring ones, and its markers went 5,614, 790,
633, 11, 6, 2, 2, 1, 1 and 0. The stage took 2,392 s with the report, GDS
and final files.

Whole sign-off
--------------

``signoff run signoff/dmsr_top.toml -j 8 --record`` at commit a0afd66
(which only drops the top's slack, clocks and record rows from
signoff/pending), on the final files of the ECO above, took about 2,540 s
(DRC 2,226 s) beside the own scripts::

   PASS  slack        60 of 60 items passed, 254 s
   PASS  clocks       24 of 24 items passed, 275 s
   PASS  drc          3 of 3 items passed, 2226 s
           note: the deck ran on 385 of the die's 1924 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4713.4 wire_length_um=4.4298e+05 power_mw=334.88 period_ns=1 setup_slack_ns=0.004436 hold_slack_ns=0.004525 ...
   SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS, and its figures are the top's row of
runs/signoff.csv. Setup +4.4 ps at SS, hold +4.5 ps at FF (+16.0 ps at TT);
clock slew 39.2 ps at TT at most (``u_merge/gen_tile_block[7].valid``);
port skew 24.7 ps at SS on clk (``u_reset_sync/stage_2``) and 116.4 ps on
ring_clk (limit 500 ps); IR at the workload VDD 0.96%, VDD_TILE 0.48%, VSS
0.72% (limit 1.8%); power 334.88 mW; 31,264 placed cells; DRC, LVS, gate
simulation (24 runs), equivalence, crossings, mutants, coverage, bench and
levels (on the tile's PASS of run 023) pass.

Own scripts on the same final files
-----------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scripts/pwr_ok_timing.tcl
     - pass: bound slack +95.8 ps at SS and +305.9 ps at FF; recovery
       +581.0 and removal +134.5 ps of ``rail_fall`` at SS (+692.9 and
       +105.9 ps at FF)
   * - scripts/clock_report.tcl
     - pass: clk mean 682.4 ps, skew 145.0 ps at SS (443.4 and 106.7 ps at
       FF); ring_clk 636.9 and 228.3 ps at SS (409.2 and 149.6 ps at FF)
   * - scripts/flat_timing.tcl
     - slow: pass, setup +4.4 ps (hold +16.5 ps); fast: fail, hold -9.7 ps
       from ``scan_in[14]`` through six hold buffers in tile 7 into
       ``u_tile_7/u_rx/beat_data[13]`` (SI)
   * - scripts/abstract_check.tcl
     - slow: fail, 214 endpoints, view minus flat -0.1 to +48.0 ps, 21 over
       the 10 ps margin (largest at ``u_tile_7/cfg_addr[11]``); fast: fail,
       294 endpoints, +0.0 to +15.3 ps of hold, 95 over (largest at
       ``u_merge/gen_tile_block[5].word[28]``)
   * - scripts/check_vt.py
     - pass: SLVT 15.5% of 31,264 cells
   * - scripts/check_clamps.py
     - pass: 1,048 of 1,048 tile outputs
   * - scripts/scan_shift
     - pass: 20 chains, 41,295 flops
   * - scripts/ir_scaled.tcl (1.25 times the workload, 418.596 mW)
     - pass: VDD 1.10%, VDD_TILE 1.30% (1.72% with the tile's 0.42%), VSS
       1.33% (1.74% with the tile's 0.40%)
   * - scripts/xstate/reload.sh
     - pass on the final netlist: reload 151,353 cycles (960 blocks in 4
       rows of each tile match the model), rail loss 256,214 cycles,
       power-down 257,824 cycles, no unknown output in any

Flat timing and the views' comparison fail where the tile's views carry no
derate (finding C9). The flow's 40 ps setup margin at the tile pins took
flat setup from -46.7 ps (run 023) to +4.4 ps. Hold has no such margin:
the tile registers are clocked 7 to 22 ps after the top's at FF in this
build (20 to 43 ps at SS), because the long-wire buffers made the tiles'
branches later and the clock stage can only delay a tile, and a path from a
port into a tile's scan input then misses flat by 9.7 ps while it meets
sign-off. A hold margin at the tile clock pins in the flow, as for setup,
needs the top built again from its clock stage.

Weaknesses
----------

- The margins are thin: +4.9 ps of setup at SS and +4.4 ps of hold at FF at
  sign-off.
- ``irq`` and ``tile_pwr_req`` fall with the core reset, so their paths
  start at the reset synchroniser at the west edge; the ECO's estimate left
  ``tile_pwr_req`` at -19.9 ps, which sign-off's extraction reads as met.
  Moving the synchroniser after global placement failed (run 024b); it
  would have to be placed before the timing-driven placement buffers the
  reset net.
- The ECO stage of the final files was run by hand (above); a run of make
  from a clean checkout runs it as a stage.
