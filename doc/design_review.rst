Portumna-DMSR design review
===========================

The plan was broken against the requirements with concrete cases before any
design work, and the revised plan was reviewed again in the same way. Each
row gives a fault with the case that shows it, its severity, the fix now in
the specification and the interface manual, and the run that covers it. R1
to R12 are the findings on the plan and S1 to S6 those on the revised plan.
V1 and V2 are faults found in the RTL after the reviews, C1 to C5 those
shown after the first routed top (run 014), C6 to C8 those met while
closing runs 017 and 018, C9 and C10 those found on the routed tops of
runs 019 and 020, C11 that found on run 020's ECO result, C12 that found on the ECO rounds of run 023, C13 that found on the ECO route of run 024, and C14 that found on the ECO of run 037. The C rows have a table of their own below. Bench runs are named by bench and plusargs, and the project's own
scripts by their path. A cover that does not exist yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 24 lanes layer 2 started in MAC cycle 9 and read the feature window
       before layer 1 had written the new feature into it, so every block
       used a stale feature.
     - medium
     - The window shifts at the start of the slot, the new feature enters
       position (2, 2) when it is ready, and each layer 2 pass reads that
       position in its last cycles. At 24 lanes the read follows the write
       by 25 cycles.
     - every run that checks blocks, with nonzero random weights at every
       input position including (2, 2), among them ``dmsr_tile_tb
       +test=peak`` and ``+test=quad`` at beats 45 cycles apart
   * - R2
     - The required sequence of power-up, weight reload and reset had no
       reset that kept the weights, because ``rst_n`` removes the rail and
       ``ring_rst_n`` does not reach the tiles.
     - medium
     - The tile reset command resets the tiles with rail and clock on and
       leaves the SRAMs as they are.
     - ``dmsr_top_tb +test=tile_reset`` and ``dmsr_tile_tb +test=reset``,
       both streaming a matching frame without reloading the weights
   * - R3
     - With an apron on the columns only, a 1080-row stripe gave 1074 block
       rows instead of 1080.
     - medium
     - Superseded by S1. The front end sends three apron rows above and
       below, and the tile replicates no row.
     - as S1
   * - R4
     - The kit's SRAM models OR a write into the old word, so the line
       buffer mixed rows from the second row of a frame on.
     - low
     - Every simulation uses the project's SRAM models, in which a write
       replaces the word.
     - tests/run_sram_model.sh, and ``dmsr_tile_tb +test=workload``, which
       rewrites every line buffer word with new data each row
   * - R5
     - A packet sent just after ``ring_rst_n`` rose lost its header, and the
       stations then read every later packet one flit off.
     - high
     - Every flit carries a first-flit bit, a station takes a header only
       from a first flit, and ``ring_in_ready`` is low during the ring
       reset.
     - ``dmsr_top_tb +test=ring_reset``
   * - R6
     - During scan shift the power controller's flops drove
       ``tile_pwr_req`` and the tile clock gate with shifted data, so the
       rail could drop or the tile chains could stop.
     - high
     - ``scan_mode`` holds ``tile_pwr_req`` high, passes the tile clock and
       opens the clamps, and shift starts only after ``tile_pwr_ok`` is
       high.
     - the scan shift simulation through every chain with patterns that
       toggle the controller's flops (not written yet)
   * - R7
     - A fall of ``tile_pwr_ok`` closed the clamps only after a synchroniser
       and a register, so unknown tile outputs reached the top registers,
       and a power-up just after a power-down ended before the rail had
       fallen.
     - medium
     - A low ``tile_pwr_ok`` closes the clamps directly (with a written
       exception), the event resets the lane rounds, the merge and the
       commit, the loaders then drop the writes for the tiles with ERROR[2],
       and the controller waits for ``tile_pwr_ok`` to be seen low.
     - scripts/xstate/run.sh top-power (four-state RTL run, the rail falling
       between clock edges in mid-stream with every tile output unknown at
       once), ``dmsr_top_tb +test=rail_loss`` and ``+test=power``
   * - R8
     - A 3 ns pulse on ``ring_rst_n`` reset the read side of a loader FIFO
       but not its write side, so old writes were replayed into a streaming
       tile.
     - medium
     - A ring reset holds the ring side of a loader in reset until it has
       seen the clk side in reset, and a core reset makes the clk side take
       over the write pointer, so no write is replayed.
     - ``dmsr_top_tb +test=pulses``
   * - R9
     - A broadcast register write reached tile 7 about 70 cycles after tile
       0, so tiles changed period or enable on different beats.
     - medium
     - Register writes go to staging copies that load at a frame start,
       refined by the commit of S6.
     - ``dmsr_tile_tb +test=commit`` and ``dmsr_top_tb +test=commit``
   * - R10
     - With ready slices in the lanes and every lane held valid, beats
       queued in the top and a column-j tile's top latency grew to
       45 (1 + j) + 5 - j cycles, 50 to 182 against a limit of 12.
     - high
     - The lanes are plain registers and ready is a credit, so no beat
       waits in the top. The rounds of S2 keep this.
     - ``dmsr_top_tb +test=peak`` with the exact latency of every tile
   * - R11
     - The drop along the tile's M6 straps between two of the top's M7
       straps, about 0.7% at a 60 um pitch, counted in neither level's
       share.
     - medium
     - The top's M7 straps cross every tile at 11.334 um pitch for each net,
       which brings that drop to about 0.02%, and the tile's IR check is fed
       only at the M7 via points.
     - the tile's sign-off IR run with those source points
       (``signoff/dmsr_tile.sources.toml``; runs 008 and 013)
   * - R12
     - A core sized from the synthesised area reads about 54.5% once taps,
       repair, clock and hold buffers are placed, against 53%.
     - low
     - Utilisation is measured on the routed tile and the outline is resized
       once after the first placement (run 002).
     - scripts/check_floorplan.tcl in CI and the utilisation of run 002
       (52% placed), the routed figure not measured yet
   * - S1
     - Replicating a frame's edge rows into the line buffer put pixels of
       one mosaic phase at rows of another, so the first and last three
       block rows of every frame were computed from the wrong colours.
     - high
     - The front end sends three apron rows above and below in their true
       phase, so a stripe is 246 x (H + 6) beats.
     - ``dmsr_tile_tb +test=workload`` and ``+test=quad``, and
       ``dmsr_top_tb +test=workload``, all comparing the first and last
       three block rows with the model
   * - S2
     - After one lane stalled or a reset ended, the one-cycle stagger of the
       lanes was lost, and blocks of two tiles met in a merge stage and one
       was dropped.
     - high
     - The lanes move in rounds. Lane 0 goes once every credit is back and
       lane k only k cycles later, which restores the stagger every round.
     - ``dmsr_top_tb +test=stagger`` and the single-tile parts of
       ``+test=peak``
   * - S3
     - The clamp enable was a case-analysis constant in func mode, so the
       paths from the clamp register through 131 clamps a tile into the top
       registers were never timed.
     - medium
     - The clamp register is an ordinary timed register, copied once per
       tile column and once per tile, and each tile's copy sits beside its
       east-edge clamps in the channel east of the tile.
     - sign-off timing of ``dmsr_top`` in func and tiles_off and the flat
       timing script (neither run yet)
   * - S4
     - A brief low pulse on ``tile_pwr_ok`` left the controller on, so the
       clamps reopened onto tiles that had lost their registers and
       weights.
     - high
     - A rail loss clears POWER and goes to WAIT_OFF with the clamps
       closed, and the clamps reopen only through a new power-up. V2 shows
       the limit of this fix.
     - ``dmsr_top_tb +test=rail_loss`` with a low pulse of 50 cycles, and
       scripts/xstate/run.sh top-power
   * - S5
     - A core reset put the controller straight into its off state, so the
       next power-up saw the rail still good from before the reset and
       started the tiles without a power cycle.
     - medium
     - WAIT_OFF is the reset state of the controller, and it leaves only
       after ``tile_pwr_ok`` has been seen low.
     - ``dmsr_top_tb +test=rst_n``
   * - S6
     - A broadcast register write that landed between the frame start of
       tile 0 and that of tile 7 took effect one frame apart in different
       tiles.
     - medium
     - A COMMIT write is recorded by every tile station, the top then sets
       the commit mark on the next ``tuser`` beat of every lane, and a tile
       loads its staging copies only at a marked ``tuser`` beat.
     - ``dmsr_top_tb +test=commit`` and ``dmsr_tile_tb +test=commit``
   * - V1
     - With only tile 7 enabled, lanes 1 to 6 idle and the other tiles'
       credits high, ``s_raw_tready[0]`` rose in the cycle after lane 7
       transferred, on lane 7's spent credit that was not yet masked, and
       fell again without a transfer, against the rule that it stays high
       until lane 0 transfers.
     - medium
     - No round opens in a cycle with any transfer. ``s_raw_tready[0]``
       rises only after a cycle without a transfer on any lane, by which
       time the spent credit is masked. Rounds stay at 53 cycles.
     - ``dmsr_top_tb +test=peak``, whose single-tile part runs with lanes
       1 to 6 idle
   * - V2
     - With the tiles on, ``tile_pwr_ok`` went low for 1.5 ns across a clk
       edge. The clamps closed at once, but the clamp register copies close
       only 5 cycles after the fall, so the clamps reopened for 3 cycles
       when the rail returned and passed the outputs of tiles that may have
       lost their state.
     - medium
     - A low ``tile_pwr_ok`` sets ``u_power_ctrl/rail_fall`` without a
       clock. The flag closes every clamp until the controller clears it in
       a new power-up, and it reaches the sequencer through a synchroniser
       of its own (commit 0252bc8).
     - Fixed, covered by ``dmsr_top_tb +test=rail_glitch`` with low pulses
       of 0.3 of a clk period, one period and five periods. On the frozen
       RTL the two short pulses fail and the five-cycle pulse passes,
       because the clamp register closes at the fifth edge, so the run shows
       the fault for the short pulses only. It passes on the RTL of commit
       0252bc8 (bench 16 of 16). No routed netlist of the fix has been
       simulated yet (run 018).

After the first routed top
--------------------------

The routed top of run 014 was read against the requirements, the
specification, the run records, the sign-off configuration, the flow and
the RTL. Each row gives the failing case, the fix, where it stands and what
covers it. The RTL frozen at commit 6d7fb63 is called the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 14 20

   * - id
     - failing case
     - severity
     - fix
     - state
     - covered by
   * - C1
     - The reset copies ``lane_reset_n``, ``merge_reset_n`` and
       ``station_reset_n`` had no reset of their own. From a random start
       with ``merge_reset_n`` and ``final_valid`` high, ``m_rgb_tvalid``
       was high in cycle 1 or 2 of reset, although no port may signal a
       transfer while the logic behind it is in reset.
     - high
     - The copies are cleared asynchronously by the synchronised reset, and
       ``m_rgb_tvalid``, ``irq``, ``tile_pwr_req`` and ``ring_out_valid``
       are gated in reset (commit 0252bc8).
     - fixed, shown on the routed netlist of run 018
     - the top bench's reset rule from cycle 1 of every reset (commit
       0252bc8), seen failing on run 014's routed netlist from the third
       random start and on the frozen RTL; sign-off's gate simulation of run
       018's routed top (before its ECO) passes every run from every start
   * - C2
     - ``write_dropped_any`` collected the flags of all eight stations across
       the die in one cycle and missed setup by 186.2 ps at SS (run 014). A
       stage beside the top registers would not help, because the path
       already starts beside tile 7 in the south margin.
     - high
     - A collecting register in each margin (``write_dropped_north``,
       ``write_dropped_south``) feeds ``write_dropped_any``, so ERROR[2] is
       set 1 cycle later, as the interface manual gives (section
       Configuration ring). Commit 0252bc8.
     - fixed; the flag's paths are not among run 018's setup misses
     - sign-off setup at SS on run 018, whose misses lie elsewhere
   * - C3
     - The ECO stage wrote only ``eco.odb``. Sign-off, the tile's LEF and
       Liberty, the tile GDS merged into the top and most own scripts read
       the database from before the ECO, while flat timing and scan shift
       read ``eco.odb``.
     - high
     - The ECO is the last stage of each level and writes the final
       database, GDS, netlist and SPEF, which the views, sign-off and the own
       scripts read (commit 295e2c9).
     - fixed at both levels: the tile signed off on its ECO files (runs
       017, 019, 020), and run 020's top ECO routed its 779 changed nets to
       0 markers and wrote the final files that sign-off read
     - runs 017, 019 and 020
   * - C4
     - At 1.25 times the workload with both levels, ``VSS`` reached 3.69% and
       ``VDD_TILE`` 2.63% of the 3% limit, and the top alone dropped 20.02%
       on ``VDD`` (run 014, scripts/ir_scaled.tcl, estimates).
     - high
     - Commit 295e2c9: a 0.5 um halo around the tiles instead of 1 um,
       eight 2.0 um M8/M9 straps every 25 um and M5 straps at 2.7 um. With
       this grid rebuilt on run 014's routed top, scripts/ir_scaled.tcl
       gives ``VDD`` 0.94%, ``VDD_TILE`` 1.25% (1.67% with the tile) and
       ``VSS`` 1.36% (1.76% with the tile), estimates from typical-only SRAM
       power.
     - fixed (estimates): with the abstract's straps in pieces (commit
       7b0bfd5), sign-off's ir check on run 020's routed top, with each
       tile at its own 40.71 mW, gives VDD 0.93%, VDD_TILE 0.48% and VSS
       0.79% against the top's 1.8% share; at 1.25 times the workload
       scripts/ir_scaled.tcl gives VDD 1.16%, VDD_TILE 1.72% and VSS 1.89%
       with the tile's own drop against 3% (run 019)
     - sign-off's ir check on run 020 before its ECO; scripts/ir_scaled.tcl
       on run 019
   * - C5
     - The path from ``tile_pwr_ok`` to the clamps (1.0 ns bound, R7) is
       timed in no sign-off mode, because func and tiles_off hold
       ``tile_pwr_ok`` constant and shift holds the clamps open, so the
       bound can never fail.
     - medium
     - scripts/pwr_ok_timing.tcl times ``tile_pwr_ok`` free with the scan
       pins at 0 on the routed top at SS and FF, against the bound, with the
       recovery and removal checks of ``u_power_ctrl/rail_fall`` (V2).
     - met on run 020's final top: bound +31.9 ps at SS and +246.1 ps at
       FF, recovery and removal of ``rail_fall`` +539.5 and +180.4 ps at
       SS. The leaf balancing took the merge registers off the late branch,
       so the bound no longer ends behind a chain of hold buffers, and the
       ECO, with ``tile_pwr_ok`` free in the flow's constraints, repaired
       the 33.1 ps it still missed before the ECO. The top is not yet
       signed off, so the case stays open with it
     - scripts/pwr_ok_timing.tcl on runs 018 and 020
   * - C6
     - The rail-fall flag of V2 enters every tile's pass gate, so a clocked
       change of ``u_power_ctrl/rail_fall`` was timed through the eight pass
       gates and 1,048 clamps across the die, and missed setup by 264.6 ps
       before repair at the first clock-tree stage of run 018, with 489
       endpoints behind it.
     - medium
     - A setup-only false path from the flag's clock pin to every register
       outside the power controller and to every output (flow/dmsr_top/top.sdc,
       commit 295e2c9). A clock edge only clears the flag, and
       every clamp enable is closed after such an edge unless ``scan_mode``
       is 1, which tests/formal proves unbounded (``make proof-rail-fall``);
       a controller whose clamp copies lose their reset fails the proof.
     - fixed, with a proof
     - ``make proof-rail-fall`` in CI; sign-off setup of run 018
   * - C7
     - In run 018 the clock-tree stage's repair stopped with ODB-0373 when a
       move reconnected a clamp input on a tile output net, which the flow
       keeps from repair (first with gate cloning, then after 470 passes
       without it).
     - medium
     - The repair runs without gate cloning and without pin swapping, the
       two moves that put a clamp input onto a tile output net (commits
       295e2c9 and 5c7c22a). Keeping the clamps themselves from repair, the
       first fix, stopped run 019's clock stage with RSZ-3006 once the
       clamps stood at their tile pins, so they are open to repair again.
     - fixed in the flow; run 019's clock stage ran through
     - the clock-tree stages of runs 018 and 019
   * - C8
     - The tile's 30 ps input hold budget costs 5,173 hold buffers at the
       tile's clock tree (run 013: 1,872), and the routed utilisation of run
       017 is 54.44% against the floorplan check's 53 +/- 0.5%.
     - low
     - The budget was not the cause: with it at 10 ps the clock stage still
       inserted 5,007 hold buffers (run 030). Of run 027's 4,597 hold
       buffers in the routed tile, 3,262 lead into scan SI pins, whose hold
       slack at FF peaks at 25 to 30 ps with one buffer each: the flow's
       hold margin of 20 ps (``HOLD_SLACK_MARGIN``, raised from 10 in
       run 015) buffered chain hops that met hold by about 15 ps. The
       margin is 10 ps again and the 30 ps input budget stays
       (flow/dmsr_tile/config.mk).
     - fixed in the flow: the clock stage inserts 2,127 hold buffers and the
       routed tile holds 53.13% (run 031, and run 032's tile, whose final
       database is the same); its sign-off passes every check but
       ``record``, whose cell area moved as intended (run 031)
     - scripts/check_floorplan.tcl on runs 017, 030, 031 and 032
   * - C9
     - The tile's Liberty views carry no derate, because
       ``write_timing_model`` leaves the 5% on-chip variation out, so the
       top's sign-off, which times the tiles by the views, reads setup into
       the tiles and hold out of them better than the layout. On run 019's
       routed top the views read 7 to 47 ps of setup better than flat
       timing at every tile input, and 11.5 to 15.2 ps of hold better on
       the merge registers behind tile 1.
     - medium
     - Up to run 028 the flow's constraints gave the tile clock pins 70 ps
       of setup uncertainty against the clock's 30 ps (commit 1b6e07b), so
       that the flow kept 40 ps more at the tile inputs, and from commit
       52a3cea 30 ps of hold uncertainty against the clock's 10 ps at the tile
       clock pins and at the merge registers behind the tiles. Flat timing
       (scripts/flat_timing.tcl) is the figure to hold, and the views
       against flat timing are checked by scripts/abstract_check.tcl.
       Since run 029 the views carry the derates (flow/lib/view_derate.tcl),
       are written with no driving cell on any input, and give each input
       check and clocked output as tables over the clock and input slews
       (the clock's insertion at 30 ps of clock slew), joined from 20
       models written at clock slews
       of 5 to 120 ps and input slews of 5 to 160 ps
       (flow/lib/view_tables.tcl); the flow's extra margin is 10 ps of
       setup and of hold at the tile clock pins and stays 20 ps of hold at
       the merge registers.
     - open: on run 027's routed top scripts/abstract_check.tcl reads the
       new views against flat timing at -0.0 to +4.9 ps of setup at SS
       (pass) and -2.3 to +10.6 ps of hold at FF (fail, 11 merge registers
       behind tiles 2, 5 and 6 over the 10 ps margin by up to 0.6 ps; run
       029). Read on one path, the view loads the top's clock driver with
       the tile's whole clock pin capacitance (12.8 fF, 3.2 ps more driver
       delay than flat) and its clocked output arc comes 5.4 ps later than
       the tile's path in flat timing, which includes the 8.8 ps wire from
       the tile's clock pin to its first buffer. The derates alone (run 028)
       had left -9.3 to +15.0 ps at SS, largest on the inputs with the
       slowest edges at the top (cfg_valid, cfg_addr[11], rst_n, up to
       92 ps of slew at SS), and one input slew with the clock's ideal edge
       -6.1 to +7.1 ps, two errors of opposite sign that cancelled on this
       top and not on the test case of scripts/check_selftest.sh.
     - ``make abstract-check`` on run 019's routed top; runs 024 to 029
   * - C10
     - The top's clk tree leaves nets of up to 175 um between a last tap
       and its leaf buffers, and ring_clk leaves that reach station clock
       gates across the die. Routed, run 020's worst tap net had 160 ps of
       wire delay and 480 ps of slew at its far leaves, and 164 clock pins
       saw more than 60 ps of slew, which set the setup, hold and port skew
       misses of the routed top before its ECO.
     - high
     - The clock stage buffers every clock net longer than 50 um
       (``repair_clock_nets -max_wire_length 50``) ahead of its leaf
       balancing, tile alignment, port-register alignment and timing repair
       (commit 1b6e07b), and no ECO round buffers clock wires any more. The
       wires that cross a tile keep their length, since their buffers are
       legalised at the tile's edges; the slew at register clock pins is what
       sign-off holds.
     - fixed in the clock stage: sign-off's timing part on run 024's first
       ECO result read clock slew 39.2 ps at TT at most (82.4 ps in run 023),
       with port skew and every other clocks item passing
     - runs 020, 023, 024
   * - C11
     - The top's global router left M7 over the tiles unused although the
       tiles' abstract blocks only M1 to M6: with M7 the top of its range,
       it counted 615,541 M7 resources on the die against 1,631,350 with M8
       in the range. After run 020's ECO, fourteen clock nets between the
       middle channel and the margins ran round the tiles through the
       vertical channels, up to 336 um of wire for 131 um between the pins
       and 146 ps of wire delay at SS, which set the routed hold miss of
       104.2 ps at FF that the ECO had met at its estimate.
     - high
     - Every global route of the top (the routing stage and both ECO
       rounds) takes M8 into its range at zero capacity, stops on any guide
       on M8 and gives the flow's ranges back before the detailed route
       (flow/dmsr_top/layers.tcl, commit b08cf9c). On the clock-tree
       database of a trial top built with the placed tile's views, global
       routes longer than 1.8 times their pins' half-perimeter (over 50 um)
       went from 41 (16 clock nets) to 11 (5), and the wire from 509,107 to
       505,902 um, with no overflow and no guide on M8 (run 022).
     - fixed in the flow; its routed effect is measured in run 022
     - ``scripts/layers_selftest.sh`` (in ``make test``), run 022
   * - C12
     - The top's ECO judges every net that it changes by estimate, clock
       nets too. In run 023 a 20 ps hold margin buffered 5,765 endpoints,
       every net was routed again, and sign-off still read hold -19.2 ps at
       FF. A second round on the routed result buffered 68 clock nets over
       70 um, which cleared the clock slew (82.4 ps to 50.6 ps at TT) but
       left hold at -58.3 ps at FF on 557 endpoints and port skew at
       62.6 ps. A third round buffered 19 more clock nets and its own repair
       stopped at -55.8 ps of setup into ``tile_pwr_req``.
     - high
     - The long clock wires are buffered in the clock stage (C10), and no
       ECO round changes a clock net (commit 1b6e07b); the first round keeps
       10 ps of hold in hand. In run 024 the round met setup except at
       ``tile_pwr_req`` and hold +10.0 ps at its estimate with 517 edited
       cells, and sign-off's timing part on its result read setup +4.9 ps at
       SS and hold +4.4 ps at FF.
     - fixed in the ECO: the gap between the round's estimate and sign-off
       fell from 39 ps (run 023) to under 6 ps of hold
     - runs 023, 024
   * - C13
     - The top's ECO routes again only the nets whose pins it changed. In
       run 024 its detailed route stopped with DRT-1231 on a scan enable pin
       beside a new hold buffer, whose net had kept its wires; routing again
       with only that net's wires removed stayed at 570 markers for 60 passes
       that changed nothing, 254 of them between the loader FIFOs' clock
       root nets and the supply rails on M1 and M2.
     - high
     - The ECO routes again the signal nets of every cell within 0.05 um of
       an edit (2,640 more nets in run 024), so that their pins get new
       access points, and a route stopped by DRT-1231 starts every net of
       the edit again (commit b95ae2a). Clock nets keep their wires.
     - fixed in the ECO (commit 96f92ba): the same edits of run 024 routed
       to 0 markers (5,614, 790, 633, 11, 6, 2, 2, 1, 1, 0) when no pin lost
       its access, but in run 025 the route stopped with DRT-1231 on
       ``u_station_5/u_parser``'s scan input beside a new cell, started every
       net of the edit again in the same session (7,885 markers) and stayed
       at 736 for 30 passes; sign-off's routing check found one of them, a
       short on M6 between ``clamped[576]`` and tile 3. The retry in the same
       session did not read the design again (no "Reading design" in its
       log). The ECO's detailed route now runs in sessions of its own
       (flow/lib/eco_route.tcl): a session that DRT-1231 stops names the
       stranded nets and fails, and the next one reads the database from
       before the route and routes them with the edit. On run 025's routed
       top (run 028) the first session stopped on the same pin, and the
       second routed to 0 markers (7,150, 822, 645, 15, 0); sign-off's
       routing check passed on the result
     - runs 024, 025 and 028; the release run 027
   * - C14
     - The top's ECO timed its routed database with the SPEF that the flow
       extracted from it. The flow names each net that ``insert_buffer``
       makes after its buffer (``clock_tap_*``, ``tile_clock_delay*``, the
       scan trees), and the SPEF reader took such a net's nodes
       (``clock_tap_25:8``) for pins of the buffer (STA-1652), so those
       clock nets had no wires in the ECO's session. Read once with both
       corners loaded, the SPEF also left the fast corner's wire delays off
       (run 036: hold at FF +10.0 ps at the ECO's estimate, -3.7 ps in
       sign-off's reports). In run 037, with the SPEF read once for each
       corner, the ECO's session timed ``clock_tap_25``'s stage at 16.8 ps
       where sign-off reads 38.7 ps, and read hold at FF at +21.0 ps on
       ``u_merge/gen_chain[1].gen_stage.word[22]``, where sign-off and flat
       timing read -3.1 ps.
     - high
     - Each ECO reads the SPEF once for each corner (commit cf79bbb). A
       hold round on the top's ECO result (make stage ``eco_hold``, commit
       b78deb8) starts from the result with those nets renamed and a SPEF
       extracted with the new names (flow/lib/names.tcl), and repairs hold
       to 10 ps; in run 037 it read -3.1 ps at that endpoint, as sign-off
       did, and put in 54 hold buffers. The ECO round itself still reads the
       flow's SPEF with the old names.
     - fixed in the hold round: run 037's top signed off with hold +7.8 ps at FF, and flat timing read +15.4 ps at SS and +6.7 ps at FF (the latter inside a tile)
     - run 037
