FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLAT_THREADS ?= 4

# final: the routed databases with extracted parasitics and the built clock tree.
# place: the placed databases before the tree, a dry run that cannot pass.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),final)
FLAT_ODB_NAME = 6_final
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated
else
FLAT_ODB_NAME = 3_place
FLAT_PARASITICS ?= none
FLAT_CLOCKS ?= ideal
endif

FLAT_DIR = $(FLAT_ROOT)/build/flat/$(FLAT_STAGE)
FLAT_RUN = $(FLAT_DIR)/$(FLAT_PARASITICS)
FLAT_WAYS := $(shell sed -n 's/.*parameter int WAYS = \([0-9]*\).*/\1/p' $(FLAT_ROOT)/rtl/l1d_cache.sv)
# the top's final databases are the last ECO stage's (variant eco_final); the placed ones are the base run's
FLAT_TOP_VARIANT = $(if $(filter final,$(FLAT_STAGE)),eco_final,base)
FLAT_RESULTS_l1d_cache ?= $(FLAT_ROOT)/build/flow/l1d_cache/results/asap7/l1d_cache/$(FLAT_TOP_VARIANT)
FLAT_RESULTS_l1d_way ?= $(FLAT_ROOT)/build/flow/l1d_way/results/asap7/l1d_way/base
FLAT_ODB = $(FLAT_RESULTS_$(1))/$(FLAT_ODB_NAME).odb

# parasitics: the flow's own SPEF where it wrote one, else extracted or estimated here
FLAT_SPEF_extracted = $(firstword $(wildcard $(FLAT_RESULTS_$(1))/6_final.spef) $(FLAT_DIR)/$(1).spef)
FLAT_SPEF_estimated = $(FLAT_DIR)/$(1).estimated.spef
FLAT_SPEF_none =
FLAT_TOP_SPEF = $(call FLAT_SPEF_$(FLAT_PARASITICS),l1d_cache)
FLAT_WAY_SPEF = $(call FLAT_SPEF_$(FLAT_PARASITICS),l1d_way)

FLAT_SLOW_LIBS = $(foreach vt,L R SL,$(addprefix $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(addprefix $(FLAT_PLATFORM)/lib/NLDM/,fakeram7_128x64.lib fakeram7_64x28.lib fakeram7_64x21.lib)
FLAT_LAYER_RC_l1d_way = $(FLAT_PLATFORM)/setRC.tcl
FLAT_LAYER_RC_l1d_cache = $(FLAT_ROOT)/flow/l1d_cache/layer_rc.tcl
FLAT_WAY_SLOW_LIB = $(FLAT_ROOT)/build/flow/l1d_way/views/l1d_way_slow.lib

FLAT_OPENROAD = PLATFORM_DIR=$(FLAT_PLATFORM) openroad -no_init -threads $(FLAT_THREADS) -exit

.PHONY: flat flat-views flat-timing flat-clock flat-repeaters flat-selftest

# The databases belong to the level flows, whose rules would rebuild them, so they are never
# prerequisites here: a view is written again when its database is newer.
# $(1) view, $(2) database, $(3) settings for the views script
define flat_view
	@test -f $(2) || { echo "FAIL: database $(2) is missing"; exit 1; }
	@if [ ! -s $(1) ] || [ $(2) -nt $(1) ] || [ $(FLAT_ROOT)/scripts/flat_views.tcl -nt $(1) ]; then \
	  echo "writing $(1)"; mkdir -p $(dir $(1)); rm -f $(1); \
	  FLAT_ODB=$(2) $(3) $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/flat_views.tcl > $(1).log 2>&1 \
	    && test -s $(1) || { tail -20 $(1).log; exit 1; }; \
	fi
endef

FLAT_VIEW_none =
FLAT_VIEW_extracted = $(if $(filter $(FLAT_DIR)/%,$(call FLAT_SPEF_extracted,$(1))),\
  $(call flat_view,$(call FLAT_SPEF_extracted,$(1)),$(call FLAT_ODB,$(1)),FLAT_SPEF_MODE=extract FLAT_SPEF=$(call FLAT_SPEF_extracted,$(1))),\
  @echo "using $(call FLAT_SPEF_extracted,$(1))")
FLAT_VIEW_estimated = $(call flat_view,$(call FLAT_SPEF_estimated,$(1)),$(call FLAT_ODB,$(1)),\
  FLAT_SPEF_MODE=estimate FLAT_SPEF=$(call FLAT_SPEF_estimated,$(1)) FLAT_LAYER_RC=$(FLAT_LAYER_RC_$(1)) \
  FLAT_ESTIMATE_LIBS="$(FLAT_SLOW_LIBS) $(if $(filter l1d_cache,$(1)),$(FLAT_WAY_SLOW_LIB))")

flat-views:
	$(call flat_view,$(FLAT_DIR)/l1d_way.v,$(call FLAT_ODB,l1d_way),FLAT_SPEF_MODE=none FLAT_NETLIST=$(FLAT_DIR)/l1d_way.v)
	$(call flat_view,$(FLAT_DIR)/l1d_cache.v,$(call FLAT_ODB,l1d_cache),FLAT_SPEF_MODE=none FLAT_NETLIST=$(FLAT_DIR)/l1d_cache.v)
	$(call FLAT_VIEW_$(FLAT_PARASITICS),l1d_way)
	$(call FLAT_VIEW_$(FLAT_PARASITICS),l1d_cache)

FLAT_ENV = FLAT_LIB_DIR=$(FLAT_PLATFORM)/lib/NLDM FLAT_THREADS=$(FLAT_THREADS) FLAT_WAYS=$(FLAT_WAYS) \
  FLAT_SDC=$(FLAT_ROOT)/flow/constraints/l1d_cache_func.sdc FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS)

# $(1) script, $(2) log stem, $(3) line that a pass prints, $(4) top netlist
define flat_corners
	@mkdir -p $(FLAT_RUN)
	@status=0; for corner in slow fast; do \
	  log=$(FLAT_RUN)/$(2)_$$corner.log; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_RUN)/$(2)_$$corner.rpt \
	    FLAT_TOP_NETLIST=$(4) FLAT_WAY_NETLIST=$(FLAT_DIR)/l1d_way.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_WAY_SPEF=$(FLAT_WAY_SPEF) \
	    sta -no_init -exit $(FLAT_ROOT)/scripts/$(1) > $$log 2>&1; \
	  result=$$?; \
	  grep -E '^(FIGURE|NOTE|FAIL|Error)' $$log; \
	  if [ $$result -ne 0 ] || ! grep -q "^$(3) $$corner PASS$$" $$log; then \
	    echo "$(3) $$corner FAIL (see $$log)"; status=1; \
	  else echo "$(3) $$corner PASS"; fi; \
	done; exit $$status
endef

flat-timing: flat-views
	$(call flat_corners,flat_timing.tcl,timing,FLAT TIMING,$(FLAT_DIR)/l1d_cache.v)

flat-clock: flat-views
	$(call flat_corners,clock_insertion.tcl,clock,CLOCK INSERTION,$(FLAT_DIR)/l1d_cache.v)

flat-repeaters:
	@mkdir -p $(FLAT_DIR)
	FLAT_ODB=$(call FLAT_ODB,l1d_cache) FLAT_WAYS=$(FLAT_WAYS) $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/bus_repeaters.tcl > $(FLAT_DIR)/repeaters.log 2>&1; \
	  result=$$?; grep -E '^(FIGURE|FAIL|BUS)' $(FLAT_DIR)/repeaters.log; \
	  [ $$result -eq 0 ] && grep -q '^BUS REPEATERS PASS$$' $(FLAT_DIR)/repeaters.log

flat:
	$(MAKE) -k flat-timing flat-clock flat-repeaters

# Each check runs once on a top netlist that lost one way copy, the repeater count on a database
# without ways and the extraction on an unrouted database, and each must fail for that reason.
FLAT_BROKEN = $(FLAT_DIR)/selftest/l1d_cache.v
flat-selftest: flat-views
	@mkdir -p $(dir $(FLAT_BROKEN))
	sed -f $(FLAT_ROOT)/tests/cases/flat/missing_way.sed $(FLAT_DIR)/l1d_cache.v > $(FLAT_BROKEN)
	@! grep -q 'g_way\[1\]\.u_way ' $(FLAT_BROKEN)
	@for check in timing clock; do \
	  script=$$([ $$check = timing ] && echo flat_timing.tcl || echo clock_insertion.tcl); \
	  log=$(dir $(FLAT_BROKEN))$$check.log; \
	  $(FLAT_ENV) FLAT_CORNER=slow FLAT_REPORT=$(dir $(FLAT_BROKEN))$$check.rpt \
	    FLAT_TOP_NETLIST=$(FLAT_BROKEN) FLAT_WAY_NETLIST=$(FLAT_DIR)/l1d_way.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_WAY_SPEF=$(FLAT_WAY_SPEF) \
	    sta -no_init -exit $(FLAT_ROOT)/scripts/$$script > $$log 2>&1 \
	    && { echo "$$script passed a netlist with a way missing"; exit 1; }; \
	  grep -q "way copies .*expected $(FLAT_WAYS)$$" $$log || { echo "$$script failed for another reason (see $$log)"; exit 1; }; \
	  echo "$$script fails on a missing way copy, as it must"; \
	done
	@FLAT_ODB=$(call FLAT_ODB,l1d_way) FLAT_WAYS=$(FLAT_WAYS) \
	  $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/bus_repeaters.tcl > $(dir $(FLAT_BROKEN))repeaters.log 2>&1 \
	  && { echo "bus_repeaters.tcl passed a database without ways"; exit 1; }; \
	  grep -q "found 0 way copies" $(dir $(FLAT_BROKEN))repeaters.log \
	  || { echo "bus_repeaters.tcl failed for another reason"; exit 1; }; \
	  echo "bus_repeaters.tcl fails on a database without ways, as it must"
	@rm -f $(dir $(FLAT_BROKEN))unrouted.spef
	@FLAT_ODB=$(FLAT_RESULTS_l1d_way)/3_place.odb FLAT_SPEF_MODE=extract FLAT_SPEF=$(dir $(FLAT_BROKEN))unrouted.spef \
	  $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/flat_views.tcl > $(dir $(FLAT_BROKEN))extract.log 2>&1 \
	  && { echo "flat_views.tcl extracted parasitics from an unrouted database"; exit 1; }; \
	  grep -q "no parasitics were written" $(dir $(FLAT_BROKEN))extract.log \
	  || { echo "flat_views.tcl failed for another reason"; exit 1; }; \
	  echo "flat_views.tcl fails on an unrouted database, as it must"

# bus plan figures
# The flat run's own views and parasitics are timed again, one corner a session, with the way's
# port budgets as they stood at the run's commit. The fragment is written only when every figure
# is found and the block's worst slacks match the run's logs.
BUS_FIGURES_DIR = $(FLAT_RUN)/bus_figures
BUS_FIGURES_RST ?= $(FLAT_ROOT)/doc/bus_plan_figures.rst
BUS_FIGURES_PYTHON ?= python3
BUS_FIGURES_TABLE = $(FLAT_ROOT)/scripts/bus_plan_buses.txt
BUS_FIGURES_INPUTS = --run-log $(FLAT_RUN)/timing_slow.log --run-log $(FLAT_RUN)/timing_fast.log \
  --layout $(BUS_FIGURES_DIR)/layout_top.txt --layout $(BUS_FIGURES_DIR)/layout_way.txt \
  --fast $(BUS_FIGURES_DIR)/figures_fast.txt

# $(1) corner, $(2) bus table, $(3) output folder
define bus_figures_session
	$(FLAT_ENV) FLAT_CORNER=$(1) FLAT_REPORT=$(3)/figures_$(1).rpt \
	  FLAT_TOP_NETLIST=$(FLAT_DIR)/l1d_cache.v FLAT_WAY_NETLIST=$(FLAT_DIR)/l1d_way.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_WAY_SPEF=$(FLAT_WAY_SPEF) BUS_TABLE=$(2) \
	  BUS_WAY_SDC=$(BUS_FIGURES_DIR)/l1d_way_func.sdc BUS_FIGURES=$(3)/figures_$(1).txt \
	  sta -no_init -exit $(FLAT_ROOT)/scripts/bus_plan_figures.tcl > $(3)/figures_$(1).log 2>&1
endef

# $(1) level, $(2) database
define bus_layout
	BUS_ODB=$(2) BUS_LEVEL=$(1) BUS_FIGURES=$(BUS_FIGURES_DIR)/figures_slow.txt \
	  BUS_LAYOUT=$(BUS_FIGURES_DIR)/layout_$(1).txt $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/bus_plan_layout.tcl \
	  > $(BUS_FIGURES_DIR)/layout_$(1).log 2>&1; \
	  result=$$?; grep -E '^(FAIL|BUS LAYOUT)' $(BUS_FIGURES_DIR)/layout_$(1).log; \
	  [ $$result -eq 0 ] && grep -q '^BUS LAYOUT $(1) PASS$$' $(BUS_FIGURES_DIR)/layout_$(1).log
endef

.PHONY: flat-bus-figures flat-bus-figures-selftest
flat-bus-figures:
	@test -n "$(FLAT_RUN_NAME)" && test -n "$(FLAT_RUN_COMMIT)" \
	  || { echo "FAIL: name the flat run and its commit (FLAT_RUN_NAME, FLAT_RUN_COMMIT)"; exit 1; }
	@for file in $(FLAT_DIR)/l1d_cache.v $(FLAT_DIR)/l1d_way.v; do \
	  test $(FLAT_RUN)/timing_slow.log -nt $$file && test $(FLAT_RUN)/timing_fast.log -nt $$file \
	  || { echo "FAIL: $$file is not the view that the flat run in $(FLAT_RUN) timed"; exit 1; }; \
	done
	@mkdir -p $(BUS_FIGURES_DIR)
	@git -C $(FLAT_ROOT) show $(FLAT_RUN_COMMIT):flow/constraints/l1d_way_func.sdc > $(BUS_FIGURES_DIR)/l1d_way_func.sdc \
	  || { echo "FAIL: no way constraints at $(FLAT_RUN_COMMIT)"; exit 1; }
	@for corner in slow fast; do \
	  $(call bus_figures_session,$$corner,$(BUS_FIGURES_TABLE),$(BUS_FIGURES_DIR)); \
	  result=$$?; grep -E '^(FAIL|BUS FIGURES)' $(BUS_FIGURES_DIR)/figures_$$corner.log; \
	  [ $$result -eq 0 ] && grep -q "^BUS FIGURES $$corner PASS$$" $(BUS_FIGURES_DIR)/figures_$$corner.log || exit 1; \
	done
	@$(call bus_layout,top,$(call FLAT_ODB,l1d_cache))
	@$(call bus_layout,way,$(call FLAT_ODB,l1d_way))
	$(BUS_FIGURES_PYTHON) $(FLAT_ROOT)/scripts/bus_plan_figures.py --run $(FLAT_RUN_NAME) --commit $(FLAT_RUN_COMMIT) \
	  --table $(BUS_FIGURES_TABLE) --slow $(BUS_FIGURES_DIR)/figures_slow.txt $(BUS_FIGURES_INPUTS) --output $(BUS_FIGURES_RST)

# The fragment must not be written from figures with one segment's slack deleted or against
# another run's logs, and the SS session must fail on a bus whose way ports don't exist.
BUS_FIGURES_BROKEN = $(BUS_FIGURES_DIR)/selftest
flat-bus-figures-selftest:
	@test -s $(BUS_FIGURES_DIR)/figures_slow.txt || { echo "FAIL: run make flat-bus-figures first"; exit 1; }
	@mkdir -p $(BUS_FIGURES_BROKEN)
	@rm -f $(BUS_FIGURES_BROKEN)/bus_plan_figures.rst
	sed -f $(FLAT_ROOT)/tests/cases/bus_plan/missing_segment.sed $(BUS_FIGURES_DIR)/figures_slow.txt \
	  > $(BUS_FIGURES_BROKEN)/figures_slow.txt
	@! cmp -s $(BUS_FIGURES_DIR)/figures_slow.txt $(BUS_FIGURES_BROKEN)/figures_slow.txt
	@$(BUS_FIGURES_PYTHON) $(FLAT_ROOT)/scripts/bus_plan_figures.py --run selftest --commit HEAD \
	  --table $(BUS_FIGURES_TABLE) --slow $(BUS_FIGURES_BROKEN)/figures_slow.txt $(BUS_FIGURES_INPUTS) \
	  --output $(BUS_FIGURES_BROKEN)/bus_plan_figures.rst > $(BUS_FIGURES_BROKEN)/missing_segment.log 2>&1 \
	  && { echo "bus_plan_figures.py passed figures with a segment missing"; exit 1; }; \
	  grep -q "refill_write way_pin_to_register: no setup_slack_ps at SS" $(BUS_FIGURES_BROKEN)/missing_segment.log \
	  && test ! -e $(BUS_FIGURES_BROKEN)/bus_plan_figures.rst \
	  || { echo "bus_plan_figures.py failed for another reason (see $(BUS_FIGURES_BROKEN)/missing_segment.log)"; exit 1; }; \
	  echo "bus_plan_figures.py fails on a missing segment figure, as it must"
	sed -f $(FLAT_ROOT)/tests/cases/bus_plan/other_run.sed $(FLAT_RUN)/timing_slow.log > $(BUS_FIGURES_BROKEN)/timing_slow.log
	@$(BUS_FIGURES_PYTHON) $(FLAT_ROOT)/scripts/bus_plan_figures.py --run selftest --commit HEAD \
	  --table $(BUS_FIGURES_TABLE) --slow $(BUS_FIGURES_DIR)/figures_slow.txt --fast $(BUS_FIGURES_DIR)/figures_fast.txt \
	  --run-log $(BUS_FIGURES_BROKEN)/timing_slow.log --run-log $(FLAT_RUN)/timing_fast.log \
	  --layout $(BUS_FIGURES_DIR)/layout_top.txt --layout $(BUS_FIGURES_DIR)/layout_way.txt \
	  --output $(BUS_FIGURES_BROKEN)/bus_plan_figures.rst > $(BUS_FIGURES_BROKEN)/other_run.log 2>&1 \
	  && { echo "bus_plan_figures.py passed figures of another run"; exit 1; }; \
	  grep -q "so these are not the run's databases" $(BUS_FIGURES_BROKEN)/other_run.log \
	  && test ! -e $(BUS_FIGURES_BROKEN)/bus_plan_figures.rst \
	  || { echo "bus_plan_figures.py failed for another reason (see $(BUS_FIGURES_BROKEN)/other_run.log)"; exit 1; }; \
	  echo "bus_plan_figures.py fails on figures that differ from the run's, as it must"
	cat $(BUS_FIGURES_TABLE) $(FLAT_ROOT)/tests/cases/bus_plan/unknown_port.txt > $(BUS_FIGURES_BROKEN)/buses.txt
	@$(call bus_figures_session,slow,$(BUS_FIGURES_BROKEN)/buses.txt,$(BUS_FIGURES_BROKEN)) \
	  && { echo "bus_plan_figures.tcl passed a bus without way ports"; exit 1; }; \
	  grep -q "^FAIL: bus store_mask: the way has no input port sm_\*$$" $(BUS_FIGURES_BROKEN)/figures_slow.log \
	  || { echo "bus_plan_figures.tcl failed for another reason (see $(BUS_FIGURES_BROKEN)/figures_slow.log)"; exit 1; }; \
	  echo "bus_plan_figures.tcl fails on a bus without way ports, as it must"
