Run 037: release run of the current design with hold repaired behind the tiles
=============================================================================

``make signoff RUN=037 SIGNOFF_RECORD=1`` from a fresh clone of commit
d4eaa14 in an empty build folder on a new machine, at the Makefile's pinned
thread counts (tile stages 8, top stages 12, sign-off 8, and 3 for the parts
of the sign-off that run beside the top's flow). Commits were pulled into the
run's checkout while it ran, each before the first stage that reads the
files it changes:

- cf79bbb (the ECO scripts read the routed SPEF once for each corner), before
  the tile's ECO stage;
- a66b1c3 (the top's flow constraints: 20 ps more hold margin at every
  register behind the tiles), before the top's synthesis;
- 907b89f and 7814525 (``make signoff`` in two parts, the top's second ECO
  round retired), with make restarted at the tile's finishing stage and
  again at the top's placement stage (the first restart's make ran the
  side part beside the top with the parent's job slots, which held the
  top's placement back; 7814525 gives the side part a make of its own);
- 802293d and b78deb8 (the top's hold round, ``eco_hold``), after the top's
  sign-off had read hold -3.1 ps at FF on the ECO's result. That sign-off
  was stopped before its verdict, and make was restarted twice as ``make -o
  signoff-side signoff-top RUN=037 SIGNOFF_RECORD=1``: the side part (the
  tile's sign-off and the own checks that read only the tile, the
  synthesised top or the floorplanned top) had ended, and the new stage
  changes none of the files that it reads. The first of those restarts ran
  the hold round of 802293d, which read the flow's SPEF and saw hold at
  +7.8 ps; it was stopped in its route once the cause below was found.

Every stage before each restart was up to date by content. No stage input
differs between b78deb8 and the commits after it, so every file that the
run's stages read is that of b78deb8, which the hand-off manifest names. Figures that rest on the tile's
views or on the SRAMs' typical-only Liberty are estimates.

Changes against run 036
-----------------------

- No RTL change (the RTL of 79353fb).
- The ECO of each level reads the routed SPEF once for each corner
  (``read_spef -corner``). Read once with both corners loaded, run 036's
  ECO estimated hold at FF at +10.0 ps where sign-off's reports read
  -3.7 ps.
- The top's flow constraints (flow/dmsr_top/flow.sdc) give every register
  at the end of a path out of a tile 20 ps more hold margin than the
  clock's, as the merge registers already had: 1,025 clock pins, the merge
  registers, the 32 tile error copies, 7 credit pipe stages and 2 ready
  flags of ``u_lane_forward``. Run 036's error copies had the clock's 10 ps
  only, and missed hold at FF by 3.7 ps at sign-off and by 11.1 ps in flat
  timing.

Tile
----

Stage times (8 threads): synthesis 82 s, floorplan 64 s, global placement
124 s, placement 113 s, clock tree 80 s, route 1,147 s, finishing 118 s, ECO
155 s, views 133 s. The ECO, now with the SPEF read for each corner, met
its margins without an edit::

   eco before repair
   worst slack max 52.6
   worst slack min 6.7
   eco: 0 new or resized cells

(run 033's ECO, with one read, edited one cell.) The tile's sign-off, run
beside the top's flow on 3 threads::

   SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +52.6 ps at SS, hold +6.7 ps at FF, 40.36 mW, 4,780.5 um2 of cells,
187,590 um of wire (runs/signoff.csv).

Top
---

Stage times (12 threads): synthesis 130 s, floorplan 53 s, global placement
208 s, placement 355 s, clock tree 733 s, route 2,303 s, finishing 251 s.
The clock stage's setup repair ended at -3.3 ps (``irq``), and its hold
repair reached its margin with 1,714 buffers::

   final |       0 |    1714 |            0 |    +0.5% |  10.003 |   0.000 | u_merge/gen_tile_block[6].word[76]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1714 hold buffers.

Global routing left no overflow (11.95% of the resources used, M7 1.32%,
501,213 um). The detailed route reached 0 violations after 13 iterations
(10,562 after the first, 1,189 after the second). The flow's finishing
report, which reads the SPEF once for both corners, gives setup +1.0 ps and
hold -33.3 ps (``u_reset_sync/stage_2`` to ``station_reset_n``).

The ECO's repair (``eco_edit``, 68 s), with the SPEF read for each corner::

   eco before repair
   worst slack max -6.1
   worst slack min -34.3
   eco after repair, new wires estimated
   worst slack max 17.3
   worst slack min 10.0
   eco: 671 new or resized cells
   eco: 4446 nets to route again (changed)

The ECO's route (``eco``, 3,696 s with its report and GDS) ran in two
sessions: the first stopped with DRT-1231 in its third iteration
(``u_merge/gen_chain[2].gen_stage.word[3]`` SI, net ``u_merge/_1830_``),
and the second routed to 0 markers (6,873, 832, 670, 16, 3, 2, 2, 1, 1, 1,
1, 1, 1, 0). The hand-off and the top's sign-off followed. Its timing part
read setup +12.7 ps at SS and hold -3.1 ps at FF, on
``u_merge/gen_chain[0].gen_stage.word[22]`` to
``u_merge/gen_chain[1].gen_stage.word[22]``, a path inside the top, and
flat timing read the same -3.1 ps there.

Hold round
----------

The ECO's session had timed that path at +21.0 ps. Its capture clock passes
``clock_tap_9`` and ``clock_tap_25``, whose stage the session put at
16.8 ps and sign-off at 38.7 ps. The flow names each net that
``insert_buffer`` makes after its buffer, and reading the routed SPEF the
timer took such a net's nodes (``clock_tap_25:8``) for pins of the buffer
(STA-1652), so those clock nets had no wires in the ECO's session (finding
C14 of *Portumna-DMSR design review*). The top's final files are written
with those nets renamed (flow/lib/names.tcl), which is why sign-off and
flat timing see the wires.

The hold round (``eco_hold``, 2,147 s in all) starts from the ECO's result
with those nets renamed (142 nets and 3 instances) and a SPEF extracted with
the new names, and read the path as sign-off does::

   eco before repair
   worst slack max 12.5
   worst slack min -3.1
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   eco after repair, new wires estimated
   worst slack max 12.5
   worst slack min 10.0
   eco: 54 new or resized cells
   eco: 356 nets to route again (changed)

Its route ran in one session to 0 markers (833, 327, 316, 2, 0). The flow's
final report, which still reads the SPEF once, gives setup +12.4 ps.

Sign-off
--------

Both levels' sign-off with ``--record`` (runs/signoff.csv)::

   SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS (func)
     - +52.6 ps
     - +12.6 ps
   * - hold at FF (func)
     - +6.7 ps
     - +7.8 ps
   * - shift mode setup at SS
     - (tile sign-off)
     - +496.9 ps
   * - clock slew
     - 20.6 ps
     - 31.4 ps
   * - port skew
     - 18.5 ps
     - 90.1 ps (limit 50 ps on clk, 500 ps on ring_clk; passes)
   * - IR drop at the workload
     - 0.30%
     - 0.95%
   * - power at the workload
     - 40.36 mW
     - 332.2 mW with the eight tiles
   * - placed cells
     - 34,933
     - 34,626
   * - DRC markers judged
     - 0
     - 0
   * - mutant survivors
     - 8 and 91
     - 19, 90, 98 and 110

The top's DRC part took 2,420 s of its run. Figures that rest on the tile's
views or on the SRAMs' typical-only Liberty are estimates.

Own checks
----------

Each own check of ``make signoff`` ran on the run's final files.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_vt
     - pass, SLVT 23.0% of 34,933 tile cells and 16.2% of 34,626 top cells
   * - check_clamps
     - pass, 1,048 of 1,048
   * - check_floorplan
     - aspect fails, 1.568:1 (listed in signoff/pending); utilisation
       53.01% passes
   * - check_channels
     - pass, widest 12.000 um
   * - scan_shift
     - pass, tile 2 chains of 2,195 flops; top 20 chains, 41,339 flops
   * - xstate reload on the synthesised top
     - pass, 151,353 cycles, no unknown output, 960 blocks in 4 rows of each
       tile match the model
   * - clock_report
     - pass at both corners: tile clk 230.1 ps mean, 36.6 ps skew at SS,
       144.7 and 33.1 ps at FF; top clk 688.8 and 132.0 ps, ring_clk 641.9
       and 301.4 ps at SS; top clk 449.5 and 100.8 ps, ring_clk 410.7 and
       201.3 ps at FF
   * - flat_timing slow
     - pass, setup +12.6 ps, hold +15.4 ps
   * - flat_timing fast
     - pass, setup +140.1 ps, hold +6.7 ps (inside a tile)
   * - abstract_check slow
     - pass, setup, 352 endpoints, views minus flat -7.6 to +5.1 ps
   * - abstract_check fast
     - fail (listed in signoff/pending), hold, 420 endpoints, views minus
       flat -2.3 to +10.6 ps, 6 over the 10 ps margin, the largest at
       ``u_merge/gen_tile_block[6].word[27]``
   * - pwr_ok_timing
     - pass at both corners: bound slack +111.7 ps at SS and +325.9 ps at
       FF; recovery and removal of ``rail_fall`` +547.3 and +162.4 ps at SS
   * - ir_scaled (1.25 times the workload)
     - pass: tile 0.37%; top VDD 1.09%, VDD_TILE 1.29% (1.66% with the
       tile's own drop), VSS 1.42% (1.77% with the tile's)

Each part of the sign-off wrote its status under build/signoff_status:
dmsr_tile 0, dmsr_top 0, side 2 (check_floorplan's listed aspect miss),
top 2 (abstract_check's listed miss at FF).

The three four-state runs on the final top netlist with the tiles' RTL
(``scripts/xstate/reload.sh --netlist build/dmsr_top/final.v``, the
commands of ``make check-xstate-final``, run by hand in the run's checkout
after the sign-off, the last two side by side) pass::

   xstate reload: PASS (151353 cycles checked, no unknown output, 960 blocks in 4 rows of each tile match the model)
   xstate reload: PASS (rail_loss: 256214 cycles checked, no unknown output, registers as the interface gives, 896 blocks of the cut frame matched, then 960 blocks in 4 rows of each tile match the model)
   xstate reload: PASS (power_down: 257824 cycles checked, no unknown output, registers as the interface gives, 904 blocks of the cut frame matched, then 960 blocks in 4 rows of each tile match the model)

(835 s, and 1,091 s for each of the other two.)

runs/top_routed.png and runs/tile_routed.png are the run's routed levels
(scripts/layout_png.tcl on the final databases).
