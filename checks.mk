# Gate-level checks that sign-off does not make: scan shift, four-state reset, clock tree figures

FLOW_VARIANT ?= base
CHECKS_VARIANT ?= $(FLOW_VARIANT)
CHECKS_WORK := build/checks
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= python3
CHECKS_RESULTS = build/flow/results/ihp-sg13g2/elaenia_aoi/$(CHECKS_VARIANT)
CHECKS_OPENROAD = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# cell and SRAM views
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MACROS := $(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
CHECKS_SRAM_LIBERTY = $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CHECKS_SLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: checks check-scan check-reset-x check-clock checks-selftest checks-selftest-placed

checks: check-scan check-reset-x check-clock

# scan shift
# The netlist comes from the variant's latest database, since the chains are stitched in placement.
SCAN_ODB ?= $(or $(lastword $(wildcard $(CHECKS_RESULTS)/3_place.odb $(CHECKS_RESULTS)/4_cts.odb \
  $(CHECKS_RESULTS)/6_final.odb)),$(CHECKS_RESULTS)/3_place.odb)
SCAN_NETLIST ?= $(CHECKS_WORK)/scan/$(CHECKS_VARIANT)/scan_netlist.v

$(CHECKS_WORK)/scan/$(CHECKS_VARIANT)/scan_netlist.v: $(SCAN_ODB)
	@mkdir -p $(@D)
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $@) $(CHECKS_OPENROAD) scripts/write_netlist.tcl

SCAN_SHIFT = $(CHECKS_PYTHON) scripts/scan_shift.py --chains 8 --threads $(CHECKS_THREADS) \
  --liberty $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --sram-liberty $(CHECKS_SRAM_LIBERTY) \
  --sram-models $(CHECKS_KIT)/sg13g2_sram/verilog

check-scan: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --netlist $< --out $(CHECKS_WORK)/scan/$(CHECKS_VARIANT)/sim

# four-state reset
RESET_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
RESET_XCHECK = $(CHECKS_PYTHON) scripts/reset_xcheck.py --cell-models $(CHECKS_KIT)/sg13g2_stdcell/verilog \
  --sram-models $(CHECKS_KIT)/sg13g2_sram/verilog

# RESET_REGISTERS names flop instances whose outputs must be known after reset too.
RESET_REGISTERS ?=

check-reset-x: $(RESET_NETLIST)
	$(RESET_XCHECK) --netlist $< $(if $(RESET_REGISTERS),--registers $(RESET_REGISTERS)) \
	  --out $(CHECKS_WORK)/reset_x/$(CHECKS_VARIANT)

# clock tree
# The limits are the specification's. CLOCK_SPEF, when set, replaces the placement estimate of the wires.
CLOCK_ODB ?= $(or $(lastword $(wildcard $(CHECKS_RESULTS)/4_cts.odb $(CHECKS_RESULTS)/6_final.odb)), \
  $(CHECKS_RESULTS)/4_cts.odb)
CLOCK_SDC ?= $(CLOCK_ODB:.odb=.sdc)
CLOCK_SPEF ?=
CLOCK_INSERTION_LIMIT := 2.7
CLOCK_SKEW_LIMIT := 0.6
CLOCK_TREE = CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(abspath $(CLOCK_SDC)) CLOCK_SPEF=$(CLOCK_SPEF) \
  CLOCK_LIBERTY="$(CHECKS_SLOW_LIBERTY)" CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

check-clock: $(CLOCK_ODB) $(CLOCK_SDC)
	@mkdir -p $(CHECKS_WORK)/clock
	$(CLOCK_TREE) CLOCK_REPORT=$(abspath $(CHECKS_WORK)/clock/$(CHECKS_VARIANT).rpt) $(CHECKS_OPENROAD) \
	  scripts/clock_tree.tcl > $(CHECKS_WORK)/clock/$(CHECKS_VARIANT).log 2>&1 || \
	  { grep -v STA-1212 $(CHECKS_WORK)/clock/$(CHECKS_VARIANT).log; exit 1; }
	@cat $(CHECKS_WORK)/clock/$(CHECKS_VARIANT).rpt

# reset assertion through clear arcs
# Each sign-off corner is timed in a session of its own, on the routed database with sign-off's extraction of it at
# that corner and the functional constraints of its revision.
RESET_ARCS_ODB ?= $(CHECKS_RESULTS)/6_final.odb
RESET_ARCS_SDC ?= flow/constraints/func.sdc
RESET_ARCS_SPEF_DIR ?=
RESET_ARCS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RESET_ARCS_WORK = $(CHECKS_WORK)/reset_arcs/$(CHECKS_VARIANT)
# The SRAMs' fast view is characterized at -55 C.
reset_arcs_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)
RESET_ARCS = $(CHECKS_OPENROAD) scripts/reset_arcs.tcl

# A corner whose session fails leaves no verdict, and the last step fails on it after every corner has run.
define reset_arcs_corner
	-RESET_ARCS_ODB=$(abspath $(RESET_ARCS_ODB)) RESET_ARCS_SDC=$(abspath $(RESET_ARCS_SDC)) RESET_ARCS_CORNER=$(1) \
	  RESET_ARCS_LIBERTY="$(call reset_arcs_liberty,$(1))" RESET_ARCS_SPEF=$(abspath $(RESET_ARCS_SPEF_DIR))/$(1).spef \
	  RESET_ARCS_REPORT=$(abspath $(RESET_ARCS_WORK))/$(1).rpt $(RESET_ARCS) > $(RESET_ARCS_WORK)/$(1).log 2>&1 || \
	  { grep -v STA-1212 $(RESET_ARCS_WORK)/$(1).log | tail -20; exit 1; }

endef

.PHONY: check-reset-arcs

check-reset-arcs: $(RESET_ARCS_ODB) $(RESET_ARCS_SDC)
	@test -n "$(RESET_ARCS_SPEF_DIR)" || \
	  { echo "check-reset-arcs: set RESET_ARCS_SPEF_DIR to sign-off's parasitics of the database"; exit 1; }
	@mkdir -p $(RESET_ARCS_WORK)
	@rm -f $(RESET_ARCS_WORK)/*.rpt
	$(foreach corner,$(RESET_ARCS_CORNERS),$(call reset_arcs_corner,$(corner)))
	@for corner in $(RESET_ARCS_CORNERS); do \
	  grep -qs '^RESET ARCS' $(RESET_ARCS_WORK)/$$corner.rpt || \
	    echo "RESET ARCS FAIL at $$corner: the session stopped (see $(RESET_ARCS_WORK)/$$corner.log)" \
	    > $(RESET_ARCS_WORK)/$$corner.rpt; \
	  cat $(RESET_ARCS_WORK)/$$corner.rpt; \
	done
	@! grep -h '^RESET ARCS' $(foreach corner,$(RESET_ARCS_CORNERS),$(RESET_ARCS_WORK)/$(corner).rpt) | \
	  grep -v '^RESET ARCS PASS'

# bad inputs
# Each case must make its check fail, with the message on the case's first line.
CHECKS_SELFTEST := $(CHECKS_WORK)/selftest
define expect_failure
	@expected="$$(head -1 $(1) | sed 's/^# expect: //')"; \
	if $(2) > $(CHECKS_SELFTEST)/$(notdir $(1)).log 2>&1; then echo "FAIL $(1): the check passed"; exit 1; fi; \
	if ! grep -qF "$$expected" $(CHECKS_SELFTEST)/$(notdir $(1)).log; then \
	  echo "FAIL $(1): no '$$expected' in $(CHECKS_SELFTEST)/$(notdir $(1)).log"; exit 1; fi; \
	echo "ok $(1): $$expected"
endef

# The scan and reset cases need only the placed flow, so CI runs them; the clock case needs a tree.
checks-selftest: checks-selftest-placed $(CLOCK_ODB) $(CLOCK_SDC)
	@mkdir -p $(CHECKS_SELFTEST)
	$(call expect_failure,tests/cases/scripts_clock_tight_limits.env,\
	  $(CLOCK_TREE) env $$(sed 1d tests/cases/scripts_clock_tight_limits.env) \
	  CLOCK_REPORT=$(abspath $(CHECKS_SELFTEST))/clock_tight_limits.rpt $(CHECKS_OPENROAD) scripts/clock_tree.tcl)

# The reset arcs cases use the tree database with placement's estimate of the wires, at the slow corner.
RESET_ARCS_SELFTEST = RESET_ARCS_ODB=$(abspath $(CLOCK_ODB)) RESET_ARCS_CORNER=slow_1p08V_125C \
  RESET_ARCS_LIBERTY="$(call reset_arcs_liberty,slow_1p08V_125C)" RESET_ARCS_SPEF=placement

checks-selftest: checks-selftest-reset-arcs

.PHONY: checks-selftest-reset-arcs

checks-selftest-reset-arcs: $(CLOCK_ODB)
	@mkdir -p $(CHECKS_SELFTEST)
	$(call expect_failure,tests/cases/scripts_reset_arcs_uncertainty.sdc,\
	  $(RESET_ARCS_SELFTEST) RESET_ARCS_SDC=$(abspath tests/cases/scripts_reset_arcs_uncertainty.sdc) \
	  RESET_ARCS_REPORT=$(abspath $(CHECKS_SELFTEST))/reset_arcs_uncertainty.rpt $(RESET_ARCS))
	$(call expect_failure,tests/cases/scripts_reset_arcs_disabled.sdc,\
	  $(RESET_ARCS_SELFTEST) RESET_ARCS_SDC=$(abspath tests/cases/scripts_reset_arcs_disabled.sdc) \
	  RESET_ARCS_REPORT=$(abspath $(CHECKS_SELFTEST))/reset_arcs_disabled.rpt $(RESET_ARCS))

checks-selftest-placed: $(SCAN_NETLIST) $(RESET_NETLIST)
	@mkdir -p $(CHECKS_SELFTEST)
	$(CHECKS_PYTHON) tests/cases/scripts_scan_cut_link.py $(SCAN_NETLIST) $(CHECKS_SELFTEST)/scan_cut_link.v
	$(call expect_failure,tests/cases/scripts_scan_cut_link.py,\
	  $(SCAN_SHIFT) --netlist $(CHECKS_SELFTEST)/scan_cut_link.v --out $(CHECKS_SELFTEST)/scan_cut_link)
	$(CHECKS_PYTHON) tests/cases/scripts_reset_unreset_flop.py $(RESET_NETLIST) $(CHECKS_SELFTEST)/reset_unreset_flop.v
	$(call expect_failure,tests/cases/scripts_reset_unreset_flop.py,\
	  $(RESET_XCHECK) --netlist $(CHECKS_SELFTEST)/reset_unreset_flop.v --out $(CHECKS_SELFTEST)/reset_unreset_flop)

# spare flops
# The list comes from the naming query on a variant's final database: every instance named spare_c*_flop* whose
# clock pin is on a tie cell's net. Given as SPARE_LIST, it makes the scan and clock checks take those flops as
# spares, which must stay off the chains with tied clocks. A spare that a metal change has clocked leaves the list.
SPARES_RESULTS ?= build/flow/results/ihp-sg13g2/elaenia_aoi
SPARE_LIST ?=
SPARE_DISTANCE_LIMIT ?=
SCAN_SHIFT += $(if $(SPARE_LIST),--spares $(SPARE_LIST))
CLOCK_TREE += $(if $(SPARE_LIST),CLOCK_SPARES=$(abspath $(SPARE_LIST)))

$(CHECKS_WORK)/spares/%.txt: $(SPARES_RESULTS)/%/6_final.odb scripts/spare_flops.tcl
	@mkdir -p $(@D)
	SPARES_ODB=$(abspath $<) SPARES_OUT=$(abspath $@) $(CHECKS_OPENROAD) scripts/spare_flops.tcl

check-scan check-clock: $(SPARE_LIST)

.PHONY: check-spare-distance

SPARE_DISTANCE = DISTANCE_LIBERTY="$(CHECKS_SLOW_LIBERTY)" $(CHECKS_OPENROAD) scripts/spare_distance.tcl

check-spare-distance: $(SPARES_RESULTS)/$(CHECKS_VARIANT)/6_final.odb $(SPARE_LIST)
	@mkdir -p $(CHECKS_WORK)/spares
	DISTANCE_ODB=$(abspath $<) DISTANCE_SPARES=$(abspath $(SPARE_LIST)) DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) \
	  DISTANCE_REPORT=$(abspath $(CHECKS_WORK))/spares/$(CHECKS_VARIANT)_distance.rpt $(SPARE_DISTANCE)

# A working flop whose clock is tied must fail both checks with the list given. The spare database alone, made by the
# same case, passes both. The flow's own spares are in the tree database already, so the list holds them too. Its clock check runs with the limits opened, so that only the spare handling decides.
SPARES_SELFTEST := $(CHECKS_WORK)/selftest_spares
SPARES_SELFTEST_FULL = $(abspath $(SPARES_SELFTEST))

checks-selftest: checks-selftest-spares

.PHONY: checks-selftest-spares

checks-selftest-spares: $(CLOCK_ODB) $(CLOCK_SDC)
	@mkdir -p $(SPARES_SELFTEST) $(CHECKS_SELFTEST)
	SELFTEST_ODB=$(abspath $(CLOCK_ODB)) SELFTEST_OUT=$(SPARES_SELFTEST_FULL) $(CHECKS_OPENROAD) \
	  tests/cases/scripts_spares_tied_clock.tcl
	for database in spare tied_clock; do \
	  SPARES_ODB=$(SPARES_SELFTEST_FULL)/$$database.odb SPARES_OUT=$(SPARES_SELFTEST_FULL)/$$database.txt \
	    $(CHECKS_OPENROAD) scripts/spare_flops.tcl || exit 1; \
	  grep -qx spare_c99_flop $(SPARES_SELFTEST)/$$database.txt || \
	    { echo "FAIL the naming query on $$database.odb missed spare_c99_flop: $$(cat $(SPARES_SELFTEST)/$$database.txt)"; exit 1; }; \
	  NETLIST_ODB=$(SPARES_SELFTEST_FULL)/$$database.odb NETLIST_OUT=$(SPARES_SELFTEST_FULL)/$$database.v \
	    $(CHECKS_OPENROAD) scripts/write_netlist.tcl || exit 1; \
	done

# the spare alone
	$(SCAN_SHIFT) --netlist $(SPARES_SELFTEST)/spare.v --spares $(SPARES_SELFTEST)/spare.txt \
	  --out $(SPARES_SELFTEST)/scan_spare > $(SPARES_SELFTEST)/scan_spare.log 2>&1 || \
	  { tail -20 $(SPARES_SELFTEST)/scan_spare.log; exit 1; }
	$(CLOCK_TREE) CLOCK_ODB=$(SPARES_SELFTEST_FULL)/spare.odb CLOCK_SPARES=$(SPARES_SELFTEST_FULL)/spare.txt \
	  CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=100 CLOCK_REPORT=$(SPARES_SELFTEST_FULL)/clock_spare.rpt \
	  $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $(SPARES_SELFTEST)/clock_spare.log 2>&1 || \
	  { grep -v STA-1212 $(SPARES_SELFTEST)/clock_spare.log | tail -20; exit 1; }
	@grep -h -e '^spare spare_c99_flop' -e '^SCAN SHIFT' $(SPARES_SELFTEST)/scan_spare.log
	@grep -h -e '^spare spare_c99_flop' -e '^CLOCK TREE' $(SPARES_SELFTEST)/clock_spare.rpt

# the spare and a working flop with a tied clock
	$(call expect_failure,tests/cases/scripts_spares_tied_clock.tcl,\
	  $(SCAN_SHIFT) --netlist $(SPARES_SELFTEST)/tied_clock.v --spares $(SPARES_SELFTEST)/tied_clock.txt \
	  --out $(SPARES_SELFTEST)/scan_tied_clock)
	@mv $(CHECKS_SELFTEST)/scripts_spares_tied_clock.tcl.log $(SPARES_SELFTEST)/scan_tied_clock.log
	$(call expect_failure,tests/cases/scripts_spares_tied_clock.tcl,\
	  $(CLOCK_TREE) CLOCK_ODB=$(SPARES_SELFTEST_FULL)/tied_clock.odb CLOCK_SPARES=$(SPARES_SELFTEST_FULL)/tied_clock.txt \
	  CLOCK_REPORT=$(SPARES_SELFTEST_FULL)/clock_tied_clock.rpt $(CHECKS_OPENROAD) scripts/clock_tree.tcl)
	@mv $(CHECKS_SELFTEST)/scripts_spares_tied_clock.tcl.log $(SPARES_SELFTEST)/clock_tied_clock.log

# distance
	$(call expect_failure,tests/cases/scripts_spare_distance_tight.env,\
	  env $$(sed 1d tests/cases/scripts_spare_distance_tight.env) DISTANCE_ODB=$(SPARES_SELFTEST_FULL)/spare.odb \
	  DISTANCE_REPORT=$(SPARES_SELFTEST_FULL)/distance.rpt $(SPARE_DISTANCE))

# strict antenna deck
# The kit's antenna.drc takes a net as protected when a diode joins it on any layer, so a gate that only a higher
# metal ties to its driver passes at every lower layer. The strict copy, made in the build folder at run time, counts a
# diode (any diffusion, a driver too) only where the layers up to the one checked reach it. An input of the block
# has no driver inside it, so the gates behind it count as unprotected on every layer. The run takes about 15 minutes
# on one thread. It reports and does not judge: the summary lists the gates over each rule.
ANTENNA_GDS ?= $(CHECKS_RESULTS)/6_final.gds
ANTENNA_WORK = $(CHECKS_WORK)/antenna/$(CHECKS_VARIANT)
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

antenna-strict: $(ANTENNA_WORK)/summary.txt
	@cat $<

$(ANTENNA_WORK)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna_strict.sed
	@mkdir -p $(@D)
	sed -f scripts/antenna_strict.sed -e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test "$$(grep -c -e "'has_diode', 0)" -e '"d" => diode' -e 'area(d) > 0.16 ? 0 : area(' $@)" = 3 || \
	  { echo "antenna-strict: the kit's antenna.drc no longer takes the three edits"; exit 1; }

$(ANTENNA_WORK)/strict.lyrdb: $(ANTENNA_GDS) $(ANTENNA_WORK)/strict.drc
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $<) -rd topcell=elaenia_aoi -rd threads=1 \
	  -rd report=$(abspath $@).part -rd log=$(abspath $(ANTENNA_WORK))/strict.log > $(ANTENNA_WORK)/klayout.log 2>&1 || \
	  { tail -20 $(ANTENNA_WORK)/klayout.log; exit 1; }
	mv $@.part $@

$(ANTENNA_WORK)/summary.txt: $(ANTENNA_WORK)/strict.lyrdb $(CHECKS_RESULTS)/6_final.def scripts/antenna_summary.py
	$(CHECKS_PYTHON) scripts/antenna_summary.py --report $< --def $(CHECKS_RESULTS)/6_final.def \
	  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --out $@

# register names of two syntheses
# A later revision may change a flop's Yosys cell type (its hold multiplexer gone) but never lose a name. ADDED is a
# count of new names, or any.
REGISTERS_BEFORE ?=
REGISTERS_AFTER ?=
REGISTERS_ADDED ?= 0
REGISTERS_REMOVED ?=
REGISTERS = $(CHECKS_PYTHON) scripts/registers.py
REGISTERS_SELFTEST_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

.PHONY: registers registers-selftest

registers: $(REGISTERS_BEFORE) $(REGISTERS_AFTER)
	@test -n "$(REGISTERS_BEFORE)" -a -n "$(REGISTERS_AFTER)" || \
	  { echo "registers: set REGISTERS_BEFORE and REGISTERS_AFTER to two synthesized netlists"; exit 1; }
	$(REGISTERS) --before $(REGISTERS_BEFORE) --after $(REGISTERS_AFTER) --added $(REGISTERS_ADDED) \
	  $(if $(REGISTERS_REMOVED),--removed $(REGISTERS_REMOVED))

# A renamed flop must fail even when any number of names may be added, and so must a flop whose reset value changes.
# A bank whose cell type changes by its enable alone must pass and be reported once.
registers-selftest: $(REGISTERS_SELFTEST_NETLIST)
	@mkdir -p $(CHECKS_SELFTEST)
	sed -f tests/cases/registers_lost_name.sed $< > $(CHECKS_SELFTEST)/registers_lost_name.v
	sed -f tests/cases/registers_type_change.sed $< > $(CHECKS_SELFTEST)/registers_type_change.v
	sed -f tests/cases/registers_reset_change.sed $< > $(CHECKS_SELFTEST)/registers_reset_change.v
	@for netlist in registers_lost_name registers_type_change registers_reset_change; do \
	  ! cmp -s $< $(CHECKS_SELFTEST)/$$netlist.v || { echo "FAIL tests/cases/$$netlist.sed changes nothing in $<"; exit 1; }; \
	done
	$(call expect_failure,tests/cases/registers_lost_name.sed,\
	  $(REGISTERS) --before $< --after $(CHECKS_SELFTEST)/registers_lost_name.v --added any)
	$(call expect_failure,tests/cases/registers_reset_change.sed,\
	  $(REGISTERS) --before $< --after $(CHECKS_SELFTEST)/registers_reset_change.v --added any)
	$(call expect_failure,tests/cases/registers_removed_unmatched.txt,\
	  $(REGISTERS) --before $< --after $< --added any --removed tests/cases/registers_removed_unmatched.txt)
	@expected="$$(head -1 tests/cases/registers_type_change.sed | sed 's/^# expect: //')"; \
	log=$(CHECKS_SELFTEST)/registers_type_change.sed.log; \
	$(REGISTERS) --before $< --after $(CHECKS_SELFTEST)/registers_type_change.v --added 0 > $$log 2>&1 || \
	  { echo "FAIL tests/cases/registers_type_change.sed: the check failed"; tail -5 $$log; exit 1; }; \
	grep -qF "$$expected" $$log || { echo "FAIL tests/cases/registers_type_change.sed: no '$$expected' in $$log"; exit 1; }; \
	echo "ok tests/cases/registers_type_change.sed: $$expected"

# clock trunk rule
# Every trunk net (flow/scripts/clock_trunk_nets.tcl) must carry clock_trunk in the routed database.
TRUNK_ODB ?= $(or $(wildcard $(CHECKS_RESULTS)/6_final.odb),$(CHECKS_RESULTS)/5_route.odb)
TRUNK_RULE = $(CHECKS_OPENROAD) scripts/trunk_rule.tcl

.PHONY: check-trunk-rule trunk-rule-selftest

check-trunk-rule: $(TRUNK_ODB)
	TRUNK_ODB=$(abspath $<) $(TRUNK_RULE)

# The copy lacks the rule on exactly one trunk net.
trunk-rule-selftest: $(TRUNK_ODB)
	@mkdir -p $(CHECKS_SELFTEST)
	SELFTEST_ODB=$(abspath $<) SELFTEST_OUT=$(abspath $(CHECKS_SELFTEST)) SELFTEST_FLOW_SCRIPTS=$(abspath flow/scripts) \
	  $(CHECKS_OPENROAD) tests/cases/trunk_rule_removed.tcl
	$(call expect_failure,tests/cases/trunk_rule_removed.tcl,\
	  TRUNK_ODB=$(abspath $(CHECKS_SELFTEST))/trunk_rule_removed.odb $(TRUNK_RULE))
