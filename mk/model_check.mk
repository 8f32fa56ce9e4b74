# Timing models against the layouts: each partition's views and the top's hand-off views, timed at the slow and
# the fast corner once on the model and once on the final netlists with their parasitics, under the same
# context. The top is the one in TOP_DIR, whose hand-off outline is TOP_OUTLINE. The results stand in
# $(MODEL_CHECK), one line of figures for each port.
ifeq ($(HANDOFF),)
$(error mk/model_check.mk needs the hand-off's variables: include it after mk/handoff.mk)
endif

MODEL_CHECK = $(BUILD)/model_check$(RESULT_SUFFIX)
MODEL_CHECK_LEVELS = $(PARTITIONS) dtg_top
MODEL_CHECK_CORNERS = SS FF
MODEL_CHECK_VIEWS = model netlist
MODEL_CHECK_SCRIPTS = scripts/model_check.tcl scripts/model_compare.tcl flow/lib/liberty.tcl flow/lib/constraints.tcl

# the model of a level at a corner, and the final layouts that its netlist session reads
model_liberty = $(strip $(if $(filter dtg_top,$(1)),$(HANDOFF)/$(TOP_OUTLINE)/dtg_top_$(HANDOFF_VIEW_$(2)).lib,\
  $(CHECK_BUILD)/$(1)/views/$(1)_$(HANDOFF_VIEW_$(2)).lib))
model_layouts = $(if $(filter dtg_top,$(1)),$(FINAL_LAYOUTS),$(CHECK_BUILD)/$(1)/final/$(1).def)

# One timing session: level, view, corner, folder, model. A session that fails leaves no figures, which the
# comparison then reports.
define model_timing
	@mkdir -p $(4)
	rm -f $(4)/$(1)_$(2)_$(3).txt
	MODEL_CHECK_LEVEL=$(1) MODEL_CHECK_VIEW=$(2) MODEL_CHECK_CORNER=$(3) MODEL_CHECK_BUILD=$(CHECK_BUILD) \
	  MODEL_CHECK_TOP_DIR=$(TOP_DIR) MODEL_CHECK_LIBERTY=$(5) MODEL_CHECK_OUT=$(4)/$(1)_$(2)_$(3).txt \
	  $(CHECK_TIMEOUT) $(PNR_RUN) scripts/model_check.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(4)/$(1)_$(2)_$(3).log; rm -f $(4)/$(1)_$(2)_$(3).txt; }
	scripts/check_log.tcl $(4)/$(1)_$(2)_$(3).log > /dev/null || rm -f $(4)/$(1)_$(2)_$(3).txt
endef

# the figures of one level, view and corner
define model_session
$(MODEL_CHECK)/$(1)_$(2)_$(3).txt: $(if $(filter model,$(2)),$(call model_liberty,$(1),$(3))) \
    $(call model_layouts,$(1)) $(MODEL_CHECK_SCRIPTS) $(call SDC_INPUTS,$(1)) FORCE
	$$(call model_timing,$(1),$(2),$(3),$(MODEL_CHECK),$(call model_liberty,$(1),$(3)))
endef
$(foreach level,$(MODEL_CHECK_LEVELS),$(foreach view,$(MODEL_CHECK_VIEWS),$(foreach corner,$(MODEL_CHECK_CORNERS),\
  $(eval $(call model_session,$(level),$(view),$(corner))))))

# Every level and corner is compared, each with a line of its own, and the check fails at the end if any did.
.PHONY: model-check model-check-bad
model-check: $(foreach level,$(MODEL_CHECK_LEVELS),$(foreach view,$(MODEL_CHECK_VIEWS),\
    $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK)/$(level)_$(view)_$(corner).txt)))
	rm -f $(MODEL_CHECK)/failed.txt $(MODEL_CHECK)/summary.txt
	for level in $(MODEL_CHECK_LEVELS); do for corner in $(MODEL_CHECK_CORNERS); do \
	  scripts/model_compare.tcl $$level $$corner $(MODEL_CHECK)/$${level}_model_$$corner.txt \
	    $(MODEL_CHECK)/$${level}_netlist_$$corner.txt > $(MODEL_CHECK)/$${level}_$$corner.txt \
	    || echo "$$level $$corner" >> $(MODEL_CHECK)/failed.txt; \
	  cat $(MODEL_CHECK)/$${level}_$$corner.txt; \
	  tail -1 $(MODEL_CHECK)/$${level}_$$corner.txt >> $(MODEL_CHECK)/summary.txt; \
	done; done
	@if [ -s $(MODEL_CHECK)/failed.txt ]; then \
	  echo "model check: FAIL at $$(paste -sd, $(MODEL_CHECK)/failed.txt | sed 's/,/, /g')"; exit 1; fi
	@echo "model check: pass, every model of $(MODEL_CHECK_LEVELS) ($(TOP_OUTLINE) outline$(if $(ECO), on the changed design)) within 2 ps optimistic and 10 ps pessimistic at $(MODEL_CHECK_CORNERS)"

# A copy of the slice's fast model with the clock-to-output arc of one port shortened by 20 ps must fail the
# check at that port, and the netlist's figures are timed afresh beside it.
MODEL_BAD = $(MODEL_CHECK)/bad
MODEL_BAD_PORT = rdo_data[5]
model-check-bad: $(call model_liberty,dtg_slice,FF) $(call model_layouts,dtg_slice) $(MODEL_CHECK_SCRIPTS) \
    tests/cases/models/shorten_arc.tcl
	rm -rf $(MODEL_BAD)
	@mkdir -p $(MODEL_BAD)
	tests/cases/models/shorten_arc.tcl $(call model_liberty,dtg_slice,FF) $(MODEL_BAD)/dtg_slice_fast.lib \
	  '$(MODEL_BAD_PORT)' 20
	$(call model_timing,dtg_slice,model,FF,$(MODEL_BAD),$(MODEL_BAD)/dtg_slice_fast.lib)
	$(call model_timing,dtg_slice,netlist,FF,$(MODEL_BAD),)
	! scripts/model_compare.tcl dtg_slice FF $(MODEL_BAD)/dtg_slice_model_FF.txt $(MODEL_BAD)/dtg_slice_netlist_FF.txt \
	  > $(MODEL_BAD)/compare.txt
	cat $(MODEL_BAD)/compare.txt
	grep -qF 'port $(MODEL_BAD_PORT) max ' $(MODEL_BAD)/compare.txt
	grep -F 'port $(MODEL_BAD_PORT) max ' $(MODEL_BAD)/compare.txt | grep -q ' ps optimistic '
	@echo "model-check-bad: the slice's model with the clock-to-output arc of $(MODEL_BAD_PORT) shortened fails at that port"
