# Elaenia-AOI build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/elaenia_aoi.toml
THREADS ?= 8

.PHONY: all test function model-test cases sim lock-check signoff release-1.0 release-1.1 release-1.2 clean

all: test

# CI entry point
test: model-test function place early check-floorplan check-floorplan-selftest check-scan check-reset-x checks-selftest-placed

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# lock, design, bench, coverage and mutants of the base configuration
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 12
FUNCTION_OUT ?= build/signoff

function:
	@mkdir -p $(FUNCTION_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(FUNCTION_OUT)/function \
	  > $(FUNCTION_OUT)/function.log 2>&1; status=$$?; cat $(FUNCTION_OUT)/function.log; exit $$status

lock-check:
	signoff lock

# content stamps
# Sign-off writes its extraction anew on every run, with the date in the SPEF header. A stage that reads a sign-off's
# output depends on a stamp of each file instead, which changes only with the content. The stamps are secondary, so a
# missing one remakes nothing by itself. make -n cannot see content and lists what depends on a stamp whose file is
# newer.
STAMPS := build/stamps
CONTENT_STAMP := $(PYTHON) scripts/content_stamp.py
stamp = $(patsubst build/%,$(STAMPS)/%.sha1,$(1))

# A stamp named in a pattern rule is intermediate, and make would delete it after the run.
.PRECIOUS: $(STAMPS)/%.sha1
$(STAMPS)/%.sha1: build/%
	@mkdir -p $(@D)
	$(CONTENT_STAMP) --stamp $@ $<

include flow.mk
include checks.mk
include flow/backend_targets.mk
include eco/eco.mk
include eco/spares/rehearsal.mk
include flow/views.mk
include power.mk
include tests/units/units.mk

# full rebuild to GDS and the whole sign-off, hours, outside CI
# Release 2.0: the base with the spare fabric and the gated, sized tree, its closure and sign-off, the 115 MHz ECO
# rounds and their sign-off, the project's own scripts on both revisions, the register names against 1.2, the
# metal-change rehearsal on scratch copies of both databases, and the views of both, held to 1.2's pins and abstract.
REVISIONS_20 := closure $(ECO115_LAST)
checks_spef_closure := build/signoff/full/parasitics/slow_1p08V_125C.spef
checks_spef_$(ECO115_LAST) := build/signoff/eco115/parasitics/slow_1p08V_125C.spef
checks_sdc_closure := flow/constraints/func.sdc
checks_sdc_$(ECO115_LAST) := eco/constraints/func.sdc

# The two revisions' stages after the closure run side by side, each on cores of its own: the base's full sign-off,
# its own scripts and its rehearsal on cores 0 to 6, and the 115 MHz rounds (from a slack-only extraction of the
# closure database), their sign-off, own scripts and rehearsal on cores 7 to 14. Run one after the other they took
# about 3 h 40 min after the closure; side by side they take the longer of the two, about 2 h.
signoff: place backend eco check-floorplan check-reset-x checks-selftest registers-r12 registers-selftest
	$(MAKE) -j2 signoff-side-closure signoff-side-$(ECO115_LAST)
	$(MAKE) trunk-rule-selftest CHECKS_VARIANT=closure
	$(MAKE) views views-selftest views-release-1.2 REVISION_VARIANTS="$(REVISIONS_20)" VIEWS_CPUS=0-13
	$(MAKE) power-groups POWER_VARIANT=closure POWER_SIGNOFF=build/signoff/full
	$(MAKE) power-groups POWER_VARIANT=$(ECO115_LAST) POWER_SIGNOFF=build/signoff/eco115
	@tail -qn1 build/signoff_full.log build/signoff_eco115.log $(foreach variant,$(REHEARSAL_VARIANTS),build/signoff_$(variant).log)
	@grep -h "PASS\|FAIL" build/own_checks_closure.log build/own_checks_$(ECO115_LAST).log | grep -v "^ok " || true
	@test "$$(cat $(foreach variant,$(REHEARSAL_VARIANTS),build/signoff_$(variant).rc) | tr -d '\n')" = 00
	@test "$$(cat build/own_checks_closure.rc build/own_checks_$(ECO115_LAST).rc | tr -d '\n')" = 00
	@test "$$(tail -qn1 build/signoff_full.log build/signoff_eco115.log | grep -c '^SIGNOFF PASS')" = 2

# Each check runs even when one before it fails.
own_checks = $(MAKE) -k check-scan check-clock check-spare-distance check-trunk-rule check-reset-arcs CHECKS_VARIANT=$(1) \
  CHECKS_THREADS=$(2) SPARE_LIST=build/checks/spares/$(1).txt SPARE_DISTANCE_LIMIT=450 \
  CLOCK_SPEF=$(abspath $(checks_spef_$(1))) RESET_ARCS_SPEF_DIR=$(dir $(checks_spef_$(1))) RESET_ARCS_SDC=$(checks_sdc_$(1))

.PHONY: signoff-side-closure signoff-side-$(ECO115_LAST)
signoff-side-closure:
	$(MAKE) signoff-full SIGNOFF_FULL_CPUS=0-6 SIGNOFF_FULL_THREADS=7
	taskset -c 0-6 $(call own_checks,closure,7) > build/own_checks_closure.log 2>&1; echo $$? > build/own_checks_closure.rc
	$(MAKE) signoff-rehearsal_base

signoff-side-$(ECO115_LAST):
	$(MAKE) eco115 ECO115_CPUS=7-14 ECO115_THREADS=8
	$(MAKE) signoff-eco115 ECO115_CPUS=7-14 ECO115_THREADS=8
	taskset -c 7-14 $(call own_checks,$(ECO115_LAST),8) > build/own_checks_$(ECO115_LAST).log 2>&1; \
	  echo $$? > build/own_checks_$(ECO115_LAST).rc
	$(MAKE) signoff-rehearsal_eco115

# Earlier releases, each rebuilt from its release commit in a worktree under build/ by that commit's own make
# signoff, its databases compared by SHA-1 with the lists under releases/
release-1.0:
	scripts/release_rebuild.sh 1.0 627399d releases/release_1.0.sha1

release-1.1:
	scripts/release_rebuild.sh 1.1 34cfa25 releases/release_1.0.sha1 releases/release_1.1.sha1

release-1.2:
	scripts/release_rebuild.sh 1.2 540321a releases/release_1.0.sha1 releases/release_1.1.sha1 releases/release_1.2.sha1
