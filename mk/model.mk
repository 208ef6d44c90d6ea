# Protocol models, run outside CI

MODEL_BUILD := $(BUILD)/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) THREADS=$(THREADS) model/murphi/run.sh

# A run with a BROKEN_ switch passes only when its model fails.
.PHONY: model
model:
	$(MODEL_RUN) foil_message
	$(MODEL_RUN) foil_pipeline
	$(MODEL_RUN) foil_pipeline NEXT_STEPPING
	$(MODEL_RUN) foil_message BROKEN_RETRY
	$(MODEL_RUN) foil_message BROKEN_GEN
	$(MODEL_RUN) foil_pipeline BROKEN_LOCK_LATE
	$(MODEL_RUN) foil_pipeline BROKEN_STALE_COMPARE
	$(MODEL_RUN) foil_pipeline BROKEN_FORWARD
	$(MODEL_RUN) foil_pipeline NEXT_STEPPING BROKEN_ARRIVAL_READ
