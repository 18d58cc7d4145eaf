CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_OUT := $(CHECKS_ROOT)/build/checks
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_PYTHON ?= python3

# databases judged, the routed ones unless CHECKS_STAGE names another stage
CHECKS_STAGE ?= 6_final
CHECKS_WAY_ODB ?= $(CHECKS_ROOT)/build/flow/l1d_way/results/asap7/l1d_way/base/$(CHECKS_STAGE).odb
# the top's final database is the last ECO stage's (variant eco_final)
CHECKS_TOP_VARIANT = $(if $(filter 6_final,$(CHECKS_STAGE)),eco_final,base)
CHECKS_TOP_ODB ?= $(CHECKS_ROOT)/build/flow/l1d_cache/results/asap7/l1d_cache/$(CHECKS_TOP_VARIANT)/$(CHECKS_STAGE).odb
CHECKS_ODBS = WAY_ODB=$(CHECKS_WAY_ODB) TOP_ODB=$(CHECKS_TOP_ODB)

.PHONY: checks checks-reset checks-slvt checks-utilization checks-scan checks-selftest checks-floorplan-selftest

checks: checks-reset checks-slvt checks-utilization checks-scan

checks-reset:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_sim.py --out $(CHECKS_OUT)/reset_sim

checks-slvt:
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_ODBS) openroad -no_init -exit $(CHECKS_ROOT)/scripts/slvt_share.tcl 2>&1 | tee $(CHECKS_OUT)/slvt_share.log; \
	  exit $${PIPESTATUS[0]}

checks-utilization:
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_ODBS) openroad -no_init -exit $(CHECKS_ROOT)/scripts/utilization_channels.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/utilization_channels.log; exit $${PIPESTATUS[0]}

# the top's run takes about five minutes, mostly in Icarus
CHECKS_SCAN = $(CHECKS_OUT)/scan_shift
checks-scan:
	@mkdir -p $(CHECKS_SCAN)
	ODB=$(CHECKS_WAY_ODB) NETLIST=$(CHECKS_SCAN)/l1d_way.v openroad -no_init -exit $(CHECKS_ROOT)/scripts/write_netlist.tcl
	ODB=$(CHECKS_TOP_ODB) NETLIST=$(CHECKS_SCAN)/l1d_cache.v openroad -no_init -exit $(CHECKS_ROOT)/scripts/write_netlist.tcl
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_SCAN)/l1d_way.v \
	  --out $(CHECKS_SCAN)/l1d_way
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_SCAN)/l1d_cache.v \
	  --block $(CHECKS_SCAN)/l1d_way.v --out $(CHECKS_SCAN)/l1d_cache

# Each check must fail on its bad case, and for the reason given; the scan case
# also has a good variant that must pass.
# $(1) name, $(2) command, $(3) text the failure must print
CHECKS_SELFTEST = $(CHECKS_OUT)/selftest
define checks_expect_fail
	@if $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest $(1): passed a bad input"; exit 1; \
	elif ! grep -q "$(3)" $(CHECKS_SELFTEST)/$(1).log; then \
	  echo "selftest $(1): failed without '$(3)'"; tail -5 $(CHECKS_SELFTEST)/$(1).log; exit 1; \
	else \
	  echo "selftest $(1): failed as it should"; grep "$(3)" $(CHECKS_SELFTEST)/$(1).log | head -3; \
	fi
endef

CHECKS_BAD_ODBS = WAY_ODB=$(CHECKS_SELFTEST)/placement_bad/way.odb TOP_ODB=$(CHECKS_SELFTEST)/placement_bad/top.odb
CHECKS_SCAN_CASE = FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py

checks-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_fail,reset_sim,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_sim.py \
	  --replace $(CHECKS_ROOT)/tests/cases/reset_sim/l1d_reset_sync.sv --out $(CHECKS_SELFTEST)/reset_sim,\
	  control outputs unknown after reset)

	CASE_DIR=$(CHECKS_SELFTEST)/placement_bad FLOW_HOME=$(CHECKS_FLOW_HOME) openroad -no_init -exit \
	  $(CHECKS_ROOT)/tests/cases/placement_bad/build.tcl > $(CHECKS_SELFTEST)/placement_bad.log 2>&1
	$(call checks_expect_fail,slvt_share,$(CHECKS_BAD_ODBS) openroad -no_init -exit \
	  $(CHECKS_ROOT)/scripts/slvt_share.tcl,FAIL l1d_way: 3 SLVT of 6 cells)
	$(call checks_expect_fail,utilization,$(CHECKS_BAD_ODBS) openroad -no_init -exit \
	  $(CHECKS_ROOT)/scripts/utilization_channels.tcl,FAIL l1d_way utilization)
	$(call checks_expect_fail,channels,$(CHECKS_BAD_ODBS) openroad -no_init -exit \
	  $(CHECKS_ROOT)/scripts/utilization_channels.tcl,FAIL plain channel u_way0 to u_way1)

	@for variant in good tied swapped enable; do \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/scan_shift/make_case.py $$variant $(CHECKS_SELFTEST)/scan_$$variant || exit 1; \
	done
	$(CHECKS_SCAN_CASE) $(CHECKS_SELFTEST)/scan_good/case_top.v --block $(CHECKS_SELFTEST)/scan_good/case_block.v \
	  --out $(CHECKS_SELFTEST)/scan_good/sim
	$(call checks_expect_fail,scan_tied,$(CHECKS_SCAN_CASE) $(CHECKS_SELFTEST)/scan_tied/case_top.v \
	  --block $(CHECKS_SELFTEST)/scan_tied/case_block.v --out $(CHECKS_SELFTEST)/scan_tied/sim,reaches TIELO)
	$(call checks_expect_fail,scan_swapped,$(CHECKS_SCAN_CASE) $(CHECKS_SELFTEST)/scan_swapped/case_top.v \
	  --block $(CHECKS_SELFTEST)/scan_swapped/case_block.v --out $(CHECKS_SELFTEST)/scan_swapped/sim,traces back to scan_in)
	$(call checks_expect_fail,scan_enable,$(CHECKS_SCAN_CASE) $(CHECKS_SELFTEST)/scan_enable/case_top.v \
	  --block $(CHECKS_SELFTEST)/scan_enable/case_block.v --out $(CHECKS_SELFTEST)/scan_enable/sim,chains do not shift)
	@echo "checks-selftest: every check failed on its bad case"

# the way's floorplan check on copies of the placed way, each with one scan fault
checks-floorplan-selftest: way-place
	@for fault in open tied dropped enable; do \
	  mkdir -p $(CHECKS_SELFTEST)/chain_$$fault; \
	  FAULT=$$fault SOURCE_ODB=$(WAY_RESULTS)/3_place.odb CASE_DIR=$(CHECKS_SELFTEST)/chain_$$fault \
	    openroad -no_init -exit $(CHECKS_ROOT)/tests/cases/scan_chains_bad/build.tcl \
	    > $(CHECKS_SELFTEST)/chain_$$fault/build.log 2>&1 || { cat $(CHECKS_SELFTEST)/chain_$$fault/build.log; exit 1; }; \
	done
	$(call checks_expect_fail,chain_open,$(WAY_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_chain_open \
	  CHECK_ODB=$(CHECKS_SELFTEST)/chain_open/way.odb,scan chain 0 reaches an open net)
	$(call checks_expect_fail,chain_tied,$(WAY_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_chain_tied \
	  CHECK_ODB=$(CHECKS_SELFTEST)/chain_tied/way.odb,scan chain 1 reaches TIELO)
	$(call checks_expect_fail,chain_dropped,$(WAY_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_chain_dropped \
	  CHECK_ODB=$(CHECKS_SELFTEST)/chain_dropped/way.odb,flops on no scan chain (1))
	$(call checks_expect_fail,chain_enable,$(WAY_CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_chain_enable \
	  CHECK_ODB=$(CHECKS_SELFTEST)/chain_enable/way.odb,scan flops not enabled from scan_en (1))
	@echo "checks-floorplan-selftest: the floorplan check failed on every scan fault"
