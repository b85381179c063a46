# Unit testbenches, each built with Verilator and run in build/units/<unit>/

UNITS := argmin clk_rst compare csr def_tx labeler live_buf pix_rx ref_ring ref_rx search_array tile_seq
UNITS_OUT ?= build/units
UNITS_RTL_DIR ?= rtl
UNITS_BENCH_DIR ?= tests/units
UNITS_TIMEOUT ?= 300
UNITS_BUILD_JOBS ?= 2
UNITS_FRAGMENT := $(lastword $(MAKEFILE_LIST))

# runs of a bench that picks its test with +test, the others run once without arguments
UNITS_RUNS_tile_seq := pace fast deadline late cut later

# sources
UNITS_RTL = $(UNITS_RTL_DIR)/elaenia_pkg.sv \
  $(filter-out %/elaenia_pkg.sv %/elaenia_aoi.sv,$(wildcard $(UNITS_RTL_DIR)/*.sv))
UNITS_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNITS_MODELS = $(addprefix $(UNITS_SRAM_MODELS)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) $(UNITS_BENCH_DIR)/cell_models.sv

# build
# Lint stays quiet as in the top-level bench, except that a port left unconnected stops the build, because the
# units gain ports that a bench would otherwise leave floating. Loops are unrolled only up to 8 iterations: the
# reference models of tile_seq_tb otherwise unroll into one 1.5-million-line function that takes g++ over half an
# hour.
UNITS_VERILATOR := verilator --binary --timing --assert -j $(UNITS_BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wwarn-PINMISSING -Werror-PINMISSING --unroll-count 8 +define+FUNCTIONAL --timescale 1ns/1ps

# A failed build leaves no binary, and the run then reports the bench as failed. MAKEFLAGS is cleared because
# Verilator's own make would otherwise join the caller's job server and run more than UNITS_BUILD_JOBS compilers.
.PRECIOUS: $(UNITS_OUT)/%/obj/bench

$(UNITS_OUT)/%/obj/bench: $(UNITS_BENCH_DIR)/%_tb.sv $(UNITS_BENCH_DIR)/cell_models.sv $(UNITS_RTL)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	MAKEFLAGS= $(UNITS_VERILATOR) --top-module $*_tb --Mdir $(@D) -o bench $(UNITS_RTL) $(UNITS_MODELS) $< \
	  > $(UNITS_OUT)/$*/build.log 2>&1; \
	echo "$$(( $$(date +%s) - start ))" > $(UNITS_OUT)/$*/build_seconds

# run and verdict
# A run passes when the bench exits with 0 and prints its PASS line, and nothing that reads FAIL, %Error or
# %Fatal. A missing binary, a crash, a time-out or a run without a verdict fails.
.PHONY: units units-selftest units-always
units-always:

$(UNITS_OUT)/%/result: $(UNITS_OUT)/%/obj/bench units-always
	@cd $(UNITS_OUT)/$* && rm -f result run_*.log && \
	failed=""; start=$$(date +%s.%N); \
	for test in $(or $(UNITS_RUNS_$*),default); do \
	  log=run_$$test.log; \
	  if [ ! -x obj/bench ]; then failed="build failed, see $(UNITS_OUT)/$*/build.log"; break; fi; \
	  if [ $$test = default ]; then arguments=""; else arguments="+test=$$test"; fi; \
	  timeout $(UNITS_TIMEOUT) ./obj/bench $$arguments > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then failed="$$failed $$test:timeout"; \
	  elif grep -Eq 'FAIL|%Error|%Fatal' $$log; then failed="$$failed $$test:$$(grep -Em1 'FAIL|%Error|%Fatal' $$log)"; \
	  elif [ $$status -ne 0 ]; then failed="$$failed $$test:exit-$$status"; \
	  elif ! grep -Eq '^($*_tb|BENCH) PASS' $$log; then failed="$$failed $$test:no-verdict"; \
	  fi; \
	done; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	build=$$(cat build_seconds 2>/dev/null || echo -); rm -f build_seconds; \
	if [ -z "$$failed" ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-13s %s  build %4s s  run %6s s  %s\n' $* $$verdict "$$build" $$seconds "$$failed" | tee result

# Benches build one at a time even under make -j, because each build runs UNITS_BUILD_JOBS compilers.
.NOTPARALLEL: units

units: $(foreach unit,$(UNITS),$(UNITS_OUT)/$(unit)/result)
	@passed=0; failed=0; \
	for unit in $(UNITS); do \
	  if grep -qs '^[a-z_]* *PASS ' $(UNITS_OUT)/$$unit/result; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "units: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# runner self-test
# Two bad inputs must each give a FAIL: clk_rst with csr never released from reset, and the clk_rst bench with its
# PASS line removed, run on the good RTL.
UNITS_SELFTEST := $(UNITS_OUT)/selftest

units-selftest:
	@rm -rf $(UNITS_SELFTEST)
	@mkdir -p $(UNITS_SELFTEST)/rtl $(UNITS_SELFTEST)/bench
	@cp $(UNITS_RTL_DIR)/*.sv $(UNITS_SELFTEST)/rtl/
	@sed -i "s/csr_release <= 1'b1;/csr_release <= 1'b0;/" $(UNITS_SELFTEST)/rtl/clk_rst.sv
	@! cmp -s $(UNITS_RTL_DIR)/clk_rst.sv $(UNITS_SELFTEST)/rtl/clk_rst.sv || \
	  { echo "units-selftest FAIL: the clk_rst mutation did not apply"; exit 1; }
	@cp $(UNITS_BENCH_DIR)/cell_models.sv $(UNITS_SELFTEST)/bench/
	@sed '/clk_rst_tb PASS/d' $(UNITS_BENCH_DIR)/clk_rst_tb.sv > $(UNITS_SELFTEST)/bench/clk_rst_tb.sv
	@! cmp -s $(UNITS_BENCH_DIR)/clk_rst_tb.sv $(UNITS_SELFTEST)/bench/clk_rst_tb.sv || \
	  { echo "units-selftest FAIL: the verdict line was not removed"; exit 1; }
	@for case in mutant verdict; do \
	  if [ $$case = mutant ]; then settings="UNITS_RTL_DIR=$(UNITS_SELFTEST)/rtl"; \
	  else settings="UNITS_BENCH_DIR=$(UNITS_SELFTEST)/bench"; fi; \
	  if $(MAKE) --no-print-directory -f $(UNITS_FRAGMENT) UNITS=clk_rst UNITS_OUT=$(UNITS_SELFTEST)/$$case \
	    $$settings units > $(UNITS_SELFTEST)/$$case.log 2>&1; then \
	    echo "units-selftest FAIL: the $$case case passed"; exit 1; \
	  fi; \
	  [ -x $(UNITS_SELFTEST)/$$case/clk_rst/obj/bench ] || \
	    { echo "units-selftest FAIL: the $$case case did not build"; exit 1; }; \
	  grep -s '^clk_rst *FAIL ' $(UNITS_SELFTEST)/$$case/clk_rst/result || \
	    { echo "units-selftest FAIL: the $$case case gave no FAIL line"; exit 1; }; \
	done
	@echo "units-selftest PASS: the mutant and the bench without a verdict both fail"
