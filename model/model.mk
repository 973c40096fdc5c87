# Murphi models

MODEL_RUN := model/murphi/run_model.sh

.PHONY: model model-switches

# Check both models at their committed sizes, and the message model with two sources
model:
	$(MODEL_RUN) roe_messages roe_messages pass
	$(MODEL_RUN) roe_messages_two_sources roe_messages pass SOURCES=2 PACKETS=4 COPIES=1
	$(MODEL_RUN) roe_pipeline roe_pipeline pass

# Restore each faulty rule in turn and expect the checker to report it
model-switches:
	$(MODEL_RUN) messages_psn_index roe_messages error FAULT_PSN_INDEX=true
	$(MODEL_RUN) messages_reenter_all roe_messages error FAULT_REENTER_ALL=true
	$(MODEL_RUN) messages_reattach_gap roe_messages error FAULT_REATTACH_GAP=true
	$(MODEL_RUN) messages_chain_request roe_messages error FAULT_CHAIN_REQUEST=true
	$(MODEL_RUN) pipeline_stale_base roe_pipeline error SCENARIO_FIRST=2 SCENARIO_LAST=2 FAULT_STALE_BASE=true FAULT_RECIRC_ANYTIME=true
	$(MODEL_RUN) pipeline_stale_base_livelock roe_pipeline error SCENARIO_FIRST=4 SCENARIO_LAST=4 FAULT_STALE_BASE=true FAULT_RECIRC_ANYTIME=true
	$(MODEL_RUN) pipeline_wb_version roe_pipeline error SCENARIO_FIRST=2 SCENARIO_LAST=2 FAULT_WB_VERSION=true
	$(MODEL_RUN) pipeline_version_duplicate roe_pipeline error SCENARIO_FIRST=8 SCENARIO_LAST=8 FAULT_VERSION_DUPLICATE=true
	$(MODEL_RUN) pipeline_wb_forward roe_pipeline error SCENARIO_FIRST=3 SCENARIO_LAST=3 FAULT_WB_FORWARD=true
	$(MODEL_RUN) pipeline_drain roe_pipeline error SCENARIO_FIRST=1 SCENARIO_LAST=1 FAULT_DRAIN=true
	$(MODEL_RUN) pipeline_stage_free roe_pipeline error SCENARIO_FIRST=1 SCENARIO_LAST=1 FAULT_STAGE_FREE=true
	$(MODEL_RUN) pipeline_stage_rewrite roe_pipeline error SCENARIO_FIRST=1 SCENARIO_LAST=1 FAULT_STAGE_REWRITE=true
	$(MODEL_RUN) pipeline_no_credit roe_pipeline error SCENARIO_FIRST=6 SCENARIO_LAST=6 FAULT_NO_CREDIT=true REENTRY_SLOTS=2
	$(MODEL_RUN) pipeline_two_slots roe_pipeline pass SCENARIO_FIRST=6 SCENARIO_LAST=6 REENTRY_SLOTS=2
	$(MODEL_RUN) pipeline_reenter_all roe_pipeline error SCENARIO_FIRST=3 SCENARIO_LAST=3 FAULT_REENTER_ALL=true
	$(MODEL_RUN) pipeline_init_anytime roe_pipeline error SCENARIO_FIRST=5 SCENARIO_LAST=5 FAULT_INIT_ANYTIME=true
	$(MODEL_RUN) pipeline_commit_mask roe_pipeline error SCENARIO_FIRST=1 SCENARIO_LAST=1 FAULT_COMMIT_MASK=true
	$(MODEL_RUN) pipeline_init_walker roe_pipeline error SCENARIO_FIRST=5 SCENARIO_LAST=5 FAULT_INIT_WALKER=true
	$(MODEL_RUN) pipeline_init_credit roe_pipeline error SCENARIO_FIRST=7 SCENARIO_LAST=7 FAULT_INIT_CREDIT=true
	$(MODEL_RUN) pipeline_reattach_gap roe_pipeline error SCENARIO_FIRST=3 SCENARIO_LAST=3 FAULT_REATTACH_GAP=true
	$(MODEL_RUN) pipeline_arrival_passes roe_pipeline error SCENARIO_FIRST=4 SCENARIO_LAST=4 FAULT_ARRIVAL_PASSES=true
	$(MODEL_RUN) pipeline_init_disarm roe_pipeline error SCENARIO_FIRST=5 SCENARIO_LAST=5 FAULT_INIT_DISARM=true
