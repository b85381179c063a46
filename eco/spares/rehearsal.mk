# Metal-only rehearsal on scratch copies of the routed databases of both revisions

REHEARSAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi
REHEARSAL_VARIANTS := rehearsal_base rehearsal_eco115
rehearsal_start_rehearsal_base := closure
rehearsal_start_rehearsal_eco115 := $(ECO115_LAST)
rehearsal_config_rehearsal_base := signoff/elaenia_aoi_rehearsal.toml
rehearsal_config_rehearsal_eco115 := signoff/elaenia_aoi_eco_rehearsal.toml
REHEARSAL_CHECKS := slack,frozen,antenna,routing
REHEARSAL_CPUS ?= $(BACKEND_CPUS)
REHEARSAL_THREADS ?= 8
REHEARSAL_ORFS = TMPDIR=/tmp taskset -c $(REHEARSAL_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(REHEARSAL_THREADS)

.PHONY: rehearsal $(REHEARSAL_VARIANTS) $(foreach variant,$(REHEARSAL_VARIANTS),signoff-$(variant))

rehearsal: $(foreach variant,$(REHEARSAL_VARIANTS),signoff-$(variant))

define rehearsal_variant
$(1): $(REHEARSAL_RESULTS)/$(1)/6_final.gds

# the change in metal on a copy of the revision's database
$(REHEARSAL_RESULTS)/$(1)/6_1_fill.odb: $(REHEARSAL_RESULTS)/$(rehearsal_start_$(1))/6_final.odb \
  eco/spares/rehearsal.tcl eco/spares/lookup.tcl eco/spares/route.tcl eco/spares/stage.tcl
	@mkdir -p $$(@D)
	cp $(REHEARSAL_RESULTS)/$(rehearsal_start_$(1))/6_final.odb $$(@D)/5_eco_in.odb
	cp $(REHEARSAL_RESULTS)/$(rehearsal_start_$(1))/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	$$(REHEARSAL_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/spares/rehearsal.tcl) RUN_LOG_NAME_STEM=5_rehearsal
	test -f $$@

# final report and GDS
$(REHEARSAL_RESULTS)/$(1)/6_final.odb: $(REHEARSAL_RESULTS)/$(1)/6_1_fill.odb
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
	$$(REHEARSAL_ORFS) FLOW_VARIANT=$(1) do-6_report

$(REHEARSAL_RESULTS)/$(1)/6_final.gds: $(REHEARSAL_RESULTS)/$(1)/6_final.odb
	$$(REHEARSAL_ORFS) FLOW_VARIANT=$(1) do-gds

# slack, frozen against the copied database, and antenna
# With --only the verdict is PARTIAL at best, so make signoff judges the exit code, which is 1 on any failure.
signoff-$(1): $(REHEARSAL_RESULTS)/$(1)/6_final.gds
	taskset -c $$(REHEARSAL_CPUS) signoff run $(rehearsal_config_$(1)) --only $(REHEARSAL_CHECKS) \
	  -D variant=$(1) -D start=$(rehearsal_start_$(1)) -j $$(REHEARSAL_THREADS) --out build/signoff/$(1) \
	  > build/signoff_$(1).log 2>&1; echo $$$$? > build/signoff_$(1).rc
	tail -1 build/signoff_$(1).log
endef

$(foreach variant,$(REHEARSAL_VARIANTS),$(eval $(call rehearsal_variant,$(variant))))

# The two revisions run side by side on cores of their own.
$(foreach variant,$(REHEARSAL_VARIANTS),$(eval $(variant) signoff-$(variant): REHEARSAL_THREADS = 7))
rehearsal_base signoff-rehearsal_base: REHEARSAL_CPUS = 0-6
rehearsal_eco115 signoff-rehearsal_eco115: REHEARSAL_CPUS = 7-13
