Run 019: the tile rebuilt and signed off again, the top routed before its ECO
=============================================================================

The build cache was empty, so the tile was built again from commit 65e1a19
(its flow inputs unchanged since run 017) on 8 threads, and the top followed
from commits 99052f9 to 5c7c22a with the fixes below. The top was routed
to GDS, but its ECO stage was not run, because it would not have ended in
the session; part of the sign-off and three own scripts ran on the routed
database before the ECO instead. Figures that rest on the tile's
views or on the SRAMs' typical-only Liberty are estimates.

Tile
----

The tile's ECO stage ran twice, first at 65e1a19 and again at 99052f9 after
flow/lib/eco.tcl changed. Its final database, netlist and SDC and its three
Liberty views came out identical by checksum, and its GDS and SPEF differ
only in what the writers stamp. The whole sign-off on those files, at commit
7b0bfd5::

   SIGNOFF PASS dmsr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 017's (setup +8.849 ps at SS, hold +15.37 ps at FF,
40.708 mW, 33,302 synthesised cells, 190,400 um of wire), so the tile's row
in runs/signoff.csv stands.

Tile current in the top's drop analysis
---------------------------------------

Run 018's sign-off read 3.07% on VDD_TILE at ``u_tile_6``, where the own
script, which spreads each tile's current over its M6-M7 vias, read 1.26%
at 1.25 times the workload. The floorplanned top of this run, with each tile
drawing the 40.708 mW of its sign-off and the bumps of
signoff/dmsr_top.sources.toml, gave on VDD_TILE:

.. list-table::
   :header-rows: 1

   * - tile current at
     - worst drop
     - where
   * - the abstract's supply pins, one shape for each 165 um strap
     - 19.57 mV (2.80%)
     - ``u_tile_6``, on its centre line (459.4, 65.6)
   * - the same pins in pieces of 33 um
     - 4.75 mV (0.68%)
     - ``u_tile_6``
   * - pieces of 11.334 um
     - 3.05 mV (0.44%)
     - ``u_tile_7``
   * - pieces of at most 5.4 um (flow/lib/abstract.tcl)
     - 2.97 mV (0.42%)
     - ``u_tile_7``
   * - pieces of 2 um
     - 2.65 mV (0.38%)
     - ``u_tile_5``
   * - sinks at each M6-M7 via over the tiles (the own script's model)
     - 7.06 mV (1.01%)
     - via over ``u_tile_6`` (458.8, 95.3)

OpenROAD's drop analysis ties each pin shape of a macro to one node at the
shape's middle, so with whole straps every tile drew its current through
the M7 straps at its centre line. The abstract now writes the straps in
pieces (commit 7b0bfd5); the pin is the same union of metal. The pieces read
below the via model, which also counts the M6-M7 cuts, so the own script's
figure remains the one of record at 1.25 times the workload. VSS and VDD
were not analysed on the floorplan, since the top's own cells were not yet
placed. The sign-off figure on a routed top is still to come.

Top
---

Five starts of the clock stage stopped before this run's route:

.. list-table::
   :header-rows: 1

   * - start
     - stopped at
     - tool's lines and cause
     - fix
   * - a
     - the first port-register step
     - ``invalid command name "all_fanout"``; the flow's timer has neither
       all_fanin nor all_fanout
     - registers found by a netlist walk from the clk ports (commit ee02ff3)
   * - b
     - stopped by hand after 15 minutes in the same step
     - the clk means were taken again over 6,000 registers at every step
     - means taken once (commit 1f0a6b3)
   * - c
     - stopped by hand after 10 minutes in the same step
     - one wire estimate for each move
     - all registers in rounds, one estimate a round (commit 757f2a3)
   * - d
     - stopped by hand before routing
     - after the tree 704 ps of slew at the clamps of ``cfg_err`` on tiles 3
       and 7, which the placer had pulled towards the stations, on tile
       output nets that take no buffer
     - clamps moved beside their tile pins (commit 88943eb)
   * - e
     - clock-stage repair, pass 60
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       u_isolation/net6633``, after ``Load pin
       'u_isolation/gen_tile[3].gen_bit[102].u_clamp/_0_/B' is dont_touch``
     - clamps open to repair, pin swapping left out (commit 5c7c22a)

The sixth start went on. Its figures:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 28 registers moved beside the tile inputs they drive, 98 to 381 um:
       seven of ``u_power_ctrl/tile_rst_n`` and 21 last lane stages
   * - clock stage, tile pins
     - 7.2 to 20.8 ps after the mean of the top's clk registers at SS, and
       from 11.0 ps after to 5.5 ps before it at FF, after one BUFx4 step on
       each pin
   * - clock stage, port registers
     - 325 on clk port paths; 191 delay buffers at early ones and 4 clock
       pins moved one buffer nearer the root, after which all 325 lie within
       25 ps of the mean at the flow's estimate
   * - clock stage, clamps
     - 450 of 1,048 moved beside their tile pins
   * - clock stage, repair
     - setup ended at -115.1 ps at ``u_lane_forward/ready[0]`` (79
       endpoints, RSZ-0062); 7,795 hold buffers, hold ended at -39.3 ps at
       ``u_merge/gen_tile_block[1].word[83]`` (RSZ-0064)
   * - after the clock stage (own report, placement estimate)
     - WNS -75.2 ps on 184 merge word registers of the ``tile_pwr_ok``
       bound; -34.9 ps in clk from ``u_power_ctrl/tile_clamp_open[7]``
       through the clamps of tile 7 to ``u_merge/gen_tile_block[7].valid``;
       hold -32.8 ps
   * - global route
     - no overflow, 504,605 um (run 018: 493,754); WNS -163.7 ps with
       global-route parasitics (run 018: -263.1)
   * - detailed route
     - router markers 9,764, 1,131, 710, 7, 0 (run 018: 9,856, 937, 613,
       23, 6, 6, 0); 452,093 um; 7,221 s for the stage (run 018: 3,547 s),
       of which the first pass took 36.6 minutes

The worst ``tile_pwr_ok`` path at the clock stage::

   tile_pwr_ok (in)                                      38.5
   wire9875/Y (BUFx16f_ASAP7_75t_R)                     257.3
   u_isolation/_13_/Y (AO31x2_ASAP7_75t_SL)             370.0
   u_isolation/gen_tile[1].gen_bit[58].u_clamp/_0_/Y    698.3
   hold18033/Y (BUFx2_ASAP7_75t_R), ten hold buffers   1056.8
   u_merge/gen_tile_block[1].word[56]$_DFF_P_/D        1057.0
   max_delay 1000.0, setup 18.2                        -75.2 slack (VIOLATED)

Diagnosis. The top's clk tree reaches its registers between about 577 and
800 ps at SS (clock-stage database, derates lifted, placement estimate).
Most groups of registers lie between 620 and 690 ps, but 303 registers
arrive after 740 ps: 293 of them are ``u_merge``'s (123 of
``gen_tile_block[1]``), up to 795 ps on leaves such as
``clknet_leaf_44_clk_regs``, in the channel between tiles 1 and 2 and the north margin above it.
The merge registers behind the clamps thus come late against the tile's
launch, so hold repair puts up to ten buffers
(358 ps) between each clamp and its merge register. Those buffers lie on the
``tile_pwr_ok`` path to the same register as well, which then misses its
1 ns bound (C5). The same spread set the port skew of run 018, and the port
registers now sit within 25 ps of the mean by the step above; it also makes
the clamp-enable path from ``tile_clamp_open[7]`` miss. A trial on the clock-stage database, outside the flow, reconnected each
leaf buffer whose registers came more than 35 ps after the mean to the net
one buffer nearer the root. Four rounds moved 152 leaves and made the
spread worse (latest register 934 ps, hold -167.5 ps at
``u_merge/gen_tile_block[1].word[83]``), because the upper nets then carry
the leaves' long wires. The merge branch therefore has to be balanced by the
tree builder itself, for example with the merge registers clustered apart,
so that the clamped tile outputs need few hold buffers; that is not yet
built. The detailed route took twice as long as run 018's, with the clamps now in
clusters at the tile pins.

Routed top before the ECO
-------------------------

The routed database of the base variant, with the colliding net names
fixed as flow/lib/names.tcl did at commit 5c7c22a (build/diag019, a copy of
signoff/dmsr_top.toml pointing at it), was given ``signoff run --only
slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions,routing``:

.. list-table::
   :header-rows: 1

   * - check
     - result (run 019 before its ECO)
     - run 018 before its ECO
   * - parasitics, corners, exceptions, constrained, sdc
     - pass
     - pass
   * - electrical
     - 42 slews at SS, worst 0.670 ns at
       ``u_merge/gen_chain[0].gen_stage.word[112]`` D and 0.633 ns at
       ``u_isolation/wire19032``; none on the clock gate clones' SE pins
     - 49 slews, worst 1.018 ns at the clones' SE pins
   * - slack, setup
     - -125.5 ps at SS in func (120 endpoints, ``tile_clamp_open[7]`` to
       ``u_lane_forward/ready[0]``); -96.7 ps in tiles_off
       (``u_station_4`` to ``u_tile_4/cfg_wdata[4]``)
     - -110.5 ps (``tile_rst_n[7]`` to ``u_tile_7/rst_n``)
   * - slack, hold
     - -88.6 ps at SS, -99.8 ps at TT, -122.2 ps at FF (1,328 endpoints,
       ``u_tile_1/m_blk_data[83]`` to ``u_merge/gen_tile_block[1].word[83]``),
       and ring_clk scan links
     - -83.4 ps at SS, -92.0 ps at FF
   * - clocks
     - port skew 85.3 ps at SS at ``u_power_ctrl/tile_clamp_open[3]`` (4 of
       339 port registers over 50 ps); clock slew 163.5 ps at TT at
       ``u_power_ctrl/request`` (5 pins), one of the 4 clock pins that the
       port step moved nearer the root
     - port skew 92.5 ps (17 of 338 over); clock slew 145.3 ps at TT
   * - routing
     - pass (0 markers, no opens or shorts)
     - pass

Its verdict::

   SIGNOFF PARTIAL dmsr_top (not signed off): 6 passed; open: slack, clocks, electrical; not run: lock, design, ...

Own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_report.tcl``, SS
     - fails as in run 018 (12 clock drivers without parasitics, the first
       ``clkbuf_1_0_2_clk``). The SPEF read-back reports ``net
       clone_1_u_clock_gate/u_icg not found``: the tree builder's clones of
       the tile clock gate stand at the top level with a slash in their
       names, which the reader takes for a divider. With those three
       instances renamed (flow/lib/names.tcl, commit 4e7e618) the
       report passes on the same routed database: clk mean 631.8 ps and
       skew 274.3 ps, ring_clk mean 602.7 ps and skew 252.4 ps, tile
       registers -13.8 to +24.4 ps from the mean of the top's clk registers
   * - ``scripts/pwr_ok_timing.tcl``
     - SS: bound -32.4 ps at ``u_merge/gen_tile_block[1].word[56]``,
       recovery and removal of ``rail_fall`` met; FF: pass, bound +274.2 ps,
       recovery +737.7 ps, removal +46.8 ps
   * - ``scripts/flat_timing.tcl``
     - SS: setup -127.6 ps, hold -88.6 ps; FF: hold -135.3 ps
   * - ``scripts/abstract_check.tcl``, the tile's views against flat timing
     - SS setup: fails, 237 endpoints compared, view minus flat 0.0 to
       +45.6 ps, 90 over the 10 ps margin; FF hold: fails, 209 endpoints,
       0.0 to +15.2 ps, 70 over
   * - ``scripts/ir_scaled.tcl``, 1.25 times the workload (estimate)
     - pass: ``VDD`` 1.16%, ``VDD_TILE`` 1.30% (1.72% with the tile's
       0.42%), ``VSS`` 1.49% (1.89% with the tile's 0.40%)

The clock pins that the port step moved nearer the root hang on longer
wires, hence the clock slew at ``u_power_ctrl/request``; the step needs a
slew bound on such a move. The hold misses are those of the merge branch
and of the ring_clk scan links, which the ECO would have taken on.

The tile's views and the tile netlist
-------------------------------------

The view session reproduces sign-off's figures exactly (setup -125.5 ps
at SS, hold -122.2 ps at FF), and on the top's own endpoints among those
compared at SS the two models agree within 0.04 ps. The view is
optimistic at every tile input and on the paths out of tile 1:

.. list-table::
   :header-rows: 1

   * - endpoint
     - view
     - flat
     - view minus flat
   * - ``u_tile_2/cfg_addr[11]``, setup at SS
     - +54.9 ps
     - +9.3 ps
     - +45.6 ps
   * - ``u_tile_4/rst_n``, setup at SS
     - +13.0 ps
     - -23.3 ps
     - +36.3 ps
   * - ``u_tile_4/cfg_wdata[4]``, setup at SS
     - -96.7 ps
     - -109.8 ps
     - +13.1 ps
   * - ``u_merge/gen_tile_block[1].word[83]``, hold at FF
     - -122.2 ps
     - -135.3 ps
     - +13.1 ps

Over all 792 tile inputs the view reads setup 7 to 47 ps better than the
tile netlist does (median 17 ps). write_timing_model leaves the 5% derates
out: a view of the self-test's small tile came out the same with and
without them. Each input's setup value in the view therefore holds the
tile's data path and clock insertion at their nominal delays, which the
top's derates do not reach, since they apply to delays and not to checks.
From ``cfg_addr[11]``, 5% of 524 ps of data path and of about 190 ps of
clock insertion give 36 ps of the 45.6 ps. The rest comes from the pin's
slew, 86 ps at the top against the 18 ps of the BUFx4 with which the view
was written, which slows the hold buffers behind the pin. The 11.5 to
15.2 ps of hold on the merge registers behind tile 1 fit the view's one
delay for each output, which is that of the slowest path through the
tile's clock tree; this is not yet shown. Until the views carry the
derates, sign-off's setup into the tiles and hold out of them read better
than the layout, and flat timing's figures are the ones to hold.

Drop at 1.25 times the workload
-------------------------------

A sign-off run of power and ir alone on the same database gave the top's
own cells 9.314 mW at the workload. It counted no tile current ("the
power of dmsr_tile is only what Liberty and power.macro_mw state"), so of
its ir check only the ``VDD`` figure (1.02% at
``clkbuf_leaf_79_clk_regs``) stands.
``scripts/ir_scaled.tcl`` adds the tile's own 40.708 mW at each tile's
M6-M7 vias, 418.7 mW in all at 1.25 times the workload (estimates, SRAM
power typical only):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - with the tile
   * - ``VDD``
     - 8.14 mV (1.16%)
     - east margin (730.6, 135.3)
     -
   * - ``VDD_TILE``
     - 9.09 mV (1.30%)
     - via over ``u_tile_5`` (243.6, 100.7)
     - 1.72% of 3%
   * - ``VSS``
     - 10.43 mV (1.49%)
     - ``clkbuf_3_1_2_clk_regs`` (191.6, 73.4)
     - 1.89% of 3%

.. image:: top_ir_VDD.png
.. image:: top_ir_VDD_TILE.png
.. image:: top_ir_VSS.png

The maps (``make ir-maps RUN=019``, scripts/ir_map.tcl) show each node's
drop, the tiles' outlines and the worst point.

Not run: the top's ECO and DRC, LVS, gate simulation, levels and the rest
of its sign-off, the clock report at FF, the four-state runs on a routed
netlist and the hand-off.

The routed top before its ECO was pictured in runs/top_routed.png (made with
scripts/layout_png.tcl from that database), which run 020's picture of its
top after the ECO has replaced.
