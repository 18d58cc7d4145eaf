# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode
HANDOFF ?= $(WAY_ROOT)/build/handoff
HANDOFF_PYTHON ?= python3
TOP_VIEWS = $(TOP_BUILD)/views

.PHONY: top-views handoff handoff-runs handoff-manifest handoff-selftest
top-views: top-eco-final
	for corner in slow typ fast; do \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/abstract.tcl L1D_VIEW_DIR=$(TOP_VIEWS) \
	    L1D_SDC_FILE=$(TOP_ROOT)/flow/constraints/l1d_cache_func.sdc \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Every file of the hand-off names the run that built it and that run's commit, so both
# must be given, e.g. make handoff HANDOFF_RUN_WAY=way-route-9 HANDOFF_COMMIT_WAY=77f4dcd ...
HANDOFF_LEVELS = --level l1d_way '$(HANDOFF_RUN_WAY)' '$(HANDOFF_COMMIT_WAY)' \
  --level l1d_cache '$(HANDOFF_RUN_TOP)' '$(HANDOFF_COMMIT_TOP)'

handoff-runs:
	@test -n "$(strip $(HANDOFF_RUN_WAY))" && test -n "$(strip $(HANDOFF_COMMIT_WAY))" \
	  && test -n "$(strip $(HANDOFF_RUN_TOP))" && test -n "$(strip $(HANDOFF_COMMIT_TOP))" \
	  || { echo "FAIL: name each level's run and commit (HANDOFF_RUN_WAY, HANDOFF_COMMIT_WAY, HANDOFF_RUN_TOP, HANDOFF_COMMIT_TOP)"; exit 1; }

# The SDC is taken at the run's commit, since the working tree may have moved on since the run.
# $(1) level, $(2) results, $(3) views, $(4) commit, $(5) hand-off folder
define handoff_level
	mkdir -p $(5)/$(1)
	cp $(2)/6_final.gds $(5)/$(1)/$(1).gds
	cp $(2)/6_final.v $(5)/$(1)/$(1).v
	cp $(2)/6_final.spef $(5)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(5)/$(1)/
	for mode in func shift; do \
	  git -C $(WAY_ROOT) show $(4):flow/constraints/$(1)_$$mode.sdc > $(5)/$(1)/$(1)_$$mode.sdc || exit 1; \
	done
endef

handoff: handoff-runs way-views top-views
	rm -rf $(HANDOFF)/l1d_way $(HANDOFF)/l1d_cache $(HANDOFF)/MANIFEST.txt
	$(call handoff_level,l1d_way,$(WAY_RESULTS),$(WAY_VIEWS),$(HANDOFF_COMMIT_WAY),$(HANDOFF))
	$(call handoff_level,l1d_cache,$(TOP_FINAL_RESULTS),$(TOP_VIEWS),$(HANDOFF_COMMIT_TOP),$(HANDOFF))
	$(HANDOFF_PYTHON) $(WAY_ROOT)/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_LEVELS)

# the manifest alone, of a hand-off folder already collected
handoff-manifest: handoff-runs
	$(HANDOFF_PYTHON) $(WAY_ROOT)/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_LEVELS)

# The manifest must pass a complete hand-off of stand-in files and fail on each case: a view
# missing, an SDC without port budgets and a level without its run name.
HANDOFF_SELFTEST ?= $(WAY_ROOT)/build/handoff_selftest
HANDOFF_CASES = $(WAY_ROOT)/tests/cases/handoff
HANDOFF_STANDIN = 6_final.gds 6_final.v 6_final.spef l1d_way.lef l1d_cache.lef \
  $(foreach level,l1d_way l1d_cache,$(foreach corner,slow typ fast,$(level)_$(corner).lib))
HANDOFF_SELFTEST_LEVELS = --level l1d_way selftest HEAD --level l1d_cache selftest HEAD

# $(1) case, $(2) arguments, $(3) text the failure must print
define handoff_expect_fail
	@$(HANDOFF_PYTHON) $(WAY_ROOT)/scripts/handoff_manifest.py $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1 \
	  && { echo "handoff_manifest.py passed the case $(1)"; exit 1; }; \
	  grep -q "$(3)" $(HANDOFF_SELFTEST)/$(1).log && grep -q "no manifest written" $(HANDOFF_SELFTEST)/$(1).log \
	  || { echo "handoff_manifest.py failed the case $(1) for another reason (see $(HANDOFF_SELFTEST)/$(1).log)"; exit 1; }; \
	  echo "handoff_manifest.py fails on the case $(1), as it must"
endef

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/source
	for name in $(HANDOFF_STANDIN); do echo "stand-in for the manifest selftest" > $(HANDOFF_SELFTEST)/source/$$name; done
	$(call handoff_level,l1d_way,$(HANDOFF_SELFTEST)/source,$(HANDOFF_SELFTEST)/source,HEAD,$(HANDOFF_SELFTEST)/good)
	$(call handoff_level,l1d_cache,$(HANDOFF_SELFTEST)/source,$(HANDOFF_SELFTEST)/source,HEAD,$(HANDOFF_SELFTEST)/good)
	$(HANDOFF_PYTHON) $(WAY_ROOT)/scripts/handoff_manifest.py $(HANDOFF_SELFTEST)/good $(HANDOFF_SELFTEST_LEVELS)

	cp -r $(HANDOFF_SELFTEST)/good $(HANDOFF_SELFTEST)/missing_file
	rm $(HANDOFF_SELFTEST)/missing_file/$$(cat $(HANDOFF_CASES)/missing_file.txt)
	$(call handoff_expect_fail,missing_file,$(HANDOFF_SELFTEST)/missing_file $(HANDOFF_SELFTEST_LEVELS),$$(cat $(HANDOFF_CASES)/missing_file.txt): missing)

	cp -r $(HANDOFF_SELFTEST)/good $(HANDOFF_SELFTEST)/no_budgets
	sed -f $(HANDOFF_CASES)/no_budgets.sed $(HANDOFF_SELFTEST)/good/l1d_cache/l1d_cache_func.sdc \
	  > $(HANDOFF_SELFTEST)/no_budgets/l1d_cache/l1d_cache_func.sdc
	$(call handoff_expect_fail,no_budgets,$(HANDOFF_SELFTEST)/no_budgets $(HANDOFF_SELFTEST_LEVELS),l1d_cache_func.sdc: no set_input_delay)

	$(call handoff_expect_fail,no_run,$(HANDOFF_SELFTEST)/good --level l1d_way selftest HEAD --level l1d_cache '' HEAD,l1d_cache: no run name)
	@echo "handoff-selftest: the manifest failed on every bad case"

# The whole sign-off: both levels to GDS, the command at each level, then the
# project's own checks. Every step runs, and the target fails at the end if
# any of them failed.
.PHONY: signoff
signoff: way-views top-views
	@failed=""; \
	signoff run signoff/l1d_way.toml -j $(NUM_CORES) --record || failed="$$failed l1d_way"; \
	signoff run signoff/l1d_cache.toml -j $(NUM_CORES) --record || failed="$$failed l1d_cache"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory flat || failed="$$failed flat"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
