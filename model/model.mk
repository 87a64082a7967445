MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300

# A run copies a model with some constants set (NAME=VALUE), builds its checker and runs it.
# murphi_pass fails unless the checker ends with no error within the time-out. murphi_fail runs a
# rule variant without its cover properties and fails unless the expected error is reported.
define murphi_build
mkdir -p $(MURPHI_BUILD) && \
sed -e "" $(foreach c,$(3),-e 's/^  $(firstword $(subst =, ,$(c))): [0-9]*;/  $(subst =,: ,$(c));/') \
  $(4) $(MURPHI_DIR)/$(2).m > $(MURPHI_BUILD)/$(1).m && \
$(foreach c,$(3),{ grep -q '^  $(subst =,: ,$(c));' $(MURPHI_BUILD)/$(1).m || { echo '  no constant $(c)'; false; }; } && ) \
rumur --quiet --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m && \
cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

define murphi_pass
@echo "model $(1)"
@$(call murphi_build,$(1),$(2),$(3),)
@start=$$(date +%s); \
timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
echo "  $$(grep -h ' states, ' $(MURPHI_BUILD)/$(1).log | sed 's/^[[:space:]]*//') $$seconds s wall"; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1).log; then \
  echo "  FAIL $(1) (status $$status), see $(MURPHI_BUILD)/$(1).log"; \
  exit 1; \
fi
endef

define murphi_fail
@echo 'model $(1), expecting: $(4)'
@$(call murphi_build,$(1),$(2),$(3),-e 's/^\([[:space:]]*\)cover "/\1-- cover "/')
@timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1; \
status=$$?; \
if [ $$status -eq 124 ] || ! grep -q '$(4)' $(MURPHI_BUILD)/$(1).log; then \
  echo "  FAIL $(1) did not find its counterexample (status $$status)"; \
  exit 1; \
fi; \
echo "  found, trace in $(MURPHI_BUILD)/$(1).log"
endef

# 8 sequence numbers with 3 and 4 slots stand for 96 and 128 slots of 256
SEQ8 := SEQ_COUNT=8 DUPLICATE_WINDOW=4 TAG_COUNT=16
PLAIN := READY_STALLS=0

.PHONY: model model-counterexamples

model:
	$(call murphi_pass,messages,lle_messages,)
	$(call murphi_pass,messages_seq8_slots3,lle_messages,$(SEQ8) SLOT_COUNT=3)
	$(call murphi_pass,messages_seq8_slots4,lle_messages,$(SEQ8) SLOT_COUNT=4)
	$(call murphi_pass,messages_slots3,lle_messages,SLOT_COUNT=3)
	$(call murphi_pass,replay_pipeline,lle_replay_pipeline,)

# RULE VARIANTS
# The rules as first written and two design hazards, each with its counterexample. The pipeline
# variants keep tx_ready high, so that their traces stay short.
BOUND_ERROR := first replayed word later than the bound
MEET_ERROR := new and replayed word meet at tx_out

model-counterexamples:
	$(call murphi_fail,messages_no_timer,lle_messages,REPLAY_TIMER=0,acknowledged" violated)
	$(call murphi_fail,pipeline_no_r1_hold,lle_replay_pipeline,R1_HOLD=0 $(PLAIN),$(BOUND_ERROR))
	$(call murphi_fail,pipeline_idle_not_held,lle_replay_pipeline,IDLE_HELD=0 $(PLAIN),$(BOUND_ERROR))
	$(call murphi_fail,pipeline_idle_in_replay,lle_replay_pipeline,IDLE_STOPPED_BY_REPLAY=0 $(PLAIN),$(MEET_ERROR))
	$(call murphi_fail,pipeline_hold_kept,lle_replay_pipeline,RELEASE_WITHOUT_REPLAY=0 $(PLAIN),start held with no replay)
	$(call murphi_fail,pipeline_replay_end_early,lle_replay_pipeline,REPLAY_END_AT_ADDRESS=0 $(PLAIN),$(MEET_ERROR))
	$(call murphi_fail,pipeline_hint_lost,lle_replay_pipeline,HOLD_OVER_REPLAY_END=0 $(PLAIN),started after a NAK)
	$(call murphi_fail,pipeline_bound_5,lle_replay_pipeline,BOUND=5,$(BOUND_ERROR))
	$(call murphi_fail,pipeline_restart_bound_12,lle_replay_pipeline,RESTART_BOUND=12,replay from k later)
