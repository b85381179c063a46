# 115 MHz revision: timing ECO rounds on the closure database, and their sign-off

ECO115_CPUS ?= $(BACKEND_CPUS)
ECO115_THREADS ?= 8
ECO115_DESIGN := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi

# rounds
# Each round starts from the database before it, with sign-off's parasitics of that database: round 1
# from the closure database and a slack-only sign-off run's extraction of it (the same extraction as the full
# sign-off's, which make signoff runs beside the rounds), round 2 from round 1 and the extraction of a slack-only
# sign-off run of it.
ECO115_ROUNDS := eco115_r1 eco115_r2
ECO115_LAST := $(lastword $(ECO115_ROUNDS))
ECO115_CORNERS := slow_1p08V_125C fast_1p32V_m40C
eco115_start_eco115_r1 := closure
eco115_spef_eco115_r1 := build/signoff/closure_slack/parasitics
eco115_start_eco115_r2 := eco115_r1
eco115_spef_eco115_r2 := build/signoff/eco115_r1_slack/parasitics
# Both rounds are sizing rounds (eco/eco115.tcl, ECO115_SIZING): series buffers on failing paths go where their paths
# gain, and cells are resized, with no buffer added. The one-go build's buffering rounds lost at sign-off what they
# gained by estimate (-0.123 ns before round 1, -0.809 after it, -0.543 after a round 2 that removed every rebuffer
# chain), while sizing alone read -0.084 ns there as the session had estimated.
eco115_sizing_eco115_r1 := 1
eco115_sizing_eco115_r2 := 1
# Both also buffer or upsize the slow stages of their failing paths, as the closure's final round does.
eco115_weak_eco115_r1 := 1
eco115_weak_eco115_r2 := 1

.PHONY: eco115 signoff-eco115 eco115-timing $(foreach round,$(ECO115_ROUNDS),$(round) signoff-$(round))

eco115: $(ECO115_DESIGN)/$(ECO115_LAST)/6_final.gds

$(foreach corner,$(ECO115_CORNERS),build/signoff/full/parasitics/$(corner).spef) &: \
  $(ECO115_DESIGN)/closure/6_final.gds
	$(MAKE) signoff-full

ECO115_ORFS = ECO115_CONSTRAINTS=$(abspath eco/constraints) TMPDIR=/tmp taskset -c $(ECO115_CPUS) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(ECO115_THREADS)

define eco115_round
$(1): $(ECO115_DESIGN)/$(1)/6_final.gds

# repair, legalization, rerouting of the changed nets and fill
$(ECO115_DESIGN)/$(1)/6_1_fill.odb: $(ECO115_DESIGN)/$(eco115_start_$(1))/6_final.odb \
  $(call stamp,$(foreach corner,$(ECO115_CORNERS),$(eco115_spef_$(1))/$(corner).spef)) \
  eco/eco115.tcl flow/scripts/series_buffers.tcl flow/scripts/eco_final.tcl eco/constraints/flow.sdc \
  eco/constraints/func.sdc
	@mkdir -p $$(@D)
	cp $(ECO115_DESIGN)/$(eco115_start_$(1))/6_final.odb $$(@D)/5_eco_in.odb
	cp eco/constraints/flow.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	ECO115_SPEF_DIR=$(abspath $(eco115_spef_$(1))) ECO115_REMOVE_CHAINS=$(or $(eco115_chains_$(1)),0) \
	  ECO115_SIZING=$(or $(eco115_sizing_$(1)),0) ECO115_WEAK=$(or $(eco115_weak_$(1)),0) $(ECO115_ORFS) FLOW_VARIANT=$(1) \
	  run RUN_SCRIPT=$(abspath eco/eco115.tcl) RUN_LOG_NAME_STEM=5_eco115
	test -f $$@

# final report and GDS
$(ECO115_DESIGN)/$(1)/6_final.odb: $(ECO115_DESIGN)/$(1)/6_1_fill.odb
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
	$(ECO115_ORFS) FLOW_VARIANT=$(1) do-6_report

$(ECO115_DESIGN)/$(1)/6_final.gds: $(ECO115_DESIGN)/$(1)/6_final.odb
	$(ECO115_ORFS) FLOW_VARIANT=$(1) do-gds
	IMAGE_ODB=$(abspath $(ECO115_DESIGN))/$(1)/6_final.odb \
	  IMAGE_PNG=$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/elaenia_aoi/$(1)/final.png \
	  IMAGE_RESOLUTION=2 TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $(ECO115_CPUS) \
	  openroad -no_init -no_splash -threads $(ECO115_THREADS) -exit flow/scripts/layout_image.tcl

# sign-off's extraction of the round for the next one, by its slack check alone
# Its verdict is no sign-off and is not judged here: only the parasitics are used.
$(foreach corner,$(ECO115_CORNERS),build/signoff/$(1)_slack/parasitics/$(corner).spef) &: \
  $(ECO115_DESIGN)/$(1)/6_final.gds
	-taskset -c $(ECO115_CPUS) signoff run signoff/elaenia_aoi_eco.toml -D round=$(1) --only slack \
	  -j $(ECO115_THREADS) --out build/signoff/$(1)_slack > build/signoff_$(1)_slack.log 2>&1
	tail -3 build/signoff_$(1)_slack.log
	$(foreach corner,$(ECO115_CORNERS),test -s build/signoff/$(1)_slack/parasitics/$(corner).spef && ) true
endef

$(foreach round,$(ECO115_ROUNDS),$(eval $(call eco115_round,$(round))))
.SECONDARY: $(call stamp,$(foreach round,$(ECO115_ROUNDS),\
  $(foreach corner,$(ECO115_CORNERS),$(eco115_spef_$(round))/$(corner).spef)))

# full sign-off of a round
# The last round's goes to build/signoff/eco115, where the views take its parasitics; the verdict is
# kept and judged at the end of make signoff.
ECO115_SIGNOFF_CPUS ?= $(ECO115_CPUS)
ECO115_SIGNOFF_THREADS ?= $(ECO115_THREADS)
eco115_signoff_out = build/signoff/$(if $(filter $(1),$(ECO115_LAST)),eco115,$(1))
eco115_signoff_log = build/signoff_$(if $(filter $(1),$(ECO115_LAST)),eco115,$(1))

define eco115_signoff
signoff-$(1): $(ECO115_DESIGN)/$(1)/6_final.gds
	taskset -c $$(ECO115_SIGNOFF_CPUS) signoff run signoff/elaenia_aoi_eco.toml -D round=$(1) \
	  $$(SIGNOFF_RECORD) -j $$(ECO115_SIGNOFF_THREADS) --out $(call eco115_signoff_out,$(1)) > $(call eco115_signoff_log,$(1)).log 2>&1; \
	  echo $$$$? > $(call eco115_signoff_log,$(1)).rc
	tail -1 $(call eco115_signoff_log,$(1)).log
endef

$(foreach round,$(ECO115_ROUNDS),$(eval $(call eco115_signoff,$(round))))

signoff-eco115: signoff-$(ECO115_LAST)

# An earlier round's sign-off runs on the cores that the next round leaves free.
ECO115_SIDE_CPUS ?= 0-6
$(foreach round,$(filter-out $(ECO115_LAST),$(ECO115_ROUNDS)),\
  $(eval signoff-$(round): ECO115_SIGNOFF_CPUS = $(ECO115_SIDE_CPUS))\
  $(eval signoff-$(round): ECO115_SIGNOFF_THREADS = 7))

# slack at 115 MHz of a database with sign-off's parasitics of it, one corner a session
ECO115_TIME_ODB ?= $(ECO115_DESIGN)/closure/6_final.odb
ECO115_TIME_SPEF_DIR ?= build/signoff/full/parasitics
ECO115_TIME = TIME_ODB=$(abspath $(ECO115_TIME_ODB)) TIME_SPEF_DIR=$(abspath $(ECO115_TIME_SPEF_DIR)) \
  taskset -c $(ECO115_CPUS) openroad -no_init -no_splash -threads 1 -exit eco/time_at_115.tcl

eco115-timing:
	TIME_CORNER=slow $(ECO115_TIME)
	TIME_CORNER=fast $(ECO115_TIME)
