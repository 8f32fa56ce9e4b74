# proof of the frame number and its capture by the trigger at the front-end
BUILD ?= build
FORMAL = $(BUILD)/formal
FORMAL_TOOLS = sby yosys yosys-smtbmc z3
FORMAL_TIMEOUT = timeout 1200

# sby joins make's job server when it finds one, and under make -j the memory gate proof's tasks then waited
# for a slot until their time limit, so every proof runs with a job server of its own
FORMAL_SBY = env -u MAKEFLAGS -u MFLAGS sby

.PHONY: formal formal-bad formal-tools

formal-tools:
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "formal: $$tool not found"; exit 1; }; \
	done
	@yosys -Q -p 'help read_slang' 2>&1 | grep -q 'read_slang \[options\]' || { echo "formal: yosys has no read_slang"; exit 1; }

# sby exits 0 for PASS alone, so UNKNOWN, FAIL, ERROR and a time-out all stop here
formal: formal-tools
	@mkdir -p $(FORMAL)
	$(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -d $(FORMAL)/frame_number formal/frame_number.sby > $(FORMAL)/frame_number.log 2>&1 \
	  || { tail -30 $(FORMAL)/frame_number.log; exit 1; }
	grep -q '^PASS' $(FORMAL)/frame_number/status
	grep -E 'summary: (engine|successful)|DONE' $(FORMAL)/frame_number.log

# A broken copy of one RTL file takes the place of the original in the same proof: the name of the sed script in
# tests/cases/formal, the RTL file, then the engine part that must fail (basecase for a counterexample from
# reset, induction for one that no bounded run reaches) and the assertion that fails.
define formal_mutant
	@mkdir -p $(FORMAL)/bad/$(1)_rtl
	sed -f tests/cases/formal/$(1).sed rtl/$(2).sv > $(FORMAL)/bad/$(1)_rtl/$(2).sv
	test "$$(diff rtl/$(2).sv $(FORMAL)/bad/$(1)_rtl/$(2).sv | grep -c '^>')" = 1
	sed 's#^rtl/$(2)\.sv$$#$(FORMAL)/bad/$(1)_rtl/$(2).sv#' formal/frame_number.sby > $(FORMAL)/bad/$(1).sby
	grep -q '^$(FORMAL)/bad/$(1)_rtl/$(2)\.sv$$' $(FORMAL)/bad/$(1).sby
	! $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -d $(FORMAL)/bad/$(1) $(FORMAL)/bad/$(1).sby > $(FORMAL)/bad/$(1).log 2>&1
	grep -q 'returned FAIL for $(3)' $(FORMAL)/bad/$(1).log
	grep -q 'failed assertion frame_number_check\.$(4) ' $(FORMAL)/bad/$(1).log
	grep -E 'summary: (engine|counterexample|  failed)|DONE' $(FORMAL)/bad/$(1).log
endef

formal-bad: formal-tools
	rm -rf $(FORMAL)/bad
	$(call formal_mutant,skip_frame_4,dtg_fe_framing,basecase,frame_matches)
	$(call formal_mutant,skip_frame_bit_47,dtg_fe_framing,induction,frame_matches)
	$(call formal_mutant,record_after_advance,dtg_fe_trigger,induction,record_waiting)
	$(call formal_mutant,entry_from_counter,dtg_fe_trigger,induction,trigger_frame)
	@echo "formal-bad: every broken copy fails the proof"

# the memory clock gates of the 1.1 GHz grade against the free clock, one task per memory macro
MEMORY_GATE_TASKS = sram_64x256 sram_256x128 sram_128x64 sram_256x64
MEMORY_GATE_JOBS = 4

MEMORY_GATE_SBY = $(FORMAL_SBY) -f -j $(MEMORY_GATE_JOBS)

.PHONY: memory-gate-proof memory-gate-proof-bad

memory-gate-proof: formal-tools
	@mkdir -p $(FORMAL)
	rm -rf $(FORMAL)/memory_clock_gate $(FORMAL)/memory_clock_gate_*
	$(FORMAL_TIMEOUT) $(MEMORY_GATE_SBY) --prefix $(FORMAL)/memory_clock_gate formal/memory_clock_gate.sby \
	  > $(FORMAL)/memory_clock_gate.log 2>&1 || { tail -30 $(FORMAL)/memory_clock_gate.log; exit 1; }
	for task in $(MEMORY_GATE_TASKS); do \
	  grep -q '^PASS' $(FORMAL)/memory_clock_gate_$$task/status || { echo "memory-gate-proof: $$task not proven"; exit 1; }; \
	done
	grep -E 'summary: (engine|successful)|DONE' $(FORMAL)/memory_clock_gate.log
	@echo "memory-gate-proof: each of the $(words $(MEMORY_GATE_TASKS)) memory models keeps its array and read port behind its clock gate"

# a copy of the harness with a broken gate enable takes the place of the original: the name of the sed script
# in tests/cases/formal, then the assertions of which at least one must fail (grep -E alternatives). every
# task must fail in the base case, with a counterexample from the start.
define memory_gate_mutant
	@mkdir -p $(FORMAL)/memory_gate_bad/$(1)_harness
	sed -f tests/cases/formal/$(1).sed formal/memory_clock_gate.sv > $(FORMAL)/memory_gate_bad/$(1)_harness/memory_clock_gate.sv
	test "$$(diff formal/memory_clock_gate.sv $(FORMAL)/memory_gate_bad/$(1)_harness/memory_clock_gate.sv | grep -c '^>')" = 1
	sed 's#^formal/memory_clock_gate\.sv$$#$(FORMAL)/memory_gate_bad/$(1)_harness/memory_clock_gate.sv#' formal/memory_clock_gate.sby \
	  > $(FORMAL)/memory_gate_bad/$(1).sby
	grep -q '^$(FORMAL)/memory_gate_bad/$(1)_harness/memory_clock_gate\.sv$$' $(FORMAL)/memory_gate_bad/$(1).sby
	! $(FORMAL_TIMEOUT) $(MEMORY_GATE_SBY) --prefix $(FORMAL)/memory_gate_bad/$(1) $(FORMAL)/memory_gate_bad/$(1).sby \
	  > $(FORMAL)/memory_gate_bad/$(1).log 2>&1
	for task in $(MEMORY_GATE_TASKS); do \
	  log=$(FORMAL)/memory_gate_bad/$(1)_$$task/logfile.txt; \
	  grep -q '^FAIL' $(FORMAL)/memory_gate_bad/$(1)_$$task/status \
	    && grep -q 'returned FAIL for basecase' $$log \
	    && grep -qE 'failed assertion memory_clock_gate\.($(2)) ' $$log \
	    || { echo "memory-gate-proof-bad: $(1) did not fail $$task as expected"; exit 1; }; \
	done
	grep -E 'summary: (engine|counterexample|  failed)|DONE' $(FORMAL)/memory_gate_bad/$(1).log
endef

# a dropped write also parts the read ports, since only the free copy's takes its write value, so either
# assertion can fail first
memory-gate-proof-bad: formal-tools
	rm -rf $(FORMAL)/memory_gate_bad
	$(call memory_gate_mutant,gate_enable_from_write,read_port_equal)
	$(call memory_gate_mutant,gate_enable_inverted,read_port_equal|word_equal)
	$(call memory_gate_mutant,gate_drops_writes,read_port_equal|word_equal)
	@echo "memory-gate-proof-bad: every broken gate enable fails the proof"
