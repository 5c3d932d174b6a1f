# model checks of the ordering rules, outside CI: make -C model/murphi model

here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
root := $(abspath $(here)/../..)
check := $(here)check.sh
messages := $(here)messages.m
pipeline := $(here)pipeline.m

export MURPHI_BUILD := $(root)/build/murphi
export MURPHI_TIMEOUT := 1800

.PHONY: model

# each rule switch is turned off once and must give the listed error
model:
	@status=0; \
	$(check) $(messages) messages pass || status=1; \
	$(check) $(messages) messages_progress pass CHECK_PROGRESS=true PARTIAL_STORES=false || status=1; \
	$(check) $(messages) messages_base_at_acceptance "held payload" BASE_AT_PRESENTATION=false || status=1; \
	$(check) $(messages) messages_beat1_version "read returns a wrong line value" BEAT1_SAME_VERSION=false || status=1; \
	$(check) $(messages) messages_no_distributor_stale "line value" DISTRIBUTOR_STALE=false || status=1; \
	$(check) $(messages) messages_stale_without_record "read returns a wrong line value" STALE_KEEPS_RECORD=false || status=1; \
	$(check) $(messages) messages_token_keeps_refetch "read returns a wrong line value" TOKEN_REARMS_REFETCH=false || status=1; \
	$(check) $(messages) messages_stale_issues_in_window "read returns a wrong line value" STALE_WAITS_IN_WINDOW=false || status=1; \
	$(check) $(messages) messages_fold_port_waits "deadlock" CHECK_PROGRESS=true PARTIAL_STORES=false FOLD_PORT_INDEPENDENT=false || status=1; \
	$(check) $(pipeline) pipeline_threshold3 pass || status=1; \
	$(check) $(pipeline) pipeline_threshold4_unparked pass FOLD_THRESHOLD=4 PARKING=false || status=1; \
	$(check) $(pipeline) pipeline_retired_at_select "read returns a wrong line value" RETIRED_AT_ISSUE=false || status=1; \
	$(check) $(pipeline) pipeline_sample_kept "read returns a wrong line value" FOLD_END_CLEARS_SAMPLES=false FOLD_THRESHOLD=4 || status=1; \
	$(check) $(pipeline) pipeline_store_clears_retired "read returns a wrong line value" STORE_WRITES_KEEP_RETIRED=false || status=1; \
	$(check) $(pipeline) pipeline_fold_end_early "record read from a freed word" FOLD_END_AFTER_READS=false || status=1; \
	$(check) $(pipeline) pipeline_fold_walked_copy "fold" FOLD_USES_CURRENT_ENTRY=false FOLD_THRESHOLD=4 || status=1; \
	$(check) $(pipeline) pipeline_writeback_outside_bypass "live entry" WRITEBACK_IN_BYPASS=false FOLD_THRESHOLD=4 || status=1; \
	$(check) $(pipeline) pipeline_ring_reset "live entry" SAVED_TAIL=false FOLD_THRESHOLD=4 || status=1; \
	$(check) $(pipeline) pipeline_no_recheck "never comes" RECHECK_EVERY_CYCLE=false || status=1; \
	$(check) $(pipeline) pipeline_fold_queued_on_commit "nothing to wait for" FOLD_QUEUE_LEVEL=false FOLD_THRESHOLD=4 || status=1; \
	$(check) $(pipeline) pipeline_park_passes_line "read returns a wrong line value" PARK_KEEPS_LINE_ORDER=false || status=1; \
	$(check) $(pipeline) pipeline_park_short_bound "area" PARK_BOUND_COVERS_RECORD=false || status=1; \
	exit $$status
