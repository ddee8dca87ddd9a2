PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/chitina_dcs.toml

.PHONY: ci model-check cases cases-check signoff-function early

include flow/flow.mk

# REFERENCE MODEL
model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal a fresh run of their generator.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# The placed database's constraints and taps, in every mode and corner.
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: model-check cases-check signoff-function place check-floorplan early
