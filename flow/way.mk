WAY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
WAY_BUILD = $(WAY_ROOT)/build/flow/l1d_way
WAY_RESULTS = $(WAY_BUILD)/results/asap7/l1d_way/base
WAY_STAMPS = $(WAY_BUILD)/stamps

WAY_RTL ?= $(addprefix $(WAY_ROOT)/rtl/,l1d_pkg.sv) \
  $(filter-out $(WAY_ROOT)/rtl/l1d_pkg.sv,$(sort $(wildcard $(addprefix $(WAY_ROOT)/rtl/,l1d_way*.sv l1d_sram_*.sv l1d_*_ecc_*.sv l1d_clock_gate.sv))))

# DFFHQx4 has no scan twin; the platform sets this list, so it goes on the command line
WAY_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

WAY_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WAY_ROOT)/flow/l1d_way/config.mk \
  WORK_HOME=$(WAY_BUILD) NUM_CORES=4 \
  WAY_RTL="$(WAY_RTL)" DONT_USE_CELLS="$(WAY_DONT_USE)"

# stage inputs, hashed by content
WAY_SYNTH_INPUTS = $(WAY_RTL) $(WAY_ROOT)/flow/l1d_way/config.mk $(WAY_ROOT)/flow/constraints/l1d_way_func.sdc
WAY_FLOORPLAN_INPUTS = $(WAY_STAMPS)/synth $(wildcard $(WAY_ROOT)/flow/l1d_way/*.tcl) $(WAY_ROOT)/flow/common/scan.tcl
WAY_PLACE_INPUTS = $(WAY_STAMPS)/floorplan $(WAY_ROOT)/flow/common/place_repair.tcl \
  $(WAY_ROOT)/flow/common/scan_stitch.tcl
WAY_ABSTRACT_INPUTS = $(WAY_STAMPS)/place $(WAY_ROOT)/flow/common/abstract.tcl
WAY_CTS_INPUTS = $(WAY_STAMPS)/place $(addprefix $(WAY_ROOT)/flow/common/,pre_cts.tcl post_cts.tcl sram_clock.tcl)
WAY_ROUTE_INPUTS = $(WAY_STAMPS)/cts
WAY_FINAL_INPUTS = $(WAY_STAMPS)/route
WAY_VIEWS_INPUTS = $(WAY_STAMPS)/final $(WAY_ROOT)/flow/common/abstract.tcl

# views of the routed way, which the top reads
WAY_VIEWS = $(WAY_BUILD)/views

# run a stage when the hash of its inputs differs from the one its last good run
# left, or its result is gone
# $(1) stage, $(2) inputs, $(3) result, $(4) command
define way_stage
	@mkdir -p $(WAY_STAMPS)
	@hash=$$({ cat $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(WAY_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(3) ]; then \
	  echo "l1d_way $(1): up to date"; \
	else \
	  rm -f $(WAY_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "l1d_way $(1): $$(( $$(date +%s) - start )) s" | tee -a $(WAY_BUILD)/stage_times.txt; \
	  echo $$hash > $(WAY_STAMPS)/$(1); \
	fi
endef

.PHONY: way-synth way-floorplan way-place way-abstract
way-synth:
	$(call way_stage,synth,$(WAY_SYNTH_INPUTS),$(WAY_RESULTS)/1_synth.odb,\
	  $(WAY_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

way-floorplan: way-synth
	$(call way_stage,floorplan,$(WAY_FLOORPLAN_INPUTS),$(WAY_RESULTS)/2_floorplan.odb,\
	  $(WAY_ORFS) do-floorplan)

way-place: way-floorplan
	$(call way_stage,place,$(WAY_PLACE_INPUTS),$(WAY_RESULTS)/3_place.odb,\
	  $(WAY_ORFS) do-place)

# views of the placed way, for the top's early runs
way-abstract: way-place
	$(call way_stage,abstract,$(WAY_ABSTRACT_INPUTS),$(WAY_RESULTS)/l1d_way_fast.lib,\
	  for corner in slow typ fast; do \
	    $(WAY_ORFS) run RUN_SCRIPT=$(WAY_ROOT)/flow/common/abstract.tcl L1D_VIEW_DIR=$(WAY_RESULTS) \
	      CORNERS=$$corner ABSTRACT_SOURCE=3_place RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	  done)

.PHONY: way-cts way-route way-final way-views
way-cts: way-place
	$(call way_stage,cts,$(WAY_CTS_INPUTS),$(WAY_RESULTS)/4_cts.odb,\
	  $(WAY_ORFS) do-cts)

way-route: way-cts
	$(call way_stage,route,$(WAY_ROUTE_INPUTS),$(WAY_RESULTS)/5_route.odb,\
	  $(WAY_ORFS) do-route)

way-final: way-route
	$(call way_stage,final,$(WAY_FINAL_INPUTS),$(WAY_RESULTS)/6_final.gds,\
	  $(WAY_ORFS) do-finish && $(WAY_ORFS) do-gds)

# views of the routed way, one corner a session
way-views: way-final
	$(call way_stage,views,$(WAY_VIEWS_INPUTS),$(WAY_VIEWS)/l1d_way_fast.lib,\
	  for corner in slow typ fast; do \
	    $(WAY_ORFS) run RUN_SCRIPT=$(WAY_ROOT)/flow/common/abstract.tcl L1D_VIEW_DIR=$(WAY_VIEWS) \
	      CORNERS=$$corner ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  done)

# floorplan and scan targets held on the placed way
WAY_CHECK_FLOORPLAN = $(WAY_ORFS) run RUN_SCRIPT=$(WAY_ROOT)/scripts/check_floorplan.tcl
.PHONY: way-check-floorplan
way-check-floorplan: way-place
	$(WAY_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(WAY_RESULTS)/3_place.odb

# pictures of the placed and the routed way
WAY_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_128x64.lef fakeram7_64x28.lef fakeram7_64x21.lef)

.PHONY: way-picture
way-picture: way-place
	$(WAY_ORFS) 3_place.odb.def
	klayout -zz -r $(WAY_ROOT)/flow/common/layout_image.py -rd def_file=$(WAY_RESULTS)/3_place.odb.def \
	  -rd lefs="$(WAY_LEFS)" -rd image=$(WAY_BUILD)/l1d_way_place.png

.PHONY: way-picture-final
way-picture-final: way-final
	klayout -zz -r $(WAY_ROOT)/flow/common/layout_image.py -rd def_file=$(WAY_RESULTS)/6_final.def \
	  -rd lefs="$(WAY_LEFS)" -rd image=$(WAY_BUILD)/l1d_way_final.png
