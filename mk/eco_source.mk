# sources of the trigger change: the frozen files with eco/*.patch applied, in a copy
BUILD ?= build
ECO_SRC ?= $(BUILD)/eco/src
ECO_STAGE = $(BUILD)/eco/src_stage
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES = rtl model tb formal
ECO_DESIGNS = design.json designs/dtg_frontend.json designs/dtg_slice.json

.PHONY: eco-source eco-formal eco-bench-bad

# The copy is made afresh in a stage folder on every call and then synchronized by content, so files whose
# content is unchanged keep their times and nothing depends on the times of the checkout. Patches must apply
# exactly: a hunk that needs fuzz is rejected, and an offset fails as well, because every patch is made
# against the frozen files.
eco-source:
	rm -rf $(ECO_STAGE)
	@mkdir -p $(ECO_STAGE) $(ECO_SRC)
	cp -R $(ECO_TREES) $(ECO_STAGE)/

# every file that a design file names, and a sed rule that moves the name into the copy
	grep -oh '"[^" ]*"' $(ECO_DESIGNS) | tr -d '"' | sort -u | while read -r path; do \
	  [ -f "$$path" ] || continue; \
	  mkdir -p "$(ECO_STAGE)/$$(dirname "$$path")"; \
	  cp "$$path" "$(ECO_STAGE)/$$path"; \
	  printf 's#"%s"#"%s"#g\n' "$$(printf '%s' "$$path" | sed 's/[.]/[.]/g')" "$(ECO_SRC)/$$path"; \
	done > $(ECO_STAGE).sed
	$(foreach design,$(ECO_DESIGNS),mkdir -p $(ECO_STAGE)/$(dir $(design)) && cp $(design) $(ECO_STAGE)/$(design);)

# patches in name order; GNU patch reports a hunk only when it is not applied exactly
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_STAGE) -p1 -F0 -N --batch --no-backup-if-mismatch < $$patch > $(ECO_STAGE).log 2>&1 \
	    || { cat $(ECO_STAGE).log; echo "eco-source: $$patch does not apply"; exit 1; }; \
	  cat $(ECO_STAGE).log; \
	  ! grep -q 'Hunk #' $(ECO_STAGE).log || { echo "eco-source: $$patch does not apply exactly"; exit 1; }; \
	done
	test -z "$$(find $(ECO_STAGE) -name '*.rej' -o -name '*.orig')"

# design files that name the copy alone
	$(foreach design,$(ECO_DESIGNS),sed -i -f $(ECO_STAGE).sed $(ECO_STAGE)/$(design);)
	for design in $(ECO_DESIGNS); do \
	  grep -oh '"[^" ]*"' $(ECO_STAGE)/$$design | tr -d '"' | sort -u | while read -r path; do \
	    case "$$path" in \
	      $(ECO_SRC)/*) [ -f "$(ECO_STAGE)/$${path#$(ECO_SRC)/}" ] || { echo "eco-source: $$design names $$path, which the copy lacks"; exit 1; } ;; \
	      *) [ ! -f "$$path" ] || { echo "eco-source: $$design still names $$path"; exit 1; } ;; \
	    esac; \
	  done || exit 1; \
	done

	rsync -r --checksum --delete $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE) $(ECO_STAGE).sed $(ECO_STAGE).log
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# the frame number proof on the patched copy, run from inside it with the proof's own make include
eco-formal: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/mk/formal.mk formal BUILD=$(abspath $(BUILD))/eco

# The patched testbench and model must pass the duration run on the patched RTL and fail it on the frozen RTL,
# first against the model and then at the pins. BENCH_SIM_RUN comes from tools/tools.mk.
ECO_BENCH = $(BUILD)/eco/bench_bad
ECO_BENCH_RTL = rtl/dtg_pkg.sv $(filter-out rtl/dtg_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.v))
ECO_BENCH_TB = $(ECO_SRC)/model/dtg_model.sv $(ECO_SRC)/tb/dtg_tb.sv
ECO_BENCH_MODEL_LINE = ^ERROR cycle [0-9]*: no trigger for frame [0-9]* within 19 cycles of its TLAST$$
ECO_BENCH_PIN_LINE = ^ERROR cycle [0-9]*: seven over spectra at DURATION 3: triggers at spectra 3, expected 3 6$$

eco-bench-bad: eco-source
	@test -n "$(BENCH_SIM_RUN)" || { echo "eco-bench-bad: BENCH_SIM_RUN is not set"; exit 1; }
	rm -rf $(ECO_BENCH)
	@mkdir -p $(ECO_BENCH)
	printf '%s\n' $(addprefix $(ECO_SRC)/,$(ECO_BENCH_RTL)) $(ECO_BENCH_TB) > $(ECO_BENCH)/patched.f
	printf '%s\n' $(ECO_BENCH_RTL) $(ECO_BENCH_TB) > $(ECO_BENCH)/frozen.f
	timeout 600 $(BENCH_SIM_RUN) $(ECO_BENCH)/patched.f +test=duration +period_ns=1 > $(ECO_BENCH)/patched.log 2>&1 \
	  || { tail -20 $(ECO_BENCH)/patched.log; exit 1; }
	grep -q '^BENCH PASS$$' $(ECO_BENCH)/patched.log || { grep -m 5 '^ERROR\|^BENCH' $(ECO_BENCH)/patched.log; exit 1; }

# the simulator returns 0 after BENCH FAIL as well, so the lines alone decide
	timeout 600 $(BENCH_SIM_RUN) $(ECO_BENCH)/frozen.f +test=duration +period_ns=1 > $(ECO_BENCH)/frozen.log 2>&1 || true
	grep -q '^RESULT duration: ' $(ECO_BENCH)/frozen.log || { tail -20 $(ECO_BENCH)/frozen.log; exit 1; }
	grep -q '^BENCH FAIL' $(ECO_BENCH)/frozen.log
	grep -m 1 '^ERROR' $(ECO_BENCH)/frozen.log | grep '$(ECO_BENCH_MODEL_LINE)'
	grep '$(ECO_BENCH_PIN_LINE)' $(ECO_BENCH)/frozen.log
	@echo "eco-bench-bad: the patched testbench passes the duration run on the patched RTL and fails it on the frozen RTL"
