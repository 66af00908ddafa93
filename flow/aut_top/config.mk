TOP_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))../top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = aut_top
export DESIGN_NICKNAME = aut_top

# partition views, from the partition flow unless given on the command line
LIMB_VIEWS ?= build/aut_limb/views
export LIMB_VIEWS

# design
export VERILOG_FILES = $(PLATFORM_DIR)/verilog/fakeram7_256x32.sv \
                       rtl/aut_pkg.sv \
                       rtl/clock_gate.sv \
                       rtl/sync_cell.sv \
                       rtl/reset_sync.sv \
                       rtl/sram_256x32.sv \
                       $(sort $(wildcard rtl/limb_*.sv)) \
                       rtl/aut_limb.sv \
                       rtl/west_control.sv \
                       rtl/stage_west.sv \
                       rtl/stage_east.sv \
                       rtl/galois_unit.sv \
                       rtl/cmd_sequencer.sv \
                       rtl/mbist_ctrl.sv \
                       rtl/reg_port.sv \
                       rtl/reg_file.sv \
                       rtl/aut_top.sv
export SDC_FILE = constraints/aut_top.func.sdc
export ADDITIONAL_LEFS = $(LIMB_VIEWS)/aut_limb.lef
export ADDITIONAL_LIBS = $(LIMB_VIEWS)/aut_limb_slow.lib

# corners, each with its own view of the partition
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIMB_VIEWS)/aut_limb_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIMB_VIEWS)/aut_limb_fast.lib

# synthesis
# The partition is a hardened block here. Its RTL is read for the ports only,
# and the kit's SRAM stub stands in for the macro inside it.
export SYNTH_BLACKBOXES = aut_limb fakeram7_256x32

# Every module keeps its hierarchy, so that each cell carries its unit's name
# for the floorplan queries, and so that the six feed pipelines and the seven
# copies of the west control are not merged into one register each.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The galois unit's multiplier keeps its full adders through ABC. Rebalanced
# as a whole, its top product bit lay beyond the conflict limit of the
# sign-off equivalence proof and rested on random cycles.
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/synth_multiplier.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/regions.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/pins.tcl
export TOP_ASPECT_RATIO = 3.5
export TOP_CHANNEL = 10
export TOP_NORTH_STRIP = 30
export TOP_SOUTH_STRIP = 5
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# power grid
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/bumps.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/place_prepare.tcl

# Routability mode is off. Until detailed placement, cells that overlap the
# partitions read as congestion in the partitions' M1-M6 blockages, which
# moving cells cannot relieve, so the mode only runs to its iteration limit.
export GPL_ROUTABILITY_DRIVEN = 0

# Buffers from repair join no placement group, so the timing-driven placer's
# trial buffering is dropped, and after repair the buffers whose nets lie
# wholly inside the north units join their group before legalization.
export GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/north_group.tcl

# The improvement pass after legalization swaps cells without regard to
# regions, and it took a flop of the sequencer's copy out of its own region
# (DPL-0008), so it is off.
export ENABLE_DPO = 0

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TOP_SPINE_BUFFER = BUFx24_ASAP7_75t_L
export TOP_TRUNK_ROWS = 0 1 2
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_spine.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_SHIFT_SDC_FILE = constraints/aut_top.shift.sdc
export HOLD_SLACK_MARGIN = 10
export TOP_ECO_SETUP_MARGIN = 30
# flat timing lists every endpoint with less hold slack than this for the
# final ECO, whose own edits can lower hold on a listed endpoint
export FINAL_ECO_FLAT_SLACK = 30
# the setup (ps) that the final ECO's hold-cell trade aims at, where hold
# allows: above TOP_ECO_SETUP_MARGIN, since on top-eco-7 the route took
# paths that the final ECO had changed from +26.7 ps on global route to
# -20.2 ps
export FINAL_ECO_TRADE_MARGIN = 45
# the setup margin (ps) of the final ECO's threshold-voltage swaps on its
# own routed extraction, which read as sign-off does
export FINAL_ECO_VT_MARGIN = 5
# the slew (ps) over which the final ECO puts in repeaters and clock
# drivers, under the kit's 320 ps because sign-off's extraction read up to
# 3.4% above the final ECO's (top-eco-4)
export FINAL_ECO_SLEW_TARGET = 300
# the setup (ps) that the trade of hold cells on the final ECO's routed
# result aims at, above the threshold swaps' 5 ps since sign-off read 3.2 ps
# under that step's figure on top-eco-7
export ROUTED_TRADE_MARGIN = 15
export TOP_REPAIR_BUFFER_PERCENT = 80
export TOP_LEAF_REACH = 30
export TOP_TAP_REACH = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/grt_prepare.tcl
export TOP_GRT_HOLD_BUFFER_PERCENT = 1

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/upper_layers.tcl

# GDS, with the partition's own
LIMB_GDS ?= build/aut_limb/results/asap7/aut_limb/base/6_final.gds
export ADDITIONAL_GDS = $(LIMB_GDS)

# typical corner, read only by the routed clock figures
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LIMB_VIEWS)/aut_limb_typical.lib
