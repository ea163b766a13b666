# MURPHI MODELS
# Each run is the model as written or with one fix turned off. A run without
# its fix must fail on the property that the fix protects.

MODEL_CHECK := murphi/check_model.sh

MODEL_RUNS := model-messages model-messages-accept model-messages-quarantine \
	model-messages-credits model-pipeline model-pipeline-tag-write \
	model-pipeline-slot-claim model-pipeline-forced-close model-pipeline-expired

.PHONY: model model-tool $(MODEL_RUNS)

model: $(MODEL_RUNS)

model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur

model-messages: model-tool
	@$(MODEL_CHECK) messages rcc_messages - 'No error found.'

model-messages-accept: model-tool
	@$(MODEL_CHECK) messages_accept rcc_messages FIX_ACCEPT_WAITING \
		'an accepted result belongs to the list that waits for it'

model-messages-quarantine: model-tool
	@$(MODEL_CHECK) messages_quarantine rcc_messages FIX_QUARANTINE \
		'an accepted result belongs to the list that waits for it'

model-messages-credits: model-tool
	@$(MODEL_CHECK) messages_credits rcc_messages FIX_CREDIT_DELAY 'deadlock'

model-pipeline: model-tool
	@$(MODEL_CHECK) pipeline rcc_pipeline - 'No error found.'

model-pipeline-tag-write: model-tool
	@$(MODEL_CHECK) pipeline_tag_write rcc_pipeline FIX_TAG_WRITE \
		'invariant "one key never has two open lists" failed'

model-pipeline-slot-claim: model-tool
	@$(MODEL_CHECK) pipeline_slot_claim rcc_pipeline FIX_SLOT_CLAIM \
		'invariant "slot claims in flight never exceed the free slots" failed'

model-pipeline-forced-close: model-tool
	@$(MODEL_CHECK) pipeline_forced_close rcc_pipeline FIX_FORCED_CLOSE \
		'invariant "in_ready never drops for a close" failed'

model-pipeline-expired: model-tool
	@$(MODEL_CHECK) pipeline_expired rcc_pipeline FIX_EXPIRED_MATCH \
		'invariant "one key never has two open lists" failed'
