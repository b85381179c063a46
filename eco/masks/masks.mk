# Revision 1.1: the class masks as a patch to a copy of the 1.0 sources, its synthesis, and a functional
# ECO on the signed-off databases of both layout revisions

MASKS_SOURCE := build/r11
MASKS_DESIGN := eco/masks/design.json
MASKS_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(MASKS_DESIGN)'))['files']))")
MASKS_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi
MASKS_SYNTH := $(MASKS_RESULTS)/r11_synth/1_2_yosys.v
MASKS_CPUS ?= $(BACKEND_CPUS)
MASKS_THREADS ?= 8
MASKS_ORFS = TMPDIR=/tmp taskset -c $(MASKS_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(MASKS_THREADS)

# layout revisions and the 1.0 database that each starts from
MASKS_REVISIONS := r11_base r11_eco115
masks_start_r11_base := closure
masks_start_r11_eco115 := $(ECO115_LAST)
masks_config_r11_base := signoff/elaenia_aoi_r11.toml
masks_config_r11_eco115 := signoff/elaenia_aoi_eco_r11.toml

.PHONY: r11-source r11-synth masks signoff-masks $(foreach revision,$(MASKS_REVISIONS),$(revision) signoff-$(revision))

# sources
# The 1.0 RTL and testbench stay as committed, and 1.1 is built from a patched copy of them.
r11-source: $(MASKS_SOURCE)/patched

$(MASKS_SOURCE)/patched: eco/masks/source.patch $(wildcard rtl/*.sv tb/*)
	rm -rf $(MASKS_SOURCE)/rtl $(MASKS_SOURCE)/tb
	mkdir -p $(MASKS_SOURCE)
	cp -r rtl tb $(MASKS_SOURCE)
	patch -s -d $(MASKS_SOURCE) -p1 < eco/masks/source.patch
	touch $@

# synthesis of 1.1, with the flow's own settings
r11-synth: $(MASKS_SYNTH)

$(MASKS_SYNTH): $(MASKS_SOURCE)/patched flow/config.mk
	$(MASKS_ORFS) FLOW_VARIANT=r11_synth ELAENIA_RTL="$(addprefix $(abspath .)/,$(MASKS_FILES))" \
	  VERILOG_INCLUDE_DIRS=$(abspath $(MASKS_SOURCE)/rtl) synth

# patch points in the 1.0 netlist, and the registers that 1.1 adds
$(MASKS_SOURCE)/points.tcl: $(MASKS_RESULTS)/base/1_2_yosys.v $(MASKS_SYNTH) eco/masks/points.py
	python3 eco/masks/points.py --before $(MASKS_RESULTS)/base/1_2_yosys.v --after $(MASKS_SYNTH) --out $@

masks: $(foreach revision,$(MASKS_REVISIONS),$(MASKS_RESULTS)/$(revision)/6_final.gds)

# Each revision is patched in a variant of its own (NAME_patch), and a repair round on sign-off's extraction of
# that database gives the revision's final one, since the router can slow paths that the patch never touched.
MASKS_STAGE = MASKS_DIR=$(abspath eco/masks) $(MASKS_ORFS)
MASKS_SETUP_MARGIN ?= 0.03
# The inputs of the 115 MHz revision that the strict antenna deck flagged on its 1.0 GDS (ratios 203 to 205
# of 200), each reaching one hold buffer over about 105 um of Metal2
masks_diodes_r11_eco115 := s_ref_tdata[58] s_ref_tdata[59] s_ref_tdata[62] s_ref_tdata[63]
MASKS_HOLD_MARGIN ?= 0.02

# stamps of the patched database's extraction
masks_patch_stamps = $(call stamp,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
  build/signoff/$(1)_patch/parasitics/$(corner).spef))

# final report, GDS and picture of a variant
define masks_final
$(MASKS_RESULTS)/$(1)/6_final.odb: $(MASKS_RESULTS)/$(1)/6_1_fill.odb
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
	$$(MASKS_ORFS) FLOW_VARIANT=$(1) do-6_report

$(MASKS_RESULTS)/$(1)/6_final.gds: $(MASKS_RESULTS)/$(1)/6_final.odb
	$$(MASKS_ORFS) FLOW_VARIANT=$(1) do-gds
	IMAGE_ODB=$(abspath $(MASKS_RESULTS))/$(1)/6_final.odb \
	  IMAGE_PNG=$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/elaenia_aoi/$(1)/final.png \
	  IMAGE_RESOLUTION=2 TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $$(MASKS_CPUS) \
	  openroad -no_init -no_splash -threads $$(MASKS_THREADS) -exit flow/scripts/layout_image.tcl
endef

define masks_revision
$(1): $(MASKS_RESULTS)/$(1)/6_final.gds

# patch, legalization, rerouting of the changed nets and fill
$(MASKS_RESULTS)/$(1)_patch/6_1_fill.odb: $(MASKS_RESULTS)/$(masks_start_$(1))/6_final.odb $(MASKS_SOURCE)/points.tcl \
  eco/masks/masks.tcl eco/masks/stage.tcl eco/masks/lookup.tcl
	@mkdir -p $$(@D)
	cp $(MASKS_RESULTS)/$(masks_start_$(1))/6_final.odb $$(@D)/5_eco_in.odb
	cp $(MASKS_RESULTS)/$(masks_start_$(1))/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	MASKS_POINTS=$(abspath $(MASKS_SOURCE)/points.tcl) $$(MASKS_STAGE) FLOW_VARIANT=$(1)_patch \
	  run RUN_SCRIPT=$(abspath eco/masks/masks.tcl) RUN_LOG_NAME_STEM=5_masks
	test -f $$@

# sign-off's extraction of the patched database, by its slack check alone
# Its verdict is no sign-off and is not judged here: only the parasitics are used.
build/signoff/$(1)_patch/parasitics/slow_1p08V_125C.spef build/signoff/$(1)_patch/parasitics/fast_1p32V_m40C.spef &: \
  $(MASKS_RESULTS)/$(1)_patch/6_final.gds
	-taskset -c $$(MASKS_CPUS) signoff run $(masks_config_$(1)) -D variant=$(1)_patch --only slack \
	  -j $$(MASKS_THREADS) --out build/signoff/$(1)_patch > build/signoff_$(1)_patch.log 2>&1
	tail -3 build/signoff_$(1)_patch.log
	test -s build/signoff/$(1)_patch/parasitics/slow_1p08V_125C.spef
	test -s build/signoff/$(1)_patch/parasitics/fast_1p32V_m40C.spef

# repair round
$(MASKS_RESULTS)/$(1)/6_1_fill.odb: $(MASKS_RESULTS)/$(1)_patch/6_final.odb eco/masks/repair.tcl eco/masks/stage.tcl \
  $(call masks_patch_stamps,$(1))
	@mkdir -p $$(@D)
	cp $(MASKS_RESULTS)/$(1)_patch/6_final.odb $$(@D)/5_eco_in.odb
	cp $(MASKS_RESULTS)/$(1)_patch/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	MASKS_SPEF_DIR=$(abspath build/signoff/$(1)_patch/parasitics) MASKS_SETUP_MARGIN=$(MASKS_SETUP_MARGIN) \
	  MASKS_HOLD_MARGIN=$(MASKS_HOLD_MARGIN) MASKS_DIODE_PORTS="$(masks_diodes_$(1))" $$(MASKS_STAGE) FLOW_VARIANT=$(1) \
	  run RUN_SCRIPT=$(abspath eco/masks/repair.tcl) RUN_LOG_NAME_STEM=5_repair
	test -f $$@


# full sign-off, whose verdict make signoff judges at its end
signoff-$(1): $(MASKS_RESULTS)/$(1)/6_final.gds
	taskset -c $$(MASKS_CPUS) signoff run $(masks_config_$(1)) -j $$(MASKS_THREADS) --out build/signoff/$(1) \
	  > build/signoff_$(1).log 2>&1; echo $$$$? > build/signoff_$(1).rc
	tail -1 build/signoff_$(1).log
endef

$(foreach revision,$(MASKS_REVISIONS),$(eval $(call masks_revision,$(revision)))\
  $(eval $(call masks_final,$(revision)_patch))$(eval $(call masks_final,$(revision))))
.SECONDARY: $(foreach revision,$(MASKS_REVISIONS),$(call masks_patch_stamps,$(revision)))

# The two revisions run side by side on cores of their own.
r11_base signoff-r11_base: MASKS_CPUS = 0-6
r11_eco115 signoff-r11_eco115: MASKS_CPUS = 7-13
$(foreach revision,$(MASKS_REVISIONS),$(eval $(revision) signoff-$(revision): MASKS_THREADS = 7))

signoff-masks: $(foreach revision,$(MASKS_REVISIONS),signoff-$(revision))

# released databases, byte for byte
# Each list has a case in tests/cases with one digest changed, on which the comparison must fail.
define release_check
.PHONY: check-release-$(1) check-release-$(1)-selftest

check-release-$(1):
	grep -v '^#' eco/masks/release_$(1).sha1 | sha1sum -c
	$$(MAKE) check-release-$(1)-selftest

check-release-$(1)-selftest:
	@expected=$$$$(head -1 tests/cases/release_$(2)_changed.sha1 | sed 's/^# expect: //'); \
	if grep -v '^#' tests/cases/release_$(2)_changed.sha1 | sha1sum -c > build/release_$(2)_selftest.log 2>&1; then \
	  echo "FAIL tests/cases/release_$(2)_changed.sha1: the comparison passed"; exit 1; fi; \
	grep -q ": $$$$expected\$$$$" build/release_$(2)_selftest.log || \
	  { echo "FAIL tests/cases/release_$(2)_changed.sha1: no '$$$$expected' in:"; cat build/release_$(2)_selftest.log; exit 1; }; \
	echo "ok tests/cases/release_$(2)_changed.sha1: $$$$expected"
endef

$(eval $(call release_check,1.0,1p0))
$(eval $(call release_check,1.1,1p1))

.PHONY: masks-selftest

# The register names of 1.1 must keep every 1.0 name, so a netlist that loses one stops the points.
masks-selftest: $(MASKS_RESULTS)/base/1_2_yosys.v
	@mkdir -p build/checks/selftest
	sed -f tests/cases/masks_lost_register.sed $< > build/checks/selftest/masks_lost_register.v
	@expected=$$(head -1 tests/cases/masks_lost_register.sed | sed 's/^# expect: //'); \
	if python3 eco/masks/points.py --before $< --after build/checks/selftest/masks_lost_register.v \
	  --out build/checks/selftest/masks_points.tcl > build/checks/selftest/masks_points.log 2>&1; then \
	  echo "FAIL tests/cases/masks_lost_register.sed: the points passed"; exit 1; fi; \
	grep -qF "$$expected" build/checks/selftest/masks_points.log || \
	  { echo "FAIL tests/cases/masks_lost_register.sed: no '$$expected' in:"; cat build/checks/selftest/masks_points.log; exit 1; }; \
	echo "ok tests/cases/masks_lost_register.sed: $$expected"

# the project's own scripts on a 1.1 database
# The reset check runs on the database's own netlist, so that it covers the patch as built.
define masks_checks
.PHONY: checks-$(1)
checks-$(1): $(MASKS_RESULTS)/$(1)/6_final.gds
	$$(MAKE) check-scan check-clock CHECKS_VARIANT=$(1) CHECKS_THREADS=7 \
	  CLOCK_SPEF=$(abspath build/signoff/$(1)/parasitics/slow_1p08V_125C.spef)
	$$(MAKE) check-reset-x CHECKS_VARIANT=$(1) RESET_NETLIST=build/checks/scan/$(1)/scan_netlist.v
	$$(MAKE) antenna-strict CHECKS_VARIANT=$(1)
endef

$(foreach revision,$(MASKS_REVISIONS),$(eval $(call masks_checks,$(revision))))

# pictures of the patched areas, with the patch's cells highlighted (the GUI's selection, drawn off screen)
.PHONY: patch-images

patch-images: $(foreach revision,$(MASKS_REVISIONS),$(FLOW_WORK)/reports/ihp-sg13g2/elaenia_aoi/$(revision)/patch_table.png)

$(FLOW_WORK)/reports/ihp-sg13g2/elaenia_aoi/%/patch_table.png: $(MASKS_RESULTS)/%/6_final.odb eco/masks/patch_image.tcl
	@mkdir -p $(@D)
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $(@D))/patch.png IMAGE_RESOLUTION=0.5 TMPDIR=/tmp \
	  QT_QPA_PLATFORM=offscreen taskset -c $(MASKS_CPUS) openroad -gui -no_init -no_splash -threads 1 -exit \
	  eco/masks/patch_image.tcl
