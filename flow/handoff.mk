# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
HANDOFF = $(WAY_ROOT)/build/handoff
TOP_VIEWS = $(TOP_BUILD)/views

.PHONY: top-views handoff
top-views: top-final
	for corner in slow typ fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/abstract.tcl L1D_VIEW_DIR=$(TOP_VIEWS) \
	    L1D_SDC_FILE=$(TOP_ROOT)/flow/constraints/l1d_cache_func.sdc \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# $(1) level, $(2) results, $(3) views
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(WAY_ROOT)/flow/constraints/$(1)_func.sdc $(WAY_ROOT)/flow/constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
endef

handoff: way-views top-views
	$(call handoff_level,l1d_way,$(WAY_RESULTS),$(WAY_VIEWS))
	$(call handoff_level,l1d_cache,$(TOP_RESULTS),$(TOP_VIEWS))
	@echo "hand-off views in $(HANDOFF)"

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
