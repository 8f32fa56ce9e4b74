# sources of the trigger change: the frozen files with eco/*.patch applied, in a copy
BUILD ?= build
ECO_SRC ?= $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES = rtl model tb formal
COPY_DESIGNS = design.json designs/dtg_frontend.json designs/dtg_slice.json

# A variant's sources: release 1.2's, then the variant's own changes in grade/$(GRADE), with design files that
# name the variant's clock period and constraints. GRADE=1100 is the 1.1 GHz grade. GRADE=r32 is the 32-row
# derivative, which starts from the 1.1 GHz grade's RTL (the top's frame register reset and the memories'
# clock gates) at release 1.2's clock, so the grade's testbench period change is left out.
GRADE_BASE_PATCHES_r32 = grade/1100/memory-clock-gates.patch
GRADE_PATCHES = $(ECO_PATCHES) $(GRADE_BASE_PATCHES_$(GRADE)) $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_PERIOD_NS_1100 = 0.909
GRADE_PERIOD_NS_r32 = 1.0
GRADE_PERIOD_NS = $(GRADE_PERIOD_NS_$(GRADE))
GRADE_DESIGN_EDITS = -e 's/"\(period\|target\)_ns": 1\.0\b/"\1_ns": $(GRADE_PERIOD_NS)/' \
  -e 's\#/constraints/\([a-z_]*\)_func[.]sdc"\#/constraints/\1_func$(GRADE_SUFFIX).sdc"\#'

.PHONY: eco-source grade-source eco-formal eco-bench-bad grade-bench-bad

# A copy of the trees $(3) and of every file that a design file names in folder $(1), with the patches $(2)
# applied, design files that name the copy alone and are edited further by the sed options $(4), and messages
# that start with $(5).
# The copy is made afresh in a stage folder on every call and then synchronized by content, so files whose
# content is unchanged keep their times and nothing depends on the times of the checkout. Patches must apply
# exactly: a hunk that needs fuzz is rejected, and an offset fails as well, because every patch is made
# against the frozen files.
define source_copy
	rm -rf $(1)_stage
	@mkdir -p $(1)_stage $(1)
	cp -R $(3) $(1)_stage/

# every file that a design file names, and a sed rule that moves the name into the copy
	grep -oh '"[^" ]*"' $(COPY_DESIGNS) | tr -d '"' | sort -u | while read -r path; do \
	  [ -f "$$path" ] || continue; \
	  mkdir -p "$(1)_stage/$$(dirname "$$path")"; \
	  cp "$$path" "$(1)_stage/$$path"; \
	  printf 's#"%s"#"%s"#g\n' "$$(printf '%s' "$$path" | sed 's/[.]/[.]/g')" "$(1)/$$path"; \
	done > $(1)_stage.sed
	$(foreach design,$(COPY_DESIGNS),mkdir -p $(1)_stage/$(dir $(design)) && cp $(design) $(1)_stage/$(design);)

# patches in name order; GNU patch reports a hunk only when it is not applied exactly
	@test -n "$(2)" || { echo "$(5): no patch"; exit 1; }
	for patch in $(2); do \
	  patch -d $(1)_stage -p1 -F0 -N --batch --no-backup-if-mismatch < $$patch > $(1)_stage.log 2>&1 \
	    || { cat $(1)_stage.log; echo "$(5): $$patch does not apply"; exit 1; }; \
	  cat $(1)_stage.log; \
	  ! grep -q 'Hunk #' $(1)_stage.log || { echo "$(5): $$patch does not apply exactly"; exit 1; }; \
	done
	test -z "$$(find $(1)_stage -name '*.rej' -o -name '*.orig')"

# design files that name the copy alone
	$(foreach design,$(COPY_DESIGNS),sed -i -f $(1)_stage.sed $(if $(4),$(4)) $(1)_stage/$(design);)
	for design in $(COPY_DESIGNS); do \
	  grep -oh '"[^" ]*"' $(1)_stage/$$design | tr -d '"' | sort -u | while read -r path; do \
	    case "$$path" in \
	      $(1)/*) [ -f "$(1)_stage/$${path#$(1)/}" ] || { echo "$(5): $$design names $$path, which the copy lacks"; exit 1; } ;; \
	      *) [ ! -f "$$path" ] || { echo "$(5): $$design still names $$path"; exit 1; } ;; \
	    esac; \
	  done || exit 1; \
	done

	rsync -r --checksum --delete $(1)_stage/ $(1)/
	rm -rf $(1)_stage $(1)_stage.sed $(1)_stage.log
	@echo "$(5): $(words $(2)) patches applied in $(1)"
endef

eco-source:
	$(call source_copy,$(ECO_SRC),$(ECO_PATCHES),$(ECO_TREES),,eco-source)

grade-source:
	@test -n "$(GRADE)" || { echo "grade-source: GRADE is not set"; exit 1; }
	@test -n "$(GRADE_PERIOD_NS)" || { echo "grade-source: no clock period for GRADE=$(GRADE)"; exit 1; }
	$(call source_copy,$(GRADE_SRC),$(GRADE_PATCHES),$(ECO_TREES) constraints,$(GRADE_DESIGN_EDITS),grade-source)
	test -z "$$(grep -L '"period_ns": $(GRADE_PERIOD_NS)\b' $(addprefix $(GRADE_SRC)/,$(COPY_DESIGNS)))"

# the frame number proof on the patched copy, run from inside it with the proof's own make include
eco-formal: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/mk/formal.mk formal BUILD=$(abspath $(BUILD))/eco

# The patched testbench and model must pass the duration run on the patched RTL and fail it on the frozen RTL,
# first against the model and then at the pins. BENCH_SIM_RUN comes from tools/tools.mk.
ECO_BENCH = $(BUILD)/eco/bench_bad
ECO_BENCH_RTL = rtl/dtg_pkg.sv $(filter-out rtl/dtg_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
ECO_BENCH_MODEL_LINE = ^ERROR cycle [0-9]*: no trigger for frame [0-9]* within 19 cycles of its TLAST$$
ECO_BENCH_PIN_LINE = ^ERROR cycle [0-9]*: seven over spectra at DURATION 3: triggers at spectra 3, expected 3 6$$

# One testbench on its copy and on the frozen RTL: target, copy folder, output folder, period in ns, and the
# message of a pass. The simulator returns 0 after BENCH FAIL as well, so the lines alone decide.
define bench_bad
	@test -n "$(BENCH_SIM_RUN)" || { echo "$(1): BENCH_SIM_RUN is not set"; exit 1; }
	rm -rf $(3)
	@mkdir -p $(3)
	printf '%s\n' $(addprefix $(2)/,$(ECO_BENCH_RTL)) $(2)/model/dtg_model.sv $(2)/tb/dtg_tb.sv > $(3)/patched.f
	printf '%s\n' $(ECO_BENCH_RTL) $(2)/model/dtg_model.sv $(2)/tb/dtg_tb.sv > $(3)/frozen.f
	timeout 600 $(BENCH_SIM_RUN) $(3)/patched.f +test=duration +period_ns=$(4) > $(3)/patched.log 2>&1 \
	  || { tail -20 $(3)/patched.log; exit 1; }
	grep -q '^BENCH PASS$$' $(3)/patched.log || { grep -m 5 '^ERROR\|^BENCH' $(3)/patched.log; exit 1; }
	timeout 600 $(BENCH_SIM_RUN) $(3)/frozen.f +test=duration +period_ns=$(4) > $(3)/frozen.log 2>&1 || true
	grep -q '^RESULT duration: ' $(3)/frozen.log || { tail -20 $(3)/frozen.log; exit 1; }
	grep -q '^BENCH FAIL' $(3)/frozen.log
	grep -m 1 '^ERROR' $(3)/frozen.log | grep '$(ECO_BENCH_MODEL_LINE)'
	grep '$(ECO_BENCH_PIN_LINE)' $(3)/frozen.log
	@echo "$(1): $(5)"
endef

eco-bench-bad: eco-source
	$(call bench_bad,eco-bench-bad,$(ECO_SRC),$(ECO_BENCH),1,the patched testbench passes the duration run on the patched RTL and fails it on the frozen RTL)

# The grade's testbench must pass the duration run at the grade's period on the grade's copy and fail it on the
# frozen RTL in the same way.
GRADE_BENCH = $(BUILD)/bench_bad

grade-bench-bad: grade-source
	$(call bench_bad,grade-bench-bad,$(GRADE_SRC),$(GRADE_BENCH),$(GRADE_PERIOD_NS),the grade's testbench passes the duration run at $(GRADE_PERIOD_NS) ns on the grade's copy and fails it on the frozen RTL)

# The tests of the frame register repair (eco/04) and the command port repair (eco/05) run with the testbench and
# model of the product that GRADE selects, at its period, on a copy of its sources without the repairs and on its
# own copy. Release 1.2 lacks both repairs. The 1.1 GHz grade and the derivative always had the frame register
# reset, so their copy leaves out eco/05 alone and reset_frame must pass on it.
REPAIR_BAD = $(BUILD)/repair_bad
REPAIR_SRC = $(if $(GRADE),$(GRADE_SRC),$(ECO_SRC))
REPAIR_PATCHES = $(if $(GRADE),$(GRADE_PATCHES),$(ECO_PATCHES))
REPAIR_LEFT_OUT = $(strip $(if $(GRADE),,eco/04-trig-frame-reset.patch) eco/05-command-keep.patch)
REPAIR_PERIOD_NS = $(if $(GRADE),$(GRADE_PERIOD_NS),1)
REPAIR_TESTS = reset_frame ring_twice ring_kept_busy
REPAIR_OLD_FAILS = $(if $(GRADE),,reset_frame) ring_twice ring_kept_busy
REPAIR_LINE_reset_frame = ^ERROR cycle [0-9]*: trig_frame [1-9][0-9]* with trig_pulse 0 at clk edge 3 after rst_n fell, expected 0 and 0 in reset$$
REPAIR_LINE_ring_twice = ^ERROR cycle [0-9]*: density column [0-9]* (read in cycles [0-9]* to [0-9]*, map shifts [01]*) matches no state of the window$$
REPAIR_LINE_ring_kept_busy = ^ERROR cycle [0-9]*: ring_sdo 0 does not match the expected shift register, 1 shifts after the strobe that loaded 4[0-9a-f]\{31\}$$

# option file $(2) of the RTL in folder $(1) with the product's testbench and model
define repair_files
	printf '%s\n' $(addprefix $(1)/,$(ECO_BENCH_RTL)) $(REPAIR_SRC)/model/dtg_model.sv $(REPAIR_SRC)/tb/dtg_tb.sv > $(2)
	for file in $$(cat $(2)); do test -f $$file || { echo "repair-bench-bad: $$file is missing"; exit 1; }; done
endef

# Test $(1) with the option file of RTL $(2), which must pass when $(3) is empty and otherwise fail with a first
# error line that matches $(3). The simulator returns 0 after BENCH FAIL as well, so the lines alone decide, and
# a run without its RESULT line (a crash or the watchdog) fails. The blank line ends the last command when
# foreach repeats the macro.
define repair_run
	timeout 600 $(BENCH_SIM_RUN) $(REPAIR_BAD)/bench/$(2).f +test=$(1) +period_ns=$(REPAIR_PERIOD_NS) \
	  > $(REPAIR_BAD)/bench/$(2)_$(1).log 2>&1 \
	  || { tail -20 $(REPAIR_BAD)/bench/$(2)_$(1).log; echo "repair-bench-bad: $(1) did not finish on the $(2) RTL"; exit 1; }
	grep -q '^RESULT $(1): ' $(REPAIR_BAD)/bench/$(2)_$(1).log \
	  || { tail -20 $(REPAIR_BAD)/bench/$(2)_$(1).log; echo "repair-bench-bad: $(1) gave no result on the $(2) RTL"; exit 1; }
	grep -q '^BENCH $(if $(3),FAIL,PASS$$)' $(REPAIR_BAD)/bench/$(2)_$(1).log \
	  || { grep -m 5 '^ERROR\|^BENCH' $(REPAIR_BAD)/bench/$(2)_$(1).log; echo "repair-bench-bad: unexpected result of $(1) on the $(2) RTL"; exit 1; }
	$(if $(3),grep -m 1 '^ERROR' $(REPAIR_BAD)/bench/$(2)_$(1).log | grep '$(3)' \
	  || { grep -m 5 '^ERROR' $(REPAIR_BAD)/bench/$(2)_$(1).log; echo "repair-bench-bad: $(1) fails on the $(2) RTL with another first error"; exit 1; })

endef

.PHONY: repair-bench-bad

repair-bench-bad: $(if $(GRADE),grade-source,eco-source)
	@test -n "$(BENCH_SIM_RUN)" || { echo "repair-bench-bad: BENCH_SIM_RUN is not set"; exit 1; }
	@test "$(filter $(REPAIR_LEFT_OUT),$(REPAIR_PATCHES))" = "$(REPAIR_LEFT_OUT)" \
	  || { echo "repair-bench-bad: the product's patches lack $(REPAIR_LEFT_OUT)"; exit 1; }
	$(call source_copy,$(REPAIR_BAD)/src,$(filter-out $(REPAIR_LEFT_OUT),$(REPAIR_PATCHES)),$(ECO_TREES) $(if $(GRADE),constraints),$(if $(GRADE),$(GRADE_DESIGN_EDITS)),repair-bench-bad)
	rm -rf $(REPAIR_BAD)/bench
	@mkdir -p $(REPAIR_BAD)/bench
	$(call repair_files,$(REPAIR_SRC),$(REPAIR_BAD)/bench/repaired.f)
	$(call repair_files,$(REPAIR_BAD)/src,$(REPAIR_BAD)/bench/old.f)
	$(foreach test,$(REPAIR_TESTS),$(call repair_run,$(test),repaired,))
	$(foreach test,$(REPAIR_TESTS),$(call repair_run,$(test),old,$(if $(filter $(test),$(REPAIR_OLD_FAILS)),$(REPAIR_LINE_$(test)))))
	@echo "repair-bench-bad: the new tests pass on the repaired RTL and fail as expected without $(REPAIR_LEFT_OUT) at $(REPAIR_PERIOD_NS) ns"
