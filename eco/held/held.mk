# Revision 1.2: the output held flag as a second patch, applied after 1.1's to a copy of the 1.0 sources, and its
# synthesis

HELD_SOURCE := build/r12
HELD_DESIGN := eco/held/design.json
HELD_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(HELD_DESIGN)'))['files']))")
HELD_SYNTH := $(MASKS_RESULTS)/r12_synth/1_2_yosys.v
HELD_CPUS ?= $(BACKEND_CPUS)
HELD_THREADS ?= 8
HELD_ORFS = TMPDIR=/tmp taskset -c $(HELD_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(HELD_THREADS)

.PHONY: r12-source r12-synth held-registers held-selftest

# sources
# The 1.0 RTL and testbench stay as committed. 1.2 is a fresh copy of them with the 1.1 patch and then its own.
r12-source: $(HELD_SOURCE)/patched

$(HELD_SOURCE)/patched: eco/masks/source.patch eco/held/source.patch $(wildcard rtl/*.sv tb/*)
	rm -rf $(HELD_SOURCE)/rtl $(HELD_SOURCE)/tb
	mkdir -p $(HELD_SOURCE)
	cp -r rtl tb $(HELD_SOURCE)
	patch -s -d $(HELD_SOURCE) -p1 < eco/masks/source.patch
	patch -s -d $(HELD_SOURCE) -p1 < eco/held/source.patch
	touch $@

# synthesis of 1.2, with the flow's own settings
r12-synth: $(HELD_SYNTH)

$(HELD_SYNTH): $(HELD_SOURCE)/patched flow/config.mk
	$(HELD_ORFS) FLOW_VARIANT=r12_synth ELAENIA_RTL="$(addprefix $(abspath .)/,$(HELD_FILES))" \
	  VERILOG_INCLUDE_DIRS=$(abspath $(HELD_SOURCE)/rtl) synth

# register names of the two syntheses: 1.2 adds the flag alone and keeps every 1.1 name
held-registers: $(MASKS_SYNTH) $(HELD_SYNTH)
	python3 eco/held/registers.py --before $(MASKS_SYNTH) --after $(HELD_SYNTH) --added 1

# A netlist with one register renamed must fail the comparison, although it adds exactly one name.
held-selftest: $(MASKS_RESULTS)/base/1_2_yosys.v
	@mkdir -p $(HELD_SOURCE)/selftest
	sed -f tests/cases/held_renamed_register.sed $< > $(HELD_SOURCE)/selftest/held_renamed_register.v
	@expected=$$(head -1 tests/cases/held_renamed_register.sed | sed 's/^# expect: //'); \
	if python3 eco/held/registers.py --before $< --after $(HELD_SOURCE)/selftest/held_renamed_register.v --added 1 \
	  > $(HELD_SOURCE)/selftest/held_registers.log 2>&1; then \
	  echo "FAIL tests/cases/held_renamed_register.sed: the comparison passed"; exit 1; fi; \
	grep -qF "$$expected" $(HELD_SOURCE)/selftest/held_registers.log || \
	  { echo "FAIL tests/cases/held_renamed_register.sed: no '$$expected' in:"; \
	    cat $(HELD_SOURCE)/selftest/held_registers.log; exit 1; }; \
	echo "ok tests/cases/held_renamed_register.sed: $$expected"
