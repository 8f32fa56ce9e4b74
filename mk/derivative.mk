# checks of the 32-row derivative (GRADE=r32) that sign-off does not make: its testbench on a broken copy, the
# memory clock monitor in every test and on broken copies, the readout pace monitor in every test and on a broken
# copy, and the frame number proof on its front-end
DERIVATIVE = $(BUILD)/derivative
DERIVATIVE_TESTS = workload ring ring_reset core_reset backpressure framing duration gaps duration_hold log clear \
  frame_carry
DERIVATIVE_PERIOD_NS = 1.0

.PHONY: derivative-grade derivative-setup derivative-bench-bad derivative-memory-clock derivative-memory-clock-bad \
  derivative-formal derivative-readout-pace derivative-readout-pace-bad

derivative-grade:
	@test "$(GRADE)" = r32 || { echo "derivative: the checks need GRADE=r32"; exit 1; }

derivative-setup: derivative-grade
	@test -n "$(BENCH_SIM_RUN)" || { echo "derivative: BENCH_SIM_RUN is not set"; exit 1; }
	@command -v tclsh > /dev/null || { echo "derivative: tclsh not found"; exit 1; }

# option file of the sources in folder $(1), with the memory clock monitor when $(3) is set, in file $(2)
define derivative_files
	@mkdir -p $(dir $(2))
	printf '%s\n' $(addprefix $(1)/,$(ECO_BENCH_RTL)) $(1)/model/dtg_model.sv $(1)/tb/dtg_tb.sv \
	  $(if $(3),$(1)/tb/dtg_memory_clock.sv) > $(2)
	for file in $$(cat $(2)); do test -f $$file || { echo "derivative: $$file is missing"; exit 1; }; done
endef

# a copy of the derivative's sources in folder $(2) with one line of RTL file $(3) changed by the sed script
# tests/cases/$(1).sed, at line $(4)
define derivative_broken_copy
	rm -rf $(2)
	@mkdir -p $(2)/src
	cp -R $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(2)/src/
	sed -f tests/cases/$(1).sed $(GRADE_SRC)/rtl/$(3).sv > $(2)/src/rtl/$(3).sv
	! diff $(GRADE_SRC)/rtl/$(3).sv $(2)/src/rtl/$(3).sv > $(2)/change.diff
	test "$$(head -1 $(2)/change.diff)" = $(4)c$(4)
	test "$$(grep -c '^[<>]' $(2)/change.diff)" = 2
endef

# The derivative's testbench must pass the duration run on the derivative's copy and fail it on a copy whose
# mask writes take their rows from the upper half of the data, first against the model and then in the region
# case. The simulator returns 0 after BENCH FAIL as well, so the lines alone decide.
DERIVATIVE_BENCH = $(DERIVATIVE)/bench_bad
DERIVATIVE_BENCH_MODEL_LINE = ^ERROR cycle [0-9]*: no trigger for frame [0-9]* within 19 cycles of its TLAST$$
DERIVATIVE_BENCH_CASE_LINE = ^ERROR cycle [0-9]*: the region case gave 0 triggers, expected 2$$

derivative-bench-bad: derivative-setup grade-source
	$(call derivative_broken_copy,derivative/mask_upper_half,$(DERIVATIVE_BENCH),dtg_fe_command,154)
	$(call derivative_files,$(GRADE_SRC),$(DERIVATIVE_BENCH)/derivative.f,)
	$(call derivative_files,$(DERIVATIVE_BENCH)/src,$(DERIVATIVE_BENCH)/broken.f,)
	timeout 600 $(BENCH_SIM_RUN) $(DERIVATIVE_BENCH)/derivative.f +test=duration +period_ns=$(DERIVATIVE_PERIOD_NS) \
	  > $(DERIVATIVE_BENCH)/derivative.log 2>&1 || { tail -20 $(DERIVATIVE_BENCH)/derivative.log; exit 1; }
	grep -q '^BENCH PASS$$' $(DERIVATIVE_BENCH)/derivative.log \
	  || { grep -m 5 '^ERROR\|^BENCH' $(DERIVATIVE_BENCH)/derivative.log; exit 1; }
	timeout 600 $(BENCH_SIM_RUN) $(DERIVATIVE_BENCH)/broken.f +test=duration +period_ns=$(DERIVATIVE_PERIOD_NS) \
	  > $(DERIVATIVE_BENCH)/broken.log 2>&1 || true
	grep -q '^RESULT duration: ' $(DERIVATIVE_BENCH)/broken.log || { tail -20 $(DERIVATIVE_BENCH)/broken.log; exit 1; }
	grep -q '^BENCH FAIL' $(DERIVATIVE_BENCH)/broken.log
	grep -m 1 '^ERROR' $(DERIVATIVE_BENCH)/broken.log | grep '$(DERIVATIVE_BENCH_MODEL_LINE)'
	grep '$(DERIVATIVE_BENCH_CASE_LINE)' $(DERIVATIVE_BENCH)/broken.log
	@echo "derivative-bench-bad: the derivative's testbench passes the duration run on its copy and fails it on a copy whose mask writes take the upper data bits"

# every test with the option file in folder $(1), each log judged by the 1.1 GHz grade's script, and $(2) the
# macro that a broken copy clocks without a request (brackets escaped for the script's pattern)
define derivative_memory_clock_runs
	failed=0; \
	for test in $(DERIVATIVE_TESTS); do \
	  timeout 600 $(BENCH_SIM_RUN) $(1)/files.f +test=$$test +period_ns=$(DERIVATIVE_PERIOD_NS) > $(1)/$$test.log 2>&1; \
	  tests/memory_clock/check.tcl $(1)/$$test.log $$? $(2) || { failed=1; tail -8 $(1)/$$test.log; }; \
	done; \
	test $$failed = 0
endef

# The monitor binds into the slices and the trigger log, which sign-off's design check does not allow in the
# testbench of the design files, so it runs here with the derivative's copy of the testbench.
DERIVATIVE_CLOCK = $(DERIVATIVE)/memory_clock

derivative-memory-clock: derivative-setup grade-source
	rm -rf $(DERIVATIVE_CLOCK)/derivative
	$(call derivative_files,$(GRADE_SRC),$(DERIVATIVE_CLOCK)/derivative/files.f,monitor)
	$(call derivative_memory_clock_runs,$(DERIVATIVE_CLOCK)/derivative,)
	@echo "derivative-memory-clock: every memory's clock pulsed in exactly the requested cycles in $(words $(DERIVATIVE_TESTS)) tests"

# a broken copy, named after its sed script in tests/cases/memory_clock: the RTL file, the line that the script
# changes and the macro that every test must show clocked without a request
define derivative_memory_clock_broken
	$(call derivative_broken_copy,memory_clock/$(1),$(DERIVATIVE_CLOCK)/$(1),$(2),$(3))
	$(call derivative_files,$(DERIVATIVE_CLOCK)/$(1)/src,$(DERIVATIVE_CLOCK)/$(1)/files.f,monitor)
	$(call derivative_memory_clock_runs,$(DERIVATIVE_CLOCK)/$(1),$(4))
endef

# the 1.1 GHz grade's three broken copies, whose lines the derivative keeps: pair 0's enable and the test enable
# of pair 0's clock gate clock count macro 0 in every cycle, and the readout read of pair 1 count macro 1
derivative-memory-clock-bad: derivative-setup grade-source
	$(call derivative_memory_clock_broken,pair_enable_readout_high,dtg_slice,267,'g_count\[0\].u_count')
	$(call derivative_memory_clock_broken,pair_gate_scan_high,dtg_clock_gate,11,'g_count\[0\].u_count')
	$(call derivative_memory_clock_broken,readout_read_high,dtg_slice_readout,70,'g_count\[1\].u_count')
	@echo "derivative-memory-clock-bad: every broken copy shows a count macro clocked without a request in every test"

# the frame number proof on the derivative's front-end, run from inside its copy with the proof's own make include
derivative-formal: derivative-grade grade-source
	@test -f $(GRADE_SRC)/formal/frame_number.sby || { echo "derivative-formal: $(GRADE_SRC)/formal/frame_number.sby is missing"; exit 1; }
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f $(CURDIR)/mk/formal.mk formal BUILD=$(abspath $(DERIVATIVE))

# The readout pace monitor binds into the front-end and requires any two column requests at its rdo_req ports to
# be at least 8 cycles apart, which the locked testbench does not check. It runs with the memory clock monitor's
# file list in every test, because each of them streams density maps, and a run without a request fails.
DERIVATIVE_PACE = $(DERIVATIVE)/readout_pace
DERIVATIVE_PACE_MONITOR = $(CURDIR)/tests/derivative/readout_pace.sv
DERIVATIVE_PACE_SUMMARY = ^readout pace: [0-9]* requests checked, [0-9]* violations; smallest gap
DERIVATIVE_PACE_ERROR = readout pace: requests at cycles [0-9]* and [0-9]* are 6 cycles apart, at least 8 required$$

# option file of the sources in folder $(1) with both monitors, in folder $(2)
define derivative_pace_files
	$(call derivative_files,$(1),$(2)/files.f,monitor)
	test -f $(DERIVATIVE_PACE_MONITOR) || { echo "derivative: $(DERIVATIVE_PACE_MONITOR) is missing"; exit 1; }
	printf '%s\n' $(DERIVATIVE_PACE_MONITOR) >> $(2)/files.f
endef

# every test with the option file in folder $(1); each log must end its run and hold one summary line with
# requests, and then either no violation and a passing testbench, or with $(2) set a violation and its error line
define derivative_pace_runs
	@command -v $(firstword $(BENCH_SIM_RUN)) > /dev/null || { echo "derivative: $(firstword $(BENCH_SIM_RUN)) not found"; exit 1; }
	failed=0; \
	for test in $(DERIVATIVE_TESTS); do \
	  log=$(1)/$$test.log; \
	  timeout 600 $(BENCH_SIM_RUN) $(1)/files.f +test=$$test +period_ns=$(DERIVATIVE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep '$(DERIVATIVE_PACE_SUMMARY)' $$log); \
	  bench=$$(grep -m 1 '^BENCH' $$log); \
	  error=$$(grep -m 1 'readout pace: [a-z]' $$log); \
	  verdict=fail; \
	  if ! grep -q "^RESULT $$test: " $$log; then \
	    echo "readout pace: $$test: the run ended before its RESULT line"; \
	  elif [ "$$(printf '%s\n' "$$summary" | grep -c .)" != 1 ]; then \
	    echo "readout pace: $$test: no single summary line"; \
	  elif printf '%s\n' "$$summary" | grep -q '^readout pace: 0 requests'; then \
	    echo "readout pace: $$test: no column request"; \
	  elif [ -z "$(2)" ]; then \
	    if [ $$status = 0 ] && [ "$$bench" = "BENCH PASS" ] && [ -z "$$error" ] \
	      && printf '%s\n' "$$summary" | grep -q ' checked, 0 violations;'; then verdict=pass; fi; \
	  else \
	    if printf '%s\n' "$$summary" | grep -q ' checked, [1-9][0-9]* violations;' \
	      && printf '%s\n' "$$error" | grep -q '$(DERIVATIVE_PACE_ERROR)'; then verdict=pass; fi; \
	  fi; \
	  echo "readout pace: $$test: $${summary#readout pace: }, $${bench:-no BENCH line}, simulator exit $$status$${error:+; $${error##*: readout pace: }}"; \
	  [ $$verdict = pass ] || { failed=1; grep -m 5 'ERROR\|^BENCH' $$log; }; \
	done; \
	test $$failed = 0
endef

derivative-readout-pace: derivative-setup grade-source
	rm -rf $(DERIVATIVE_PACE)/derivative
	$(call derivative_pace_files,$(GRADE_SRC),$(DERIVATIVE_PACE)/derivative)
	$(call derivative_pace_runs,$(DERIVATIVE_PACE)/derivative,)
	@echo "derivative-readout-pace: every two column requests of the front-end at least 8 cycles apart in $(words $(DERIVATIVE_TESTS)) tests, each with requests and BENCH PASS"

# the sign-off mutant that survived the locked testbench: a request reloads the gap with 5 in place of 7
derivative-readout-pace-bad: derivative-setup grade-source
	$(call derivative_broken_copy,derivative/readout_gap_5,$(DERIVATIVE_PACE)/gap_5,dtg_fe_readout,61)
	$(call derivative_pace_files,$(DERIVATIVE_PACE)/gap_5/src,$(DERIVATIVE_PACE)/gap_5)
	$(call derivative_pace_runs,$(DERIVATIVE_PACE)/gap_5,broken)
	@echo "derivative-readout-pace-bad: the copy whose requests come 6 cycles apart fails the readout pace monitor in $(words $(DERIVATIVE_TESTS)) tests"
