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
its final database). runs/top_routed.png shows the routed top of run 019
before its ECO, eight tiles in two rows of four.

## Status

The tile is **signed off**. Run 017 gave SIGNOFF PASS with every check on
the final files of its ECO stage; run 019 rebuilt the tile from an empty
cache at commit 65e1a19, got the same database, netlist, SDC and views by
checksum, and its whole `signoff run` at commit 7b0bfd5 passed again (29
checks) with the same figures, which are in runs/signoff.csv.

The engine as a whole is **not signed off**. The latest whole sign-off of
the top is that of run 018's routed database before its ECO: it fails on
slack, electrical, clocks and IR drop and passes the rest (23 checks), the
gate simulation of the routed netlist, DRC, LVS and the levels check on the
tile's GDS among them. Run 019 took the top through its clock stage with
the fixes of that run's misses (registers beside the tile pins they drive,
port registers within 25 ps of the mean clock arrival, clamps beside their
tile pins, scan_mode repaired after the tree, and the tile abstract's supply
straps in pieces, which brings the VDD_TILE drop of the top's analysis from
2.80% to 0.42% on the floorplan), and was routed to GDS with 0 router
markers. Its ECO did not run in the session. Part of the sign-off on the
routed database before the ECO (slack, electrical, clocks and six more
checks) leaves setup at -125.5 ps, hold at -122.2 ps at FF, 42 slews, port
skew 85.3 ps on 4 of 339 port registers and a clock slew of 163.5 ps open.
Every miss stands in signoff/pending with its figure and cause.

Runs 015 to 018 were made on an earlier history of this repository, and
the commits that their records name belong to it (runs/README.rst says
which commits here carry their changes). Figures below come from the runs
named in each row and, for CI, from `make test` at commit 8829e4b. Figures
that rest on the kit's typical-only SRAM Liberty or on the tile's views are
estimates.

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile signed off: setup +8.8 ps; top before ECO: -110.5 ps on 32 endpoints (`u_power_ctrl/tile_rst_n[7]` to `u_tile_7/rst_n`) and -30.9 ps to `tile_pwr_req` (open); after ECO, flow's figure: -49.7 ps on 6 endpoints | runs 017, 018 |
| hold at FF | 0 | tile signed off: +15.4 ps; top before ECO: -92.0 ps on 1,314 endpoints, ring_clk scan links (open); after ECO, flow's figure: 0 | runs 017, 018 |
| ring clock, asynchronous | 100 MHz | constrained in every mode; crossings pass on the routed top | run 018 |
| scan shift | 100 MHz | tile: 2 chains of 2,195 flops shift correctly (`scripts/scan_shift`); top: all 20 chains (41,295 flops) shift correctly on the routed netlists of the top and the tile; shift mode met for setup at sign-off once scan_en's ring_clk paths got one shift period (commit 295e2c9) | runs 017, 018 |
| clock insertion and skew | recorded at each level | tile: clk 228.5 ps mean, 28.7 ps skew at SS, 143.4 ps and 27.0 ps at FF (`scripts/clock_report.tcl`); top: the report fails on partly annotated clock drivers (open); sign-off: port skew 92.5 ps against 50 ps at SS on 17 of 338 port registers (open); run 019 puts all 325 clk port registers within 25 ps of the mean at its clock stage (flow's estimate, not signed off) | runs 017, 018, 019 |
| clock uncertainty | setup 30 ps, hold 10 ps | in every mode's SDC; sign-off sdc passes at both levels | runs 017, 018 |
| I/O budgets | raw 450 ps, RGB 500 ps, ring 5 ns | in the SDC at the mean clock arrival | CI |
| modes | func, tiles_off, shift | an SDC each at the top, func and shift at the tile; shift leaves scan_en free | CI |
| pixel period (peak run) | at most 60 cycles | 53 (top), 45 (tile) | both benches |
| latency | tile 76, ports to ports 88 cycles | 64 and 71, exact in every checking run | both benches |
| SLVT share | at most 28% of cells a level | tile 23.0%, top 15.2% | runs 017, 018, `scripts/check_vt.py` |
| tile utilisation and aspect | 53% routed, 1.6:1 | 54.44% (open), 1.592:1 | run 017, `scripts/check_floorplan.tcl` |
| top channels and margins | at most 12 um | 12.000 um widest | run 018, `scripts/check_channels.tcl` |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile wires on M2-M6; top routed to 0 router markers, 442,502 um; LVS passes at both levels; DRC passes at both levels on the windows that sign-off drew (top: 385 of 1,924) | runs 017, 018 |
| static IR drop | 3% at 1.25 x workload power (0.6% tile and 1.8% top at workload) | tile: 0.337% at the workload (sign-off), 0.42% at 1.25 times it; top at the workload (sign-off): VDD within 1.8%, VDD_TILE 3.07% and VSS 1.81% (open); at 1.25 times (`scripts/ir_scaled.tcl`): VDD 0.96%, VDD_TILE 1.68% and VSS 1.65% with the tile's own drop; run 019's floorplan: VDD_TILE 2.80% with the abstract's whole straps, 0.42% with the straps in pieces, 1.01% with the current at the vias; estimates | runs 017, 018, 019 |
| every tile output clamped | 1,048 clamps | 1,048 of 1,048 on the routed top | run 018, `scripts/check_clamps.py` |
| `tile_pwr_ok` to the clamps | 1.0 ns | SS: 22.0 ps over at one merge register behind eight hold buffers (open); FF: +211.5 ps; run 019's clock stage: 75.2 ps over behind ten hold buffers (flow's estimate) | run 018, `scripts/pwr_ok_timing.tcl`; run 019 |
| four-state runs | no control output unknown after reset; no top output unknown with tile outputs unknown | RTL runs pass; the synthesised top netlist with the tiles' RTL passes the reload run (151,353 cycles, no unknown output, 960 blocks in 4 rows of every tile match the model), the rail loss in mid-frame (256,214 cycles) and the commanded power-down in mid-frame (257,824 cycles), each with the registers as the interface manual gives them and a clean restart; not yet run on a routed top netlist (open) | `scripts/xstate` at commit 8829e4b |
| cells | 26,000 a tile and 14,000 the top planned (estimates) | tile 38,043 placed (5,173 hold buffers); top 31,003 logic cells (7,755 hold buffers) | runs 017, 018 |
| bench, coverage, mutants | locked bars | pass at both levels in CI; the top's routed netlist passes every gate simulation | CI at 8829e4b, run 018 |

## Closed and open

Closed:
- the specification (doc/spec.rst), the interface manual (doc/interface.rst),
  the integration manual (doc/integration.rst) and the review table
  (doc/design_review.rst, findings R1 to R12, S1 to S6, V1, V2, C1 to C8)
- the bit-exact model and generated cases, and SRAM models in which a write
  replaces the word
- the full-size RTL of the tile (LANES = 24) and the top, with UPF; RTL
  freeze at commit 6d7fb63, with the later changes and their reasons in
  doc/spec.rst (section RTL freeze)
- the tile: SIGNOFF PASS in run 017 on the final files of its ECO stage,
  with scan shift, the clock report, IR at 1.25 times the workload and the
  SLVT share passing; rebuilt with the same files and signed off again in
  run 019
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
- the cause of sign-off's VDD_TILE figure (the abstract's whole-strap supply
  pins), with the straps now written in pieces
- CI: `make test` runs its parts side by side; the early sign-off of the
  synthesised top passes its exceptions check again, now that the shift
  mode's scan_en bound applies only to a netlist with scan flops
  (from a clean clone of commit 8829e4b with an empty HOME it passed in
  38.3 minutes on 7 threads of a machine loaded with a routing run; the aim
  is 20 minutes on CI's 15 cores)

Open (signoff/pending lists each item with its figure):
- the top is not signed off. Run 019 was routed, but its ECO (which now
  routes every net afresh) did not run in the session, and its sign-off ran
  only in part, before the ECO: setup -125.5 ps, hold -122.2 ps at FF, 42
  slews up to 0.670 ns, port skew 85.3 ps (4 of 339), clock slew 163.5 ps
  at a port register that the port step moved nearer the root; DRC, LVS,
  IR and the rest were not run on it
- the top's clk tree spreads its registers from about 577 to 800 ps at SS.
  The merge registers behind the clamps then need up to ten hold buffers,
  which put the `tile_pwr_ok` bound 75.2 ps over at run 019's clock stage
  (C5), and the clamp-enable path from `u_power_ctrl/tile_clamp_open[7]`
  misses setup by 34.9 ps there; a tree with less spread is not yet built
- setup at run 019's clock stage ends at -115.1 ps on
  `u_lane_forward/ready[0]`, for the ECO to take on
- IR drop: run 018's sign-off read VDD_TILE 3.07% and VSS 1.81%; the fix
  (the abstract's straps in pieces) has not been judged by sign-off's ir
  check on a routed top yet
- flat timing with all eight tiles misses on the top's own paths (run 019
  before its ECO: setup -127.6 ps and hold -88.6 ps at SS, hold -135.3 ps
  at FF); the `tile_pwr_ok` bound misses by 32.4 ps at SS there and meets
  by 274.2 ps at FF
- the clock report of the top fails on partly annotated clock drivers
  around the tile clock gate's clones; the cause (slashes in the clones'
  top-level names) is found and fixed in flow/lib/names.tcl, after which
  the report passes on run 019's routed database (clk skew 274.3 ps at SS),
  but no flow run has written its final files with the fix yet
- the tile's routed utilisation, 54.44% against 53 +/- 0.5%, from the hold
  buffers of the 30 ps input hold budget (C8)
- runs/signoff.csv has no row for the top
- the four-state runs on a routed top netlist, the hand-off views from a
  signed-off top, the IR maps and the abstract-against-flat comparison of
  the hand-off are not built; release 1.0 is not made
- six mutants survive (tile 8 and 91, top 20, 90, 97 and 108), each
  explained in tb/README.rst

## Building and testing

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, SymbiYosys
with ABC, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`) and
Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model and case checks, own check self-tests, the rail-fall proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with the floorplan check, and `signoff run --early` at both levels |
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
`make test TEST_JOBS=3 NUM_CORES=1 SIGNOFF_CORES=2 TILE_SIGNOFF_CORES=1 EARLY_TILE_CORES=1`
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
