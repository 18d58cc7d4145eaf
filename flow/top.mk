TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_CONFIG := $(TOP_ROOT)/flow/l1d_cache/config.mk
TOP_BUILD := $(TOP_ROOT)/build/flow/l1d_cache
TOP_RESULTS := $(TOP_BUILD)/results/asap7/l1d_cache/base

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
# Threads are pinned, so that a stage repeats exactly: twelve for every stage and fourteen for
# detailed routing, which then has the machine to itself (top-route-14 on; twelve for detailed
# routing from top-route-8 to top-route-13).
TOP_NUM_CORES ?= 12
TOP_DRT_CORES ?= 14

# the way's views: those of the routed way, or of the placed way for early runs
TOP_WAY_ABSTRACT ?= $(TOP_ROOT)/build/flow/l1d_way/views
TOP_WAY_GDS ?= $(TOP_ROOT)/build/flow/l1d_way/results/asap7/l1d_way/base/6_final.gds
TOP_WAY_LEF ?= $(TOP_WAY_ABSTRACT)/l1d_way.lef
TOP_WAY_LIB_SLOW ?= $(TOP_WAY_ABSTRACT)/l1d_way_slow.lib
TOP_WAY_LIB_TYP ?= $(TOP_WAY_ABSTRACT)/l1d_way_typ.lib
TOP_WAY_LIB_FAST ?= $(TOP_WAY_ABSTRACT)/l1d_way_fast.lib
TOP_WAY_VIEWS = $(TOP_WAY_LEF) $(TOP_WAY_LIB_SLOW) $(TOP_WAY_LIB_FAST)

# The platform sets DONT_USE_CELLS after the design's settings, so it is passed here.
# DFFHQx4 has no scan twin and would stay out of the chains.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_RTL ?= $(filter-out $(wildcard $(TOP_ROOT)/rtl/l1d_way*.sv $(TOP_ROOT)/rtl/l1d_sram_*.sv),$(wildcard $(TOP_ROOT)/rtl/*.sv))

TOP_STAGE_CORES = $(TOP_NUM_CORES)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(TOP_STAGE_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_RTL='$(TOP_RTL)' \
  WAY_LEF=$(TOP_WAY_LEF) WAY_LIB_SLOW=$(TOP_WAY_LIB_SLOW) WAY_LIB_TYP=$(TOP_WAY_LIB_TYP) WAY_LIB_FAST=$(TOP_WAY_LIB_FAST) \
  WAY_GDS=$(TOP_WAY_GDS)

TOP_SETTINGS = $(TOP_CONFIG) $(TOP_ROOT)/flow/l1d_cache/layer_rc.tcl $(TOP_ROOT)/flow/common/synth_names.tcl \
  $(wildcard $(TOP_ROOT)/flow/constraints/l1d_cache_*.sdc) $(TOP_WAY_VIEWS)
TOP_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_ROOT)/flow/l1d_cache/,floorplan.tcl post_floorplan.tcl pins.tcl pdn.tcl) \
  $(TOP_ROOT)/flow/common/scan.tcl
TOP_PLACE_SCRIPTS = $(TOP_ROOT)/flow/l1d_cache/place.mk $(wildcard $(TOP_ROOT)/flow/l1d_cache/post_*place*.tcl) \
  $(TOP_ROOT)/flow/l1d_cache/chains.tcl \
  $(TOP_ROOT)/flow/common/scan_stitch.tcl

# A stage runs again only when the content of one of its inputs changes: its hash file is
# rewritten only then, and the stage's database depends on that file's date alone.
define top_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(TOP_DONT_USE)"; $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# $(1) stage, $(2) ORFS targets
define top_stage
	@start=$$(date +%s); $(TOP_ORFS) $(2) && \
	  echo "l1d_cache $(1): $$(( $$(date +%s) - start )) s, $$(date -u +%FT%TZ)" | tee -a $(TOP_BUILD)/stage_times.txt
endef

.PHONY: top-synth top-floorplan top-place top-always

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_BUILD)/synth.hash: top-always
	$(call top_hash,$(TOP_RTL) $(TOP_SETTINGS))

$(TOP_BUILD)/floorplan.hash: $(TOP_RESULTS)/1_synth.odb top-always
	$(call top_hash,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_SETTINGS) $(TOP_FLOORPLAN_SCRIPTS))

$(TOP_BUILD)/place.hash: $(TOP_RESULTS)/2_floorplan.odb top-always
	$(call top_hash,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) $(TOP_PLACE_SCRIPTS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) clean_synth
	$(call top_stage,synth,synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(call top_stage,floorplan,do-floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.hash
	$(call top_stage,place,do-place)

# clock tree, routing and the final database with its GDS
TOP_CTS_SCRIPTS = $(wildcard $(TOP_ROOT)/flow/l1d_cache/*cts*.tcl) $(TOP_ROOT)/flow/l1d_cache/cts.mk $(TOP_ROOT)/flow/l1d_cache/way_clock.tcl \
  $(TOP_ROOT)/flow/l1d_cache/gate_split.tcl $(TOP_ROOT)/flow/l1d_cache/clock_entry.tcl \
  $(TOP_ROOT)/flow/common/sram_clock.tcl
TOP_ROUTE_SCRIPTS = $(filter-out %/eco_route.tcl %/detail_route.tcl,$(wildcard $(TOP_ROOT)/flow/l1d_cache/*route*.tcl)) \
  $(TOP_ROOT)/flow/l1d_cache/route.mk
TOP_DETAIL_SCRIPTS = $(TOP_ROUTE_SCRIPTS) $(TOP_ROOT)/flow/l1d_cache/detail_route.tcl

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_BUILD)/cts.hash: $(TOP_RESULTS)/3_place.odb top-always
	$(call top_hash,$(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS) $(TOP_CTS_SCRIPTS))

$(TOP_BUILD)/route.hash: $(TOP_RESULTS)/4_cts.odb top-always
	$(call top_hash,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) $(TOP_ROUTE_SCRIPTS))

$(TOP_BUILD)/detail.hash: $(TOP_RESULTS)/5_1_grt.odb top-always
	$(call top_hash,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS) $(TOP_DETAIL_SCRIPTS),TOP_DRT_CORES=$(TOP_DRT_CORES))

$(TOP_BUILD)/final.hash: $(TOP_RESULTS)/5_route.odb top-always
	$(call top_hash,$(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(TOP_WAY_GDS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.hash
	$(call top_stage,cts,do-cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/route.hash
	$(call top_stage,global route,do-5_1_grt)

# Detailed routing in segments (detail_route.tcl), each of which writes its database: the router's
# own schedule for TOP_DRT_FIRST_ITERS iterations, then segments of TOP_DRT_PASSES iterations each
# in single steps, up to TOP_DRT_SEGMENTS segments in all or until no violation is left. Segment 0's
# stamp is the hash of the stage's inputs and of TOP_DRT_FIRST_ITERS; segment k's is that of
# segment k-1's stamp and of TOP_DRT_PASSES. A segment runs again when its stamp differs from the
# one its database was written with, so raising TOP_DRT_SEGMENTS runs only the segments added.
# The router's own schedule converges faster than the later segments' (top-route-13: 1,286 to
# 1,049 violations in four iterations of its own schedule, against 331 after 30 iterations of the
# router's in top-route-11), but the 31 iterations of route.mk's limit take about seven hours
# (top-route-14: iterations 0 to 3 took 108 min, 4 to 12 another 113, each 9 to 19 min), longer
# than a stop of the machine allows, and the router writes nothing before its last iteration.
# Segment 0 therefore runs iterations 0 to 11, the same as those of an uncut run, and writes
# its database. It peaks at about 33 GB.
TOP_DRT_FIRST_ITERS ?= 12
TOP_DRT_PASSES ?= 5
TOP_DRT_SEGMENTS ?= 1
TOP_DRT_VARS = L1D_DRT_FIRST_ITERS=$(TOP_DRT_FIRST_ITERS) L1D_DRT_PASSES=$(TOP_DRT_PASSES)
$(TOP_RESULTS)/5_route.odb: private TOP_STAGE_CORES = $(TOP_DRT_CORES)
$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/detail.hash
	@stamp=$$(sha256sum < $(TOP_BUILD)/detail.hash | cut -d' ' -f1); rerun=0; \
	for seg in $$(seq 0 $$(( $(TOP_DRT_SEGMENTS) - 1 ))); do \
	  if [ $$seg = 0 ]; then \
	    stamp=$$(echo "$$stamp first $(TOP_DRT_FIRST_ITERS)" | sha256sum | cut -d' ' -f1); \
	  else \
	    stamp=$$(echo "$$stamp segment $$seg passes $(TOP_DRT_PASSES)" | sha256sum | cut -d' ' -f1); \
	  fi; \
	  odb=$(TOP_RESULTS)/5_2_route_seg$$seg.odb; \
	  if [ $$rerun = 0 ] && [ -f $$odb ] && [ "$$stamp" = "$$(cat $$odb.stamp 2>/dev/null)" ]; then \
	    echo "l1d_cache detailed route segment $$seg: up to date"; \
	  else \
	    rm -f $$odb $$odb.stamp; start=$$(date +%s); rerun=1; \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/l1d_cache/detail_route.tcl \
	      RUN_LOG_NAME_STEM=5_2_route_seg$$seg L1D_DRT_SEGMENT=$$seg $(TOP_DRT_VARS) || exit 1; \
	    test -f $$odb || exit 1; \
	    echo $$stamp > $$odb.stamp; \
	    echo "l1d_cache detailed route segment $$seg: $$(( $$(date +%s) - start )) s, $$(date -u +%FT%TZ)" \
	      | tee -a $(TOP_BUILD)/stage_times.txt; \
	  fi; \
	  cat $(TOP_RESULTS)/5_2_route_seg$$seg.txt; \
	  grep -q '^violations 0 ' $(TOP_RESULTS)/5_2_route_seg$$seg.txt && break; \
	done; \
	cp $$odb $(TOP_RESULTS)/5_2_route.odb
	$(call top_stage,fill after detailed route,do-5_3_fillcell do-5_route do-5_route.sdc)

$(TOP_RESULTS)/6_final.gds: $(TOP_BUILD)/final.hash
	$(call top_stage,final,do-finish do-gds)

# Threshold-voltage ECO on the routed top (eco_vt.tcl): swaps only, no cell moves and no wire
# changes, so the input's extraction stays valid. It runs twice, before and after the routing
# ECO (below).
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/l1d_cache/eco
# setup margin (ps) of the swaps; slew (ps) above which a driver is made faster, against the
# sign-off limit of 320 ps; the spread of clock arrivals (ps) at which the clock swaps stop,
# against the limit of 100 ps; the slew (ps, slow corner) that a slower clock cell may leave at
# its loads, against sign-off's 60 ps at the typical corner; and the way's clock tree paths in
# the block over those of its view (ps): flat-final-3 read them 21 to 28 ps longer, with about
# 53 ps of slew at the ways' clock pins; and how far (ps) the clock swaps may let the total
# negative hold slack of the flow's view fall.
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_SLEW_LIMIT ?= 300
TOP_ECO_SKEW_GOAL ?= 90
TOP_ECO_CLOCK_SLEW_LIMIT ?= 65
TOP_ECO_WAY_PIN_DELAY ?= 24
TOP_ECO_CLOCK_HOLD_TNS ?= 200

# ECO stages on the routed top, their results in variants of their own:
#   eco        threshold-voltage swaps on the base run's final database (eco_vt.tcl);
#   eco_route  cells added and resized, the router's violations and the changed nets routed
#              again (eco_route.tcl), on eco's database;
#   eco_final  threshold-voltage swaps again (eco_vt.tcl), on eco_route's database.
# eco_final's database, GDS and extraction are the top's results (sign-off, flat timing, the
# project's checks and the hand-off).
TOP_FINAL_VARIANT := eco_final
TOP_FINAL_RESULTS := $(TOP_BUILD)/results/asap7/l1d_cache/$(TOP_FINAL_VARIANT)
TOP_ECO_ROUTE_RESULTS := $(TOP_BUILD)/results/asap7/l1d_cache/eco_route
TOP_ECO_VT_VARS = L1D_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  L1D_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) L1D_ECO_SKEW_GOAL=$(TOP_ECO_SKEW_GOAL) \
  L1D_ECO_CLOCK_SLEW_LIMIT=$(TOP_ECO_CLOCK_SLEW_LIMIT) L1D_ECO_WAY_PIN_DELAY=$(TOP_ECO_WAY_PIN_DELAY) \
  L1D_ECO_CLOCK_HOLD_TNS=$(TOP_ECO_CLOCK_HOLD_TNS)
# the last ECO also brings the core clock's port registers to within this spread (ps) of their
# mean at the fast corner, against sign-off's 58.8 ps
TOP_ECO_PORT_SKEW_GOAL ?= 50
TOP_ECO_FINAL_VARS = $(TOP_ECO_VT_VARS) L1D_ECO_PORT_SKEW_GOAL=$(TOP_ECO_PORT_SKEW_GOAL)
# the routing ECO's margins: slew (percent of the limit), setup and hold (ps)
TOP_ECO_ROUTE_SLEW_MARGIN ?= 5
TOP_ECO_ROUTE_SETUP_MARGIN ?= 15
TOP_ECO_ROUTE_HOLD_MARGIN ?= 10
# and the clock gates that it gives the next drive strength (a pattern of instance names)
TOP_ECO_ROUTE_GATES ?= u_writeback.u_send_gate.u_icg*
# and the rounds of check and routing again that it gives the violations its passes leave
TOP_ECO_ROUTE_ROUNDS ?= 2
TOP_ECO_ROUTE_VARS = L1D_ECO_ROUTE_SLEW_MARGIN=$(TOP_ECO_ROUTE_SLEW_MARGIN) \
  L1D_ECO_ROUTE_SETUP_MARGIN=$(TOP_ECO_ROUTE_SETUP_MARGIN) L1D_ECO_ROUTE_HOLD_MARGIN=$(TOP_ECO_ROUTE_HOLD_MARGIN) \
  L1D_ECO_ROUTE_GATES='$(TOP_ECO_ROUTE_GATES)' L1D_ECO_ROUTE_ROUNDS=$(TOP_ECO_ROUTE_ROUNDS)

# $(1) input results folder, $(2) variant, $(3) script, $(4) stage name, $(5) settings:
# the input's final database, SDC and extraction become the variant's 6_eco_in.*, the script
# writes 6_1_fill.odb and .sdc, and the flow's final report and GDS follow.
define top_eco_stage
	rm -rf $(TOP_BUILD)/results/asap7/l1d_cache/$(2) && mkdir -p $(TOP_BUILD)/results/asap7/l1d_cache/$(2)
	cp $(1)/6_final.odb $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_eco_in.odb
	cp $(1)/6_final.sdc $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_eco_in.sdc
	cp $(1)/6_final.spef $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_eco_in.spef
	$(call top_stage,$(4),FLOW_VARIANT=$(2) $(5) run RUN_SCRIPT=$(TOP_ROOT)/flow/l1d_cache/$(3) \
	  RUN_LOG_NAME_STEM=6_1_$(basename $(3)))
	cp $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_1_fill.sdc $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_final.sdc
	$(call top_stage,$(4) final,FLOW_VARIANT=$(2) do-6_report do-gds)
	rm $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_eco_in.odb $(TOP_BUILD)/results/asap7/l1d_cache/$(2)/6_eco_in.spef
endef

.PHONY: top-eco top-eco-route top-eco-final
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
top-eco-route: $(TOP_ECO_ROUTE_RESULTS)/6_final.gds
top-eco-final: $(TOP_FINAL_RESULTS)/6_final.gds

$(TOP_BUILD)/eco.hash: $(TOP_RESULTS)/6_final.gds top-always
	$(call top_hash,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	  $(TOP_SETTINGS) $(TOP_WAY_GDS) $(TOP_ROOT)/flow/l1d_cache/eco_vt.tcl,$(TOP_ECO_VT_VARS))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_BUILD)/eco.hash
	$(call top_eco_stage,$(TOP_RESULTS),eco,eco_vt.tcl,eco,$(TOP_ECO_VT_VARS))

$(TOP_BUILD)/eco_route.hash: $(TOP_ECO_RESULTS)/6_final.gds top-always
	$(call top_hash,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.spef \
	  $(TOP_BUILD)/reports/asap7/l1d_cache/base/5_route_drc.rpt \
	  $(TOP_SETTINGS) $(TOP_WAY_GDS) $(TOP_ROOT)/flow/l1d_cache/eco_route.tcl \
	  $(TOP_ROOT)/flow/l1d_cache/way_straps.tcl,$(TOP_ECO_ROUTE_VARS))

# the routing ECO's first pass of detailed routing visits the whole block (about 28 GB)
$(TOP_ECO_ROUTE_RESULTS)/6_final.gds: private TOP_STAGE_CORES = $(TOP_DRT_CORES)
$(TOP_ECO_ROUTE_RESULTS)/6_final.gds: $(TOP_BUILD)/eco_route.hash
	$(call top_eco_stage,$(TOP_ECO_RESULTS),eco_route,eco_route.tcl,eco route,$(TOP_ECO_ROUTE_VARS) \
	  CORNERS=slow L1D_ECO_ROUTE_DRC=$(TOP_BUILD)/reports/asap7/l1d_cache/base/5_route_drc.rpt \
	  L1D_ECO_ROUTE_WAY_STRAPS=$(TOP_ROOT)/flow/l1d_cache/way_straps.tcl)

$(TOP_BUILD)/eco_final.hash: $(TOP_ECO_ROUTE_RESULTS)/6_final.gds top-always
	$(call top_hash,$(TOP_ECO_ROUTE_RESULTS)/6_final.odb $(TOP_ECO_ROUTE_RESULTS)/6_final.sdc \
	  $(TOP_ECO_ROUTE_RESULTS)/6_final.spef $(TOP_SETTINGS) $(TOP_WAY_GDS) $(TOP_ROOT)/flow/l1d_cache/eco_vt.tcl,$(TOP_ECO_FINAL_VARS))

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_BUILD)/eco_final.hash
	$(call top_eco_stage,$(TOP_ECO_ROUTE_RESULTS),$(TOP_FINAL_VARIANT),eco_vt.tcl,eco final,$(TOP_ECO_FINAL_VARS))

# The ECO stage's guards must find a moved cell, a changed function and a lost wire, planted in
# the routed top; nothing is written.
.PHONY: top-eco-selftest
TOP_ECO_SELFTEST_RESULTS := $(TOP_BUILD)/results/asap7/l1d_cache/eco_selftest
top-eco-selftest: $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_ECO_SELFTEST_RESULTS) && mkdir -p $(TOP_ECO_SELFTEST_RESULTS)
	ln -s $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SELFTEST_RESULTS)/6_eco_in.odb
	ln -s $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_SELFTEST_RESULTS)/6_eco_in.sdc
	ln -s $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SELFTEST_RESULTS)/6_eco_in.spef
	$(TOP_ORFS) FLOW_VARIANT=eco_selftest L1D_ECO_SELFTEST=1 run RUN_SCRIPT=$(TOP_ROOT)/flow/l1d_cache/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_selftest > $(TOP_BUILD)/eco_selftest.log 2>&1; \
	  grep -E '^(eco selftest|ECO SELFTEST)' $(TOP_BUILD)/eco_selftest.log; \
	  grep -q '^ECO SELFTEST PASS$$' $(TOP_BUILD)/eco_selftest.log
	test ! -e $(TOP_ECO_SELFTEST_RESULTS)/6_1_fill.odb

# The move of the ways' centre M6 straps (way_straps.tcl) must refuse a pair that would crowd
# another strap: one is planted beside the pair over the first way, in the routed top; nothing
# is written.
.PHONY: top-way-straps-selftest
top-way-straps-selftest: $(TOP_RESULTS)/6_final.gds
	L1D_STRAPS_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -no_splash -exit \
	  $(TOP_ROOT)/flow/l1d_cache/way_straps_selftest.tcl > $(TOP_BUILD)/way_straps_selftest.log 2>&1; \
	  grep -E '^(way straps selftest|WAY STRAPS SELFTEST)' $(TOP_BUILD)/way_straps_selftest.log; \
	  grep -q '^WAY STRAPS SELFTEST PASS$$' $(TOP_BUILD)/way_straps_selftest.log

.PHONY: top-place-report top-check-floorplan
top-place-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/l1d_cache/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

top-check-floorplan: $(TOP_RESULTS)/3_place.odb
	TOP_ODB=$< TOP_CONFIG=$(TOP_CONFIG) openroad -no_init -exit $(TOP_ROOT)/scripts/check_top_floorplan.tcl

# layout picture of the placed top
TOP_PICTURE = $(TOP_BUILD)/l1d_cache_place.png
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_WAY_LEF)

.PHONY: top-picture
top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/l1d_cache/picture.py
	ODB_FILE=$< DEF_FILE=$(TOP_BUILD)/3_place.def openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	$(PYTHON_EXE) $(TOP_ROOT)/flow/l1d_cache/picture.py $(TOP_BUILD)/3_place.def $@ $(TOP_LEFS)

# layout picture of the routed top
.PHONY: top-picture-final
top-picture-final: top-eco-final
	$(PYTHON_EXE) $(TOP_ROOT)/flow/l1d_cache/picture_routed.py $(TOP_FINAL_RESULTS)/6_final.def \
	  $(TOP_BUILD)/l1d_cache_final.png $(TOP_LEFS)
