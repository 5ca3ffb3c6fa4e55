export DESIGN_NAME = dmsr_tile
export PLATFORM = asap7
export PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)

# LVT first gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/setup.tcl
export FLOW_SDC = $(DESIGN_DIR)/flow.sdc
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# resized from the first placement: its 8,711 um2 of cells, taps and macros, with 3% more logic for
# the clock tree and hold buffers, over 0.53 at 1.6:1; and again from run 008, whose routed tile held
# 9,073 um2 at 54.4%, to 165.024 x 103.680 um; whole rows, the north edge on the 2.16 um grid of rows
# and M4 tracks so that the macro pins sit on track, and a die width that keeps the tile pitch at the
# top (die width plus 12 um) on the M5 grid and divisible into 16 M7 strap pitches
export DIE_AREA = 0 0 169.344 108.000
export CORE_AREA = 2.160 2.160 167.184 105.840
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/constraints.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/lib/tapcell.tcl
export ROW_MIN_WIDTH = 14
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/fanout.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/detail_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/clock.tcl
# Hold is repaired to a margin of 10 ps. A margin of 20 ps (runs 015 to 027) left run 027's routed tile
# with 4,597 hold buffers, 3,262 of them on scan paths into SI pins, whose hold slack at FF then peaked
# at 25 to 30 ps with one buffer each, and the tile at 54.44% utilisation against 53 +/- 0.5%
# (finding C8). With 10 ps the clock stage inserted 2,127 hold buffers and the routed tile held 53.13%
# (run 031). The tile's input hold budget (tile.sdc) is not the cause: with it at 10 ps instead of
# 30 ps the clock stage still inserted 5,007 against 5,173 (run 030).
export HOLD_SLACK_MARGIN = 10

# routing

# finishing
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
