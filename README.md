# Portumna-DMSR

Portumna-DMSR is the joint demosaic and super-resolution engine of a
smartphone camera ISP. It turns 1080p60 raw Bayer or Quad-Bayer video with a
noise code on every pixel into 2160p60 RGB, in ASAP7 at a 1.0 GHz core
clock. Eight identical hardened tiles (`dmsr_tile`, two INT8 convolution
layers each, five SRAM macros each) sit under an always-on top (`dmsr_top`)
that forwards the raw lanes, merges the tiles' blocks, carries the
configuration ring and sequences the tiles' switched rail.

![Routed tile](runs/tile_routed.png)

The routed tile of run 037: the raw line buffer over weight macro W0 on the
west edge, W1 over W2, the feature buffer, and the block register along the
east edge (scripts/layout_png.tcl, as `make pictures` runs it, on the final
database). runs/top_routed.png is the routed top of run 037 after its ECO
and hold round, eight tiles in two rows of four.

## Status

**Release 1.0 is commit 68f1bbd, the last released layout.** Its release
run 027 (`make signoff RUN=027 SIGNOFF_RECORD=1` from
a clean clone with an empty build folder; runs/027-release-run.rst) gave:

    SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

**The current design** has the RTL of commit 79353fb, which mends six
defects that release 1.0 still has, each with bench runs that fail before
the mend and pass after it (section Closed and open).

**Release run 037 signs off the current design at both levels.** `make
signoff RUN=037 SIGNOFF_RECORD=1` from a clean clone in an empty build
folder on a new machine, at the Makefile's pinned thread counts, with the
flow's commits pulled into its checkout before the stages that read them
and make restarted between stages (the run record gives each restart);
every file that its stages read is that of commit b78deb8, which the
hand-off manifest names
(runs/037-release-run.rst, runs/037-handoff-manifest.csv):

    SIGNOFF PASS dmsr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile has setup +52.6 ps at SS and hold +6.7 ps at FF, the top setup
+12.6 ps and hold +7.8 ps (sign-off, the top timed with the tile's views;
estimates, since the SRAMs' Liberty is typical only). Flat timing of the
top with all eight tile netlists passes at both corners. Two own checks
miss, both listed in signoff/pending: the tile's aspect (1.568:1 against
1.6:1) and the tile's views against flat timing at FF (6 endpoints over
the 10 ps margin). The current design is not yet released under a version
number; release 1.0 stays the last released layout.

The figures in the first table are run 037's, those in the second release
1.0's (run 027, commit 68f1bbd). runs/README.rst gives each run's commits.
Figures that rest on the kit's typical-only SRAM Liberty or on the tile's
views are estimates.

| target (specification) | limit | run 037 (commit b78deb8) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile signed off: setup +52.6 ps; top signed off: setup +12.6 ps; flat with the eight tiles' netlists +12.6 ps (`scripts/flat_timing.tcl`) | sign-off, flat timing |
| hold at FF | 0 | tile signed off: +6.7 ps; top signed off: +7.8 ps; flat +6.7 ps (inside a tile; `scripts/flat_timing.tcl`) | sign-off, flat timing |
| scan shift | 100 MHz | tile: 2 chains of 2,195 flops; top: all 20 chains (41,339 flops) shift correctly on the final netlists (`scripts/scan_shift`); shift mode met at sign-off (setup +496.9 ps at SS) | own check, sign-off |
| clock insertion and skew | recorded at each level | tile: clk 230.1 ps mean, 36.6 ps skew at SS, 144.7 ps and 33.1 ps at FF; top: clk 688.8 ps mean, 132.0 ps skew at SS, 449.5 ps and 100.8 ps at FF, ring_clk 641.9 ps and 301.4 ps at SS (`scripts/clock_report.tcl`); sign-off: clock slew 31.4 ps at the top, 20.6 ps at the tile (limit 60 ps) | own check, sign-off |
| SLVT share | at most 28% of cells a level | tile 23.0% of 34,933, top 16.2% of 34,626 cells | `scripts/check_vt.py` |
| tile utilisation and aspect | 53% routed, 1.6:1 | 53.01%; die 169.344 x 108.000 um, 1.568:1, a miss listed in signoff/pending | `scripts/check_floorplan.tcl` |
| top channels and margins | at most 12 um | 12.000 um widest | `scripts/check_channels.tcl` |
| routing | tile M1-M6, top M1-M7, M8-M9 power | 0 router violations and 0 DRC markers at both levels; sign-off's routing check and LVS pass | sign-off |
| static IR drop | 3% at 1.25 x workload power (0.6% tile and 1.8% top at workload) | tile 0.30% and top 0.95% at the workload (sign-off); at 1.25 times the workload (`scripts/ir_scaled.tcl`): tile 0.37%, top VDD 1.09%, VDD_TILE 1.66% and VSS 1.77% with the tile's own drop; estimates | sign-off, `scripts/ir_scaled.tcl` |
| every tile output clamped | 1,048 clamps | 1,048 of 1,048 | `scripts/check_clamps.py` |
| `tile_pwr_ok` to the clamps | 1.0 ns | +111.7 ps at SS, +325.9 ps at FF; recovery and removal of `rail_fall` met (+547.3 and +162.4 ps at SS) | `scripts/pwr_ok_timing.tcl` |
| tile views against flat timing | within 10 ps | setup at SS -7.6 to +5.1 ps (pass); hold at FF -2.3 to +10.6 ps, 6 of 420 endpoints over, a miss listed in signoff/pending | `scripts/abstract_check.tcl` |
| four-state runs | no control output unknown after reset | the final netlist with the tiles' RTL passes the reload run (151,353 cycles, no unknown output, 960 blocks in 4 rows of every tile match the model), the rail loss in mid-frame (256,214 cycles) and the commanded power-down in mid-frame (257,824 cycles), each with the registers as the interface manual gives them and a clean restart; the synthesised top passes the reload run too | `scripts/xstate/reload.sh` |
| cells | 26,000 a tile and 14,000 the top planned (estimates) | tile 34,933 placed; top 34,626 placed (1,714 hold buffers from the clock stage, 54 from its hold round) | sign-off |
| bench, coverage, mutants | locked bars | pass at both levels in both levels' sign-off; the top's final netlist passes every gate simulation (24 runs) | sign-off |
| power at the workload | recorded | tile 40.36 mW; top 332.2 mW with the eight tiles (estimates) | sign-off |

Release 1.0 (run 027, commit 68f1bbd):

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
- six RTL defects of release 1.0, each mended with bench runs in tb/ that
  fail before the mend and pass after it, and sign-off's bench, coverage and
  mutants passing at both levels on the mended RTL (commit 802cda9):

  | defect | mend | runs |
  |---|---|---|
  | a lane that missed its slot, or held a beat across a cut while lane 0 held none, stayed a beat behind lane 0, and that tile's last block of a stream never left | `dmsr_lane_forward`, rounds without lane 0 (27775b3) | `lane_late`, `lane_held` |
  | a lane that ran ahead of lane 0 began the next frame without the commit mark | `dmsr_lane_forward` (401acbf) | `lane_ahead` |
  | a COMMIT never armed while lanes 1 to 7 led lane 0 by a frame, and a lane more than a frame behind took a later frame's commit mark | every lane held within one frame ahead of lane 0 and two behind it through `s_raw_tready`, the commit marked on each lane at the first frame that no lane had begun (79353fb) | `commit_lead`, `commit_lag`, `cut_tuser` |
  | a block presented on `m_rgb` was withdrawn without a transfer at the tile reset command and at a rail loss | `dmsr_merge` (27775b3) | `out_hold` |
  | a weight write in the cycle after a commit beat was judged by the ENABLE before the commit | `dmsr_tile_regs` (27775b3) | `commit_weight` |
  | ERROR[3] and `irq` rose after a core reset with `clk` stopped and more than four loader writes | `dmsr_event_sync` (27775b3) | `reset_clk_stop` |

  The interface manual (Raw lanes, Register commit, Block output,
  Configuration port, Resets) states each outcome, and
  `tests/run_lane_forward.sh` checks the lanes' bounds and commit marks
  from a random front end
- the specification (doc/spec.rst), the interface manual (doc/interface.rst),
  the integration manual (doc/integration.rst) and the review table
  (doc/design_review.rst, findings R1 to R12, S1 to S6, V1, V2, C1 to C14)
- the bit-exact model and generated cases, and SRAM models in which a write
  replaces the word
- the full-size RTL of the tile (LANES = 24) and the top, with UPF; RTL
  freeze at commit 6d7fb63, with every later change and its reason in
  doc/spec.rst (section RTL freeze)
- release 1.0: SIGNOFF PASS at both levels in release run 027, every stage
  run from make, with flat timing of the top and all eight tile netlists
  passing at both corners, scan shift, the clamps, the SLVT share, the
  `tile_pwr_ok` bound, IR at 1.25 times the workload and the three
  four-state runs on the final netlist
- the flow's findings of the design review: the reset copies (C1), the ECO
  as each level's last stage (C3), the top's IR drop (C4), the tile's
  routed utilisation (C8, 53.01% in run 033), the long clock wires buffered
  in the clock stage so that no ECO edits a clock net (C10, C12), the top's
  ECO route resuming after a DRT-1231 stop (C13), and the rail-fall catch
  (V2) with its proof (`make proof-rail-fall`)
- the top's hold at FF at sign-off and in flat timing (run 036: -3.7 ps and
  -11.1 ps): each ECO reads the routed SPEF once for each corner, every
  register at the end of a path out of a tile keeps 20 ps more hold margin
  in the top's flow, and a hold round on the top's ECO result reads a SPEF
  whose clock nets keep their wires (finding C14); run 037 signs off with
  hold +7.8 ps at the top and flat timing passes at both corners
- the current design's sign-off: SIGNOFF PASS at both levels in release run
  037 (above), with every own check of `make signoff` run and the three
  four-state runs on the final netlist (`scripts/xstate/reload.sh`, as
  `make check-xstate-final` runs them)
- the top's second ECO round, retired to flow/retired (flow/retired/README.rst
  names the commit at which it runs)
- the own checks, each seen failing on a bad input (scripts/check_selftest.sh)
- three one-line faults of the top's RTL that passed every CI test: the top
  bench's rail_loss run now loses the rail inside the tile reset command
  (the request must fall, ERROR[1] must be set and POWER cleared), and its
  errors run drops a known number of blocks and reads DROP_COUNT exactly;
  `make test-bench-faults` (scripts/bench_faults.sh) builds the bench on
  each fault of tests/cases/checks/bench/faults.txt and requires the run
  that catches it to fail with its message (tb/README.rst, RTL faults that
  the top bench catches); every run of the new bench passes on the
  synthesised top (`signoff run --only gatesim` on the netlist that CI
  synthesises, commit c12674a: 12 of 13 items, the 13th being the final
  netlist, which was not built then); the final netlist of run 037 has not
  been simulated with the new bench
- `make handoff`, with the SDC of every mode, the UPF and a manifest
- CI: `.ci/run` from a clean clone with an empty HOME, which runs `make test`, passed in 844 s at commit db005ed, the three bench faults caught

Open (signoff/pending lists each own check's miss with its figure):
- the tile's aspect: 1.568:1 at the die against 1.6:1 +/- 1%; on the
  floorplan's grids no outline meets the aspect, 53 +/- 0.5% routed
  utilisation and the locked 18,290 um2 die goal together, and an outline
  off those grids (170.640 x 106.920 um) has not been built
  (signoff/pending gives the derivation)
- the tile's views against flat timing (C9): hold at FF reads up to 10.6 ps
  better with the views than flat, at 6 of 420 endpoints over the 10 ps
  margin of `scripts/abstract_check.tcl`, all merge registers behind tiles
  2 and 6 (run 037), from the tile's clock pin boundary; the top's flow
  keeps 20 ps more hold margin at every register behind the tiles, and flat
  timing passes
- thin margins at sign-off: hold +7.8 ps at the top and +6.7 ps at the tile
  at FF, setup +12.6 ps at the top at SS (run 037)
- the top's first ECO round still reads the flow's SPEF, in which the clock
  nets named after their buffers have no wires (C14); the hold round after
  it reads a SPEF that keeps them, so the final files are repaired against
  the wires that sign-off reads, but the first round repairs against clock
  arrivals that miss those wires (`clock_tap_25`'s stage 16.8 ps there,
  38.7 ps at sign-off; run 037)
- six mutants survive (tile 8 and 91 in the draw of commit 8e580d8, top 19,
  90, 98 and 110 in that of commit 802cda9), each explained in tb/README.rst
- weaknesses found and not mended: the top bench's sign-off runs take
  more than the tool's advice of 40 s in all when the machine is loaded
  (71 s in run 037's sign-off, 57 s in CI at db005ed, 37.6 s in a lone
  `signoff run --only lock,design,bench,coverage,mutants` at 4b31341),
  which slows gate simulation and mutants; `duplicates` flags a repeated 9-line block in the top bench's
  runs, the argument lines of flow/dmsr_top/eco_route_resume.sh against
  flow/lib/eco_route.sh, and the 9 reroute settings of
  flow/dmsr_top/eco_hold.tcl against flow/dmsr_top/eco.tcl; a front end that stops one lane for a frame stalls
  lane 0 (the interface manual, Raw lanes, says so); comments in the flow's
  scripts still tell the history of runs in places, and
  flow/dmsr_tile/eco.tcl names a 20 ps flow hold margin where the tile's is
  10 ps: a change there runs the stages that read the file again, so it
  waits for a run of its own
- weaknesses found with the tests of the three faults, not mended: the
  ports cannot show that the rail_loss run's loss lands inside the tile
  reset command (it rests on `s_raw_tready[0]` falling two cycles into the
  command's 16); a rail loss in POWER_DOWN is neither specified by the
  interface manual nor checked, and the RTL does not flag it (no ERROR[1]);
  the plan closes the clamps for the tile reset command, while the RTL and
  the interface manual keep them open and hold the tile outputs low by the
  tile's reset, a departure that the design review table does not record;
  the drops at the merge's inner stages (`final_drop`, `chain_drop`) need
  two tiles' blocks in one cycle, which the rounds exclude, so a fault in
  their count cannot be seen at the ports; with gcc at -O1 one generated
  file of the top bench (its main process, 14.9 MB) took 25 minutes to
  compile, so scripts/bench_faults.sh compiles files over 4 MB without
  optimisation, and the build command that tb/README.rst gives for the top
  bench has not been timed

## Building and testing

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, SymbiYosys
with ABC, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`) and
Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model and case checks, a random front end on the lane logic (`tests/run_lane_forward.sh`: lead and lag bounds and the commit mark on one frame of every lane, 100 seeds, and one bad input), own check self-tests (with the top's routing ranges on the floorplanned tile), the top bench on three one-line RTL faults that it must catch (`scripts/bench_faults.sh`), the rail-fall proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with the floorplan check (the placed tile's utilisation within the band from which run 032's tile grew to 53 +/- 0.5% routed, and the die's aspect, whose miss is listed in signoff/pending), and `signoff run --early` at both levels |
| `make tile-final`, `make top-final` | each level through routing to GDS; the top takes the routed tile's views, one corner a session |
| `make signoff` | both levels to GDS and the hand-off, `signoff run` on each and every own check (hours; outside CI): the tile's sign-off and the own checks that read only the tile, the synthesised top or the floorplanned top run one at a time beside the top's later stages, and the top's sign-off runs beside the other own checks after the hand-off; the goal fails if any part failed or did not run, and prints each part's status; `SIGNOFF_RECORD=1` records the verdicts in runs/signoff.csv |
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
top's synthesis, the own checks and the top bench's fault runs take one
each. On a smaller share of a machine they are given on the command line,
for example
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
| flow/ | flow library and per-block scripts and constraints; flow/retired holds ECO scripts that the current layout does not run, each with the commit at which it runs (flow/retired/README.rst) |
| scripts/ | own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
