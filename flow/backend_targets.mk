# Clock tree, routing, GDS and the full sign-off, after the placement of flow.mk

BACKEND_CPUS ?= 7-14
BACKEND_ORFS = TMPDIR=/tmp taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8
BACKEND_OPENROAD = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $(BACKEND_CPUS) \
  openroad -no_init -no_splash -threads 8 -exit
BACKEND_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/elaenia_aoi/$(FLOW_VARIANT)

.PHONY: cts global-route route final gds backend eco signoff-full

# The stages run from the placed database as it stands, and never rebuild synthesis or placement.
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
backend: gds $(FLOW_REPORTS)/final.png $(FLOW_REPORTS)/congestion.png $(FLOW_REPORTS)/backend_stage_times.txt

# clock tree and the repair after it
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_PLACED) flow/backend.mk flow/scripts/cts_pre.tcl flow/scripts/cts_trunk.tcl \
  flow/scripts/post_cts.tcl flow/scripts/spares_place.tcl eco/spares/clusters.tsv
	$(BACKEND_ORFS) do-cts

# global routing and antenna repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/scripts/route_global_pre.tcl flow/scripts/fastroute.tcl
	$(BACKEND_ORFS) do-5_1_grt

# detailed routing and fill cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final report and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(BACKEND_ORFS) do-gds

# layout picture and stage times
$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/6_final.odb
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=2 $(BACKEND_OPENROAD) flow/scripts/layout_image.tcl

$(FLOW_REPORTS)/backend_stage_times.txt: $(FLOW_RESULTS)/6_final.gds
	$(FLOW_PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(BACKEND_LOGS) 2>/dev/null | grep -v "No elapsed" > $@

# closure ECO
# Repair with sign-off's extraction on a copy of the routed database, in a variant of its own, then the flow's own
# final report and GDS. Repair places new nets by estimate, and some of them run round an SRAM once routed, so a
# later round repairs the one before from sign-off's extraction of it.
CLOSURE_ROUNDS := closure_r1 closure_r2 closure_r3 closure_r4 closure_r5 closure_r6 closure_r7 closure_r8 closure_r9 \
  closure
closure_start_closure_r1 := base
closure_spef_closure_r1 := build/signoff/base/parasitics
closure_start_closure_r2 := closure_r1
closure_spef_closure_r2 := build/signoff/closure_r1_slack/parasitics
closure_start_closure_r3 := closure_r2
closure_spef_closure_r3 := build/signoff/closure_r2_slack/parasitics
closure_start_closure_r4 := closure_r3
closure_spef_closure_r4 := build/signoff/closure_r3_slack/parasitics
# The fifth round is the tree round (flow/scripts/eco_tree.tcl), and the two after it trim the tree's late branches
# and add no delay cell to it (ECO_TREE in flow/scripts/eco.tcl). The first four do not read eco_tree.tcl and do not
# depend on it. In the one-go build of 155184a, rounds 5 to 7 of the seven before the tree round changed nothing
# (setup repair stopped at once on RSZ-0074 and sizing found no move), and the one trim round left the labeler's
# write branch 0.13 ns later than its estimate (skew 0.662 ns against 0.6): the second trim round starts from
# sign-off's extraction of the first.
closure_start_closure_r5 := closure_r4
closure_spef_closure_r5 := build/signoff/closure_r4_slack/parasitics
closure_tree_closure_r5 := 1
closure_start_closure_r6 := closure_r5
closure_spef_closure_r6 := build/signoff/closure_r5_slack/parasitics
closure_tree_closure_r6 := 2
closure_start_closure_r7 := closure_r6
closure_spef_closure_r7 := build/signoff/closure_r6_slack/parasitics
closure_tree_closure_r7 := 2
# The final rounds (flow/scripts/eco_final.tcl) take the delay cells out of data nets, resize the tree into its
# window and mend the weak drivers of the failing paths. The one-go build of 33cd853 ended after round 7 with
# -0.625 ns of setup, 0.935 ns of skew and one net at 2.39 ns of slew; round 8 left -0.560 ns, 0.681 ns and 0.649 ns.
# Round 9 also lets the resizer buffer, with the nets that it changes estimated from placement (-0.445 ns, skew
# 0.551 ns, no slew over), and the last round resizes the tree for setup within the window and removes series
# buffers. A second such round after it read -0.433 ns at sign-off, against -0.206 ns by its own estimate and
# -0.275 ns before it (nets that its buffer moves joined took long routes), so it is not part of the flow.
closure_start_closure_r8 := closure_r7
closure_spef_closure_r8 := build/signoff/closure_r7_slack/parasitics
closure_tree_closure_r8 := 3
closure_start_closure_r9 := closure_r8
closure_spef_closure_r9 := build/signoff/closure_r8_slack/parasitics
closure_tree_closure_r9 := 3
closure_rebuffer_closure_r9 := 1
closure_start_closure := closure_r9
closure_spef_closure := build/signoff/closure_r9_slack/parasitics
closure_tree_closure := 3
closure_rebuffer_closure := 1
closure_window_setup_closure := 1
ECO_VARIANT := closure
CLOSURE_DESIGN := $(FLOW_WORK)/results/ihp-sg13g2/elaenia_aoi
ECO_RESULTS := $(CLOSURE_DESIGN)/$(ECO_VARIANT)
ECO_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CLOSURE_ORFS = TMPDIR=/tmp taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=8

eco: $(ECO_RESULTS)/6_final.gds

# sign-off's extraction of a database, by its slack check alone
# Its verdict is no sign-off and is not judged here: only the parasitics are used.
define closure_extraction
$(foreach corner,$(ECO_CORNERS),build/signoff/$(2)/parasitics/$(corner).spef) &: $(CLOSURE_DESIGN)/$(1)/6_final.gds
	-taskset -c $(BACKEND_CPUS) signoff run signoff/elaenia_aoi.toml -D eco=$(1) --only slack -j 8 \
	  --out build/signoff/$(2) > build/signoff_$(2).log 2>&1
	tail -3 build/signoff_$(2).log
	$(foreach corner,$(ECO_CORNERS),test -s build/signoff/$(2)/parasitics/$(corner).spef && ) true
endef

$(eval $(call closure_extraction,base,base))
$(eval $(call closure_extraction,closure_r1,closure_r1_slack))
$(eval $(call closure_extraction,closure_r2,closure_r2_slack))
$(eval $(call closure_extraction,closure_r3,closure_r3_slack))
$(eval $(call closure_extraction,closure_r4,closure_r4_slack))
$(eval $(call closure_extraction,closure_r5,closure_r5_slack))
$(eval $(call closure_extraction,closure_r6,closure_r6_slack))
$(eval $(call closure_extraction,closure_r7,closure_r7_slack))
$(eval $(call closure_extraction,closure_r8,closure_r8_slack))
$(eval $(call closure_extraction,closure_r9,closure_r9_slack))
# the closure database's, from which the 115 MHz rounds start while its full sign-off runs beside them
$(eval $(call closure_extraction,closure,closure_slack))

define closure_round
$(CLOSURE_DESIGN)/$(1)/6_1_fill.odb: $(CLOSURE_DESIGN)/$(closure_start_$(1))/6_final.odb flow/scripts/eco.tcl \
  $(if $(closure_tree_$(1)),flow/scripts/eco_tree.tcl) $(if $(filter 3,$(closure_tree_$(1))),flow/scripts/eco_final.tcl \
  flow/scripts/series_buffers.tcl) \
  $(call stamp,$(foreach corner,$(ECO_CORNERS),$(closure_spef_$(1))/$(corner).spef))
	@mkdir -p $$(@D)
	cp $(CLOSURE_DESIGN)/$(closure_start_$(1))/6_final.odb $$(@D)/5_eco_in.odb
	cp $(CLOSURE_DESIGN)/$(closure_start_$(1))/6_final.sdc $$(@D)/5_eco_in.sdc
	rm -f $$@
	ECO_SPEF_DIR=$(abspath $(closure_spef_$(1))) ECO_TREE=$(or $(closure_tree_$(1)),0) \
	  ECO_REBUFFER=$(or $(closure_rebuffer_$(1)),0) ECO_WINDOW_SETUP=$(or $(closure_window_setup_$(1)),0) \
	  $(CLOSURE_ORFS) FLOW_VARIANT=$(1) \
	  run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_eco
	test -f $$@

$(CLOSURE_DESIGN)/$(1)/6_final.odb: $(CLOSURE_DESIGN)/$(1)/6_1_fill.odb
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
	$(CLOSURE_ORFS) FLOW_VARIANT=$(1) do-6_report

$(CLOSURE_DESIGN)/$(1)/6_final.gds: $(CLOSURE_DESIGN)/$(1)/6_final.odb
	$(CLOSURE_ORFS) FLOW_VARIANT=$(1) do-gds
	IMAGE_ODB=$(abspath $(CLOSURE_DESIGN))/$(1)/6_final.odb \
	  IMAGE_PNG=$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/elaenia_aoi/$(1)/final.png \
	  IMAGE_RESOLUTION=2 $(BACKEND_OPENROAD) flow/scripts/layout_image.tcl
endef

$(foreach round,$(CLOSURE_ROUNDS),$(eval $(call closure_round,$(round))))
.SECONDARY: $(call stamp,$(foreach round,$(CLOSURE_ROUNDS),\
  $(foreach corner,$(ECO_CORNERS),$(closure_spef_$(round))/$(corner).spef)))

# full sign-off on the closure database
# The verdict is kept and judged at the end of make signoff, so that a failing check still leaves the
# parasitics and the reports for the next stages.
SIGNOFF_FULL_CPUS ?= $(BACKEND_CPUS)
SIGNOFF_FULL_THREADS ?= 8
# SIGNOFF_RECORD = --record renews the revision's rows of runs/signoff.csv after a change that moves its figures, and
# the file is then committed. The 115 MHz revision's sign-off takes it too.
SIGNOFF_RECORD ?=
signoff-full: $(ECO_RESULTS)/6_final.gds
	taskset -c $(SIGNOFF_FULL_CPUS) signoff run signoff/elaenia_aoi.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_FULL_THREADS) --out build/signoff/full \
	  > build/signoff_full.log 2>&1; echo $$? > build/signoff_full.rc
	tail -1 build/signoff_full.log

# congestion map from the global router's guides
# The reserves repeat those of fastroute.tcl and route_global_pre.tcl.
SRAM_LEFS = $(foreach macro,$(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"),\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

$(FLOW_REPORTS)/congestion.png: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_CHECK)/3_place.def scripts/congestion_map.py
	$(FLOW_PYTHON) scripts/congestion_map.py --guides $(FLOW_RESULTS)/route.guide --def $(FLOW_CHECK)/3_place.def \
	  --lef $(SRAM_LEFS) --adjust Metal2=0.65 Metal3=0.0 Metal4=0.15 Metal5=0.0 \
	  --png $@ --report $(FLOW_REPORTS)/congestion.txt

# spare fabric
# The cluster list is committed with its generator. This target surveys the placed database (placement's wire
# estimate, the 115 MHz revision's flow constraints, so that the keep-outs cover the cells that are tight there) and
# writes the list again into the build folder for comparison. The placed database holds no spare yet, so the list
# does not depend on itself.
SPARES_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPARES_MACROS := $(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
SPARES_CLUSTER_COUNT := $(shell sed -n 's/^export SPARES_CLUSTER_COUNT = //p' flow/backend.mk)

build/spares/survey_placed.tsv: $(FLOW_PLACED) eco/spares/survey.tcl eco/constraints/flow.sdc eco/constraints/func.sdc
	@mkdir -p $(@D)
	SURVEY_ODB=$(abspath $<) SURVEY_SDC=$(abspath eco/constraints/flow.sdc) ECO115_CONSTRAINTS=$(abspath eco/constraints) \
	  SURVEY_SPEF_DIR=placement SURVEY_OUT=$(abspath $@) \
	  SURVEY_SLOW_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(SPARES_MACROS),$(SPARES_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	  SURVEY_FAST_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	  $(foreach macro,$(SPARES_MACROS),$(SPARES_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)" \
	  TMPDIR=/tmp taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -threads 4 -exit eco/spares/survey.tcl \
	  > build/spares/survey_placed.log 2>&1

.PHONY: spares-fabric
spares-fabric: build/spares/survey_placed.tsv eco/spares/fabric.py
	$(FLOW_PYTHON) eco/spares/fabric.py --survey $< --origin "the 2.0 placed database" \
	  --sram-lef $(foreach macro,$(SPARES_MACROS),$(SPARES_KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --clusters $(SPARES_CLUSTER_COUNT) --halo 20 --pin-channel 60 --slack 0.1 --clearance 4 --out build/spares/clusters.tsv
	diff eco/spares/clusters.tsv build/spares/clusters.tsv
