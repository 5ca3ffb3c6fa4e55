# Portumna-DMSR

Portumna-DMSR is the joint demosaic and super-resolution engine of a
smartphone camera ISP. It turns 1080p60 raw Bayer or Quad-Bayer video with a
noise code on every pixel into 2160p60 RGB, in ASAP7 at a 1.0 GHz core
clock. Eight identical hardened tiles (`dmsr_tile`, two INT8 convolution
layers each, five SRAM macros each) sit under an always-on top (`dmsr_top`)
that forwards the raw lanes, merges the tiles' blocks, carries the
configuration ring and sequences the tiles' switched rail.

![Routed tile](runs/tile_routed.png)

The routed tile of run 034 (the same final database as run 033's): the raw
line buffer over weight macro W0 on the west edge, W1 over W2, the feature
buffer, and the block register along the east edge (made with
scripts/layout_png.tcl, as `make pictures` does, from its final database). runs/top_routed.png shows the routed top of run 027
after its ECO, eight tiles in two rows of four.

## Status

**Release 1.0 is commit 68f1bbd.** Run 027 is the release run:
`make signoff RUN=027 SIGNOFF_RECORD=1` from a clean clone with an empty
build folder, at the Makefile's pinned thread counts (tile stages 8, top
stages 12, sign-off 8). It started from commit 96f92ba; commits 39e8d5e and
68f1bbd, which change records, documents, signoff/pending and the own check
scripts/abstract_check.tcl only, were pulled into its checkout before its
hand-off, sign-off and own checks, so every file that the run read is that
of 68f1bbd (runs/027-release-run.rst). It gave:

    SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are **signed off**, the top with `levels` applied on this
run's tile. The tile's files are the same as in runs 017 to 025 (same
SHA-256 sums). The top's ECO route, which in run 025 stalled at 736 markers
after a DRT-1231 stop and left one short, now runs in sessions of its own
(finding C13): its first session stopped with DRT-1231 on the same pin,
and its second routed to 0 markers.

Two own checks failed in run 027: the tile's routed utilisation (54.44% against 53 +/- 0.5%, C8),
and the tile's views against flat timing (C9; views better than flat by up
to 52.8 ps of setup at SS and 17.1 ps of hold at FF). Flat timing with all
eight tile netlists passed at both corners (setup +3.4 ps at SS, hold
+2.6 ps at FF). Sign-off margins are thin (+3.4 ps setup, +2.6 ps hold).

**Since release 1.0**: the tile repairs hold to a 10 ps margin (53.13%
routed utilisation in run 032, C8 closed), and the tile's views carry the
derates and tables over clock and input slews (C9, run 029). Release run
032 (commit 8d6ecf3 with 09d4591) gave SIGNOFF PASS at the tile and SIGNOFF
FAIL at the top, on slack (setup -28.5 ps at `tile_pwr_req` at SS, hold
-20.6 ps on one scan hop at FF) and one routing short
(runs/032-release-run.rst).

**Current design** (RTL of commit 79353fb, not released): the RTL mends of
the lanes' rounds, the output block, the tile's configuration port and the
overflow flag (commit 27775b3), the lanes' frame flags (commit 401acbf),
and the lanes' lead and lag bounds with the commit marked on each lane by
frame count (commit 79353fb), each with bench runs that fail before the
mend; the interface manual's added outcomes, and the own checks' corners,
placed-stage band and die aspect. It has no sign-off verdict yet. Release
run 033 (RTL of 27775b3) was stopped in its sign-off: its tile, routed at
53.01% utilisation, passes every check of a sign-off run by hand but
`record` (setup +52.5 ps against the recorded +27.1 ps, hold +6.7 ps); its
top's ECO routed to 0 markers, and flat timing missed setup at SS by
15.3 ps and hold at FF by 21.8 ps (runs/033-release-run.rst). Release runs
034 (commit 4da902e) and 035 (commit 401acbf) reused that tile, whose
stages are up to date by content, and were stopped in the top's ECO when
the top's RTL changed (runs/034-release-run.rst, runs/035-release-run.rst).
Release run 036 (`make signoff RUN=036 SIGNOFF_RECORD=1` from a clean clone
of 79353fb, make restarted at 25a6d0f after the top's finishing) reused
the same tile, which gave **SIGNOFF PASS dmsr_tile** on this design (setup
+52.5 ps at SS, hold +6.7 ps at FF; runs/signoff.csv), and laid out the top
again through its ECO (0 route markers, ECO report setup +12.0 ps, hold
+7.9 ps). It was stopped before the top's sign-off verdict: the top's
sign-off reports read hold -3.7 ps at FF on tile 2's error copies, and
flat timing missed hold at FF by 11.1 ps there (setup passed at SS, +8.5
ps), so the top needs another ECO (runs/036-release-run.rst). The tile's aspect is 1.568:1 against 1.6:1, a
listed miss. Until a release run of the current design signs off, the
figures below are run 027's.

Figures below come from run 027 (commit 68f1bbd) unless a row names
another run; runs/README.rst gives each run's commits. Runs 015 to 018 were
made on an earlier history of this repository. Commit 8d6ecf3 changes the
tile's hold margin, the tile's views and the top flow's margins at the tile
pins (above); the table's figures are those of 68f1bbd's files. Figures that rest on the kit's
typical-only SRAM Liberty or on the tile's views are estimates.

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile signed off: setup +8.8 ps; top signed off: setup +3.4 ps; flat with the eight tiles' netlists +3.4 ps (`scripts/flat_timing.tcl`) | runs 017, 027 |
| hold at FF | 0 | tile signed off: +15.4 ps; top signed off: +2.6 ps; flat +2.6 ps (`scripts/flat_timing.tcl`; run 024: -9.7 ps) | runs 017, 027 |
| ring clock, asynchronous | 100 MHz | constrained in every mode; crossings pass on the routed top | run 018 |
| scan shift | 100 MHz | tile: 2 chains of 2,195 flops shift correctly (`scripts/scan_shift`); top: all 20 chains (41,295 flops) shift correctly on the final netlists of the top and the tile; shift mode met at sign-off (setup +465.7 ps at SS) | run 027 |
| clock insertion and skew | recorded at each level | tile: clk 228.5 ps mean, 28.7 ps skew at SS, 143.4 ps and 27.0 ps at FF; top: clk 682.5 ps mean, 133.0 ps skew at SS, 443.5 ps and 97.1 ps at FF, ring_clk 638.8 ps and 234.3 ps at SS (`scripts/clock_report.tcl`); sign-off: port skew 25.2 ps on clk (limit 50 ps), 118.8 ps on ring_clk (limit 500 ps), clock slew 39.2 ps at TT (limit 60 ps) | runs 025, 027 |
| clock uncertainty | setup 30 ps, hold 10 ps | in every mode's SDC; sign-off sdc passes at both levels | runs 017, 018 |
| I/O budgets | raw 450 ps, RGB 500 ps, ring 5 ns | in the SDC at the mean clock arrival | CI |
| modes | func, tiles_off, shift | an SDC each at the top, func and shift at the tile; shift leaves scan_en free | CI |
| pixel period (peak run) | at most 60 cycles | 53 (top), 45 (tile) | both benches |
| latency | tile 76, ports to ports 88 cycles | 64 and 71, exact in every checking run | both benches |
| SLVT share | at most 28% of cells a level | tile 23.0% of 38,043, top 14.3% of 34,033 cells | run 027, `scripts/check_vt.py` |
| tile utilisation and aspect | 53% routed, 1.6:1 | 53.01% (run 033; 53.13% in runs 031 and 032, 54.44% in run 027); die 169.344 x 108.000 um, 1.568:1, a miss listed in signoff/pending (the core is 1.592:1) | runs 031 to 033, `scripts/check_floorplan.tcl` |
| top channels and margins | at most 12 um | 12.000 um widest | run 027, `scripts/check_channels.tcl` |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile wires on M2-M6; top routed to 0 router markers before and after its ECO, across the tiles on M7; sign-off's routing check, LVS and DRC pass at both levels | run 027 |
| static IR drop | 3% at 1.25 x workload power (0.6% tile and 1.8% top at workload) | tile: 0.337% at the workload (sign-off), 0.42% at 1.25 times it; top at the workload (sign-off, tiles counted with their own 40.71 mW): VDD 0.98%, VDD_TILE 0.48%, VSS 0.72%; at 1.25 times (`scripts/ir_scaled.tcl`): VDD 1.12%, VDD_TILE 1.72% and VSS 1.75% with the tile's own drop (0.42% and 0.40%); maps in runs/top_ir_*.png (run 027, at 1.25 times the workload); estimates | runs 017, 027 |
| every tile output clamped | 1,048 clamps | 1,048 of 1,048 on the routed top | run 027, `scripts/check_clamps.py` |
| `tile_pwr_ok` to the clamps | 1.0 ns | +50.9 ps at SS, +288.0 ps at FF; recovery and removal of `rail_fall` met (+570.3 and +143.6 ps at SS) | run 027, `scripts/pwr_ok_timing.tcl` |
| four-state runs | no control output unknown after reset; no top output unknown with tile outputs unknown | RTL runs pass; the top's final netlist with the tiles' RTL passes the reload run (151,353 cycles, no unknown output, 960 blocks in 4 rows of every tile match the model), the rail loss in mid-frame (256,214 cycles) and the commanded power-down in mid-frame (257,824 cycles), each with the registers as the interface manual gives them and a clean restart | `scripts/xstate/reload.sh` on run 027 |
| cells | 26,000 a tile and 14,000 the top planned (estimates) | tile 38,043 placed (5,173 hold buffers); top 34,033 placed (sign-off; 8,443 hold buffers from the clock stage) | runs 017, 027 |
| bench, coverage, mutants | locked bars | pass at both levels in CI and in both levels' whole sign-off; the top's final netlist passes every gate simulation (24 runs) | CI at 39e8d5e, run 027 |

## Closed and open

Closed:
- four RTL defects, each mended with a bench run that fails before the
  mend and passes after it: a lane that missed its cycle caught up only
  with the next frame (`lane_late`, `lane_held`), a presented block was
  withdrawn at the tile reset command and a rail loss (`out_hold`), a
  weight write after a commit beat was judged by the old ENABLE
  (`commit_weight`), and writes into a core reset with clk stopped set
  ERROR[3] (`reset_clk_stop`); sign-off's bench, coverage and mutants
  pass at both levels on them
- the lanes' frames against lane 0: lanes that ran one beat ahead of lane 0
  began the next frame without the commit mark (`lane_ahead`), a COMMIT
  never armed while lanes led lane 0 by a frame (`commit_lead`), and a lane
  more than a frame behind took a later frame's mark (`commit_lag`). Every
  lane now stays within one frame ahead of lane 0 and two frames behind it,
  held there by `s_raw_tready`, and the commit marks on every lane the first
  frame that no lane had begun when it armed. A `tuser` beat held across a
  rail loss on lanes 1 to 7 while lane 0 holds a beat without one
  (`cut_tuser`) passes. The interface manual's Raw lanes and Register
  commit say so, and `tests/run_lane_forward.sh` checks the bounds and the
  marks from a random front end
- the interface manual's missing outcomes (flag timing, writes at a
  commit, credit of dropped beats, disabled tiles, reads and writes of the
  top registers, writes in flight at a ring reset) and the specification's
  credit of a disabled tile; the specification lists no departure from the
  manual
- flat timing and the clock report at both corners in every run, the
  placed tile's utilisation band in CI, the loaders' pointer crossings at
  bit 2 only
- the tile's routed utilisation (C8): the tile repairs hold to a 10 ps
  margin, and its routed utilisation is 53.13% (runs 031 and 032; 54.44%
  in run 027), check_floorplan passing; its sign-off passes every check
  but `record`, whose cell area moved as intended (run 031)
- the specification (doc/spec.rst), the interface manual (doc/interface.rst),
  the integration manual (doc/integration.rst) and the review table
  (doc/design_review.rst, findings R1 to R12, S1 to S6, V1, V2, C1 to C13)
- the bit-exact model and generated cases, and SRAM models in which a write
  replaces the word
- the full-size RTL of the tile (LANES = 24) and the top, with UPF; RTL
  freeze at commit 6d7fb63, with the later changes and their reasons in
  doc/spec.rst (section RTL freeze)
- the tile: SIGNOFF PASS in run 017 on the final files of its ECO stage,
  with scan shift, the clock report, IR at 1.25 times the workload and the
  SLVT share passing; rebuilt with the same files and signed off again in
  runs 019, 020, 022 and 023
- the reset copies that let `m_rgb_tvalid` rise in reset (C1): the routed
  top of run 018 passes every gate simulation from every start
- the rail-fall catch of V2, with the rail_glitch bench run, and the setup
  exception from the flag, proven by `make proof-rail-fall`
- the top's VDD drop of run 014 (16.0%): within its share in run 018
- the ECO as the last stage of each level, whose final files sign-off, the
  views, the hand-off and the own scripts read (C3)
- `make handoff`, with the SDC of every mode and a manifest
- own scripts, each seen failing on a bad input (scripts/check_selftest.sh,
  104 cases), and the rail-fall proof
- the four-state runs of a rail loss and of a commanded power-down in
  mid-frame (`scripts/xstate/reload.sh --scenario`), on the synthesised top
- the top's static IR drop at the workload (C4): with the abstract's straps
  in pieces, sign-off's ir check passes on run 020's routed top (VDD 0.93%,
  VDD_TILE 0.48%, VSS 0.79%, estimates), and at 1.25 times the workload
  scripts/ir_scaled.tcl passes on run 019's (drop maps in runs/)
- the merge registers' late clk branch of run 019: the clock stage gives
  late leaf groups a tap of their own (spread at the clock stage 608 to
  737 ps against 608 to 796 ps)
- the top's ECO as a working stage: run 020's ECO buffered 46 long clock
  nets, repaired slews, setup and hold, and its incremental route of 779
  nets converged to 0 markers
- the four-state reload, rail-loss and power-down runs on the top's final
  netlist after its ECO (run 023), and scan shift through its 20 chains
- DRC and LVS of the top after its ECO (run 023's whole sign-off)
- the top: SIGNOFF PASS in run 024 (29 checks; setup +4.4 ps at SS, hold
  +4.5 ps at FF, clock slew 39.2 ps, port skew 24.7 ps, IR 0.96% at most)
  on the final files of its ECO stage, with its row in runs/signoff.csv;
  on the same files the clock report, the `tile_pwr_ok` bound (C5, +95.8 ps
  at SS), IR at 1.25 times the workload, scan shift, the SLVT share, the
  clamps and the three four-state runs pass
- the release run from a clean checkout through `make signoff` (run 027,
  release 1.0 at commit 68f1bbd): SIGNOFF PASS at both levels, with
  `levels` applied at the top; every stage, the ECO included, runs from make
- the top's ECO route after a DRT-1231 stop (C13): in sessions of its own,
  routed to 0 markers in runs 028 and 027
- flat timing with all eight tile netlists at both corners (C9, run 027:
  setup +3.4 ps at SS, hold +2.6 ps at FF), with 20 ps more hold margin in
  the flow at the tile pins and the merge registers behind the tiles
- the four-state reload, rail-loss and power-down runs on run 027's final
  top netlist, run from make (`make check-xstate-final`)
- the long clock wires (C10): buffered over 50 um in the clock stage, so
  that no ECO round edits a clock net (C12)
- the tile's views against flat timing (`make abstract-check`) and the IR
  maps (`make ir-maps`), own checks each seen failing on a bad input
- CI: `make test` starts each part as soon as its inputs are there and
  synthesises the top beside the tile's placement. From a clean clone of
  commit f68a64b with an empty HOME, on a machine loaded with the tile's
  flow on 8 threads, `make test TEST_JOBS=3 NUM_CORES=2 TOP_CORES=2
  SIGNOFF_CORES=3 TILE_SIGNOFF_CORES=1 EARLY_TILE_CORES=1` passed whole in
  858 s (14.3 minutes); `.ci/run` from a clean clone with an empty HOME
  passed in 579 s at commit d199ecf, in 519 s at commit f0da7ec, and in
  585 s at commit 39e8d5e at low priority beside the release run 027, in
  438 s at commit b4128b2, in 835 s at commit 8d6ecf3 and in 1,049 s at
  commit 8e3b5fd, both at low priority beside the release run 032, in
  893 s at commit ff6b480 beside run 033, in 1,263 s at commit 4da902e
  beside run 034's tile flow, in 1,337 s at commit 316cd5d beside run
  035's top route, and in 1,418 s at commit 132324c and in 1,728 s at commit bef1868
  beside run 036's top route and ECO

Open (signoff/pending lists each item with its figure):
- the current design's sign-off: in release run 036 the tile passes and
  the top has no verdict; its sign-off reports miss hold at FF by 3.7 ps
  (tile 2's error copies, and 2.5 ps at `u_lane_forward/gen_lane[0].user`)
  and flat timing by 11.1 ps at the same copies, which get no extra hold
  margin behind the tiles, and the ECO's estimate reads one SPEF for both
  corners (+7.9 ps); abstract_check at SS has 1 endpoint over its margin
  (runs/036-release-run.rst)
- the tile's aspect: 1.568:1 at the die against 1.6:1 +/- 1%; on the
  floorplan's grids no outline meets the aspect, 53 +/- 0.5% routed
  utilisation and the locked 18,290 um2 die goal together, and an outline
  off those grids (170.640 x 106.920 um) has not been built
  (signoff/pending gives the derivation)
- release run 032's top misses (setup -28.5 ps at `tile_pwr_req` and
  -12.1 ps at `u_lane_forward/commit_armed` at SS, hold -20.6 ps on one
  scan hop at FF, one routing short, the `tile_pwr_ok` bound by 65.0 ps)
- the tile's views against flat timing (C9): with commit 8d6ecf3's views
  on run 027's top, hold at FF reads up to 10.6 ps better than flat at
  11 merge registers (10 ps margin of `scripts/abstract_check.tcl`), from
  the tile's clock pin boundary (the view loads the top's clock driver with
  the whole pin capacitance); setup at SS passes (-0.0 to +4.9 ps; run
  029). The flow keeps 20 ps of extra hold margin at those registers
- thin margins at sign-off (+3.4 ps setup at SS, +2.6 ps hold at FF), and
  the `irq` and `tile_pwr_req` paths from the reset synchroniser at the
  west edge, which the ECO's estimate left at -24.2 ps in run 027 (met at
  sign-off), -28.5 ps in run 032 and -30.1 ps in run 033 (run 035's ECO estimate meets setup, +12.2 ps): on run 034's
  global-route database the core reset, which gates both outputs, takes
  415 ps from the synchroniser at the west edge to the ports in the middle
  of the north edge (slack -51.8 and -74.5 ps before the route stage's
  repair; runs/034-release-run.rst)
- six mutants survive (tile 8 and 91 in the draw of commit 8e580d8, top 19,
  90, 98 and 110 in that of commit 802cda9), each explained in tb/README.rst

## Building and testing

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, SymbiYosys
with ABC, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`) and
Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model and case checks, a random front end on the lane logic (`tests/run_lane_forward.sh`: lead and lag bounds and the commit mark on one frame of every lane, 100 seeds, and one bad input), own check self-tests (with the top's routing ranges on the floorplanned tile), the rail-fall proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with the floorplan check (the placed tile's utilisation within the band from which run 032's tile grew to 53 +/- 0.5% routed, and the die's aspect, whose miss is listed in signoff/pending), and `signoff run --early` at both levels |
| `make tile-final`, `make top-final` | each level through routing to GDS; the top takes the routed tile's views, one corner a session |
| `make signoff` | both levels to GDS and the hand-off, then `signoff run` on each beside `make own-checks` (hours; outside CI; `SIGNOFF_RECORD=1` records the verdicts in runs/signoff.csv) |
| `make own-checks` | the own scripts on the routed levels: SLVT share, clamps, floorplan (utilisation routed, aspect of the die), channels, clock report and flat timing (both corners, each run even when the other fails), the tile's views against flat timing, scan shift, four-state netlist run, IR drop at 1.25 times the workload power |
| `make abstract-check` | the top timed with the tile's Liberty views against flat timing with the tile netlists, setup at slow and hold at fast |
| `make ir-maps RUN=NNN` | a drop map of each rail of the top in runs/, from the node voltages of `make check-ir` |
| `make check-xstate-final` | the reload, rail-loss and power-down four-state runs on the routed top netlist (hours; outside CI) |
| `make handoff RUN=NNN` | the hand-off views in build/handoff: GDS, netlist, SPEF and SDC of each level, the SDC of every mode, the tile's LEF and Liberty per corner, the UPF, and a MANIFEST with their hashes, the commit and the run |
| `make power-sources` | the bump and M7 via source points in signoff/*.sources.toml, from the top's floorplan |
| `make pictures` | the layout pictures in runs/ |

build/ holds every result and may be a link to a cache folder. Every
stage reruns when the content of its inputs changes, never on file dates.

`make test` starts each of its parts as soon as its inputs are there. The
longest chain is the tile's flow through detailed placement, the placed
tile's views and the top's early sign-off. The top's synthesis reads only
the ports of the tile from its views, so CI synthesises the top from views
of the floorplanned tile while the tile is placed (the netlist is the same
as from the placed tile's views), and the top's early sign-off then reads
the placed tile's views. The views of the three corners are written side by
side. The function checks of both levels, the own checks and the model
checks run beside the flow.

The thread counts suit CI's machine of 15 cores: 4 for the flow's stages
and the top's early check, 2 for the tile's early check, which runs beside
the placement, 7 for the top's function checks and 2 for the tile's. The
top's synthesis and the own checks take one each. On a smaller share of a
machine they are given on the command line, for example
`make test TEST_JOBS=3 NUM_CORES=1 TOP_CORES=1 SIGNOFF_CORES=2 TILE_SIGNOFF_CORES=1 EARLY_TILE_CORES=1`
for four cores. A failing part does not stop the others. Its output
appears in one piece when it ends, and `make test` then fails.

## Layout

| folder | contents |
|---|---|
| doc/ | specification (spec.rst), interface manual (interface.rst), integration manual (integration.rst), design review (design_review.rst) |
| rtl/ | SystemVerilog of the tile (rtl/tile), the top (rtl/top) and shared wrappers (rtl/common) |
| upf/ | power intent of the top |
| model/ | bit-exact Python model and the case generator |
| tests/ | generated cases (tests/cases), model tests, SRAM model test, bad inputs of own checks, formal proof of the rail-fall timing exception (tests/formal) |
| tb/ | tile and top benches |
| sim/ | behavioural models of the kit SRAM macros (a write replaces the word) |
| flow/ | flow library and per-block scripts and constraints |
| scripts/ | own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
