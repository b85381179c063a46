# Elaenia-AOI build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/elaenia_aoi.toml
THREADS ?= 8

.PHONY: all test function model-test cases sim lock-check signoff clean

all: test

# CI entry point
test: model-test function place early check-floorplan check-floorplan-selftest check-scan check-reset-x checks-selftest-placed

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

lock-check:
	signoff lock

include flow.mk
include checks.mk
include flow/backend_targets.mk
include eco/eco.mk
include flow/views.mk

# full rebuild to GDS and the whole sign-off, hours, outside CI
# The base first, with the project's own scripts on its closure database (the clock one with sign-off's
# slow extraction), then the 115 MHz round on it and the views of both revisions.
signoff: place backend eco signoff-full check-floorplan check-reset-x checks-selftest
	$(MAKE) check-scan check-clock CHECKS_VARIANT=closure CHECKS_THREADS=8 \
	  CLOCK_SPEF=$(abspath build/signoff/full/parasitics/slow_1p08V_125C.spef)
	$(MAKE) eco115-timing eco115_r1
	$(MAKE) -j2 signoff-eco115_r1 signoff-eco115
	$(MAKE) views
	@tail -qn1 build/signoff_full.log build/signoff_eco115_r1.log build/signoff_eco115.log
	@test "$$(tail -qn1 build/signoff_full.log build/signoff_eco115.log | grep -c '^SIGNOFF PASS')" = 2
