# Mask runs of revision 1.1 alone, on the sources in build/r11 as they stand
# The target never remakes the sources, because a [[fault]] plants its mutant in build/r11 of a copy and
# r11-source would copy the clean RTL over it. On a failure it prints the first errors of each failed run.
PYTHON ?= python3
MASK_RUNS_SOURCE ?= build/r11
MASK_RUNS_DESIGN ?= eco/masks/design.json
MASK_RUNS_CONFIG ?= signoff/elaenia_aoi_r11.toml
MASK_RUNS_BUILD ?= build/mask_runs
MASK_RUNS := mask_classes mask_change mask_overflow mask_held

.PHONY: mask-runs

mask-runs:
	@test -f $(MASK_RUNS_SOURCE)/tb/run_bench.py || \
	  { echo "mask-runs: no patched testbench in $(MASK_RUNS_SOURCE), make r11-source first"; exit 1; }
	@rm -f $(foreach run,$(MASK_RUNS),$(MASK_RUNS_BUILD)/$(run).log)
	@$(PYTHON) $(MASK_RUNS_SOURCE)/tb/run_bench.py --design $(MASK_RUNS_DESIGN) --config $(MASK_RUNS_CONFIG) \
	  --build $(MASK_RUNS_BUILD) --only $(MASK_RUNS) || \
	  { for run in $(MASK_RUNS); do grep -m 5 -H '^ERROR' $(MASK_RUNS_BUILD)/$$run.log; done; exit 1; }
