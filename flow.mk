# Implementation flow: synthesis, floorplan and placement in ORFS, and the checks that stop it

FLOW_WORK := build/flow
FLOW_VARIANT ?= base
FLOW_CPUS ?= 0-7
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/elaenia_aoi/$(FLOW_VARIANT)
FLOW_CHECK := $(FLOW_WORK)/check/$(FLOW_VARIANT)
FLOW_PLACED := $(FLOW_RESULTS)/3_place.odb
FLOW_PYTHON ?= python3

# The flow runs on eight pinned cores, and Yosys's abc needs a short TMPDIR.
ORFS := TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8
OPENROAD := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) \
  openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan place early check-floorplan check-floorplan-selftest

# synthesis
# ORFS writes the constraints into 1_synth.sdc once, so a change to them reruns that step.
synth:
	@mkdir -p $(FLOW_REPORTS)
	$(ORFS) synth
	@if [ -n "$$(find flow/constraints -newer $(FLOW_RESULTS)/1_synth.sdc)" ]; then \
	  cp flow/constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth; fi
	@if [ $(FLOW_RESULTS)/1_2_yosys.v -nt $(FLOW_REPORTS)/synth_area.txt ]; then \
	  $(FLOW_PYTHON) flow/scripts/netlist_area.py $(FLOW_RESULTS)/1_2_yosys.v \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(FLOW_REPORTS)/synth_area.new && \
	  cat $(FLOW_REPORTS)/synth_area.new >> $(FLOW_REPORTS)/synth_area.txt && cat $(FLOW_REPORTS)/synth_area.new; fi

# floorplan, macros, rows and power grid
floorplan: synth
	$(ORFS) floorplan

# placement, with the stop checks in each mode and the placed timing
CHECK_PLACE = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=check_place_$(1) \
  CHECK_ODB=$(abspath $(FLOW_PLACED)) CHECK_MODE=$(1) CHECK_SDC=$(abspath $(2)) \
  CHECK_REPORT=$(abspath $(FLOW_REPORTS))/place_timing_$(1).rpt

place: floorplan
	$(ORFS) place
	$(call CHECK_PLACE,flow,flow/constraints/flow.sdc)
	$(call CHECK_PLACE,func,flow/constraints/func.sdc)
	$(call CHECK_PLACE,shift,flow/constraints/shift.sdc)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/place_congestion.tcl) RUN_LOG_NAME_STEM=place_congestion \
	  CHECK_ODB=$(abspath $(FLOW_PLACED)) CHECK_REPORT_DIR=$(abspath $(FLOW_REPORTS))
	IMAGE_ODB=$(abspath $(FLOW_PLACED)) IMAGE_PNG=$(abspath $(FLOW_REPORTS))/placed.png IMAGE_RESOLUTION=2 \
	  $(OPENROAD) flow/scripts/layout_image.tcl
	$(FLOW_PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_WORK)/logs/ihp-sg13g2/elaenia_aoi/$(FLOW_VARIANT) \
	  2>/dev/null | grep -v "No elapsed" > $(FLOW_REPORTS)/stage_times.txt

# sign-off's early checks on the placed database
early:
	signoff run signoff/elaenia_aoi.toml --early $(FLOW_PLACED) --out build/signoff/early

# floorplan and scan targets against the placed database
$(FLOW_CHECK)/%.def: $(FLOW_RESULTS)/%.odb
	@mkdir -p $(FLOW_CHECK)
	DEF_ODB=$(abspath $<) DEF_OUT=$(abspath $@) $(OPENROAD) flow/scripts/write_def.tcl

CHECK_FLOORPLAN = $(FLOW_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
  --floorplan $(FLOW_CHECK)/2_floorplan.def

check-floorplan: $(FLOW_CHECK)/2_floorplan.def $(FLOW_CHECK)/3_place.def
	$(CHECK_FLOORPLAN) --placed $(FLOW_CHECK)/3_place.def

# Each bad case must fail with the message on its first line.
check-floorplan-selftest: $(FLOW_CHECK)/2_floorplan.def $(FLOW_CHECK)/3_place.def
	@for case in tests/cases/floorplan_*; do \
	  expected=$$(head -1 $$case | sed 's/^# expect: //'); \
	  case $$case in \
	    *.sed) sed -f $$case $(FLOW_CHECK)/3_place.def > $(FLOW_CHECK)/case.def; \
	           arguments="--placed $(FLOW_CHECK)/case.def";; \
	    *.mk)  arguments="--placed $(FLOW_CHECK)/3_place.def --settings $$case";; \
	  esac; \
	  if $(CHECK_FLOORPLAN) $$arguments > $(FLOW_CHECK)/case.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; exit 1; fi; \
	  if ! grep -qF "$$expected" $(FLOW_CHECK)/case.log; then \
	    echo "FAIL $$case: no '$$expected' in:"; cat $(FLOW_CHECK)/case.log; exit 1; fi; \
	  echo "ok $$case: $$expected"; \
	done

# IR-drop feed points for sign-off, from the floorplan's TopMetal1 straps and the chip's TopMetal2 pitch
.PHONY: power-sources
power-sources: $(FLOW_CHECK)/2_floorplan.def
	$(FLOW_PYTHON) scripts/power_sources.py --def $< --pitch 150 --first 75 --out signoff/elaenia_aoi.power.toml
