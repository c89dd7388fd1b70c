PYTHON ?= python3 -B

.PHONY: model-test model-vectors

model-test:
	$(PYTHON) tests/test_model.py
	$(PYTHON) model/fpe_model.py vectors --check

# rewrite tests/cases/xts_frames.hex after a change to the model
model-vectors:
	$(PYTHON) model/fpe_model.py vectors
