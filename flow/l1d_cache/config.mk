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
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS = -noabc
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

# clock tree
# The stock tree gave the ungated flops, spread over the whole die, six or seven levels
# and each gated group two or three. Balancing the levels, the tree builder then delayed
# the registers by 233 ps to the ways' own insertion from their views (236 ps), which put
# them 724 ps from the pin, so the ways' insertion is left out of the balance.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
# A trial global route of the placed top left 5,457 overflow in small spots (at most 4 a
# gcell, 14% of the resources used) after ten congestion iterations of two minutes each,
# and each round of relaxing the clock nets' rule repeats them. Routing therefore goes on
# after three to the detailed router, which clears such spots locally.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 3 -congestion_report_iter_step 3 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# The incremental global route after repair_design had not ended after 15 minutes, so this
# first pass skips the repair after global routing, and stops detailed routing after ten
# iterations and counts what is left.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules, and the repair's reroute dropped the congested global routes
# that the parasitics are then estimated from.
export SKIP_ANTENNA_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 10
