TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = l1d_cache
export DESIGN_NICKNAME = l1d_cache

# way views, from the way's routed database
WAY_ABSTRACT ?= $(TOP_ROOT)/build/flow/l1d_way/views
WAY_GDS ?= $(TOP_ROOT)/build/flow/l1d_way/results/asap7/l1d_way/base/6_final.gds
export WAY_LEF ?= $(WAY_ABSTRACT)/l1d_way.lef
export WAY_LIB_SLOW ?= $(WAY_ABSTRACT)/l1d_way_slow.lib
export WAY_LIB_TYP ?= $(WAY_ABSTRACT)/l1d_way_typ.lib
export WAY_LIB_FAST ?= $(WAY_ABSTRACT)/l1d_way_fast.lib
export ADDITIONAL_LEFS = $(WAY_LEF)
export ADDITIONAL_GDS = $(WAY_GDS)
export ADDITIONAL_LIBS = $(WAY_LIB_SLOW)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WAY_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WAY_LIB_FAST)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(WAY_LIB_TYP)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# constraints
export TOP_FUNC_SDC = $(TOP_ROOT)/flow/constraints/l1d_cache_func.sdc
export TOP_FLOW_SDC = $(TOP_ROOT)/flow/constraints/l1d_cache_flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# synthesis
TOP_RTL ?= $(filter-out $(wildcard $(TOP_ROOT)/rtl/l1d_way*.sv $(TOP_ROOT)/rtl/l1d_sram_*.sv),$(wildcard $(TOP_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
# Synthesis is flat and keeps every register bit under its RTL name (synth_names.tcl), so that
# sign-off's comparison with the RTL pairs every register. Kept modules named registers at their
# outputs after the port, merged bits of equal next state and widened the unpacked
# history_set into one word, and 228 RTL registers went without a partner (run top-route-4).
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(L1D_COMMON)/synth_names.tcl
# The channel's OR-reduction is a chain of one station a floorplan column, and the RTL marks
# the stations keep_hierarchy, so that the chain keeps its order through synthesis and each
# station's gates sit between its two ways. As one 8-input OR a bit, the placer drew the
# reduction of all 4,408 way output bits to the middle of the channel, where global routing
# overflowed (run top-route-3).
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export TIE_SEPARATION = 5

# floorplan
export L1D_COMMON = $(TOP_ROOT)/flow/common
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# the row halo beside a way is more than half a plain channel, so those channels get no rows
export MACRO_ROWS_HALO_X = 3.024
# rows keep 3.24 um from the ways' pin edges, for the pin escape
export MACRO_ROWS_HALO_Y = 3.24
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement settings stand apart, so that changing them leaves synthesis and floorplan as they are
include $(TOP_FLOW)/place.mk

# clock tree settings stand apart, so that changing them leaves the stages before the tree as they are
include $(TOP_FLOW)/cts.mk

# routing settings stand apart, so that changing them leaves the stages before routing as they are
include $(TOP_FLOW)/route.mk
