# Partition layout settings

export DESIGN_NAME = dmc_subchannel
export DESIGN_NICKNAME = dmc_subchannel
export PLATFORM = asap7

# Netlist and corners
# Repair runs at the slow and fast corners. The SRAMs have one typical view, which stands in for both.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmc_subchannel.func.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dmc_subchannel.func.sdc
export ADDITIONAL_LEFS = $(foreach name,fakeram7_64x256 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,fakeram7_64x256 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline follows from 63% of the netlist's area, cells, SRAMs and scan flops, in a 160 by 187 um
# proportion. The hook before the floorplan turns the 63% into a share of the netlist before the scan swap.
export CORE_UTILIZATION = 63
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/size_for_scan.tcl
export CORE_ASPECT_RATIO = 1.175
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/dmc_subchannel/pins.tcl
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/place_partition_srams.tcl
export MACRO_PLACE_HALO = 2 2

# Start the rows 8 um from the SRAMs' sides
# A line buffer's pin face carries 521 pins on M4 over 46.8 um. With rows 2 um from it, the wires all turned
# onto M3 and M5 within a few microns and overflowed there. The wider gap spreads the turns.
export MACRO_ROWS_HALO_X = 8

# Taps and power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/partition_grid.tcl

# Placement and scan chains
# The chains are stitched by location once the cells have a first place, and the pins are then placed beside them.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pad_complex_cells.tcl
export SCAN_CHAINS = 8
export SCAN_CHAINS_JSON = $(WORK_HOME)/scan_chains.json
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree
# Timing is repaired after the constraints are read again with the tree built. The tree builder's options
# are its own, so they are set in the tools' make include.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 4

# Seeds
# Placement and routing repeat exactly at a fixed thread count (eight, set in the tools' make include), so the
# two seeds are stated here rather than left to the defaults.
export GLOBAL_PLACEMENT_ARGS = -random_seed 1
export OR_SEED = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Give the global router more rounds
# With 30 it ended at 13 overflowing gcell edges, still falling by a few each round.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Stage records
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan_done.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/placement_done.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/detail_route_done.tcl
export POST_FILLCELL_TCL = $(PROJECT_ROOT)/flow/scripts/route_done.tcl
