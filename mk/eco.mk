# late change of the front-end: the patched copy's synthesis, the patch on the routed release layout, and the
# tops of both outlines on the changed front-end
ECO_BUILD = $(BUILD)/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_FE = $(ECO_BUILD)/dtg_frontend
ECO_RTL_dtg_frontend = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_dtg_frontend))

.PHONY: eco-synth

# the patched front-end, synthesized exactly as the release's
eco-synth: $(ECO_FE)/synth/dtg_frontend.v

$(ECO_FE)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_RTL_dtg_frontend) constraints/dtg_frontend_func.sdc tools/synth.tcl tools/tools.mk \
	  -- $(DONT_USE) $(BLACKBOXES_dtg_frontend) $(RESETS_dtg_frontend) $(MACROS_dtg_frontend) $(FLAVORS)

$(ECO_FE)/synth/dtg_frontend.v: $(ECO_FE)/synth/inputs.sha
	rm -rf $(ECO_FE)/synth/stages
	SYNTH_OUT=$(ECO_FE)/synth SYNTH_TOP=dtg_frontend SYNTH_SOURCES="$(ECO_RTL_dtg_frontend)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_dtg_frontend)" SYNTH_RESETS="$(RESETS_dtg_frontend)" \
	SYNTH_SDC=constraints/dtg_frontend_func.sdc \
	SYNTH_LIBERTY="$(SLOW_LIBERTY) $(foreach macro,$(MACROS_dtg_frontend),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_LEF="$(CELL_LEF) $(foreach macro,$(MACROS_dtg_frontend),$(LEF_DIR)/$(macro).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	$(call SYNTH_RUN,$(ECO_FE)/synth) > $(ECO_FE)/synth/run.log 2>&1 \
	  || { tail -30 $(ECO_FE)/synth/run.log; exit 1; }
