include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = aut_limb
export DESIGN_NICKNAME = aut_limb

# design
export VERILOG_FILES = rtl/aut_pkg.sv \
                       rtl/clock_gate.sv \
                       rtl/sram_256x32.sv \
                       rtl/limb_input.sv \
                       rtl/limb_index.sv \
                       rtl/limb_xbar.sv \
                       rtl/limb_buffer.sv \
                       rtl/limb_output.sv \
                       rtl/limb_bist.sv \
                       rtl/aut_limb.sv
export SDC_FILE = constraints/aut_limb.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_supplies.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# Hold inside a block read 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# ECO
# the distance (ps) from the mean at SS or FF beyond which the ECO moves a
# port register's leaf, under the specification's 25 ps to leave room for
# the ECO's own route
export PORT_CLOCK_AIM = 12

# routing
# The kit's technology LEF has no antenna rules, so repair has nothing to act
# on. The router's check_antennas report still runs.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl

# views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
