# Portumna-DMSR

Portumna-DMSR is the joint demosaic and super-resolution engine of a
smartphone camera ISP. It turns 1080p60 raw Bayer or Quad-Bayer video with a
noise code on every pixel into 2160p60 RGB, in ASAP7 at a 1.0 GHz core
clock. Eight identical hardened tiles (`dmsr_tile`, two INT8 convolution
layers each, five SRAM macros each) sit under an always-on top (`dmsr_top`)
that forwards the raw lanes, merges the tiles' blocks, carries the
configuration ring and sequences the tiles' switched rail.

![Routed tile](runs/tile_routed.png)

The routed tile of run 017: the raw line buffer over weight macro W0 on the
west edge, W1 over W2, the feature buffer, and the block register along the
east edge (made with scripts/layout_png.tcl, as `make pictures` does, from
its final database). runs/top_routed.png shows the routed top of run 023
after its ECO, eight tiles in two rows of four.

## Status

The tile is **signed off**. Run 017 gave SIGNOFF PASS with every check on
the final files of its ECO stage. Runs 020, 022 and 023 built the tile again
and got the same database, netlist, SDC and views by checksum, and its
whole `signoff run` passed again (29 checks) with the same figures, which
are in runs/signoff.csv.

The top is **signed off**, with the own-script misses listed below. Run 024 (top flow of commit
1b6e07b, its ECO stage run again by hand at commit 2374afa on the same
routed top) gives, in the top's whole `signoff run` on its final files at
commit a0afd66:

    SIGNOFF PASS dmsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 4.4 ps at SS and hold by 4.5 ps at FF, and the clock slew is
39.2 ps at TT at most: the clock stage now buffers every clock net over
50 um, so that no ECO round edits a clock net (findings C10 and C12 of the
design review), and the ECO routes the nets beside its edits again, which
took its detailed route to 0 markers (finding C13). The own scripts pass
on the same final files except flat timing at FF (hold -9.7 ps from
`scan_in[14]` into tile 7's scan chain; setup at SS passes by 4.4 ps) and
the views-against-flat comparison, both from the tile views' missing
derates (finding C9). The tile views, the hand-off and release 1.0 from a
clean checkout are still to come. Every miss stands in signoff/pending with
its figure and cause.

Runs 015 to 018 were made on an earlier history of this repository, and
the commits that their records name belong to it (runs/README.rst says
which commits here carry their changes). Figures below come from the runs
named in each row, at the commits given in runs/README.rst, and for CI from
`make test` at commit f68a64b. Figures that rest on the kit's typical-only
SRAM Liberty or on the tile's views are estimates.

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile signed off: setup +8.8 ps; top signed off: setup +4.4 ps (sign-off); flat with the eight tiles' netlists +4.4 ps (`scripts/flat_timing.tcl`) | runs 017, 024 |
| hold at FF | 0 | tile signed off: +15.4 ps; top signed off: +4.5 ps (sign-off); flat -9.7 ps from `scan_in[14]` into tile 7's scan chain (open, finding C9) | runs 017, 024 |
| ring clock, asynchronous | 100 MHz | constrained in every mode; crossings pass on the routed top | run 018 |
| scan shift | 100 MHz | tile: 2 chains of 2,195 flops shift correctly (`scripts/scan_shift`); top: all 20 chains (41,295 flops) shift correctly on the final netlists of the top and the tile (run 024); shift mode met at sign-off | runs 017, 024 |
| clock insertion and skew | recorded at each level | tile: clk 228.5 ps mean, 28.7 ps skew at SS, 143.4 ps and 27.0 ps at FF; top: clk 682.4 ps mean, 145.0 ps skew at SS, 443.4 ps and 106.7 ps at FF, ring_clk 636.9 ps and 228.3 ps at SS (`scripts/clock_report.tcl`); sign-off: port skew 24.7 ps on clk (limit 50 ps), clock slew 39.2 ps at TT (limit 60 ps) | runs 017, 024 |
| clock uncertainty | setup 30 ps, hold 10 ps | in every mode's SDC; sign-off sdc passes at both levels | runs 017, 018 |
| I/O budgets | raw 450 ps, RGB 500 ps, ring 5 ns | in the SDC at the mean clock arrival | CI |
| modes | func, tiles_off, shift | an SDC each at the top, func and shift at the tile; shift leaves scan_en free | CI |
| pixel period (peak run) | at most 60 cycles | 53 (top), 45 (tile) | both benches |
| latency | tile 76, ports to ports 88 cycles | 64 and 71, exact in every checking run | both benches |
| SLVT share | at most 28% of cells a level | tile 23.0%, top 15.5% of 31,264 cells | runs 017, 024, `scripts/check_vt.py` |
| tile utilisation and aspect | 53% routed, 1.6:1 | 54.44% (open), 1.592:1 | run 017, `scripts/check_floorplan.tcl` |
| top channels and margins | at most 12 um | 12.000 um widest | run 018, `scripts/check_channels.tcl` |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile wires on M2-M6; top routed to 0 router markers before and after its ECO, across the tiles on M7; LVS and DRC pass at both levels | runs 017, 024 |
| static IR drop | 3% at 1.25 x workload power (0.6% tile and 1.8% top at workload) | tile: 0.337% at the workload (sign-off), 0.42% at 1.25 times it; top at the workload (sign-off, tiles counted with their own 40.71 mW): VDD 0.96%, VDD_TILE 0.48%, VSS 0.72%; at 1.25 times (`scripts/ir_scaled.tcl`): VDD 1.10%, VDD_TILE 1.72% and VSS 1.74% with the tile's own drop; maps in runs/top_ir_*.png (run 020); estimates | runs 017, 020, 024 |
| every tile output clamped | 1,048 clamps | 1,048 of 1,048 on the routed top | run 024, `scripts/check_clamps.py` |
| `tile_pwr_ok` to the clamps | 1.0 ns | +95.8 ps at SS, +305.9 ps at FF; recovery and removal of `rail_fall` met (+581.0 and +134.5 ps at SS) | run 024, `scripts/pwr_ok_timing.tcl` |
| four-state runs | no control output unknown after reset; no top output unknown with tile outputs unknown | RTL runs pass; the top's final netlist with the tiles' RTL passes the reload run (151,353 cycles, no unknown output, 960 blocks in 4 rows of every tile match the model), the rail loss in mid-frame (256,214 cycles) and the commanded power-down in mid-frame (257,824 cycles), each with the registers as the interface manual gives them and a clean restart | `scripts/xstate/reload.sh` on run 024 |
| cells | 26,000 a tile and 14,000 the top planned (estimates) | tile 38,043 placed (5,173 hold buffers); top 31,264 placed (sign-off) | runs 017, 024 |
| bench, coverage, mutants | locked bars | pass at both levels in CI and in the top's whole sign-off; the top's final netlist passes every gate simulation (24 runs) | CI at 8e580d8, run 024 |

## Closed and open

Closed:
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
  72 cases), and the rail-fall proof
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
- the long clock wires (C10): buffered over 50 um in the clock stage, so
  that no ECO round edits a clock net (C12)
- the ECO's detailed route beside its edits (C13): the signal nets of the
  cells beside each edit are routed again, to 0 markers in run 024
- the tile's views against flat timing (`make abstract-check`) and the IR
  maps (`make ir-maps`), own checks each seen failing on a bad input
- CI: `make test` starts each part as soon as its inputs are there and
  synthesises the top beside the tile's placement. From a clean clone of
  commit f68a64b with an empty HOME, on a machine loaded with the tile's
  flow on 8 threads, `make test TEST_JOBS=3 NUM_CORES=2 TOP_CORES=2
  SIGNOFF_CORES=3 TILE_SIGNOFF_CORES=1 EARLY_TILE_CORES=1` passed whole in
  858 s (14.3 minutes); `.ci/run` from a clean clone of commit b7e111c with
  an empty HOME passed in 531 s on this idle 15-core machine

Open (signoff/pending lists each item with its figure):
- the tile's views carry no derate (C9): with 40 ps of setup margin at the
  tile pins in the flow, flat timing passes setup at SS (+4.4 ps) but
  misses hold at FF by 9.7 ps (`scan_in[14]` into tile 7's scan chain), and
  the views against flat timing (`scripts/abstract_check.tcl`) differ by up
  to 48.0 ps of setup and 15.3 ps of hold (run 024); a hold margin at the
  tile pins needs the top built again from its clock stage
- thin margins at sign-off (+4.4 ps setup, +4.5 ps hold), and the
  `irq` and `tile_pwr_req` paths from the reset synchroniser at the west
  edge, which the ECO's estimate left at -19.9 ps (met at sign-off)
- run 024's final ECO stage was run by hand on the routed top (its record
  gives the commands); `make` from a clean checkout runs it as a stage,
  which the release run is to confirm
- the tile's routed utilisation, 54.44% against 53 +/- 0.5%, from the hold
  buffers of the 30 ps input hold budget (C8)
- the hand-off views (`make handoff`) from run 024's signed-off top, and release 1.0 from a clean checkout, are not made
- six mutants survive (tile 8 and 91, top 19, 90, 97 and 108 in the draw of commit 8e580d8), each
  explained in tb/README.rst

## Building and testing

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, SymbiYosys
with ABC, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`) and
Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model and case checks, own check self-tests (with the top's routing ranges on the floorplanned tile), the rail-fall proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with the floorplan check, and `signoff run --early` at both levels |
| `make tile-final`, `make top-final` | each level through routing to GDS; the top takes the routed tile's views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make own-checks` (hours; outside CI) |
| `make own-checks` | the own scripts on the routed levels: SLVT share, clamps, floorplan, channels, clock report, flat timing, the tile's views against flat timing, scan shift, four-state netlist run, IR drop at 1.25 times the workload power |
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
