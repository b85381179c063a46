# Release 1.2 base layers: a spare-cell fabric in both routed 1.1 revisions, and a repair round on sign-off's
# extraction of each

SPARES_RESULTS := $(MASKS_RESULTS)
SPARES_CLUSTERS := eco/spares/clusters.tsv
SPARES_REVISIONS := spares_base spares_eco115
spares_start_spares_base := r11_base
spares_start_spares_eco115 := r11_eco115
spares_config_spares_base := signoff/elaenia_aoi_spares.toml
spares_config_spares_eco115 := signoff/elaenia_aoi_eco_spares.toml
# Margins that the metal change may spend, since it can size nothing: setup at each revision's own clock, hold
spares_setup_margin_spares_base := 0.05
spares_setup_margin_spares_eco115 := 0.05
SPARES_HOLD_MARGIN := 0.03
# The base's insertion left one net 0.8 fF over its driver's limit at sign-off (band_done, 300.8 fF of 300), which
# the resizer does not see on its own estimate of the wires: its driver takes the next size. The name passes through
# two expansions of make, hence the four dollar signs.
spares_upsize_spares_base := u_def_tx.band_done$$$$_DFF_PN0_

.PHONY: spares spares-fabric $(SPARES_REVISIONS) $(foreach revision,$(SPARES_REVISIONS),signoff-$(revision))

spares: $(foreach revision,$(SPARES_REVISIONS),$(SPARES_RESULTS)/$(revision)/6_final.gds)

# fabric
# The cluster list is committed with its generator. This target surveys both 1.1 databases on sign-off's
# extraction of each and writes the list again into the build folder for comparison.
SPARES_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPARES_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
SPARES_SURVEY = SURVEY_SLOW_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SPARES_MACROS),$(SPARES_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
  SURVEY_FAST_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SPARES_MACROS),$(SPARES_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)" \
  TMPDIR=/tmp taskset -c $(MASKS_CPUS) openroad -no_init -no_splash -threads 4 -exit eco/spares/survey.tcl

build/spares/survey_%.tsv: $(SPARES_RESULTS)/%/6_final.odb build/signoff/%/parasitics/slow_1p08V_125C.spef \
  eco/spares/survey.tcl
	@mkdir -p $(@D)
	SURVEY_ODB=$(abspath $<) SURVEY_SDC=$(abspath $(<D))/6_final.sdc SURVEY_SPEF_DIR=$(abspath build/signoff/$*/parasitics) \
	  SURVEY_OUT=$(abspath $@) $(SPARES_SURVEY) > build/spares/survey_$*.log 2>&1

spares-fabric: build/spares/survey_r11_base.tsv build/spares/survey_r11_eco115.tsv eco/spares/fabric.py
	python3 eco/spares/fabric.py --survey $(filter %.tsv,$^) \
	  --sram-lef $(foreach macro,$(SPARES_MACROS),$(SPARES_KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --clusters 32 --halo 20 --pin-channel 60 --slack 0.1 --clearance 4 --out build/spares/clusters.tsv
	diff $(SPARES_CLUSTERS) build/spares/clusters.tsv

define spares_revision
$(1): $(SPARES_RESULTS)/$(1)/6_final.gds

# insertion on the 1.1 database
$(SPARES_RESULTS)/$(1)_insert/6_1_fill.odb: $(SPARES_RESULTS)/$(spares_start_$(1))/6_final.odb $(SPARES_CLUSTERS) \
  eco/spares/insert.tcl eco/spares/route.tcl eco/masks/stage.tcl
	@mkdir -p $$(@D)
	cp $(SPARES_RESULTS)/$(spares_start_$(1))/6_final.odb $$(@D)/5_eco_in.odb
	cp $(SPARES_RESULTS)/$(spares_start_$(1))/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	SPARES_CLUSTERS=$(abspath $(SPARES_CLUSTERS)) SPARES_DIR=$(abspath eco/spares) $$(MASKS_STAGE) FLOW_VARIANT=$(1)_insert \
	  run RUN_SCRIPT=$(abspath eco/spares/insert.tcl) RUN_LOG_NAME_STEM=5_spares
	test -f $$@
endef

$(foreach revision,$(SPARES_REVISIONS),$(eval $(call spares_revision,$(revision)))\
  $(eval $(call masks_final,$(revision)_insert)))

# stamps of the insertion database's extraction
spares_insert_stamps = $(call stamp,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
  build/signoff/$(1)_insert/parasitics/$(corner).spef))

# Checks that the metal change relies on: the function of 1.1 (the bench, whose figures the goals read), the 1.1
# database's ports, pins, outline and tree kept, timing with its margins, clocks, limits, placement, routing and
# antennas, and the insertion's counts. The verdict is PARTIAL by design and is judged by its failures alone.
SPARES_CHECKS := bench,frozen,structure,slack,clocks,electrical,placement,routing,antenna,goals

define spares_stages
# sign-off's extraction of the insertion database, by its slack check alone
build/signoff/$(1)_insert/parasitics/slow_1p08V_125C.spef build/signoff/$(1)_insert/parasitics/fast_1p32V_m40C.spef &: \
  $(SPARES_RESULTS)/$(1)_insert/6_final.gds
	-taskset -c $$(MASKS_CPUS) signoff run $(spares_config_$(1)) -D variant=$(1)_insert --only slack \
	  -j $$(MASKS_THREADS) --out build/signoff/$(1)_insert > build/signoff_$(1)_insert.log 2>&1
	tail -3 build/signoff_$(1)_insert.log
	test -s build/signoff/$(1)_insert/parasitics/slow_1p08V_125C.spef
	test -s build/signoff/$(1)_insert/parasitics/fast_1p32V_m40C.spef

# repair round to the margins that the metal change may spend
$(SPARES_RESULTS)/$(1)/6_1_fill.odb: $(SPARES_RESULTS)/$(1)_insert/6_final.odb eco/masks/repair.tcl eco/masks/stage.tcl \
  $(call spares_insert_stamps,$(1))
	@mkdir -p $$(@D)
	cp $(SPARES_RESULTS)/$(1)_insert/6_final.odb $$(@D)/5_eco_in.odb
	cp $(SPARES_RESULTS)/$(1)_insert/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	MASKS_SPEF_DIR=$(abspath build/signoff/$(1)_insert/parasitics) MASKS_SETUP_MARGIN=$(spares_setup_margin_$(1)) \
	  MASKS_SETUP_OPTIONS=-skip_buffer_removal MASKS_UPSIZE='$(spares_upsize_$(1))' MASKS_HOLD_MARGIN=$(SPARES_HOLD_MARGIN) \
	  MASKS_DIODE_PORTS="" \
	  $$(MASKS_STAGE) FLOW_VARIANT=$(1) \
	  run RUN_SCRIPT=$(abspath eco/masks/repair.tcl) RUN_LOG_NAME_STEM=5_repair
	test -f $$@

# checks of the spares database
signoff-$(1): $(SPARES_RESULTS)/$(1)/6_final.gds
	taskset -c $$(MASKS_CPUS) signoff run $(spares_config_$(1)) --only $(SPARES_CHECKS) -j $$(MASKS_THREADS) \
	  --out build/signoff/$(1) > build/signoff_$(1).log 2>&1; echo $$$$? > build/signoff_$(1).rc
	tail -1 build/signoff_$(1).log
endef

$(foreach revision,$(SPARES_REVISIONS),$(eval $(call spares_stages,$(revision)))$(eval $(call masks_final,$(revision))))
.SECONDARY: $(foreach revision,$(SPARES_REVISIONS),$(call spares_insert_stamps,$(revision)))

# The two revisions run side by side on cores of their own.
$(foreach revision,$(SPARES_REVISIONS),$(eval $(revision) signoff-$(revision): MASKS_THREADS = 7))
spares_base signoff-spares_base: MASKS_CPUS = 0-6
spares_eco115 signoff-spares_eco115: MASKS_CPUS = 7-13

# ---------------------------------------------------------------------------------------------------------------
# Revision 1.2 in metal on each spares database

METAL_REVISIONS := r12_base r12_eco115
metal_start_r12_base := spares_base
metal_start_r12_eco115 := spares_eco115
metal_config_r12_base := signoff/elaenia_aoi_r12.toml
metal_config_r12_eco115 := signoff/elaenia_aoi_eco_r12.toml

.PHONY: metal $(METAL_REVISIONS) $(foreach revision,$(METAL_REVISIONS),signoff-$(revision))

metal: $(foreach revision,$(METAL_REVISIONS),$(SPARES_RESULTS)/$(revision)/6_final.gds)

define metal_revision
$(1): $(SPARES_RESULTS)/$(1)/6_final.gds

$(SPARES_RESULTS)/$(1)/6_1_fill.odb: $(SPARES_RESULTS)/$(metal_start_$(1))/6_final.odb eco/spares/metal.tcl \
  eco/spares/route.tcl eco/masks/lookup.tcl eco/masks/stage.tcl
	@mkdir -p $$(@D)
	cp $(SPARES_RESULTS)/$(metal_start_$(1))/6_final.odb $$(@D)/5_eco_in.odb
	cp $(SPARES_RESULTS)/$(metal_start_$(1))/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	SPARES_DIR=$(abspath eco/spares) $$(MASKS_STAGE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/spares/metal.tcl) \
	  RUN_LOG_NAME_STEM=5_metal
	test -f $$@

# full sign-off, whose verdict make signoff judges at its end
signoff-$(1): $(SPARES_RESULTS)/$(1)/6_final.gds
	taskset -c $$(MASKS_CPUS) signoff run $(metal_config_$(1)) -j $$(MASKS_THREADS) --out build/signoff/$(1) \
	  > build/signoff_$(1).log 2>&1; echo $$$$? > build/signoff_$(1).rc
	tail -1 build/signoff_$(1).log
endef

$(foreach revision,$(METAL_REVISIONS),$(eval $(call metal_revision,$(revision)))$(eval $(call masks_final,$(revision))))

$(foreach revision,$(METAL_REVISIONS),$(eval $(revision) signoff-$(revision): MASKS_THREADS = 7))
r12_base signoff-r12_base: MASKS_CPUS = 0-6
r12_eco115 signoff-r12_eco115: MASKS_CPUS = 7-13

# ---------------------------------------------------------------------------------------------------------------
# the project's own scripts on the spares and 1.2 databases, with the spare flops that the naming query finds

# Every register lies within this distance (Manhattan, centre to centre) of a spare flop of the spares database: the
# fabric's farthest, a register in the ring's channel, is 439 um away.
SPARES_DISTANCE := 450

.PHONY: spares-distance

spares-distance: $(foreach revision,$(SPARES_REVISIONS),$(SPARES_RESULTS)/$(revision)/6_final.odb)
	$(foreach revision,$(SPARES_REVISIONS),$(MAKE) build/checks/spares/$(revision).txt && \
	  $(MAKE) check-spare-distance CHECKS_VARIANT=$(revision) SPARE_LIST=build/checks/spares/$(revision).txt \
	  SPARE_DISTANCE_LIMIT=$(SPARES_DISTANCE) &&) true

# scan shift, clock tree, four-state reset and the strict antenna deck of a 1.2 database
# The reset check also watches the spare flops that the metal change used (named spare flops not on the list), and
# must fail once with the reset of one of them tied inactive.
spares_used = $$$$(grep -o 'spare_c[0-9]*_flop' build/checks/scan/$(1)/scan_netlist.v | sort -u | \
  grep -vxF -f build/checks/spares/$(1).txt)

define spares_checks
.PHONY: checks-$(1)
checks-$(1): $(SPARES_RESULTS)/$(1)/6_final.gds
	$$(MAKE) build/checks/spares/$(1).txt CHECKS_THREADS=7
	$$(MAKE) check-scan check-clock CHECKS_VARIANT=$(1) CHECKS_THREADS=7 SPARE_LIST=build/checks/spares/$(1).txt \
	  CLOCK_SPEF=$(abspath build/signoff/$(1)/parasitics/slow_1p08V_125C.spef)
	$$(MAKE) check-reset-x CHECKS_VARIANT=$(1) RESET_NETLIST=build/checks/scan/$(1)/scan_netlist.v \
	  RESET_REGISTERS="$(call spares_used,$(1))"
	@mkdir -p $$(CHECKS_SELFTEST)
	$$(CHECKS_PYTHON) tests/cases/scripts_reset_unreset_register.py build/checks/scan/$(1)/scan_netlist.v \
	  $$(CHECKS_SELFTEST)/$(1)_unreset_register.v $$$$(echo $(call spares_used,$(1)) | cut -d' ' -f1)
	$$(call expect_failure,tests/cases/scripts_reset_unreset_register.py,\
	  $$(RESET_XCHECK) --netlist $$(CHECKS_SELFTEST)/$(1)_unreset_register.v --registers $(call spares_used,$(1)) \
	  --out $$(CHECKS_SELFTEST)/$(1)_unreset_register)
	$$(MAKE) antenna-strict CHECKS_VARIANT=$(1)
endef

$(foreach revision,$(METAL_REVISIONS),$(eval $(call spares_checks,$(revision))))

# pictures of the fabric and of the metal change
SPARES_IMAGES = $(FLOW_WORK)/reports/ihp-sg13g2/elaenia_aoi/$(1)/spares.png

.PHONY: spares-images

spares-images: $(foreach revision,spares_base $(METAL_REVISIONS),$(call SPARES_IMAGES,$(revision)))

$(FLOW_WORK)/reports/ihp-sg13g2/elaenia_aoi/%/spares.png: $(SPARES_RESULTS)/%/6_final.odb eco/spares/spare_image.tcl
	@mkdir -p $(@D)
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=2 TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
	  taskset -c $(MASKS_CPUS) openroad -gui -no_init -no_splash -threads 1 -exit eco/spares/spare_image.tcl
	test -s $@
