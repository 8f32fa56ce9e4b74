# clock gating of the 1.1 GHz grade's memories: a monitor bound into the grade's testbench requires each macro's
# clock to pulse in exactly the cycles in which a unit asks for an access of it
MEMORY_CLOCK = $(BUILD)/memory_clock
MEMORY_CLOCK_TESTS = workload ring ring_reset core_reset backpressure framing duration gaps duration_hold log clear \
  frame_carry

.PHONY: memory-clock-check memory-clock-check-mutants memory-clock-setup

# only the 1.1 GHz grade gates the memories' clocks
memory-clock-setup:
	@test "$(GRADE)" = 1100 || { echo "memory clock: the check needs GRADE=1100"; exit 1; }
	@test -n "$(BENCH_SIM_RUN)" || { echo "memory clock: BENCH_SIM_RUN is not set"; exit 1; }

# option file of the copy in folder $(1), in folder $(2)
define memory_clock_files
	@mkdir -p $(2)
	printf '%s\n' $(addprefix $(1)/,$(ECO_BENCH_RTL)) $(1)/model/dtg_model.sv $(1)/tb/dtg_tb.sv \
	  tests/memory_clock/monitor.sv > $(2)/files.f
endef

# every test with the option file in folder $(1) at the grade's period, each log judged by its lines because the
# simulator returns 0 after BENCH FAIL as well, and $(2) the macro that a broken copy clocks without a request
define memory_clock_runs
	failed=0; \
	for test in $(MEMORY_CLOCK_TESTS); do \
	  timeout 600 $(BENCH_SIM_RUN) $(1)/files.f +test=$$test +period_ns=$(GRADE_PERIOD_NS) > $(1)/$$test.log 2>&1; \
	  tests/memory_clock/check.tcl $(1)/$$test.log $$? $(2) || { failed=1; tail -8 $(1)/$$test.log; }; \
	done; \
	test $$failed = 0
endef

memory-clock-check: memory-clock-setup grade-source
	rm -rf $(MEMORY_CLOCK)/grade
	$(call memory_clock_files,$(GRADE_SRC),$(MEMORY_CLOCK)/grade)
	$(call memory_clock_runs,$(MEMORY_CLOCK)/grade,)
	@echo "memory-clock-check: every memory's clock pulsed in exactly the requested cycles in $(words $(MEMORY_CLOCK_TESTS)) tests"

# a copy of the grade's sources with one line of an RTL file changed by a sed script in tests/cases/memory_clock
# must show violations in every test: the script's name, the RTL file, the line that it changes, and the macro
# that must be seen clocked without a request
define memory_clock_mutant
	rm -rf $(MEMORY_CLOCK)/$(1)
	@mkdir -p $(MEMORY_CLOCK)/$(1)/src
	cp -R $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(MEMORY_CLOCK)/$(1)/src/
	sed -f tests/cases/memory_clock/$(1).sed $(GRADE_SRC)/rtl/$(2).sv > $(MEMORY_CLOCK)/$(1)/src/rtl/$(2).sv
	! diff $(GRADE_SRC)/rtl/$(2).sv $(MEMORY_CLOCK)/$(1)/src/rtl/$(2).sv > $(MEMORY_CLOCK)/$(1)/change.diff
	test "$$(head -1 $(MEMORY_CLOCK)/$(1)/change.diff)" = $(3)c$(3)
	test "$$(grep -c '^[<>]' $(MEMORY_CLOCK)/$(1)/change.diff)" = 2
	$(call memory_clock_files,$(MEMORY_CLOCK)/$(1)/src,$(MEMORY_CLOCK)/$(1))
	$(call memory_clock_runs,$(MEMORY_CLOCK)/$(1),$(4))
endef

# survivors of the slice's mutant check, which cost power alone; the one in the clock gate holds the SE pin of
# g_pair_gate[0]'s gate cell high, so its script changes that connection, line 11, for that instance alone
memory-clock-check-mutants: memory-clock-setup grade-source
	$(call memory_clock_mutant,pair_enable_readout_high,dtg_slice,275,u_count0)
	$(call memory_clock_mutant,pair_gate_scan_high,dtg_clock_gate,11,u_count0)
	$(call memory_clock_mutant,readout_read_high,dtg_slice_readout,71,u_count1)
	@echo "memory-clock-check-mutants: every broken copy shows its memories clocked without a request in every test"
