Run 020: the top's clk leaves balanced, routed and repaired by ECO
==================================================================

The top was rebuilt from its placed database of run 019 (the placement
stages were up to date) with the clock stage of commits 3ab8f6c and
8bb5ad5 and the ECO settings of commit 8a4acff, on 8 threads. The first
start stopped in the clock stage's second round, which reused the number of
a tap that the first round had removed (fixed in 8bb5ad5). The tile's ECO
and views ran again after flow/lib/eco.tcl changed, and gave the same final
database, netlist, SDC and views by checksum; its GDS differs only in what
the writer stamps, so the tile's whole sign-off ran again on it::

   SIGNOFF PASS dmsr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of run 017 (setup +8.849 ps at SS, hold +15.37 ps at FF,
40.708 mW). Figures that rest on the tile's views or on the SRAMs'
typical-only Liberty are estimates.

Clock stage
-----------

Run 019's tree hung the leaves in the channel between tiles 1 and 2 on the
last tap at (191, 68 um), south of tile 0's corner, through three buffered
wires (``wire10804`` to ``wire10806``), 340 um in all, so 293 merge
registers there were clocked up to 125 ps after the mean. The other last
taps stand in the middle channel and the vertical channels where the tiles
leave room:

.. list-table:: Run 019's last taps (clock-stage database, SS, derates lifted)
   :header-rows: 1

   * - tap
     - leaves
     - register arrival, min / mean / max (ps)
     - buffers between tap and leaf
   * - ``clkbuf_4_7__f_clk_regs`` (191, 68)
     - 12
     - 730 / 781 / 796
     - 2 or 3
   * - ``clkbuf_4_6__f_clk_regs`` (193, 127)
     - 11
     - 672 / 737 / 770
     - 0 to 2
   * - ``clkbuf_4_12__f_clk_regs`` (545, 139)
     - 16
     - 618 / 635 / 662
     - 0

The clock stage now takes the leaf buffers in groups by the net that feeds
them (flow/dmsr_top/clock.tcl). A group more than 30 ps late gets a BUFx24
tap of its own at the leaf nearest its centre, fed from whichever of the
four nearest earlier tree nodes brings it nearest the mean, and the buffers
left without loads are removed; a group more than 30 ps early gets one more
buffer ahead of it. Three rounds took 436 s and moved ten groups, for
example::

   clock balance: 10 leaves on net10803, 125.7 and 99.1 ps off the mean at the slow and fast corners, now -3.1 and -3.9 ps on clock_tap_1 from clknet_3_4_2_clk_regs
   clock balance: 8 leaves on clknet_4_14__leaf_clk_regs, -53.6 and -43.5 ps off the mean at the slow and fast corners, now -27.9 and -27.9 ps behind one more buffer
   clock balance: 3 leaves on net10809 stay 62.4 and 50.2 ps off the mean

Three groups stayed late: ``net10809`` (3 leaves, 62 to 69 ps), and the
leaves behind ``clock_tap_2`` and ``clock_tap_6`` (47 ps). The last of these
is ``wire10795``, a buffer in the middle channel that drives the power
controller's registers near the ``tile_pwr_req`` port on the north edge;
the group's tap stands beside that buffer, not beside the registers, so
the long wire stays. Moving such a leaf to its registers is the next step.

.. list-table:: After the whole clock stage (placement estimate, SS, derates lifted)
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - top clk registers, min / mean / max (ps)
     - 607.9 / 670.5 / 796.1
     - 608.2 / 661.6 / 736.6
   * - ``u_merge`` registers, max (ps)
     - 796
     - 737
   * - hold buffers
     - 7,795
     - 6,795
   * - setup after repair
     - -115.1 ps (``u_lane_forward/ready[0]``)
     - -38.5 ps (``tile_pwr_req``, 3 endpoints)
   * - port registers outside 25 ps of the mean
     - 0 (4 moved nearer the root)
     - 1 (``u_power_ctrl/request``, 47.0 ps; its move was undone by the
       45 ps clock slew bound)

Global route: no overflow, 496,850 um (run 019: 504,605 um).

Route
-----

Detailed routing took 6,409 s (run 019: 7,221 s), with router markers
9,401, 1,014, 555, 22, 4, 4 and 0 over its passes, and the finishing
stage 457 s. The flow's final report gave setup -184.9 ps at SS on
``u_tile_4/cfg_valid`` from ``u_station_4/u_loader/u_fifo/read_pointer[1]``,
whose clock comes through ``clknet_4_1__leaf_clk_regs``::

   10   73.76   18.43   30.37  549.64 ^ clkbuf_4_1__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
               479.94  160.09  709.73 ^ clkbuf_leaf_155_clk_regs/A (BUFx16f_ASAP7_75t_L)

That tap net runs about 175 um along the west channel to ten leaf buffers,
and routed it has 160 ps of wire delay and 480 ps of slew at its far end.
With the flow's SPEF, 164 clock pins see more than 60 ps of slew, among
them the ring_clk leaves that feed the station clock gates (up to 628 ps at
``clkbuf_leaf_17_ring_clk_regs``) and the input of ``clock_tap_2``, whose
feed from ``clknet_4_3__leaf_clk_regs`` the leaf balancing added (534 ps).

Routed top before the ECO
-------------------------

The routed database with its names fixed as the final files have them
(build/diag020) was given ``signoff run --only
slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions,routing``:

.. list-table::
   :header-rows: 1

   * - check
     - run 020 before its ECO
     - run 019 before its ECO
   * - parasitics, corners, exceptions, constrained, sdc, routing
     - pass
     - pass
   * - electrical
     - 37 slews at SS, worst 0.736 ns at ``_223_/B`` and 0.628 ns at
       ``clkbuf_leaf_17_ring_clk_regs/A``
     - 42 slews, worst 0.670 ns
   * - slack, setup
     - -145.2 ps at SS (87 endpoints, ``u_station_1`` loader to
       ``u_tile_1/cfg_valid``); ``irq`` -4.2 ps
     - -125.5 ps (120 endpoints)
   * - slack, hold
     - -140.1 ps at SS, -148.8 ps at TT (581 endpoints), -154.9 ps at FF,
       ``u_merge/gen_tile_block[0]`` to ``u_merge/gen_chain[0]``
     - -88.6 ps at SS, -122.2 ps at FF
   * - clocks
     - port skew 83.7 ps at SS at ``u_lane_forward/gen_lane[3].data[0][8]``
       (20 of 339 over 50 ps); clock slew 207.4 ps at TT at
       ``u_power_ctrl/request`` (6 pins)
     - port skew 85.3 ps (4 of 339); clock slew 163.5 ps

Own scripts on the same database: flat timing at SS gives setup -180.1 ps
and hold -140.1 ps; the ``tile_pwr_ok`` bound misses by 33.1 ps at SS at
``u_merge/gen_tile_block[0].valid``, whose path runs 437 ps from the clamp
of tile 0 through four long-wire buffers to the merge register, while
recovery (+578.4 ps) and removal (+135.5 ps) of ``rail_fall`` meet.

The leaf balancing took the merge registers off the late branch, but the
routed tap and leaf nets, longer and slower than the tree stage's estimate,
now set the spread. The estimate is not the cause in itself (M4 and M5
have nearly the same resistance in the platform's rules); the tree leaves
nets of up to 175 um between a tap and its leaves, which the clock stage
never buffers after its own moves.

ECO
---

The ECO stage (flow/dmsr_top/eco.tcl with flow/lib/eco.tcl) now buffers
every clock wire longer than 100 um before its repairs (commit f0fd60e).
Against the flow's SPEF and the estimate of the new wires::

   eco before repair             worst slack max -184.9, min -152.9; failing setup 115, hold 1416
   [INFO RSZ-0048] Inserted 57 buffers in 46 nets.
   eco after clock wire repair   worst slack max -60.8, min -22.0; failing setup 24, hold 143
   [INFO RSZ-0038] Inserted 30 buffers in 44 nets.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco after repair, new wires estimated   worst slack max -7.6, min 5.0; failing setup 1, hold 0

Two starts stopped before that. The first ran with the old ECO settings
and was stopped by hand once the routed clock nets were read; the second
stopped in the timing repair with ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position`` right after its first
buffer removal, so the top's repair now removes no buffer (commit
a0f5e3a). The third edited 398 cells, and the 779 nets on them were routed
again with the other wires kept: markers 4,014, 541, 507, 5 and 0, and
6,075 s for the stage, of which the first pass over the die took 33
minutes. The flow's own report on the result gives setup -75.8 ps (TNS
-474.5 ps).

Final files after the ECO
-------------------------

``signoff run --only
slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions,routing``
on the final files:

.. list-table::
   :header-rows: 1

   * - check
     - after the ECO
     - before the ECO
   * - parasitics, corners, exceptions, constrained, sdc
     - pass
     - pass
   * - electrical
     - 22 slews at SS, worst 0.493 ns at ``u_station_5/u_loader/overflow``
       D and 0.489 ns at ``scan_en_tree_2_17_10687/A``
     - 37 slews, worst 0.736 ns
   * - slack, setup
     - -77.2 ps at SS (13 endpoints, ``u_station_1`` loader to
       ``u_tile_1/cfg_valid``); ``irq`` -4.6 ps
     - -145.2 ps (87 endpoints)
   * - slack, hold
     - -70.2 ps at SS, -90.5 ps at TT, -104.2 ps at FF (978 endpoints,
       ``u_merge/gen_tile_block[0].word[35]`` to
       ``u_merge/gen_chain[0].gen_stage.word[35]``)
     - -140.1, -148.8 and -154.9 ps
   * - clocks
     - port skew 54.5 ps at SS at ``u_power_ctrl/request`` (1 of 339; TT
       and FF pass); clock slew 70.7 ps at TT at the same register (3 pins)
     - port skew 83.7 ps (20 of 339); clock slew 207.4 ps
   * - routing
     - pass
     - pass

Its verdict::

   SIGNOFF PARTIAL dmsr_top (not signed off): 6 passed; open: slack, clocks, electrical; not run: lock, design, ...

The tiles_off mode gives the same setup and hold misses as func at SS and
FF (setup -77.2 ps on 13 endpoints, hold -104.2 ps at FF on 962
endpoints), because holding ``tile_pwr_ok`` low removes only the clamp
enable paths, and the misses lie on the configuration paths into the tiles
and between merge registers. The hold misses at FF lie between merge
registers of the same tile block, which the ECO met by 5 ps at its estimate
of the rerouted clock nets; the routed clock wires of the buffered nets
came out with other delays, so a second round against the routed SPEF is
needed.

On the routed database before the ECO (build/diag020), ``signoff run
--only levels,power,ir,grid,macros,antenna,drc,lvs,gatesim`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - result (run 020 before its ECO)
   * - power
     - pass; each tile counts with the 40.71 mW of its own run
   * - ir
     - VDD 0.93% (6.54 mV), VDD_TILE 0.48% (3.35 mV), VSS 0.79%
       (5.56 mV) at the workload, against the top's 1.8% share; the one
       failing item says that the pending row for the old miss must go
       (estimates)
   * - lvs
     - pass (metal and vias traced to the cells' pins; the kit has no LVS
       deck)
   * - gatesim
     - pass, 24 of 24
   * - grid, macros
     - pass
   * - drc
     - pass on the 385 of 1,924 windows that sign-off drew (5,710 s)
   * - levels
     - pass, with the tile's PASS on the same GDS and RTL
   * - antenna
     - not applicable

and the workload power of the whole engine, 334.62 mW (estimate). Its
verdict, ``SIGNOFF FAIL`` on ir alone, comes from the pending row of the old
IR miss, which that check asked to remove and which is gone.

Four-state runs on a routed netlist
-----------------------------------

``scripts/xstate/reload.sh --netlist`` with run 019's routed top netlist
before its ECO (build/diag019/final.v, names fixed as the final files have
them) and the tiles as RTL, every tile output forced unknown while the
tiles are off, ran in all three scenarios on one thread each:

.. list-table::
   :header-rows: 1

   * - scenario
     - cycles checked
     - result
     - run time
   * - reload (power-up, weight reload, tile reset, one frame)
     - 151,353
     - pass: no unknown top output; 960 blocks in 4 rows of each tile
       match the model
     - 2,383 s
   * - rail loss in mid-frame
     - 256,214
     - pass: ``tile_pwr_req`` low 3 cycles after the fall with no beat
       transferred in between, the registers as the interface manual
       gives them, 896 blocks of the cut frame matched, then after the
       restart 960 blocks in 4 rows of each tile
     - 3,722 s
   * - commanded power-down in mid-frame
     - 257,824
     - pass: 904 blocks of the cut frame matched, then 960 blocks in 4 rows
       of each tile
     - 3,475 s

On run 020's final netlist (build/dmsr_top/final.v, after the ECO) the
reload run passes as well: 151,353 cycles checked, no unknown top output,
960 blocks in 4 rows of each tile match the model. The rail-loss and
power-down runs on it were started at the same time and had not ended when
the session's runs were stopped.

.. image:: top_routed.png

The routed top after its ECO (runs/top_routed.png, made with
scripts/layout_png.tcl from build/dmsr_top/final.odb, as ``make pictures``
does). Run 019's picture of the top before its ECO is replaced by it.

Own scripts on the final files
------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - after the ECO
     - before the ECO
   * - ``scripts/pwr_ok_timing.tcl``, SS
     - pass: bound +31.9 ps, recovery +539.5 ps, removal +180.4 ps
     - bound -33.1 ps
   * - ``scripts/pwr_ok_timing.tcl``, FF
     - pass: bound +246.1 ps, recovery +664.7 ps, removal +127.2 ps
     - not run
   * - ``scripts/flat_timing.tcl``, SS
     - fails: setup -112.1 ps, hold -70.2 ps
     - setup -180.1 ps, hold -140.1 ps
   * - ``scripts/flat_timing.tcl``, FF
     - fails: hold -104.2 ps
     - not run
   * - ``scripts/abstract_check.tcl``, SS setup
     - fails: 233 endpoints compared, view minus flat -0.1 to +47.9 ps,
       111 over the 10 ps margin, the largest at ``u_tile_2/cfg_addr[11]``
     - (run 019: up to +45.6 ps, 90 over)
   * - ``scripts/abstract_check.tcl``, FF hold
     - pass: 200 endpoints, the two models agree, since the worst hold
       paths now lie between the top's own registers
     - (run 019: up to +15.2 ps, 70 over)

The ECO's repair, with ``tile_pwr_ok`` free in the flow's constraints,
brought the bound of finding C5 to +31.9 ps at SS. Flat timing's setup miss
(-112.1 ps) is deeper than sign-off's (-77.2 ps) by the views' missing
derate on the tile inputs (finding C9).

``scripts/clock_report.tcl`` on the final top passes at both corners: clk
mean 601.8 ps and skew 216.5 ps at SS, 410.4 ps and 187.2 ps at FF
(run 019 before its ECO: 631.8 ps and 274.3 ps at SS); ring_clk mean
607.5 ps and skew 211.3 ps at SS, 425.5 ps and 170.4 ps at FF. The tile
registers lie +0.2 to +24.7 ps from the mean of the top's clk registers at
SS and -7.9 to +2.0 ps at FF (estimates from the tile's view). The renamed
clock-gate clones are annotated in full.

Not run on the final files: DRC, LVS, IR, power, gate simulation, levels
and the rest of the whole sign-off, scan shift, the SLVT share and clamp
scripts and IR at 1.25 times the workload (they ran on the routed database
before the ECO, as above). Of the four-state runs on the final netlist only
the reload run ended; the rail-loss and power-down runs were stopped.
