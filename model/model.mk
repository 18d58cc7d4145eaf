# protocol models of the miss, refill and store logic, run outside CI (Debian package rumur)

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

# constant NAME of the model set to VALUE
model_set = -e 's/^  $(1): .*;/  $(1): $(2);/'

# name, model, constants changed, expected result (pass, or the text of the check that must fail)
define model_run
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	model/check_run.sh $(MODEL_BUILD)/$(1) $(MODEL_SECONDS) "$(4)"
MODEL_TARGETS += model-$(1)
endef

# the models as specified
$(eval $(call model_run,messages,l1d_messages,,pass))
$(eval $(call model_run,pipeline-miss,l1d_pipeline,$(call model_set,CONFIG,1),pass))
$(eval $(call model_run,pipeline-store,l1d_pipeline,$(call model_set,CONFIG,2),pass))
$(eval $(call model_run,pipeline-drain,l1d_pipeline,$(call model_set,CONFIG,3),pass))

# each fix switched off must fail, with a short trace
$(eval $(call model_run,messages-upgrade-victim,l1d_messages,$(call model_set,FIX_UPGRADE_VICTIM,false),no dirty data is lost))
$(eval $(call model_run,messages-upgrade-owned,l1d_messages,$(call model_set,FIX_UPGRADE_OWNED,false),a clean line matches L2))
$(eval $(call model_run,messages-alloc-count,l1d_messages,$(call model_set,FIX_ALLOC_COUNT,false) $(call model_set,RESETS,0),everything drains once the core is quiet))
$(eval $(call model_run,messages-wb-reserve,l1d_messages,$(call model_set,FIX_WB_RESERVE,false),no dirty data is lost))
$(eval $(call model_run,messages-wb-hold,l1d_messages,$(call model_set,FIX_WB_HOLD,false),a valid way holds the latest data of its own line))
$(eval $(call model_run,messages-link-drop,l1d_messages,$(call model_set,FIX_LINK_DROP,false),beat 0 for an id with no request outstanding))
$(eval $(call model_run,pipeline-upgrade-owned,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_UPGRADE_OWNED,false),a clean line matches L2))
$(eval $(call model_run,pipeline-alloc-bypass,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_ALLOC_BYPASS,false),a line has at most one entry))
$(eval $(call model_run,pipeline-mask,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_MASK_AT_ALLOCATION,false),an allocated miss finds no victim))
$(eval $(call model_run,pipeline-upgrade-choosing,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_NO_UPGRADE_WHILE_CHOOSING,false),no dirty data is lost))
$(eval $(call model_run,pipeline-alloc-count,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_ALLOC_COUNT,false),an allocated miss finds no victim))
$(eval $(call model_run,pipeline-replay-younger,l1d_pipeline,$(call model_set,CONFIG,2) $(call model_set,FIX_REPLAY_YOUNGER,false),a younger store is written while an older one waits for replay))
$(eval $(call model_run,pipeline-store-forward,l1d_pipeline,$(call model_set,CONFIG,2) $(call model_set,FIX_STORE_FORWARD,false),a store write loses an earlier store))
$(eval $(call model_run,pipeline-load-after-store,l1d_pipeline,$(call model_set,CONFIG,2) $(call model_set,FIX_LOAD_AFTER_STORE,false),a load misses a store accepted before it))
$(eval $(call model_run,pipeline-evict-after-store,l1d_pipeline,$(call model_set,CONFIG,2) $(call model_set,FIX_EVICT_AFTER_STORE,false),no dirty data is lost))
$(eval $(call model_run,pipeline-store-retry,l1d_pipeline,$(call model_set,CONFIG,3) $(call model_set,FIX_STORE_RETRY,false),everything drains once the core is quiet))

# rules the model shows are not needed with the RTL's retire timing: the MSHR keeps its way until it retires,
# and a merge made just before the tag write is answered before the wake-up
$(eval $(call model_run,pipeline-recent,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_RECENT,false),pass))
$(eval $(call model_run,pipeline-retire-window,l1d_pipeline,$(call model_set,CONFIG,1) $(call model_set,FIX_RETIRE_WINDOW,false),pass))

# one run at a time, since each takes the two threads; every run is tried before the result
model:
	$(MAKE) --no-print-directory -j1 -k $(MODEL_TARGETS)
