# Static IR drop of a grade's tops, estimated by the router's own power grid analysis from the partitions'
# sign-off power as it stands, since the grade's limits already give the memories' power at the grade's clock.
# The same estimate on release 1.2's 1.0 GHz tops stands beside sign-off's figures, to show how far the two
# differ. make GRADE=1100 ir-estimate writes all of them to $(IR_ESTIMATE)/summary.txt.
IR_ESTIMATE = $(BUILD)/ir_estimate
IR_ESTIMATE_SCRIPTS = scripts/ir_estimate.tcl flow/lib/liberty.tcl
IR_GRADE_RUNS = base reduced
IR_CALIBRATION_RUNS = calibration_base calibration_reduced

ifneq ($(filter ir-estimate,$(MAKECMDGOALS)),)
ifeq ($(GRADE),)
$(error ir-estimate: GRADE is not set, as in make GRADE=1100 ir-estimate)
endif
endif

# each run's label, final folder, sign-off configuration, slice and front-end reports, and the top's sign-off
# report for a comparison
IR_LABEL_base = base
IR_FINAL_base = $(BUILD)/dtg_top/final
IR_CONFIG_base = signoff/dtg_top$(GRADE_SUFFIX).toml
IR_LABEL_reduced = reduced
IR_FINAL_reduced = $(BUILD)/dtg_top_reduced/final
IR_CONFIG_reduced = signoff/dtg_top_reduced$(GRADE_SUFFIX).toml
$(foreach run,$(IR_GRADE_RUNS),$(eval IR_SLICE_$(run) = $(SIGNOFF_REPORTS)/dtg_slice$(GRADE_SUFFIX)) \
  $(eval IR_FRONTEND_$(run) = $(SIGNOFF_REPORTS)/dtg_frontend$(GRADE_SUFFIX)))

IR_LABEL_calibration_base = calibration base
IR_FINAL_calibration_base = $(RELEASE_BUILD)/dtg_top/final
IR_CONFIG_calibration_base = signoff/dtg_top.toml
IR_SIGNOFF_calibration_base = $(SIGNOFF_REPORTS)/dtg_top_eco
IR_LABEL_calibration_reduced = calibration reduced
IR_FINAL_calibration_reduced = $(RELEASE_BUILD)/dtg_top_reduced/final
IR_CONFIG_calibration_reduced = signoff/dtg_top_reduced.toml
IR_SIGNOFF_calibration_reduced = $(SIGNOFF_REPORTS)/dtg_top_reduced_eco
$(foreach run,$(IR_CALIBRATION_RUNS),$(eval IR_SLICE_$(run) = $(SIGNOFF_REPORTS)/dtg_slice) \
  $(eval IR_FRONTEND_$(run) = $(SIGNOFF_REPORTS)/dtg_frontend_eco))

ir_inputs = $(IR_FINAL_$(1))/dtg_top.odb $(IR_FINAL_$(1))/dtg_top.sdc $(IR_FINAL_$(1))/dtg_top.spef \
  $(IR_CONFIG_$(1)) $(IR_SLICE_$(1))/report.json $(IR_FRONTEND_$(1))/report.json \
  $(if $(IR_SIGNOFF_$(1)),$(IR_SIGNOFF_$(1))/report.json)

# One estimate. A missing input stops it with the file's name, before the session starts.
define ir_estimate_run
$(IR_ESTIMATE)/$(1)/figures.txt: override THREADS = 4
$(IR_ESTIMATE)/$(1)/figures.txt: $(IR_ESTIMATE_SCRIPTS) FORCE
	@mkdir -p $$(@D)
	rm -f $$@
	@for file in $(call ir_inputs,$(1)); do \
	  test -r $$$$file || { echo "ir-estimate: $(1) is missing $$$$file"; exit 1; }; \
	done
	IR_FINAL=$(IR_FINAL_$(1)) IR_CONFIG=$(IR_CONFIG_$(1)) IR_LABEL="$(IR_LABEL_$(1))" \
	  IR_SLICE_REPORT=$(IR_SLICE_$(1))/report.json IR_FRONTEND_REPORT=$(IR_FRONTEND_$(1))/report.json \
	  IR_SIGNOFF_REPORT=$(if $(IR_SIGNOFF_$(1)),$(IR_SIGNOFF_$(1))/report.json) IR_OUT=$$@ \
	  $$(CHECK_TIMEOUT) $$(PNR_RUN) scripts/ir_estimate.tcl > $$(@D)/run.log 2>&1 \
	  || { tail -5 $$(@D)/run.log; rm -f $$@; exit 1; }
	scripts/check_log.tcl $$(@D)/run.log > /dev/null || { rm -f $$@; exit 1; }
	@for net in VDD VSS; do \
	  test "$$$$(grep -cE "^ir estimate $(IR_LABEL_$(1)) $$$$net worst [0-9]+[.][0-9]+ mV [0-9]+[.][0-9]+% " $$@)" = 1 \
	    || { echo "ir-estimate: no figure of $$$$net in $$@"; rm -f $$@; exit 1; }; \
	done
endef
$(foreach run,$(IR_GRADE_RUNS) $(IR_CALIBRATION_RUNS),$(eval $(call ir_estimate_run,$(run))))

.PHONY: ir-estimate ir-estimate-calibration
ir-estimate: $(foreach run,$(IR_GRADE_RUNS) $(IR_CALIBRATION_RUNS),$(IR_ESTIMATE)/$(run)/figures.txt)
	cat $^ > $(IR_ESTIMATE)/summary.txt
	cat $(IR_ESTIMATE)/summary.txt

ir-estimate-calibration: $(foreach run,$(IR_CALIBRATION_RUNS),$(IR_ESTIMATE)/$(run)/figures.txt)
	cat $^ > $(IR_ESTIMATE)/calibration.txt
	cat $(IR_ESTIMATE)/calibration.txt
