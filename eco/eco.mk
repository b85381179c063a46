# 115 MHz revision: timing ECO rounds on the closure database, and their sign-off

ECO115_CPUS ?= $(BACKEND_CPUS)
ECO115_THREADS ?= 8
ECO115_DESIGN := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi

# round 1 starts from the closure database and sign-off's parasitics of it
# A second round sets ECO115_ROUND=eco115_r2, ECO115_FROM=$(ECO115_DESIGN)/eco115_r1 and
# ECO115_SPEF_DIR=build/signoff/eco115/parasitics.
ECO115_ROUND ?= eco115_r1
ECO115_FROM ?= $(ECO115_DESIGN)/closure
ECO115_SPEF_DIR ?= build/signoff/full/parasitics
ECO115_RESULTS := $(ECO115_DESIGN)/$(ECO115_ROUND)
ECO115_ORFS = ECO115_SPEF_DIR=$(abspath $(ECO115_SPEF_DIR)) ECO115_CONSTRAINTS=$(abspath eco/constraints) \
  TMPDIR=/tmp taskset -c $(ECO115_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(ECO115_ROUND) \
  NUM_CORES=$(ECO115_THREADS)

.PHONY: eco115 signoff-eco115 eco115-timing

eco115: $(ECO115_RESULTS)/6_final.gds

# parasitics of the start database
# Each round's parasitics come from the sign-off run of the database that it starts from.
ECO115_CORNERS := slow_1p08V_125C fast_1p32V_m40C

$(foreach corner,$(ECO115_CORNERS),build/signoff/full/parasitics/$(corner).spef) &: \
  $(ECO115_DESIGN)/closure/6_final.gds
	$(MAKE) signoff-full

$(foreach corner,$(ECO115_CORNERS),build/signoff/eco115/parasitics/$(corner).spef) &: \
  $(ECO115_DESIGN)/eco115_r1/6_final.gds
	$(MAKE) signoff-eco115 ECO115_ROUND=eco115_r1

# repair, legalization, rerouting of the changed nets and fill
$(ECO115_RESULTS)/6_1_fill.odb: $(ECO115_FROM)/6_final.odb $(foreach corner,$(ECO115_CORNERS),$(ECO115_SPEF_DIR)/$(corner).spef) \
  eco/eco115.tcl eco/constraints/flow.sdc eco/constraints/func.sdc
	@mkdir -p $(ECO115_RESULTS)
	cp $(ECO115_FROM)/6_final.odb $(ECO115_RESULTS)/5_eco_in.odb
	cp eco/constraints/flow.sdc $(ECO115_RESULTS)/5_eco_in.sdc
	rm -f $@
	$(ECO115_ORFS) run RUN_SCRIPT=$(abspath eco/eco115.tcl) RUN_LOG_NAME_STEM=5_eco115
	test -f $@

# final report and GDS
$(ECO115_RESULTS)/6_final.odb: $(ECO115_RESULTS)/6_1_fill.odb
	cp $(ECO115_RESULTS)/6_1_fill.sdc $(ECO115_RESULTS)/6_final.sdc
	$(ECO115_ORFS) do-6_report

$(ECO115_RESULTS)/6_final.gds: $(ECO115_RESULTS)/6_final.odb
	$(ECO115_ORFS) do-gds
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/elaenia_aoi/$(ECO115_ROUND)/final.png \
	  IMAGE_RESOLUTION=2 TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $(ECO115_CPUS) \
	  openroad -no_init -no_splash -threads $(ECO115_THREADS) -exit flow/scripts/layout_image.tcl

# sign-off of the round
signoff-eco115: $(ECO115_RESULTS)/6_final.gds
	taskset -c $(ECO115_CPUS) signoff run signoff/elaenia_aoi_eco.toml -D round=$(ECO115_ROUND) \
	  -j $(ECO115_THREADS) --out build/signoff/eco115 > build/signoff_eco115.log 2>&1; \
	  echo $$? > build/signoff_eco115.rc
	tail -1 build/signoff_eco115.log

# slack at 115 MHz of a database with sign-off's parasitics of it, one corner a session
ECO115_TIME_ODB ?= $(ECO115_DESIGN)/closure/6_final.odb
ECO115_TIME_SPEF_DIR ?= build/signoff/full/parasitics
ECO115_TIME = TIME_ODB=$(abspath $(ECO115_TIME_ODB)) TIME_SPEF_DIR=$(abspath $(ECO115_TIME_SPEF_DIR)) \
  taskset -c $(ECO115_CPUS) openroad -no_init -no_splash -threads 1 -exit eco/time_at_115.tcl

eco115-timing:
	TIME_CORNER=slow $(ECO115_TIME)
	TIME_CORNER=fast $(ECO115_TIME)
