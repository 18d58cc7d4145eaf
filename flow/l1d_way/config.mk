export PLATFORM = asap7
export DESIGN_NAME = l1d_way
export DESIGN_NICKNAME = l1d_way

WAY_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export L1D_COMMON = $(abspath $(WAY_FLOW_DIR)/../common)
export L1D_SDC_FILE = $(abspath $(WAY_FLOW_DIR)/../constraints/l1d_way_func.sdc)

# macros
WAY_SRAMS = fakeram7_128x64 fakeram7_64x28 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach m,$(WAY_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(WAY_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
export VERILOG_FILES = $(WAY_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(L1D_SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan enable stays free through the flow
export L1D_SCAN_ENABLE_FREE = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(WAY_FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(WAY_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(WAY_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(WAY_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(WAY_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Repair keeps a fifth below the slew and capacitance limits: with none, 40 pins
# were up to 334 ps against 320 after routing (way-route-8), among them the scan
# enable's.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement, with the scan chains stitched once the flops have their places
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(WAY_FLOW_DIR)/chains.tcl
export POST_RESIZE_TCL = $(L1D_COMMON)/place_repair.tcl

# clock tree
# Without the buffer derate the tree builder put the ungated flops 45 ps at SS
# after the gated ones, behind 115 ps of delay buffers, and
# the gated branches spread over 35 ps with their different depths. The root
# net's double spacing broke M5 spacing against the pin next to the clock pin.
# -balance_levels is obsolete in this OpenROAD and does nothing (CTS-0132); the
# runs that measured the figures above had it with the derate and without both.
# The delay buffers come out again after the tree (post_cts.tcl), where the
# gated branches, the ungated flops and the SRAMs are balanced with small
# buffers instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -delay_buffer_derate 0.6 \
  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# Detailed routing cost the SRAM write paths 37 ps against the global-route estimate
# (way-route-7), so setup repair after the tree and after global routing aims that high.
export SETUP_SLACK_MARGIN = 40
export PRE_CTS_TCL = $(L1D_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(L1D_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
