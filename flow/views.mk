# Hand-off views of both revisions: GDS, abstract, Liberty, netlist, SPEF, SDC, pin order and pin antenna table

VIEWS_WORK ?= build/views
VIEWS_CPUS ?= 14
VIEWS_THREADS ?= 1
VIEWS_PYTHON ?= python3
VIEWS_OPENROAD = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $(VIEWS_CPUS) \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STANDALONE = tclsh scripts/standalone_sdc.tcl
VIEWS_HELPER := /opt/signoff/sdc.tcl
VIEWS_DESIGNS := $(abspath build/flow/results/ihp-sg13g2/elaenia_aoi)

# revisions
# The base is the closure ECO's database and the 115 MHz revision the last round of its timing ECO that has a
# database. Before the first round exists, the list still names it, so that views stops on the missing database.
VIEWS_ECO_ROUNDS ?= eco115_r1 eco115_r2
VIEWS_ECO_LAST := $(or $(lastword $(foreach round,$(VIEWS_ECO_ROUNDS),\
  $(if $(wildcard $(VIEWS_DESIGNS)/$(round)/6_final.odb),$(round)))),$(firstword $(VIEWS_ECO_ROUNDS)))
REVISION_VARIANTS ?= closure $(VIEWS_ECO_LAST)

# Sign-off's folder gives each revision's parasitics, and the constraints are those it signed off with. A variant
# without settings of its own is taken as a round of the 115 MHz ECO. VIEWS_RESULTS_<variant> names a database
# folder other than the flow's.
VIEWS_SIGNOFF_closure ?= build/signoff/full
VIEWS_FUNC_SDC_closure ?= flow/constraints/func.sdc
VIEWS_SHIFT_SDC_closure ?= flow/constraints/shift.sdc
VIEWS_ECO_SIGNOFF ?= build/signoff/eco115
VIEWS_ECO_FUNC_SDC ?= eco/constraints/func.sdc
VIEWS_ECO_SHIFT_SDC ?= $(firstword $(wildcard eco/constraints/shift.sdc) flow/constraints/shift.sdc)

views_signoff = $(abspath $(or $(VIEWS_SIGNOFF_$(1)),$(VIEWS_ECO_SIGNOFF)))
views_sdc = $(or $(VIEWS_$(2)_SDC_$(1)),$(VIEWS_ECO_$(2)_SDC))
views_results = $(abspath $(or $(VIEWS_RESULTS_$(1)),$(VIEWS_DESIGNS)/$(1)))

# corners and their Liberty
# The kit's fast SRAM views are at -55 C and its fast cells at -40 C. Sign-off names the corner by the cells.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MACROS := $(shell $(VIEWS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
views_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(VIEWS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)

# cell and SRAM abstracts for the antenna figures
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(VIEWS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py

# The Liberty views are written without the board's driving cell, which write_timing_model would count into every
# arc. clk_ctl is a generated clock on an inner pin, and the model leaves out every arc of such a clock, so for the
# models the AXI4-Lite registers are timed on clk through the divider gate, at the edges that the gate passes.
VIEWS_MODEL_SDC_OPTIONS := --omit set_driving_cell --fold clk_ctl=clk

.PHONY: views views-selftest

# The databases and sign-off's parasitics are taken as they stand, by their absolute paths, so that views never
# starts a layout or a sign-off run, and stops on a missing database.
define views_revision
.PHONY: views-$(1)
# Every signal pin must carry its antenna figures in the abstract and its limit in each Liberty view.
views-$(1): $(VIEWS_WORK)/$(1)/elaenia_aoi.gds $(VIEWS_WORK)/$(1)/elaenia_aoi.lef $(VIEWS_WORK)/$(1)/elaenia_aoi.v \
  $(VIEWS_WORK)/$(1)/elaenia_aoi.pins $(VIEWS_WORK)/$(1)/elaenia_aoi_func.sdc $(VIEWS_WORK)/$(1)/elaenia_aoi_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(1)/elaenia_aoi_$(corner).lib $(VIEWS_WORK)/$(1)/elaenia_aoi_$(corner).spef)
	$(VIEWS_CHECK) --netlist $(VIEWS_WORK)/$(1)/elaenia_aoi.v --lef $(VIEWS_WORK)/$(1)/elaenia_aoi.lef \
	  --liberty $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(1)/elaenia_aoi_$(corner).lib)

$(call views_results,$(1))/6_final.odb $(call views_results,$(1))/6_final.gds:
	@echo "views: revision $(1) has no $$@; build it first, or name the revisions in REVISION_VARIANTS"
	@exit 1

# layout
$(VIEWS_WORK)/$(1)/elaenia_aoi.gds: $(call views_results,$(1))/6_final.gds $(call views_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	@test $$< -nt $(call views_results,$(1))/6_final.odb || { echo "views: $$< is older than its database"; exit 1; }
	cp $$< $$@

$(VIEWS_WORK)/work/$(1)/abstract.lef $(VIEWS_WORK)/$(1)/elaenia_aoi.v $(VIEWS_WORK)/work/$(1)/final.def \
  $(VIEWS_WORK)/work/$(1)/ports.txt &: $(call views_results,$(1))/6_final.odb flow/scripts/views_physical.tcl
	@mkdir -p $(VIEWS_WORK)/$(1) $(VIEWS_WORK)/work/$(1)
	VIEWS_ODB=$$< VIEWS_LEF_OUT=$$(abspath $(VIEWS_WORK)/work/$(1)/abstract.lef) \
	  VIEWS_NETLIST_OUT=$$(abspath $(VIEWS_WORK)/$(1)/elaenia_aoi.v) \
	  VIEWS_DEF_OUT=$$(abspath $(VIEWS_WORK)/work/$(1)/final.def) \
	  VIEWS_PORTS_OUT=$$(abspath $(VIEWS_WORK)/work/$(1)/ports.txt) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_physical.tcl > $(VIEWS_WORK)/work/$(1)/physical.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/work/$(1)/physical.log; exit 1; }

# antenna figures of the pins
$(VIEWS_WORK)/$(1)/elaenia_aoi.lef $(VIEWS_WORK)/$(1)/elaenia_aoi_antenna.csv &: $(VIEWS_WORK)/work/$(1)/abstract.lef \
  $(VIEWS_WORK)/work/$(1)/ports.txt scripts/lef_antenna.py scripts/view_ports.py
	$(VIEWS_PYTHON) scripts/lef_antenna.py --lef $$< --ports $(VIEWS_WORK)/work/$(1)/ports.txt \
	  --tech-lef $(VIEWS_TECH_LEF) --cell-lef $(VIEWS_CELL_LEFS) --out $(VIEWS_WORK)/$(1)/elaenia_aoi.lef \
	  --table $(VIEWS_WORK)/$(1)/elaenia_aoi_antenna.csv

$(VIEWS_WORK)/$(1)/elaenia_aoi.pins: $(VIEWS_WORK)/work/$(1)/final.def scripts/pin_order.py
	$(VIEWS_PYTHON) scripts/pin_order.py --def $$< --out $$@

# constraints for the timing models
$(VIEWS_WORK)/work/$(1)/model_func.sdc: $(call views_sdc,$(1),FUNC) scripts/standalone_sdc.tcl
	@mkdir -p $$(@D)
	$(VIEWS_STANDALONE) --sdc $$< --out $$@ --helper $(VIEWS_HELPER) $(VIEWS_MODEL_SDC_OPTIONS)
endef

# constraints of one mode
# The delivered SDC counts each port budget from the register that the mode's own SDC picks with every corner loaded.
define views_mode
$(VIEWS_WORK)/work/$(1)/references_$(2).txt: $(call views_sdc,$(1),$(3)) $(call views_results,$(1))/6_final.odb \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(1)/elaenia_aoi_$(corner).spef) flow/scripts/views_references.tcl
	@mkdir -p $$(@D)
	VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$(call views_liberty,$(corner))" \
	  VIEWS_SPEF_$(corner)=$$(abspath $(VIEWS_WORK)/$(1)/elaenia_aoi_$(corner).spef)) \
	  VIEWS_ODB=$(call views_results,$(1))/6_final.odb VIEWS_SDC=$$(abspath $$<) VIEWS_REFERENCES_OUT=$$(abspath $$@) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_references.tcl > $(VIEWS_WORK)/work/$(1)/references_$(2).log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/work/$(1)/references_$(2).log; exit 1; }

$(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).sdc: $(call views_sdc,$(1),$(3)) $(VIEWS_WORK)/work/$(1)/references_$(2).txt \
  scripts/standalone_sdc.tcl
	$(VIEWS_STANDALONE) --sdc $$< --out $$@ --helper $(VIEWS_HELPER) --references $(VIEWS_WORK)/work/$(1)/references_$(2).txt
endef

# parasitics and Liberty at one corner
# The SPEF must come from a sign-off run on this database, so one older than the database stops the build. The copy
# follows the SPEF's content through a stamp, so that sign-off run again on the same database remakes no view.
views_spef = $(call views_signoff,$(1))/parasitics/$(2).spef

define views_corner
.SECONDARY: $(VIEWS_WORK)/work/$(1)/signoff_$(2).sha1
$(VIEWS_WORK)/work/$(1)/signoff_$(2).sha1: $(call views_spef,$(1),$(2))
	@mkdir -p $$(@D)
	$(CONTENT_STAMP) --stamp $$@ $$<

$(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).spef: $(VIEWS_WORK)/work/$(1)/signoff_$(2).sha1 $(call views_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	@test $(call views_spef,$(1),$(2)) -nt $(call views_results,$(1))/6_final.odb || \
	  { echo "views: $(call views_spef,$(1),$(2)) is older than the $(1) database; run its sign-off first"; \
	    exit 1; }
	cp $(call views_spef,$(1),$(2)) $$@

$(VIEWS_WORK)/work/$(1)/model_$(2).lib: $(call views_results,$(1))/6_final.odb \
  $(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).spef $(VIEWS_WORK)/work/$(1)/model_func.sdc flow/scripts/views_timing.tcl
	VIEWS_LIBERTY="$(call views_liberty,$(2))" VIEWS_ODB=$$< \
	  VIEWS_SPEF=$$(abspath $(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).spef) \
	  VIEWS_SDC=$$(abspath $(VIEWS_WORK)/work/$(1)/model_func.sdc) VIEWS_CORNER=$(2) VIEWS_LIBERTY_OUT=$$(abspath $$@) \
	  $$(VIEWS_OPENROAD) flow/scripts/views_timing.tcl > $(VIEWS_WORK)/work/$(1)/liberty_$(2).log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/work/$(1)/liberty_$(2).log; exit 1; }

# pin limits
$(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).lib: $(VIEWS_WORK)/work/$(1)/model_$(2).lib $(VIEWS_WORK)/work/$(1)/ports.txt \
  $(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).spef scripts/liberty_limits.py scripts/view_ports.py
	$(VIEWS_PYTHON) scripts/liberty_limits.py --model $$< --ports $(VIEWS_WORK)/work/$(1)/ports.txt \
	  --liberty $(call views_liberty,$(2)) --spef $(VIEWS_WORK)/$(1)/elaenia_aoi_$(2).spef --out $$@
endef

# a sign-off folder without its parasitics
define views_missing_spef
$(1)/parasitics/$(2).spef:
	@echo "views: no $$@; run sign-off on the revision's database first"
	@exit 1
endef

$(foreach folder,$(sort $(foreach revision,$(REVISION_VARIANTS),$(call views_signoff,$(revision)))),\
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_missing_spef,$(folder),$(corner)))))

$(foreach revision,$(REVISION_VARIANTS),\
  $(eval $(call views_revision,$(revision)))\
  $(eval $(call views_mode,$(revision),func,FUNC))\
  $(eval $(call views_mode,$(revision),shift,SHIFT))\
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(revision),$(corner)))))

# bad views
# Each case edits the first revision's abstract or its slow Liberty view, and the check must then fail with the
# message on the case's first line.
VIEWS_FIRST = $(VIEWS_WORK)/$(firstword $(REVISION_VARIANTS))
VIEWS_BAD_LEF := tests/cases/views_lef_no_gate_area.sed
VIEWS_BAD_LIBERTY := tests/cases/views_lib_no_max_capacitance.sed

views-selftest: views-$(firstword $(REVISION_VARIANTS))
	@mkdir -p $(CHECKS_SELFTEST)
	sed -f $(VIEWS_BAD_LEF) $(VIEWS_FIRST)/elaenia_aoi.lef > $(CHECKS_SELFTEST)/views_bad.lef
	$(call expect_failure,$(VIEWS_BAD_LEF),$(VIEWS_CHECK) --netlist $(VIEWS_FIRST)/elaenia_aoi.v \
	  --lef $(CHECKS_SELFTEST)/views_bad.lef --liberty $(VIEWS_FIRST)/elaenia_aoi_slow_1p08V_125C.lib)
	sed -f $(VIEWS_BAD_LIBERTY) $(VIEWS_FIRST)/elaenia_aoi_slow_1p08V_125C.lib > $(CHECKS_SELFTEST)/views_bad.lib
	$(call expect_failure,$(VIEWS_BAD_LIBERTY),$(VIEWS_CHECK) --netlist $(VIEWS_FIRST)/elaenia_aoi.v \
	  --lef $(VIEWS_FIRST)/elaenia_aoi.lef --liberty $(CHECKS_SELFTEST)/views_bad.lib)

# Both revisions must keep the pins of the base in the same order and place.
views: $(foreach revision,$(REVISION_VARIANTS),views-$(revision))
	@first=$(VIEWS_WORK)/$(firstword $(REVISION_VARIANTS))/elaenia_aoi.pins; \
	if [ $(words $(REVISION_VARIANTS)) = 1 ]; then echo "views: one revision, no pin order compared"; fi; \
	for revision in $(wordlist 2,$(words $(REVISION_VARIANTS)),$(REVISION_VARIANTS)); do \
	  if ! cmp -s $$first $(VIEWS_WORK)/$$revision/elaenia_aoi.pins; then \
	    echo "views: the pin order of $$revision differs from $(firstword $(REVISION_VARIANTS)):"; \
	    diff $$first $(VIEWS_WORK)/$$revision/elaenia_aoi.pins | head -20; exit 1; fi; \
	  echo "views: pin order of $$revision equals $(firstword $(REVISION_VARIANTS))"; \
	done
	@ls -l $(foreach revision,$(REVISION_VARIANTS),$(VIEWS_WORK)/$(revision))

# Release 2.0 keeps release 1.2's pins, pin order and abstract, antenna figures aside. The references come from the
# views of a rebuild of 1.2 (make release-1.2). A pin moved in a copy of the abstract must fail the comparison.
.PHONY: views-release-1.2

views-release-1.2: $(foreach revision,$(REVISION_VARIANTS),views-$(revision))
	$(foreach revision,$(REVISION_VARIANTS),cmp releases/release_1.2.pins $(VIEWS_WORK)/$(revision)/elaenia_aoi.pins && \
	  echo "PIN ORDER PASS: $(revision) equals release 1.2" && \
	  $(VIEWS_PYTHON) scripts/abstract_compare.py --lef $(VIEWS_WORK)/$(revision)/elaenia_aoi.lef \
	    --reference-digest releases/release_1.2_abstract.sha1$(newline))
	sed -f tests/cases/views_moved_pin.sed $(VIEWS_WORK)/$(firstword $(REVISION_VARIANTS))/elaenia_aoi.lef \
	  > $(VIEWS_WORK)/work/views_moved_pin.lef
	@expected="$$(head -1 tests/cases/views_moved_pin.sed | sed 's/^# expect: //')"; \
	if $(VIEWS_PYTHON) scripts/abstract_compare.py --lef $(VIEWS_WORK)/work/views_moved_pin.lef \
	  --reference-digest releases/release_1.2_abstract.sha1 > $(VIEWS_WORK)/work/views_moved_pin.log 2>&1; then \
	  echo "FAIL tests/cases/views_moved_pin.sed: the comparison passed"; exit 1; fi; \
	grep -qF "$$expected" $(VIEWS_WORK)/work/views_moved_pin.log || \
	  { echo "FAIL tests/cases/views_moved_pin.sed: no '$$expected'"; exit 1; }; \
	echo "ok tests/cases/views_moved_pin.sed: $$expected"

define newline


endef
