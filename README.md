# Portumna-DMSR

Portumna-DMSR is the joint demosaic and super-resolution engine of a
smartphone camera ISP. It turns 1080p60 raw Bayer or Quad-Bayer video with a
noise code on every pixel into 2160p60 RGB, in ASAP7 at a 1.0 GHz core
clock. Eight identical hardened tiles (`dmsr_tile`, two INT8 convolution
layers each, five SRAM macros each) sit under an always-on top (`dmsr_top`)
that forwards the raw lanes, merges the tiles' blocks, carries the
configuration ring and sequences the tiles' switched rail.

![Routed tile](runs/tile_routed.png)

The routed tile of run 013: the raw line buffer over weight macro W0 on the
west edge, W1 over W2, the feature buffer, and the block register along the
east edge (made with scripts/layout_png.tcl, as `make pictures` does, from
the routed database). runs/top_routed.png shows the routed top of run 014,
eight tiles in two rows of four.

## Status

The tile is **signed off**: run 013 (flow of commit eaa830a, RTL frozen at
commit 6d7fb63) gave SIGNOFF PASS with every check, recorded in
runs/signoff.csv. The engine as a whole is **not signed off**. The top of run 014 has been routed to GDS with the tile placed eight times
and given its first whole `signoff run`, which fails on slews, timing,
clock skew, IR drop and one gate simulation; every miss stands in
signoff/pending with its figure and cause.
Figures below come from the runs named in each row (runs/README.rst gives
each run's commit) and, for the function checks, from a run of the CI
command at commit bd72bc0. Figures that rest on the kit's typical-only SRAM
Liberty or on the tile's views are estimates.

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile signed off: setup +64.2 ps; top routed and extracted: -186.2 ps on 6 endpoints (open) | runs 013, 014 |
| hold at FF | 0 | tile signed off: +0.4 ps; top: -145.0 ps on 1,504 endpoints, mostly ring_clk scan links (open) | runs 013, 014 |
| ring clock, asynchronous | 100 MHz | constrained in func and tiles_off; crossings pass on the routed top | run 014 |
| scan shift | 100 MHz | tile: 2 chains of 2,195 flops shift correctly (`scripts/scan_shift`), shift mode met at sign-off; top: all 20 chains (41,296 flops) shift correctly on the routed netlists of the top and the tile | runs 013, 014 |
| clock insertion and skew | recorded at each level | tile: 170.4 ps mean, 7.2 ps skew at SS, 103.1 ps and 4.7 ps at FF (`scripts/clock_report.tcl`); top at SS: clk 326.1 ps mean, 38.2 ps skew, ring_clk 306.3 ps and 59.9 ps; port skew 55.6 ps against 50 ps on 2 registers (open) | runs 013, 014 |
| clock uncertainty | setup 30 ps, hold 10 ps | in every mode's SDC; sign-off sdc passes on the tile | run 013 |
| I/O budgets | raw 450 ps, RGB 500 ps, ring 5 ns | in the SDC at the mean clock arrival | CI |
| modes | func, tiles_off, shift | an SDC each at the top, func and shift at the tile | CI |
| pixel period (peak run) | at most 60 cycles | 53 (top), 45 (tile) | both benches |
| latency | tile 76, ports to ports 88 cycles | 64 and 71, exact in every checking run | both benches |
| SLVT share | at most 28% of cells a level | tile 24.9% routed; top 17.3% routed | runs 013, 014, `scripts/check_vt.py` |
| tile utilisation and aspect | 53% routed, 1.6:1 | 53.02%, 1.592:1 | run 013, `scripts/check_floorplan.tcl` |
| top channels and margins | at most 12 um | 12.000 um widest | run 014, `scripts/check_channels.tcl` |
| routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile wires on M2-M6, no router marker; top routed on M2-M7 to 0 router markers, LVS passes; DRC passes on 385 of 1,924 windows that sign-off drew | runs 013, 014 |
| static IR drop | 3% at 1.25 x workload power (0.6% tile and 1.8% top at workload) | tile: 0.332% at the workload (sign-off), 0.41% at 1.25 times it against its 0.75% share (`scripts/ir_scaled.tcl`), fed at the top's M7 vias; estimates, from typical-only SRAM power; top at the workload (sign-off): VDD 16.0% against 1.8% (open); at 1.25 times (`scripts/ir_scaled.tcl`): VDD 20.0%, VSS 3.29% and VDD_TILE 2.21% against 2.25% (open for VDD and VSS) | runs 013, 014 |
| every tile output clamped | 1,048 clamps | 1,048 of 1,048 on the routed top | run 014, `scripts/check_clamps.py` |
| four-state runs | no control output unknown after reset; no top output unknown with tile outputs unknown | RTL runs pass; the synthesised top netlist of run 014 with the tiles' RTL passes (151,353 cycles, no unknown output), and 960 blocks in 4 rows of every tile match the model | `scripts/xstate`, run 014 |
| tile cells | about 26,000 planned | 33,302 synthesised, 34,719 routed | run 013 |
| bench, coverage, mutants | locked bars | pass at both levels: tile 100%/100% and top 99.0%/99.0% of lines/branches, mutants 29 of 30 killed at each level | CI command at bd72bc0, runs 013 and 014 |


## Closed and open

Closed:
- the specification (doc/spec.rst), the interface manual (doc/interface.rst)
  and the review table (doc/design_review.rst)
- the bit-exact model and generated cases, and SRAM models in which a write
  replaces the word
- the full-size RTL of the tile (LANES = 24) and the top, with UPF; RTL
  freeze at commit 6d7fb63
- the tile and top benches: every run passes; coverage and mutants pass at
  both levels, and the six surviving mutants are explained in tb/README.rst
- the tile: SIGNOFF PASS in run 013, with its own checks (scan shift, clock
  report, IR at 1.25 times the workload, utilisation and aspect, SLVT share)
- the top's routing congestion: scan chains that crossed their part of the
  die row by row carried half of the top's wire (run 012); with the chains
  in stripes, global routing has no overflow (runs 012 and 014)
- own scripts, each seen failing on a bad input (scripts/check_selftest.sh,
  54 cases): scan shift, flat timing, clock report, channel widths, IR drop
  at 1.25 times the workload power, four-state RTL and netlist runs, clamp
  structure, SLVT share, tile floorplan
- `make signoff`, which builds every level to GDS and runs the sign-off
  command and the own scripts

Open (signoff/pending lists each item with its figure):
- the top (run 014): 113 slews on the unbuffered `scan_mode` net, which
  the flow's case analysis hides from repair; setup -186.2 ps on two
  one-cycle paths across the die (the dropped-write summary and the clamp
  bound of `tile_pwr_ok`); hold -145.0 ps on ring_clk scan links, because
  the ring_clk tree climbs over the tiles to the stations in the margins and
  the flow's hold repair after global routing stalled and is skipped; VDD
  drop 16.0%, from too few always-on bumps; port skew 55.6 ps and a clock
  slew of 68.7 ps; the routed netlist fails the benches from one of the
  three random starts (cause not yet confirmed); flat timing adds hold
  misses of up to 22.1 ps inside and into the tiles; no ECO stage yet (a
  trial on the tile stopped with 372,606 router markers, run 014)
- runs/signoff.csv holds the tile's run; the top has no recorded run
- the top's `[[macro]]` entry for the tile names no GDS, so sign-off takes
  the tile as a black box there and its levels check does not apply; the
  tile's own run passes on its GDS (run 013)
- a `tile_pwr_ok` pulse shorter than about five cycles reopens the clamps
  for a few cycles without a new power-up (doc/design_review.rst, V2)
- six mutants survive (tile 8 and 91, top 20, 90, 97 and 108), each
  explained in tb/README.rst; tile 91 changes only a block that the
  interface leaves unspecified. In the first whole run of run 007 a
  seventh, tile 32, survived as well on a heavily loaded machine; the
  later runs caught it
- the CI command (`make test` with 4 cores, from a clean clone of commit
  bd72bc0 with an empty HOME, beside a sign-off run on 11 cores) passed in
  46 minutes here, above the 20-minute aim; the commits after it change
  documents only. `.ci/run` itself, which also installs its packages, last
  ran from a clean clone at b3d8322 (31 minutes)


## Building and testing

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model and case checks, own check self-tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with the floorplan check, and `signoff run --early` at both levels |
| `make tile-final`, `make top-final` | each level through routing to GDS; the top takes the routed tile's views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make own-checks` (hours; outside CI) |
| `make own-checks` | the own scripts on the routed levels: SLVT share, clamps, floorplan, channels, clock report, flat timing, scan shift, four-state netlist run, IR drop at 1.25 times the workload power |
| `make handoff` | the hand-off views in build/handoff: GDS, netlist, SPEF and SDC of each level, the tile's LEF and Liberty per corner |
| `make power-sources` | the bump and M7 via source points in signoff/*.sources.toml, from the top's floorplan |
| `make pictures` | the layout pictures in runs/ |

build/ holds every result and may be a link to a cache folder. Every
stage reruns when the content of its inputs changes, never on file dates.

## Layout

| folder | contents |
|---|---|
| doc/ | specification (spec.rst), interface manual (interface.rst), design review (design_review.rst) |
| rtl/ | SystemVerilog of the tile (rtl/tile), the top (rtl/top) and shared wrappers (rtl/common) |
| upf/ | power intent of the top |
| model/ | bit-exact Python model and the case generator |
| tests/ | generated cases (tests/cases), model tests, SRAM model test, bad inputs of own checks |
| tb/ | tile and top benches |
| sim/ | behavioural models of the kit SRAM macros (a write replaces the word) |
| flow/ | flow library and per-block scripts and constraints |
| scripts/ | own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
