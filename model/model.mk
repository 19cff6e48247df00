MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_STAGES ?=
MODELS := result_credit admission

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

model: model-tools
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) MODEL_STAGES=$(MODEL_STAGES) \
	  bash $(MODEL_DIR)/run_models.sh $(MODEL_BUILD) $(MODELS)
