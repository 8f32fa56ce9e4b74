# hand-off views for chip integration, with ECO=1 those of the changed design
HANDOFF = $(BUILD)/handoff$(ECO_SUFFIX)
RELEASE_HANDOFF = $(BUILD)/handoff
# the 32-row derivative has the base outline alone
HANDOFF_OUTLINES_r32 = base
HANDOFF_OUTLINES = $(or $(HANDOFF_OUTLINES_$(GRADE)),base reduced)
HANDOFF_BUILD_base = $(CHECK_BUILD)/dtg_top
HANDOFF_BUILD_reduced = $(CHECK_BUILD)/dtg_top_reduced
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEW_SS = slow
HANDOFF_VIEW_TT = typical
HANDOFF_VIEW_FF = fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = flow/lib/common.tcl flow/lib/liberty.tcl flow/lib/constraints.tcl flow/lib/pins.tcl flow/lib/corners.tcl flow/lib/models.tcl

HANDOFF_PARTITION_VIEWS = $(foreach level,$(PARTITIONS),$(CHECK_BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(CHECK_BUILD)/$(level)/views/$(level)_$(HANDOFF_VIEW_$(corner)).lib))

# With ECO=1 each manifest also lists the files that differ from the release's hand-off, which make
# handoff-release writes first.
handoff_release = $(if $(ECO),$(RELEASE_HANDOFF)/$(1)/manifest.txt scripts/handoff_changes.tcl)
handoff_changes = $(if $(ECO),scripts/handoff_changes.tcl $(HANDOFF)/$(1) $(RELEASE_HANDOFF)/$(1))

# file names of one block's hand-off
define handoff_files
$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(HANDOFF_VIEW_$(corner)).lib) $(1).v \
  $(1)_ss_tt_ff.spef $(1)_pins.txt $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
endef

# one layout session: BLOCK, the folder of its final stage, the hand-off folder, the script, the log's name, then
# further settings
define handoff_session
	@mkdir -p $(3)/work
	$(6) BLOCK=$(1) BUILD_DIR=$(2) HANDOFF_DIR=$(3) $(PNR_RUN) $(4) > $(3)/work/$(5).log 2>&1 \
	  || { tail -20 $(3)/work/$(5).log; exit 1; }
	scripts/check_log.tcl $(3)/work/$(5).log
endef

# The final netlist is written without the fill cells. Copy it only if it still holds none.
define handoff_netlist
	@mkdir -p $(dir $(2))
	! grep -q 'FILLER' $(1) || { echo "handoff: $(1) holds fill cells"; exit 1; }
	cp $(1) $(2)
endef

# views of a block written from its final layout: block, build folder, hand-off folder, settings
# The final stage writes the database, netlist and parasitics beside the DEF, so the DEF stands for all four.
define handoff_written
$(3)/work/layout.sha: $(2)/final/$(1).def $(if $(filter dtg_top,$(1)),$(CHECK_ABSTRACTS)) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $(HANDOFF_SCRIPTS) scripts/handoff_layout.tcl $(call SETUP_FILES,$(1)) \
	  -- $(4) $(LAYOUT_DONT_USE)

$(3)/$(1)_pins.txt: $(3)/work/layout.sha
	$(call handoff_session,$(1),$(2),$(3),scripts/handoff_layout.tcl,layout,$(4) \
	  $(if $(filter dtg_top,$(1)),HANDOFF_ABSTRACT=1))

$(3)/work/liberty.sha: $(2)/final/$(1).def $(if $(filter dtg_top,$(1)),$(HANDOFF_PARTITION_VIEWS)) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $(2)/final/$(1).odb $(2)/final/$(1).spef $(HANDOFF_SCRIPTS) scripts/handoff_liberty.tcl $(call SETUP_FILES,$(1)) \
	  $(call SDC_INPUTS,$(1)) -- $(4) $(LAYOUT_DONT_USE)

$(3)/work/sdc.sha: $(2)/final/$(1).def $(if $(filter dtg_top,$(1)),$(HANDOFF_PARTITION_VIEWS)) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $(2)/final/$(1).odb $(2)/final/$(1).spef $(HANDOFF_SCRIPTS) scripts/handoff_sdc.tcl $(call SETUP_FILES,$(1)) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc $(if $(GRADE),$(call sdc,$(1),$(mode)))) -- $(4) $(LAYOUT_DONT_USE)

$(foreach mode,$(HANDOFF_MODES),$(3)/$(1)_$(mode).sdc): $(3)/$(1)_%.sdc: $(3)/work/sdc.sha scripts/handoff_check_sdc.tcl
	$(call handoff_session,$(1),$(2),$(3),scripts/handoff_sdc.tcl,sdc_$$*,$(4) HANDOFF_MODE=$$*)
	scripts/handoff_check_sdc.tcl $$@ || { mv $$@ $$@.rejected; exit 1; }

# each hand-off SDC read alone at every corner, which fails on a line that does not read or matches nothing
$(3)/work/sdc_timing.txt: $(foreach mode,$(HANDOFF_MODES),$(3)/$(1)_$(mode).sdc) scripts/handoff_timing.tcl
	rm -f $$@
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(3)/work/timing_$$$${mode}_$$$$corner.log; \
	  $(4) BLOCK=$(1) BUILD_DIR=$(2) HANDOFF_SDC=$(3)/$(1)_$$$$mode.sdc VIEW_CORNER=$$$$corner \
	    $(PNR_RUN) scripts/handoff_timing.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  scripts/check_log.tcl $$$$log > /dev/null || exit 1; \
	  grep "^handoff timing " $$$$log >> $$@ || exit 1; \
	done; done
	cat $$@

$(3)/$(1)_ss_tt_ff.spef: $(2)/final/$(1).def
	@mkdir -p $$(@D)
	cp $(2)/final/$(1).spef $$@

$(3)/$(1).v: $(2)/final/$(1).def
	$$(call handoff_netlist,$(2)/final/$(1).v,$$@)

$(3)/$(1).gds: $(2)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# the top in one outline: outline, then the settings of its sessions
define handoff_top
HANDOFF_FILES_$(1) = $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,dtg_top) dtg_top.png)
$(call handoff_written,dtg_top,$(HANDOFF_BUILD_$(1)),$(HANDOFF)/$(1),$(2))

# the abstract comes from the session that writes the pin table
$(HANDOFF)/$(1)/dtg_top.lef: $(HANDOFF)/$(1)/dtg_top_pins.txt ;

$(HANDOFF)/$(1)/dtg_top.png: $(HANDOFF_BUILD_$(1))/final/dtg_top.def $(CHECK_ABSTRACTS) flow/lib/image.tcl
	@mkdir -p $(HANDOFF)/$(1)/work
	BLOCK=dtg_top DEF=$$< IMAGE=$$@ MACROS="" PARTITION_LEFS="$(CHECK_ABSTRACTS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/image.tcl > $(HANDOFF)/$(1)/work/image.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/work/image.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dtg_top_$(HANDOFF_VIEW_$(corner)).lib): \
    $(HANDOFF)/$(1)/dtg_top_%.lib: $(HANDOFF)/$(1)/work/liberty.sha
	$$(call handoff_session,dtg_top,$(HANDOFF_BUILD_$(1)),$(HANDOFF)/$(1),scripts/handoff_liberty.tcl,liberty_$$*,$(2) \
	  VIEW_CORNER=$$(if $$(filter slow,$$*),SS,$$(if $$(filter typical,$$*),TT,FF)))

$(HANDOFF)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1)) $(if $(filter reduced,$(1)),$(HANDOFF)/$(1)/pin_comparison.txt) \
    $(HANDOFF)/$(1)/work/sdc_timing.txt scripts/handoff_manifest.tcl $(call handoff_release,$(1))
	scripts/handoff_manifest.tcl $(HANDOFF)/$(1) $$(notdir $$(filter-out %.tcl %/work/sdc_timing.txt %/manifest.txt,$$^))
	$(call handoff_changes,$(1))
	cat $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/manifest.txt
endef

# a partition, the same in both outlines: the abstract and timing models of its own views, the rest written here
define handoff_partition
HANDOFF_FILES_$(1) = $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1)))
$(call handoff_written,$(1),$(CHECK_BUILD)/$(1),$(HANDOFF)/$(1),)

$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(HANDOFF_VIEW_$(corner)).lib): \
    $(HANDOFF)/$(1)/%: $(CHECK_BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1)) $(HANDOFF)/$(1)/work/sdc_timing.txt scripts/handoff_manifest.tcl \
    $(call handoff_release,$(1))
	scripts/handoff_manifest.tcl $(HANDOFF)/$(1) $$(notdir $$(filter-out %.tcl %/work/sdc_timing.txt %/manifest.txt,$$^))
	$(call handoff_changes,$(1))
	cat $$@
endef

$(eval $(call handoff_top,base,OUTLINE=base))
$(eval $(call handoff_top,reduced,OUTLINE=reduced))
$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition,$(level))))

# the reduced outline's pins against the base outline's, both final
HANDOFF_PIN_LAYOUTS = $(HANDOFF_BUILD_base)/final/dtg_top.def $(HANDOFF_BUILD_reduced)/final/dtg_top.def

$(HANDOFF)/reduced/pin_comparison.txt: $(HANDOFF_PIN_LAYOUTS) scripts/compare_pins.tcl
	@mkdir -p $(@D)
	scripts/compare_pins.tcl $(HANDOFF_PIN_LAYOUTS) $(NORTH_STRIP) > $@ || { cat $@; mv $@ $@.rejected; exit 1; }

.PHONY: handoff handoff-partitions handoff-release handoff-sdc-bad handoff-changes-bad
handoff: $(foreach outline,$(HANDOFF_OUTLINES),handoff-$(outline)) handoff-partitions
	@echo "handoff: the views of $(if $(filter reduced,$(HANDOFF_OUTLINES)),both outlines,the top's base outline) and of both partitions$(if $(ECO), of the changed design,) are in $(HANDOFF)"
handoff-partitions: $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/manifest.txt)
handoff-release:
	$(MAKE) --no-print-directory handoff ECO=

# copies of the base outline's hand-off SDC with a line from each case of tests/cases/handoff in front, each of
# which the check must refuse
HANDOFF_BAD_CASES = $(sort $(wildcard tests/cases/handoff/*.sdc))
handoff-sdc-bad: $(HANDOFF)/base/dtg_top_func.sdc $(HANDOFF_BAD_CASES) scripts/handoff_check_sdc.tcl
	rm -rf $(HANDOFF)/bad
	@mkdir -p $(HANDOFF)/bad
	test -n "$(HANDOFF_BAD_CASES)"
	$(foreach case,$(HANDOFF_BAD_CASES),cat $(case) $< > $(HANDOFF)/bad/$(notdir $(case)); \
	  ! scripts/handoff_check_sdc.tcl $(HANDOFF)/bad/$(notdir $(case)) > $(HANDOFF)/bad/$(basename $(notdir $(case))).txt; \
	  cat $(HANDOFF)/bad/$(basename $(notdir $(case))).txt;)
	grep -q "runs source: source " $(HANDOFF)/bad/source_helper.txt
	@echo "handoff-sdc-bad: the check refuses each of the $(words $(HANDOFF_BAD_CASES)) copies"

# A copy of the release's front-end hand-off with one timing model one line short must show that model alone
# as changed, and a comparison with a folder that holds no manifest must fail.
HANDOFF_CHANGES_BAD = $(BUILD)/handoff_changes_bad
handoff-changes-bad: $(RELEASE_HANDOFF)/dtg_frontend/manifest.txt scripts/handoff_changes.tcl
	rm -rf $(HANDOFF_CHANGES_BAD)
	@mkdir -p $(HANDOFF_CHANGES_BAD)/copy $(HANDOFF_CHANGES_BAD)/empty
	find $(RELEASE_HANDOFF)/dtg_frontend -maxdepth 1 -type f -exec cp {} $(HANDOFF_CHANGES_BAD)/copy/ \;
	sed '$$d' $(RELEASE_HANDOFF)/dtg_frontend/dtg_frontend_fast.lib > $(HANDOFF_CHANGES_BAD)/copy/dtg_frontend_fast.lib
	scripts/handoff_changes.tcl $(HANDOFF_CHANGES_BAD)/copy $(RELEASE_HANDOFF)/dtg_frontend > $(HANDOFF_CHANGES_BAD)/changes.txt
	cat $(HANDOFF_CHANGES_BAD)/changes.txt
	grep -q "^handoff: copy against release 1.1: 1 of [0-9]* files differ (dtg_frontend_fast.lib)$$" \
	  $(HANDOFF_CHANGES_BAD)/changes.txt
	! scripts/handoff_changes.tcl $(HANDOFF_CHANGES_BAD)/copy $(HANDOFF_CHANGES_BAD)/empty
	@echo "handoff-changes-bad: the shortened model alone differs, and a folder without a manifest fails"
