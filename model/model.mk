# Reference model and case files

PYTHON ?= python3
MODEL_BUILD ?= build/model
MODEL_CASES ?= tests/cases
MODEL_RUN = PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache OMP_NUM_THREADS=4 $(PYTHON)

.PHONY: model model-cases model-check

model: model-check

model-cases:
	mkdir -p $(MODEL_BUILD) $(MODEL_CASES)
	$(MODEL_RUN) model/cases.py --output $(MODEL_CASES) sweep workload overrun full strong

model-check: model-cases
	$(MODEL_RUN) model/selfcheck.py $(MODEL_CASES)
