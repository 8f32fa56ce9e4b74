# release 1.2: the patched copy's front-end synthesis, the patch on the routed release front-end, and both
# outlines' tops laid out again from the patched copy on the changed front-end
ECO_BUILD = $(BUILD)/eco
ECO_FE = $(ECO_BUILD)/dtg_frontend
ECO_RTL_dtg_frontend = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_dtg_frontend))
ECO_START = $(BUILD)/dtg_frontend/final/dtg_frontend
ECO_PATCH = flow/dtg_frontend/eco.tcl
ECO_NET = eco_run_count_clear
ECO_TRIALS = 6
ECO_HELD = M5 M6 M7 M8 M9
ECO_LEFS = $(CELL_LEF) $(LEF_DIR)/fakeram_256x64.lef
ECO_FLOW = flow/lib/eco_patch.tcl flow/lib/eco_edit.tcl flow/lib/eco_route.tcl flow/lib/eco_final.tcl \
  flow/lib/final_outputs.tcl scripts/eco_wires.py
ECO_ENV = BLOCK=dtg_frontend

.PHONY: eco-synth eco-patch eco-final

# the patched front-end, synthesized exactly as the release's
eco-synth: $(ECO_FE)/synth/dtg_frontend.v

$(ECO_FE)/synth/inputs.sha: eco-source FORCE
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

# The patch on the released layout in folder $(1) from the commands in $(2): new connections, the wires of the
# nets that lost pins cut back, the rest routed below the held layers with every other wire kept, then the
# joined layout extracted and timed. A net that gains a branch tries its next pin as the branch's start where
# the router leaves violations.
define eco_layout
	@mkdir -p $(1)/wires
	$(ECO_ENV) BUILD_DIR=$(1) ECO_START=$(ECO_START).odb ECO_PATCH=$(2) $(PNR_RUN) flow/lib/eco_edit.tcl \
	  > $(1)/edit.log 2>&1 || { tail -20 $(1)/edit.log; exit 1; }
	for anchor in 0 1 2 3 4 5; do \
	  python3 scripts/eco_wires.py split --release $(ECO_START).def --patched $(1)/edit/dtg_frontend.def \
	    --lef $(ECO_LEFS) --changes $(1)/edit/changes.txt --held $(ECO_HELD) --anchor $$anchor \
	    --router-input $(1)/wires/router_input.def --output $(1)/wires/patched.def --report $(1)/wires/wires.txt \
	    > $(1)/wires/split.log 2>&1 || { cat $(1)/wires/split.log; exit 1; }; \
	  $(ECO_ENV) BUILD_DIR=$(1) ECO_ROUTER_INPUT=$(1)/wires/router_input.def $(PNR_RUN) flow/lib/eco_route.tcl \
	    > $(1)/route.log 2>&1 && break; \
	  grep -q "^eco route violations" $(1)/route.log || { tail -20 $(1)/route.log; exit 1; }; \
	  grep -q "gains a branch" $(1)/wires/wires.txt || { tail -20 $(1)/route.log; exit 1; }; \
	  test $$anchor != 5 || { tail -20 $(1)/route.log; exit 1; }; \
	done
	python3 scripts/eco_wires.py join --release $(ECO_START).def --patched $(1)/wires/patched.def --routed $(1)/route/router.def \
	  --output $(1)/route/dtg_frontend.def > $(1)/wires/join.txt || { cat $(1)/wires/join.txt; exit 1; }
	cat $(1)/wires/wires.txt $(1)/wires/join.txt
	$(ECO_ENV) BUILD_DIR=$(1) ECO_LAYOUT=$(1)/route/dtg_frontend.def $(PNR_RUN) flow/lib/eco_final.tcl \
	  > $(1)/final.log 2>&1 || { tail -20 $(1)/final.log; exit 1; }
	scripts/check_log.tcl $(1)/final.log
endef

# The patch is derived again from the netlists and the released layout: the variants that build the change
# from spare cells, the best by estimated timing laid out in full, and the one with the most setup slack kept.
# The committed patch must equal it.
eco-patch: $(ECO_FE)/patch/eco.tcl
	diff -u $(ECO_PATCH) $< || { echo "eco-patch: $(ECO_PATCH) differs from the derived patch $<"; exit 1; }
	@echo "eco-patch: $(ECO_PATCH) equals the derived patch"

$(ECO_FE)/patch/inputs.sha: $(ECO_FE)/synth/dtg_frontend.v $(ECO_START).def FORCE
	@scripts/stamp.sh $@ $(ECO_FE)/synth/dtg_frontend.v $(ECO_START).v $(ECO_START).def scripts/eco_derive.py \
	  flow/lib/eco_choose.tcl $(ECO_FLOW) $(FLOW_LIB) flow/dtg_frontend/setup.tcl constraints/dtg_frontend_func.sdc \
	  -- $(ECO_NET) $(ECO_TRIALS) $(ECO_HELD)

$(ECO_FE)/patch/eco.tcl: $(ECO_FE)/patch/inputs.sha
	rm -rf $(ECO_FE)/patch/variants $(ECO_FE)/patch/trial_*
	python3 scripts/eco_derive.py --old $(ECO_START).v --new $(ECO_FE)/synth/dtg_frontend.v --def $(ECO_START).def \
	  --liberty $(SLOW_LIBERTY) $(LIB_DIR)/fakeram_256x64.lib --net-name $(ECO_NET) \
	  --hold scan_en=0 test_mode=0 --inserted 'scan_out*' \
	  --variants-dir $(ECO_FE)/patch/variants --report $(ECO_FE)/patch/derive.txt > $(ECO_FE)/patch/derive.log 2>&1 \
	  || { tail -20 $(ECO_FE)/patch/derive.log; exit 1; }
	$(ECO_ENV) BUILD_DIR=$(ECO_FE)/patch ECO_START=$(ECO_START).odb ECO_VARIANTS=$(ECO_FE)/patch/variants/variants.txt \
	  ECO_RANKED=$(ECO_FE)/patch/ranked.txt ECO_TRIALS=$(ECO_TRIALS) $(PNR_RUN) flow/lib/eco_choose.tcl \
	  > $(ECO_FE)/patch/choose.log 2>&1 || { tail -20 $(ECO_FE)/patch/choose.log; exit 1; }
	trial=0; for variant in $$(cat $(ECO_FE)/patch/ranked.txt); do \
	  $(MAKE) --no-print-directory eco-trial ECO_TRIAL_DIR=$(ECO_FE)/patch/trial_$$trial ECO_TRIAL_PATCH=$$variant \
	    > $(ECO_FE)/patch/trial_$$trial.log 2>&1 || echo "eco-patch: trial $$trial failed"; \
	  trial=$$((trial + 1)); \
	done
	scripts/eco_pick.tcl $(ECO_FE)/patch $@

.PHONY: eco-trial
eco-trial:
	$(call eco_layout,$(ECO_TRIAL_DIR),$(ECO_TRIAL_PATCH))
	cp $(ECO_TRIAL_PATCH) $(ECO_TRIAL_DIR)/eco.tcl

# the changed front-end from the committed patch
eco-final: $(ECO_FE)/final/dtg_frontend.gds $(ECO_FE)/views/dtg_frontend.lef $(ECO_FE)/views/dtg_frontend_typical.lib \
  $(ECO_FE)/views/dtg_frontend_fast.lib

$(ECO_FE)/final/inputs.sha: $(ECO_START).def FORCE
	@scripts/stamp.sh $@ $(ECO_START).def $(ECO_START).odb $(ECO_PATCH) $(ECO_FLOW) $(FLOW_LIB) flow/lib/corners.tcl \
	  flow/dtg_frontend/setup.tcl constraints/dtg_frontend_func.sdc -- $(ECO_HELD) $(LAYOUT_DONT_USE)

$(ECO_FE)/final/dtg_frontend.def: $(ECO_FE)/final/inputs.sha
	$(call eco_layout,$(ECO_FE),$(ECO_PATCH))

$(ECO_FE)/final/dtg_frontend.gds: $(ECO_FE)/final/dtg_frontend.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_LEFS)" \
	  -rd layouts="$(CELL_GDS)" -rd empty='fakeram.*' -rd design=$< -rd stream=$@ \
	  > $(ECO_FE)/final/stream.log 2>&1 || { cat $(ECO_FE)/final/stream.log; exit 1; }
	tail -1 $(ECO_FE)/final/stream.log

# the changed front-end's abstract and timing views, one corner a session
$(ECO_FE)/views/inputs.sha: $(ECO_FE)/final/dtg_frontend.def FORCE
	@scripts/stamp.sh $@ $< $(FLOW_LIB) flow/lib/models.tcl flow/lib/views.tcl flow/dtg_frontend/setup.tcl \
	  constraints/dtg_frontend_func.sdc -- $(LAYOUT_DONT_USE)

# The changed layout is read from its DEF, which lists the supply pins first, so its abstract holds the
# release's lines in another order. The release's abstract is kept where the lines agree.
$(ECO_FE)/views/dtg_frontend.lef: $(ECO_FE)/views/inputs.sha $(BUILD)/dtg_frontend/views/dtg_frontend.lef
	$(ECO_ENV) BUILD_DIR=$(ECO_FE) $(PNR_RUN) flow/lib/views.tcl > $(ECO_FE)/views/run.log 2>&1 \
	  || { tail -40 $(ECO_FE)/views/run.log; exit 1; }
	scripts/check_log.tcl $(ECO_FE)/views/run.log
	sort $@ > $@.sorted
	sort $(BUILD)/dtg_frontend/views/dtg_frontend.lef > $(ECO_FE)/views/release.lef.sorted
	if cmp -s $@.sorted $(ECO_FE)/views/release.lef.sorted; then \
	  cp $(BUILD)/dtg_frontend/views/dtg_frontend.lef $@; echo "eco views: the release's abstract is kept"; fi

$(ECO_FE)/views/dtg_frontend_slow.lib: $(ECO_FE)/views/dtg_frontend.lef ;

$(ECO_FE)/views/dtg_frontend_typical.lib $(ECO_FE)/views/dtg_frontend_fast.lib: $(ECO_FE)/views/dtg_frontend_%.lib: \
  $(ECO_FE)/views/inputs.sha
	$(ECO_ENV) BUILD_DIR=$(ECO_FE) VIEW_CORNER=$(if $(filter fast,$*),FF,TT) $(PNR_RUN) flow/lib/views.tcl \
	  > $(ECO_FE)/views/run_$*.log 2>&1 || { tail -40 $(ECO_FE)/views/run_$*.log; exit 1; }
	scripts/check_log.tcl $(ECO_FE)/views/run_$*.log

# Both tops are laid out from the patched copy under ECO_BUILD by the top's own stages, in a make of their own
# that holds the top's rules alone. Its partitions are the release's slice and the changed front-end, which the
# top's scripts find beside its folder, and the front-end's scan chains are the release's.
ECO_RTL_dtg_top = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_dtg_top))
ECO_TOP_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_LEVELS=dtg_top RTL_dtg_top="$(ECO_RTL_dtg_top)"

.PHONY: eco-tops
eco-tops: eco-source eco-final final-dtg_slice views-dtg_slice
	ln -sfn ../dtg_slice $(ECO_BUILD)/dtg_slice
	ln -sfn ../../dtg_frontend/global_place $(ECO_FE)/global_place
	$(ECO_TOP_MAKE) final-dtg_top final-dtg_top_reduced

# pictures of release 1.2's tops, under the names that make images gives release 1.1's
ECO_TOP_IMAGES = runs/img/dtg_top_placed.png runs/img/dtg_top_routed.png runs/img/dtg_top_routed_small.png \
  runs/img/dtg_top_reduced_routed.png

.PHONY: eco-images
eco-images: eco-tops
	$(ECO_TOP_MAKE) $(ECO_TOP_IMAGES)

# a picture of the changed front-end with the patch's nets alone
runs/img/dtg_frontend_eco.png: $(ECO_FE)/final/dtg_frontend.def flow/lib/eco_image.tcl
	@mkdir -p runs/img
	python3 scripts/eco_wires.py only --patched $< --nets $$(awk '{ print $$1 }' $(ECO_FE)/edit/changes.txt | sort -u) \
	  --output $(ECO_FE)/final/patch_nets.def
	DEF=$(ECO_FE)/final/patch_nets.def IMAGE=$@ PIXELS=420 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/eco_image.tcl > $(ECO_FE)/image.log 2>&1 || { tail -20 $(ECO_FE)/image.log; exit 1; }

# A change that sets the count at a trigger, in place of clearing it, must stop the derivation, and a committed
# patch that takes the reset from another net must fail the comparison.
ECO_BAD = $(ECO_BUILD)/bad

.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_FE)/patch/eco.tcl eco-source
	rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)/rtl $(ECO_BAD)/synth
	cp $(ECO_RTL_dtg_frontend) $(ECO_BAD)/rtl/
	sed -f tests/cases/eco/set_on_fire.sed $(ECO_SRC)/rtl/dtg_fe_trigger.sv > $(ECO_BAD)/rtl/dtg_fe_trigger.sv
	test "$$(diff $(ECO_SRC)/rtl/dtg_fe_trigger.sv $(ECO_BAD)/rtl/dtg_fe_trigger.sv | grep -c '^>')" = 1
	SYNTH_OUT=$(ECO_BAD)/synth SYNTH_TOP=dtg_frontend \
	SYNTH_SOURCES="$(patsubst $(ECO_SRC)/rtl/%,$(ECO_BAD)/rtl/%,$(ECO_RTL_dtg_frontend))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_dtg_frontend)" SYNTH_RESETS="$(RESETS_dtg_frontend)" \
	SYNTH_SDC=constraints/dtg_frontend_func.sdc \
	SYNTH_LIBERTY="$(SLOW_LIBERTY) $(foreach macro,$(MACROS_dtg_frontend),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_LEF="$(CELL_LEF) $(foreach macro,$(MACROS_dtg_frontend),$(LEF_DIR)/$(macro).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	$(call SYNTH_RUN,$(ECO_BAD)/synth) > $(ECO_BAD)/synth/run.log 2>&1 || { tail -30 $(ECO_BAD)/synth/run.log; exit 1; }
	! python3 scripts/eco_derive.py --old $(ECO_START).v --new $(ECO_BAD)/synth/dtg_frontend.v --def $(ECO_START).def \
	  --liberty $(SLOW_LIBERTY) $(LIB_DIR)/fakeram_256x64.lib --net-name $(ECO_NET) \
	  --hold scan_en=0 test_mode=0 --inserted 'scan_out*' \
	  --variants-dir $(ECO_BAD)/variants --report $(ECO_BAD)/derive.txt > $(ECO_BAD)/derive.log 2>&1
	grep "^eco derive: FAIL a changed register is set where it was clear before" $(ECO_BAD)/derive.txt
	sed -f tests/cases/eco/other_reset_tap.sed $(ECO_PATCH) > $(ECO_BAD)/eco.tcl
	test "$$(diff $(ECO_PATCH) $(ECO_BAD)/eco.tcl | grep -c '^>')" = 1
	! $(MAKE) --no-print-directory eco-patch ECO_PATCH=$(ECO_BAD)/eco.tcl > $(ECO_BAD)/compare.log 2>&1
	grep "^eco-patch: $(ECO_BAD)/eco.tcl differs from the derived patch" $(ECO_BAD)/compare.log
	@echo "eco-patch-bad: a count set at a trigger stops the derivation, and a patch on another reset net fails the comparison"
