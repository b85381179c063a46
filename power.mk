# Power analysis: bank enable shares on the workload, for release 1.2's RTL and for the sources as they stand, the
# clock census and tree power of a database, and power by group from a sign-off's instance table

POWER_WORK := build/power
R12_COMMIT := b978e63
R12_SOURCE := build/r12

.PHONY: power-activity power-activity-r12 r12-source

power-activity: $(POWER_WORK)/activity.tsv

$(POWER_WORK)/activity.tsv: $(wildcard rtl/*.sv scripts/power/*.sv scripts/power/bank_activity.py)
	python3 scripts/power/bank_activity.py --build $(POWER_WORK)/activity --out $@

# Release 1.2's sources from the commit that folded its patches in
r12-source: $(R12_SOURCE)/design.json

$(R12_SOURCE)/design.json:
	rm -rf $(R12_SOURCE)
	mkdir -p $(R12_SOURCE)
	git archive $(R12_COMMIT) design.json rtl tb tests/units tests/cases | tar -x -C $(R12_SOURCE)

power-activity-r12: $(POWER_WORK)/activity_r12.tsv

$(POWER_WORK)/activity_r12.tsv: $(R12_SOURCE)/design.json $(wildcard scripts/power/r12/*.sv scripts/power/*.sv)
	cd $(R12_SOURCE) && python3 $(abspath scripts/power/bank_activity.py) \
	  --binds $(abspath $(wildcard scripts/power/r12/*.sv)) --build power --out $(abspath $@)

# clock census, tree power and groups of a variant; POWER_SIGNOFF names the sign-off folder whose power table to use
POWER_VARIANT ?= closure
POWER_SIGNOFF ?= build/signoff/full
POWER_RESULTS = build/flow/results/ihp-sg13g2/elaenia_aoi/$(POWER_VARIANT)

.PHONY: power-groups

$(POWER_WORK)/$(POWER_VARIANT)/census.tsv: $(POWER_RESULTS)/6_final.odb scripts/power/clock_census.tcl
	@mkdir -p $(@D)
	CENSUS_ODB=$(abspath $<) CENSUS_OUT=$(abspath $@) openroad -no_init -no_splash -exit scripts/power/clock_census.tcl

power-groups: $(POWER_WORK)/$(POWER_VARIANT)/census.tsv
	python3 scripts/power/power_groups.py --instances $(POWER_SIGNOFF)/power/instances.tsv --census $< \
	  --out $(POWER_WORK)/$(POWER_VARIANT)/groups.tsv

# Release 1.2's synthesis with the flow's own settings, and its register names against the sources as they stand
R12_SYNTH := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi/r12_synth/1_2_yosys.v
R12_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_SOURCE)/design.json'))['files']))")

.PHONY: r12-synth registers-r12

r12-synth: $(R12_SYNTH)

$(R12_SYNTH): $(R12_SOURCE)/design.json flow/config.mk
	TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=r12_synth NUM_CORES=8 \
	  ELAENIA_RTL="$(addprefix $(abspath $(R12_SOURCE))/,$(R12_FILES))" VERILOG_INCLUDE_DIRS=$(abspath $(R12_SOURCE))/rtl \
	  synth

registers-r12: $(R12_SYNTH) $(FLOW_RESULTS)/1_2_yosys.v
	$(MAKE) registers REGISTERS_BEFORE=$(R12_SYNTH) REGISTERS_AFTER=$(FLOW_RESULTS)/1_2_yosys.v REGISTERS_ADDED=any \
	  REGISTERS_REMOVED=releases/registers_2.0_removed.txt
