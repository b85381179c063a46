# The bench's mask runs, or other runs by name, on the sources as they stand, for fault entries whose mutant only
# these runs see. On a failure it prints the first errors of each failed run.
PYTHON ?= python3
MASK_RUNS_DESIGN ?= design.json
MASK_RUNS_CONFIG ?= signoff/elaenia_aoi.toml
MASK_RUNS_BUILD ?= build/mask_runs
MASK_RUNS := mask_classes mask_change mask_overflow mask_held mask_restarts

.PHONY: mask-runs

mask-runs:
	@rm -f $(foreach run,$(MASK_RUNS),$(MASK_RUNS_BUILD)/$(run).log)
	@$(PYTHON) tb/run_bench.py --design $(MASK_RUNS_DESIGN) --config $(MASK_RUNS_CONFIG) \
	  --build $(MASK_RUNS_BUILD) --only $(MASK_RUNS) || \
	  { for run in $(MASK_RUNS); do grep -m 5 -H '^ERROR' $(MASK_RUNS_BUILD)/$$run.log; done; exit 1; }
