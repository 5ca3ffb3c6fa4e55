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
  again at the top's placement stage. Every stage before each restart was
  up to date by content.

No stage input differs between 7814525 and the commits after it, so every
file that the run read is that of 7814525. Figures that rest on the tile's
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

ECO_ROUTE_PENDING
