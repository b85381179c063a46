# Elaenia-AOI build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/elaenia_aoi.toml
THREADS ?= 8

.PHONY: all test function model-test cases sim lock-check signoff release-1.0 release-1.1 clean

all: test

# CI entry point
test: model-test function place early check-floorplan check-floorplan-selftest check-scan check-reset-x checks-selftest-placed \
  masks-selftest held-selftest

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Releases 1.0 and 1.1 and revision 1.2 side by side, five jobs each on the 15 cores
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 5
FUNCTION_OUT ?= build/signoff

function: r11-source r12-source
	@mkdir -p $(FUNCTION_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(FUNCTION_OUT)/function \
	  > $(FUNCTION_OUT)/function.log 2>&1 & release_1p0=$$!; \
	signoff run signoff/elaenia_aoi_r11.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) \
	  --out $(FUNCTION_OUT)/function_r11 > $(FUNCTION_OUT)/function_r11.log 2>&1 & revision_1p1=$$!; \
	signoff run signoff/elaenia_aoi_r12.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) \
	  --out $(FUNCTION_OUT)/function_r12 > $(FUNCTION_OUT)/function_r12.log 2>&1; revision_1p2=$$?; \
	wait $$release_1p0; release_1p0=$$?; wait $$revision_1p1; revision_1p1=$$?; \
	cat $(foreach run,function function_r11 function_r12,$(FUNCTION_OUT)/$(run).log); \
	test $$release_1p0 = 0 && test $$revision_1p1 = 0 && test $$revision_1p2 = 0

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
include eco/masks/masks.mk
include eco/masks/faults.mk
include eco/spares/spares.mk
include eco/held/held.mk
include flow/views.mk

# full rebuild to GDS and the whole sign-off, hours, outside CI
# Release 1.0's and 1.1's databases are rebuilt and compared by SHA-1 with those releases. Then the spare fabric goes
# into both 1.1 revisions, with a repair round and the checks that a metal change relies on, revision 1.2 is made
# in metal on the spares, signed off and checked by the project's own scripts, and its views are written.
R11_REVISIONS := r11_base r11_eco115
R12_SPARES := spares_base spares_eco115
R12_REVISIONS := r12_base r12_eco115

signoff: place backend eco signoff-full check-floorplan checks-selftest
	$(MAKE) eco115
	$(MAKE) check-release-1.0
	$(MAKE) r11-synth
	$(MAKE) -j2 $(R11_REVISIONS)
	$(MAKE) check-release-1.1
	$(MAKE) r12-synth held-registers
	$(MAKE) -j2 $(R12_SPARES)
	$(MAKE) -j2 $(foreach revision,$(R12_SPARES),signoff-$(revision))
	$(MAKE) spares-distance
	$(MAKE) -j2 $(R12_REVISIONS)
	$(MAKE) -j2 $(foreach revision,$(R12_REVISIONS),signoff-$(revision))
	$(MAKE) -j2 $(foreach revision,$(R12_REVISIONS),checks-$(revision))
	$(MAKE) spares-images
	$(MAKE) views views-selftest REVISION_VARIANTS="$(R12_REVISIONS)" VIEWS_CPUS=0-13
	@tail -qn1 build/signoff_full.log $(foreach revision,$(R12_SPARES) $(R12_REVISIONS),build/signoff_$(revision).log)
	@test "$$(tail -qn1 $(foreach revision,$(R12_SPARES),build/signoff_$(revision).log) | grep -c '^SIGNOFF PARTIAL')" = 2
	@test "$$(tail -qn1 $(foreach revision,$(R12_REVISIONS),build/signoff_$(revision).log) | grep -c '^SIGNOFF PASS')" = 2

# release 1.0 as it was signed off: the base, both rounds of the 115 MHz ECO and their views
release-1.0: place backend eco signoff-full check-floorplan check-reset-x checks-selftest
	$(MAKE) check-scan check-clock CHECKS_VARIANT=closure CHECKS_THREADS=8 \
	  CLOCK_SPEF=$(abspath build/signoff/full/parasitics/slow_1p08V_125C.spef)
	$(MAKE) eco115-timing eco115_r1
	$(MAKE) -j2 signoff-eco115_r1 signoff-eco115
	$(MAKE) check-release-1.0
	$(MAKE) views REVISION_VARIANTS="closure eco115_r2"
	@tail -qn1 build/signoff_full.log build/signoff_eco115_r1.log build/signoff_eco115.log
	@test "$$(tail -qn1 build/signoff_full.log build/signoff_eco115.log | grep -c '^SIGNOFF PASS')" = 2

# release 1.1 as released: release 1.0's databases and their SHA-1, then revision 1.1 patched into both layout
# revisions, its databases compared by SHA-1 with the release, signed off, checked by the project's own scripts, and
# given its views
release-1.1: place backend eco signoff-full check-floorplan checks-selftest
	$(MAKE) eco115
	$(MAKE) check-release-1.0
	$(MAKE) r11-synth
	$(MAKE) -j2 $(R11_REVISIONS)
	$(MAKE) check-release-1.1
	$(MAKE) -j2 $(foreach revision,$(R11_REVISIONS),signoff-$(revision))
	$(MAKE) -j2 $(foreach revision,$(R11_REVISIONS),checks-$(revision))
	$(MAKE) patch-images
	$(MAKE) views views-selftest REVISION_VARIANTS="$(R11_REVISIONS)" VIEWS_CPUS=0-13
	@tail -qn1 build/signoff_full.log $(foreach revision,$(R11_REVISIONS),build/signoff_$(revision).log)
	@test "$$(tail -qn1 $(foreach revision,$(R11_REVISIONS),build/signoff_$(revision).log) | grep -c '^SIGNOFF PASS')" = 2
