THREADS ?= 4

# GRADE=1100 builds the 1.1 GHz grade under a folder of its own, from a patched copy of the sources
# (grade-source) and with constraints of its own, constraints/*_1100.sdc
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
BUILD ?= build$(if $(GRADE),/grade$(GRADE_SUFFIX))
GRADE_SRC = $(BUILD)/src
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
SLVT_LIMIT_PCT = 32
export THREADS PLATFORM_DIR GRADE

include tools/tools.mk

LEVELS = dtg_slice dtg_frontend dtg_top
PARTITIONS = dtg_slice dtg_frontend
ABSTRACTS_dtg_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
VIEWS_dtg_top = $(ABSTRACTS_dtg_top) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_slow.lib \
  $(BUILD)/$(level)/views/$(level)_fast.lib)
LAYOUTS_dtg_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).gds)
# the top lengthens the partitions' scan chains, whose lengths come from their stitching reports
CHAIN_REPORTS_dtg_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/global_place/scan_chains.txt)

# the top's build folder for the own checks, dtg_top_reduced for the reduced outline, whose checks keep their
# results in folders with its suffix
TOP_DIR ?= dtg_top
TOP_SUFFIX = $(TOP_DIR:dtg_top%=%)
TOP_OUTLINE = $(if $(TOP_SUFFIX),reduced,base)

# ECO=1 points the own checks and the hand-off at the changed design: the ECO stage's front-end and tops under
# ECO_BUILD, seen through ECO_LAYOUTS, a folder of links that stands in for the build folder, and the sign-off
# reports of the _eco configurations through ECO_REPORTS. Their results keep the suffix _eco.
ECO ?=
ECO_BUILD ?= $(BUILD)/eco
ECO_LAYOUTS = $(BUILD)/eco_layouts
ECO_REPORTS = $(BUILD)/eco_reports
ECO_SUFFIX = $(if $(ECO),_eco)
CHECK_BUILD = $(if $(ECO),$(ECO_LAYOUTS),$(BUILD))
RESULT_SUFFIX = $(TOP_SUFFIX)$(ECO_SUFFIX)
TOP_FINAL = $(CHECK_BUILD)/$(TOP_DIR)/final/dtg_top
CHECK_ABSTRACTS = $(foreach level,$(PARTITIONS),$(CHECK_BUILD)/$(level)/views/$(level).lef)

# sources
COMMON_RTL = rtl/dtg_pkg.sv rtl/dtg_sync.sv rtl/dtg_clock_gate.sv
RTL_dtg_slice = $(COMMON_RTL) $(sort $(wildcard rtl/dtg_slice*.sv)) \
  rtl/dtg_sram_64x256.sv rtl/dtg_sram_256x128.sv rtl/dtg_sram_128x64.sv
RTL_dtg_frontend = $(COMMON_RTL) $(sort $(wildcard rtl/dtg_frontend*.sv rtl/dtg_fe_*.sv)) rtl/dtg_sram_256x64.sv
RTL_dtg_top = $(COMMON_RTL) $(sort $(wildcard rtl/dtg_top*.sv rtl/dtg_ring*.sv)) rtl/dtg_cmd_port.sv \
  rtl/dtg_reset_sync.sv rtl/dtg_dens_fifo.sv rtl/dtg_slice.sv rtl/dtg_frontend.sv
BLACKBOXES_dtg_top = dtg_slice dtg_frontend
ifneq ($(GRADE),)
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(addprefix $(GRADE_SRC)/,$(RTL_$(level)))))
endif

# constraints of a level in a mode, and every file that they read
sdc = constraints/$(1)_$(2)$(GRADE_SUFFIX).sdc
SDC_INPUTS = constraints/$(1)_func.sdc $(if $(GRADE),$(call sdc,$(1),func))
RESETS_dtg_slice = rst_n
RESETS_dtg_frontend = rst_n
RESETS_dtg_top = rst_n ring_rst_n

# memories
MACROS_dtg_slice = fakeram7_64x256 fakeram_256x128 fakeram7_128x64
MACROS_dtg_frontend = fakeram_256x64
MACROS_dtg_top =

# cells at the slow corner, every threshold flavor; the first file sets the units
FLAVORS = RVT LVT SLVT
SLOW_LIBERTY = $(foreach flavor,$(FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
CELL_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan. The weakest sizes are left out to ease
# routing, as the kit's own flow does.
LAYOUT_DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE = $(LAYOUT_DONT_USE) SDF*
export LAYOUT_DONT_USE

# a level's block file, the variant's own where it has one, and its setup with the settings that the variants share
FLOW_FILE = $(firstword $(wildcard flow/$(1)$(GRADE_SUFFIX)/$(2)) flow/$(1)/$(2))
SETUP_FILES = $(call FLOW_FILE,$(1),setup.tcl) $(wildcard flow/$(1)/shared.tcl)

FLOW_LIB = flow/lib/common.tcl flow/lib/liberty.tcl flow/lib/constraints.tcl flow/lib/pins.tcl flow/lib/pdn.tcl
FLOOR_INPUTS = $(FLOW_LIB) flow/lib/floorplan.tcl scripts/scan_swap.tcl scripts/check_floorplan.tcl flow/lib/spares.tcl
PLACE_INPUTS = $(FLOW_LIB) scripts/check_floorplan.tcl scripts/check_constraints.tcl flow/lib/spares.tcl
ROUTE_INPUTS = $(FLOW_LIB) flow/lib/corners.tcl
CELL_INPUTS = flow/lib/port_buffers.tcl

# layouts of the cells that the stream fills in; the memories have none and stay empty cells
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: all synth floorplan place views final images ci ci-flow equivalence clean FORCE
.DELETE_ON_ERROR:
FORCE:

all: $(foreach level,$(LEVELS),place-$(level)) $(foreach level,$(PARTITIONS),views-$(level))
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
images: $(foreach level,$(LEVELS),runs/img/$(level)$(GRADE_SUFFIX)_placed.png runs/img/$(level)$(GRADE_SUFFIX)_routed.png) \
  runs/img/dtg_top_reduced$(GRADE_SUFFIX)_routed.png runs/img/dtg_top$(GRADE_SUFFIX)_routed_small.png

define synthesis
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.sha: FORCE $(if $(GRADE),grade-source)
	@scripts/stamp.sh $$@ $(RTL_$(1)) $(call SDC_INPUTS,$(1)) tools/synth.tcl tools/tools.mk \
	  -- $(DONT_USE) $(BLACKBOXES_$(1)) $(RESETS_$(1)) $(MACROS_$(1)) $(FLAVORS)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/stages
	SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_TOP=$(1) SYNTH_SOURCES="$(RTL_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_RESETS="$(RESETS_$(1))" SYNTH_SDC=$(call sdc,$(1),func) \
	SYNTH_LIBERTY="$(SLOW_LIBERTY) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_LEF="$(CELL_LEF) $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	$(call SYNTH_RUN,$(BUILD)/$(1)/synth) > $(BUILD)/$(1)/synth/run.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/run.log; exit 1; }
	scripts/cell_mix.tcl $$@ $(SLVT_LIMIT_PCT) > $(BUILD)/$(1)/synth/cell_mix.txt \
	  || { cat $(BUILD)/$(1)/synth/cell_mix.txt; exit 1; }
	cat $(BUILD)/$(1)/synth/cell_mix.txt
endef

define layout
.PHONY: floorplan-$(1) global-place-$(1) place-$(1) views-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).def
global-place-$(1): $(BUILD)/$(1)/global_place/$(1).def
place-$(1): $(BUILD)/$(1)/place/$(1).def

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v $(VIEWS_$(1)) FORCE
	@scripts/stamp.sh $$@ $$< $(FLOOR_INPUTS) $(wildcard $(call FLOW_FILE,$(1),pdn.tcl)) $(call SETUP_FILES,$(1)) \
	  $(call FLOW_FILE,$(1),floorplan.tcl) $(call SDC_INPUTS,$(1)) $(VIEWS_$(1)) -- $(LAYOUT_DONT_USE) $(PNR_ENV_$(1))

$(BUILD)/$(1)/floorplan/$(1).def: $(BUILD)/$(1)/floorplan/inputs.sha
	$(call pnr_stage,$(1),floorplan,flow/lib/floorplan.tcl)

$(BUILD)/$(1)/global_place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).def $(CHAIN_REPORTS_$(1)) FORCE
	@scripts/stamp.sh $$@ $$< $(PLACE_INPUTS) flow/lib/global_place.tcl scripts/scan_stitch.tcl $(call SETUP_FILES,$(1)) \
	  $(call SDC_INPUTS,$(1)) \
	  $(VIEWS_$(1)) $(CHAIN_REPORTS_$(1)) -- $(LAYOUT_DONT_USE)

$(BUILD)/$(1)/global_place/$(1).def: $(BUILD)/$(1)/global_place/inputs.sha
	$(call pnr_stage,$(1),global_place,flow/lib/global_place.tcl)

$(BUILD)/$(1)/global_place/scan_chains.txt: $(BUILD)/$(1)/global_place/$(1).def ;

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/global_place/$(1).def FORCE
	@scripts/stamp.sh $$@ $$< $(PLACE_INPUTS) $(CELL_INPUTS) flow/lib/place.tcl $(call SETUP_FILES,$(1)) $(call SDC_INPUTS,$(1)) \
	  $(VIEWS_$(1)) -- $(LAYOUT_DONT_USE) $(PNR_ENV_$(1))

$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/inputs.sha
	$(call pnr_stage,$(1),place,flow/lib/place.tcl)
	scripts/cell_mix.tcl $(BUILD)/$(1)/place/$(1).v $(SLVT_LIMIT_PCT) > $(BUILD)/$(1)/place/cell_mix.txt \
	  || { cat $(BUILD)/$(1)/place/cell_mix.txt; exit 1; }
	cat $(BUILD)/$(1)/place/cell_mix.txt

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_typical.lib $(BUILD)/$(1)/views/$(1)_fast.lib

$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/$(1).def FORCE
	@scripts/stamp.sh $$@ $$< $(FLOW_LIB) flow/lib/models.tcl flow/lib/views.tcl $(call SETUP_FILES,$(1)) $(call SDC_INPUTS,$(1)) \
	  -- $(LAYOUT_DONT_USE)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.sha
	$(call pnr_stage,$(1),views,flow/lib/views.tcl)

# the abstract's session also writes the slow view
$(BUILD)/$(1)/views/$(1)_slow.lib: $(BUILD)/$(1)/views/$(1).lef ;

$(BUILD)/$(1)/views/$(1)_typical.lib: $(BUILD)/$(1)/views/inputs.sha
	$(call pnr_view,$(1),TT)

$(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/views/inputs.sha
	$(call pnr_view,$(1),FF)

runs/img/$(1)$(GRADE_SUFFIX)_placed.png: $(BUILD)/$(1)/place/$(1).def flow/lib/image.tcl
	@mkdir -p runs/img
	BLOCK=$(1) DEF=$$< IMAGE=$$@ MACROS="$(MACROS_$(1))" PARTITION_LEFS="$(ABSTRACTS_$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/image.log; exit 1; }
endef

# clock tree to the stream, in the folder $(1) of block $(2)
define back_end
.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/cts/$(2).def
global-route-$(1): $(BUILD)/$(1)/global_route/$(2).def
route-$(1): $(BUILD)/$(1)/route/$(2).def
final-$(1): $(BUILD)/$(1)/final/$(2).gds

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(2).def FORCE
	@scripts/stamp.sh $$@ $$< $(ROUTE_INPUTS) flow/lib/cts.tcl $(CELL_INPUTS) $(call SETUP_FILES,$(2)) $(call FLOW_FILE,$(2),clock.tcl) \
	  $(call SDC_INPUTS,$(2)) $(VIEWS_$(2)) $(ECO_INPUTS_$(1)) -- $(LAYOUT_DONT_USE) $(PNR_ENV_$(1))

$(BUILD)/$(1)/cts/$(2).def: $(BUILD)/$(1)/cts/inputs.sha
	$(call pnr_stage,$(1),cts,flow/lib/cts.tcl)

$(BUILD)/$(1)/global_route/inputs.sha: $(BUILD)/$(1)/cts/$(2).def FORCE
	@scripts/stamp.sh $$@ $$< $(ROUTE_INPUTS) flow/lib/global_route.tcl $(call SETUP_FILES,$(2)) $(call FLOW_FILE,$(2),clock.tcl) \
	  $(call SDC_INPUTS,$(2)) $(VIEWS_$(2)) -- $(LAYOUT_DONT_USE) $(PNR_ENV_$(1))

$(BUILD)/$(1)/global_route/$(2).def: $(BUILD)/$(1)/global_route/inputs.sha
	$(call pnr_stage,$(1),global_route,flow/lib/global_route.tcl)

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/global_route/$(2).def FORCE
	@scripts/stamp.sh $$@ $$< $(ROUTE_INPUTS) flow/lib/route.tcl $(call SETUP_FILES,$(2)) $(call FLOW_FILE,$(2),clock.tcl) \
	  $(call SDC_INPUTS,$(2)) $(VIEWS_$(2)) -- $(LAYOUT_DONT_USE) $(PNR_ENV_$(1))

$(BUILD)/$(1)/route/$(2).def: $(BUILD)/$(1)/route/inputs.sha
	$(call pnr_stage,$(1),route,flow/lib/route.tcl)

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/route/$(2).def FORCE
	@scripts/stamp.sh $$@ $$< $(ROUTE_INPUTS) flow/lib/final.tcl flow/lib/final_outputs.tcl $(call SETUP_FILES,$(2)) \
	  $(call SDC_INPUTS,$(2)) $(VIEWS_$(2)) -- $(LAYOUT_DONT_USE) $(PNR_ENV_$(1))

$(BUILD)/$(1)/final/$(2).def: $(BUILD)/$(1)/final/inputs.sha
	$(call pnr_stage,$(1),final,flow/lib/final.tcl)

$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/final/$(2).def scripts/stream_gds.py $(LAYOUTS_$(2))
	klayout -zz -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEF) $(foreach macro,$(MACROS_$(2)),$(LEF_DIR)/$(macro).lef) $(ABSTRACTS_$(2))" \
	  -rd layouts="$(CELL_GDS) $(LAYOUTS_$(2))" -rd empty='fakeram.*' -rd design=$$< -rd stream=$$@ \
	  > $(BUILD)/$(1)/final/stream.log 2>&1 || { cat $(BUILD)/$(1)/final/stream.log; exit 1; }
	tail -1 $(BUILD)/$(1)/final/stream.log

runs/img/$(1)$(GRADE_SUFFIX)_routed.png: $(BUILD)/$(1)/final/$(2).def flow/lib/image.tcl
	@mkdir -p runs/img
	BLOCK=$(2) DEF=$$< IMAGE=$$@ MACROS="$(MACROS_$(2))" PARTITION_LEFS="$(ABSTRACTS_$(2))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/image.tcl > $(BUILD)/$(1)/image_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/image_routed.log; exit 1; }
endef

# the README's picture of the routed top, 800 pixels wide
runs/img/dtg_top$(GRADE_SUFFIX)_routed_small.png: $(BUILD)/dtg_top/final/dtg_top.def flow/lib/image.tcl
	@mkdir -p runs/img
	BLOCK=dtg_top DEF=$< IMAGE=$@ PIXELS=800 MACROS="" PARTITION_LEFS="$(ABSTRACTS_dtg_top)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/image.tcl > $(BUILD)/dtg_top/image_small.log 2>&1 \
	  || { tail -20 $(BUILD)/dtg_top/image_small.log; exit 1; }

# one layout stage: the program's log, then the log's constraint check
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	$(PNR_ENV_$(1)) BLOCK=$(or $(BLOCK_$(1)),$(1)) BUILD_DIR=$(BUILD)/$(1) $(PNR_RUN) $(3) > $(BUILD)/$(1)/$(2)/run.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(2)/run.log; exit 1; }
	scripts/check_log.tcl $(BUILD)/$(1)/$(2)/run.log
endef

# a partition's timing view at another corner, in a session of its own
define pnr_view
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_CORNER=$(2) $(PNR_RUN) flow/lib/views.tcl \
	  > $(BUILD)/$(1)/views/run_$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/views/run_$(2).log; exit 1; }
	scripts/check_log.tcl $(BUILD)/$(1)/views/run_$(2).log
endef

# The 1.1 GHz grade's tops place their port buffers at their pins, get a denser M8 and M9 mesh and repair slew
# with a margin on the routed estimate (flow/lib/port_buffers.tcl, flow/dtg_top/pdn.tcl,
# flow/lib/global_route.tcl), which release 1.2's do not. The 32-row derivative's top places its port buffers at
# their pins and keeps release 1.2's mesh.
GRADE_TOP_ENV_1100 = PORT_BUFFERS_AT_PINS=1 DENSE_MESH=1 SLEW_MARGIN=20
GRADE_TOP_ENV_r32 = PORT_BUFFERS_AT_PINS=1 SLEW_MARGIN=20
GRADE_TOP_ENV = $(GRADE_TOP_ENV_$(GRADE))
PNR_ENV_dtg_top = $(GRADE_TOP_ENV)

# the levels that this make lays out; release 1.2's tops are laid out by a make of their own (mk/eco.mk)
LAYOUT_LEVELS ?= $(LEVELS)
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call synthesis,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call back_end,$(level),$(level))))

# the top in the reduced outline
# An ECO on the base top's placed database takes the north strip off and places the top's cells again, and the
# base top's own stages take it from the clock tree to the stream.
REDUCED = $(BUILD)/dtg_top_reduced
BASE_PLACED = $(BUILD)/dtg_top/place/dtg_top
BLOCK_dtg_top_reduced = dtg_top
PNR_ENV_dtg_top_reduced = OUTLINE=reduced ECO_START=$(BASE_PLACED).odb $(GRADE_TOP_ENV)
# The ECO marks cells dont_touch, which its placed DEF does not show, so the clock tree stage also follows the
# ECO's scripts.
ECO_INPUTS_dtg_top_reduced = flow/lib/eco.tcl flow/dtg_top/eco.tcl
.PHONY: place-dtg_top_reduced
place-dtg_top_reduced: $(REDUCED)/place/dtg_top.def

$(REDUCED)/place/inputs.sha: $(BASE_PLACED).def FORCE
	@scripts/stamp.sh $@ $< $(PLACE_INPUTS) $(CELL_INPUTS) $(ECO_INPUTS_dtg_top_reduced) $(call SETUP_FILES,dtg_top) \
	  flow/dtg_top/floorplan.tcl flow/dtg_top/pdn.tcl $(call SDC_INPUTS,dtg_top) $(VIEWS_dtg_top) \
	  -- $(LAYOUT_DONT_USE) $(PNR_ENV_dtg_top_reduced)

$(REDUCED)/place/dtg_top.def: $(REDUCED)/place/inputs.sha
	$(call pnr_stage,dtg_top_reduced,place,flow/lib/eco.tcl)
	scripts/cell_mix.tcl $(REDUCED)/place/dtg_top.v $(SLVT_LIMIT_PCT) > $(REDUCED)/place/cell_mix.txt \
	  || { cat $(REDUCED)/place/cell_mix.txt; exit 1; }
	cat $(REDUCED)/place/cell_mix.txt

$(eval $(call back_end,dtg_top_reduced,dtg_top))

# pins of the two final layouts: the west, south and east ones unchanged, the north ones lower by the strip
PINS = $(BUILD)/pins$(ECO_SUFFIX)
NORTH_STRIP = $(shell sed -n 's/^set north_strip //p' flow/dtg_top/setup.tcl)
FINAL_PAIR = $(CHECK_BUILD)/dtg_top/final/dtg_top.def $(CHECK_BUILD)/dtg_top_reduced/final/dtg_top.def

.PHONY: compare-pins compare-pins-bad
compare-pins: $(FINAL_PAIR) scripts/compare_pins.tcl flow/dtg_top/setup.tcl
	@mkdir -p $(PINS)
	scripts/compare_pins.tcl $(FINAL_PAIR) $(NORTH_STRIP) > $(PINS)/comparison.txt || { cat $(PINS)/comparison.txt; exit 1; }
	cat $(PINS)/comparison.txt

# a copy of the reduced layout with one west pin moved a track north must fail the comparison
compare-pins-bad: $(FINAL_PAIR) scripts/compare_pins.tcl tests/cases/pins/move_west_pin.tcl
	rm -rf $(PINS)/bad
	@mkdir -p $(PINS)/bad
	tests/cases/pins/move_west_pin.tcl $(lastword $(FINAL_PAIR)) $(PINS)/bad/dtg_top.def
	! scripts/compare_pins.tcl $(firstword $(FINAL_PAIR)) $(PINS)/bad/dtg_top.def $(NORTH_STRIP) \
	  > $(PINS)/bad/comparison.txt
	cat $(PINS)/bad/comparison.txt
	grep -q "^compare_pins: pin .* on the west edge moved from" $(PINS)/bad/comparison.txt
	test "$$(grep -c 'moved from' $(PINS)/bad/comparison.txt)" = 1
	@echo "compare-pins-bad: the moved west pin fails the comparison"

# The 1.1 GHz grade is a drop-in for release 1.2: each outline's pins equal those of release 1.2's top in the
# same outline, north pins included.
RELEASE_BUILD ?= build
RELEASE_TOPS = $(RELEASE_BUILD)/eco
# the tops of each variant: the 32-row derivative has the base outline alone
GRADE_TOPS_r32 = dtg_top
GRADE_TOPS = $(or $(GRADE_TOPS_$(GRADE)),dtg_top dtg_top_reduced)
# the sign-off command writes every configuration's report here
SIGNOFF_REPORTS = build/signoff

.PHONY: compare-pins-release
compare-pins-release: $(FINAL_PAIR) scripts/compare_pins.tcl
	@test -n "$(GRADE)" || { echo "compare-pins-release: GRADE is not set"; exit 1; }
	@mkdir -p $(PINS)
	for top in dtg_top dtg_top_reduced; do \
	  scripts/compare_pins.tcl $(RELEASE_TOPS)/$$top/final/dtg_top.def $(CHECK_BUILD)/$$top/final/dtg_top.def 0 \
	    > $(PINS)/release_$$top.txt || { cat $(PINS)/release_$$top.txt; exit 1; }; \
	  echo "compare-pins-release: $$top against release 1.2"; cat $(PINS)/release_$$top.txt; \
	done

# a copy of the grade's base top with one west pin moved a track north must fail against release 1.2
.PHONY: compare-pins-release-bad
compare-pins-release-bad: $(FINAL_PAIR) scripts/compare_pins.tcl tests/cases/pins/move_west_pin.tcl
	@test -n "$(GRADE)" || { echo "compare-pins-release-bad: GRADE is not set"; exit 1; }
	rm -rf $(PINS)/release_bad
	@mkdir -p $(PINS)/release_bad
	tests/cases/pins/move_west_pin.tcl $(firstword $(FINAL_PAIR)) $(PINS)/release_bad/dtg_top.def
	! scripts/compare_pins.tcl $(RELEASE_TOPS)/dtg_top/final/dtg_top.def $(PINS)/release_bad/dtg_top.def 0 \
	  > $(PINS)/release_bad/comparison.txt
	cat $(PINS)/release_bad/comparison.txt
	grep -q "^compare_pins: pin .* on the west edge moved from" $(PINS)/release_bad/comparison.txt
	test "$$(grep -c 'moved from' $(PINS)/release_bad/comparison.txt)" = 1
	@echo "compare-pins-release-bad: the moved west pin fails the comparison with release 1.2"

# The 32-row derivative's top is smaller than release 1.2's, so its pins keep their edges, layers and order
# along each edge rather than their places.
.PHONY: pin-order pin-order-bad
pin-order: $(CHECK_BUILD)/dtg_top/final/dtg_top.def scripts/compare_pins.tcl
	@mkdir -p $(PINS)
	scripts/compare_pins.tcl -order $(RELEASE_TOPS)/dtg_top/final/dtg_top.def $< > $(PINS)/order.txt \
	  || { cat $(PINS)/order.txt; exit 1; }
	cat $(PINS)/order.txt

# a copy of the top with the places of its first two east pins swapped must fail
pin-order-bad: $(CHECK_BUILD)/dtg_top/final/dtg_top.def scripts/compare_pins.tcl tests/cases/pins/swap_east_pins.tcl
	rm -rf $(PINS)/order_bad
	@mkdir -p $(PINS)/order_bad
	tests/cases/pins/swap_east_pins.tcl $< $(PINS)/order_bad/dtg_top.def
	! scripts/compare_pins.tcl -order $(RELEASE_TOPS)/dtg_top/final/dtg_top.def $(PINS)/order_bad/dtg_top.def \
	  > $(PINS)/order_bad/order.txt
	cat $(PINS)/order_bad/order.txt
	grep -q "^compare_pins: the east pins on M[46] changed their order along the edge$$" $(PINS)/order_bad/order.txt
	test "$$(grep -c 'changed their order' $(PINS)/order_bad/order.txt)" = 1
	@echo "pin-order-bad: two swapped east pins fail the order check"

# Each port of the grade's tops meets its port buffer first, and the buffer stands within 20 um of the pin. The
# clock ports have none.
PORT_BUFFER_LIMIT_UM = 20
PORT_BUFFER_CHECK = PB_LIMIT=$(PORT_BUFFER_LIMIT_UM) PB_UNBUFFERED="clk ring_clk" $(CHECK_TIMEOUT) $(PNR_RUN) \
  scripts/port_buffer_distance.tcl

.PHONY: port-buffers port-buffers-bad
port-buffers: $(foreach top,$(GRADE_TOPS),$(CHECK_BUILD)/$(top)/final/dtg_top.def) scripts/port_buffer_distance.tcl
	@mkdir -p $(PINS)
	status=0; for top in $(GRADE_TOPS); do \
	  rm -f $(PINS)/port_buffers_$$top.txt; \
	  PB_DB=$(CHECK_BUILD)/$$top/final/dtg_top.odb PB_OUT=$(PINS)/port_buffers_$$top.txt $(PORT_BUFFER_CHECK) \
	    > $(PINS)/port_buffers_$$top.log 2>&1 || { tail -30 $(PINS)/port_buffers_$$top.log; status=1; }; \
	  echo "port-buffers: $$top"; grep "^port buffer distance: " $(PINS)/port_buffers_$$top.txt || status=1; \
	done; exit $$status

# release 1.2's reduced top must fail: 62 of its port buffers stand over 20 um from their pins, and repair
# buffers stand between 70 ports and their port buffers
port-buffers-bad: scripts/port_buffer_distance.tcl
	rm -rf $(PINS)/port_buffers_bad
	@mkdir -p $(PINS)/port_buffers_bad
	! PB_DB=$(RELEASE_TOPS)/dtg_top_reduced/final/dtg_top.odb PB_OUT=$(PINS)/port_buffers_bad/report.txt \
	  $(PORT_BUFFER_CHECK) > $(PINS)/port_buffers_bad/run.log 2>&1
	cat $(PINS)/port_buffers_bad/report.txt
	grep -q "^s_axis_spec_tdata.0.  *FAULT   port buffer input[0-9]* behind load_slew" $(PINS)/port_buffers_bad/report.txt
	grep -q "^port buffer distance: .*, 62 port buffers over 20 um, 70 faults, " $(PINS)/port_buffers_bad/report.txt
	@echo "port-buffers-bad: release 1.2's reduced top fails"

# continuous integration: the slice through global placement, then equivalence of that netlist with the RTL
ci-flow: global-place-dtg_slice

# scan_out is rewired by the chains, and scan_en and test_mode are held low as in functional operation
EQUIV_LEVEL = dtg_slice
equivalence: $(BUILD)/$(EQUIV_LEVEL)/global_place/$(EQUIV_LEVEL).def
	EQUIV_SOURCES="$(RTL_$(EQUIV_LEVEL))" EQUIV_REMOVE="scan_out" EQUIV_CONSTANTS="scan_en:0 test_mode:0" \
	EQUIV_CLOCKS="clk" EQUIV_BUDGET_S=1200 \
	EQUIV_LIBERTY="$(SLOW_LIBERTY) $(foreach macro,$(MACROS_$(EQUIV_LEVEL)),$(LIB_DIR)/$(macro).lib)" \
	$(EQUIV_RUN) $(BUILD)/$(EQUIV_LEVEL)/equiv $(EQUIV_LEVEL) $(BUILD)/$(EQUIV_LEVEL)/global_place/$(EQUIV_LEVEL).v \
	  $(BUILD)/$(EQUIV_LEVEL)/synth/stages

# scan shift simulation through every chain of each level's netlist, the top's with its partitions' netlists
# The cell models are made from the slow Liberty, because the kit's cell Verilog holds the RVT cells alone. The
# clock gate has no function there and comes from tb/models.
SCAN_STAGE ?= $(if $(ECO),final,place)
SCAN_CHAINS_dtg_slice = 3
SCAN_CHAINS_dtg_frontend = 2
SCAN_CHAINS_dtg_top = 16
SCAN_REPORT = $(CHECK_BUILD)/$(1)/global_place/scan_chains.txt
SCAN_NETLIST = $(CHECK_BUILD)/$(1)/$(SCAN_STAGE)/$(1).v
SCAN_NETLISTS_dtg_slice = $(call SCAN_NETLIST,dtg_slice):1
SCAN_NETLISTS_dtg_frontend = $(call SCAN_NETLIST,dtg_frontend):1
SCAN_NETLISTS_dtg_top = $(call SCAN_NETLIST,dtg_top):1 $(call SCAN_NETLIST,dtg_slice):4 $(call SCAN_NETLIST,dtg_frontend):1
SCAN_REPORTS_dtg_slice = $(call SCAN_REPORT,dtg_slice):0
SCAN_REPORTS_dtg_frontend = $(call SCAN_REPORT,dtg_frontend):0
SCAN_REPORTS_dtg_top = $(foreach offset,0 3 6 9,$(call SCAN_REPORT,dtg_slice):$(offset)) \
  $(call SCAN_REPORT,dtg_frontend):12 $(call SCAN_REPORT,dtg_top):0
SCAN_LEVELS_dtg_slice = dtg_slice
SCAN_LEVELS_dtg_frontend = dtg_frontend
SCAN_LEVELS_dtg_top = dtg_top dtg_slice dtg_frontend
# the reduced top keeps the base top's chains, whose stitching report stands for it
SCAN_CHAINS_dtg_top_reduced = $(SCAN_CHAINS_dtg_top)
SCAN_NETLISTS_dtg_top_reduced = $(CHECK_BUILD)/dtg_top_reduced/$(SCAN_STAGE)/dtg_top.v:1 $(call SCAN_NETLIST,dtg_slice):4 \
  $(call SCAN_NETLIST,dtg_frontend):1
SCAN_REPORTS_dtg_top_reduced = $(SCAN_REPORTS_dtg_top)
SCAN_TOPS = $(LEVELS) dtg_top_reduced
SCAN_MODELS = $(BUILD)/scan_sim/cells.v $(BUILD)/scan_sim/clock_gates.v tests/scan/tap_cell.v \
  $(sort $(wildcard tb/models/*.v))

.PHONY: scan-sim scan-sim-cut $(foreach level,$(SCAN_TOPS),scan-sim-$(level))
scan-sim: $(foreach level,$(PARTITIONS) $(TOP_DIR),scan-sim-$(level))

$(BUILD)/scan_sim/cells.v: $(SLOW_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach file,$(SLOW_LIBERTY),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@"

# The netlist writer drops the clock gates, which have no function in the Liberty, and the clock tree resizes
# them, so every size gets the model of tb/models/ICGx1_ASAP7_75t_R.v.
$(BUILD)/scan_sim/clock_gates.v: $(SLOW_LIBERTY) scripts/clock_gate_models.tcl
	@mkdir -p $(@D)
	scripts/clock_gate_models.tcl $@ ICGx1_ASAP7_75t_R $(SLOW_LIBERTY)

# chain lengths and sources, then the simulation of one level
define scan_simulation
	tests/scan/prepare.tcl -out $(3) -top $(or $(BLOCK_$(1)),$(1)) -chains $(SCAN_CHAINS_$(1)) \
	  $(foreach netlist,$(2),-netlist $(netlist)) $(foreach report,$(SCAN_REPORTS_$(1)),-report $(report)) \
	  $(foreach model,$(SCAN_MODELS),-model $(model))
	$(SCAN_SIM_RUN) $(3)/run.f +results=$(3)/results.txt > $(3)/sim.log 2>&1 || { tail -20 $(3)/sim.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval scan-sim-$(level): \
  $(foreach part,$(SCAN_LEVELS_$(level)),$(CHECK_BUILD)/$(part)/$(SCAN_STAGE)/$(part).def)))
scan-sim-dtg_top_reduced: $(CHECK_BUILD)/dtg_top_reduced/$(SCAN_STAGE)/dtg_top.def \
  $(foreach part,$(PARTITIONS),$(CHECK_BUILD)/$(part)/$(SCAN_STAGE)/$(part).def)
$(foreach level,$(SCAN_TOPS),scan-sim-$(level)): scan-sim-%: $(BUILD)/scan_sim/cells.v $(BUILD)/scan_sim/clock_gates.v
	rm -rf $(BUILD)/scan_sim/$*$(ECO_SUFFIX)
	$(call scan_simulation,$*,$(SCAN_NETLISTS_$*),$(BUILD)/scan_sim/$*$(ECO_SUFFIX))
	tests/scan/check.tcl $(BUILD)/scan_sim/$*$(ECO_SUFFIX)/results.txt $(SCAN_CHAINS_$*)

# the slice with the last flop of chain 1 cut from its chain, which the simulation must report
scan-sim-cut: $(BUILD)/scan_sim/cells.v $(BUILD)/scan_sim/clock_gates.v $(CHECK_BUILD)/dtg_slice/$(SCAN_STAGE)/dtg_slice.def
	rm -rf $(BUILD)/scan_sim/cut
	@mkdir -p $(BUILD)/scan_sim/cut
	tests/scan/cut_chain.tcl $(call SCAN_NETLIST,dtg_slice) $(call SCAN_REPORT,dtg_slice) 1 \
	  $(BUILD)/scan_sim/cut/dtg_slice.v
	$(call scan_simulation,dtg_slice,$(BUILD)/scan_sim/cut/dtg_slice.v:1,$(BUILD)/scan_sim/cut)
	! tests/scan/check.tcl $(BUILD)/scan_sim/cut/results.txt 3 > $(BUILD)/scan_sim/cut/check.txt
	grep -q "^scan check: chain 1 .* bits wrong" $(BUILD)/scan_sim/cut/check.txt
	test "$$(grep -c 'bits shifted through' $(BUILD)/scan_sim/cut/check.txt)" = 2
	@echo "scan-sim-cut: chain 1 fails, chains 0 and 2 shift"

# The spare flops are recognised by their tie-low net. With the scan enable of one moved to another net, the
# scan shift check counts it as a scan flop on no chain, the floorplan check finds it off scan_en and the
# constraint check finds its clock pin unclocked.
.PHONY: spares-bad
spares-bad: $(BUILD)/dtg_slice/final/dtg_slice.def $(BUILD)/scan_sim/cells.v $(BUILD)/scan_sim/clock_gates.v
	rm -rf $(BUILD)/spares_bad
	@mkdir -p $(BUILD)/spares_bad
	sed '/ spare_0_flop (/,/;/ s/\.SE(spare_0_low)/.SE(scan_en)/' $(BUILD)/dtg_slice/final/dtg_slice.v \
	  > $(BUILD)/spares_bad/dtg_slice.v
	test "$$(diff $(BUILD)/dtg_slice/final/dtg_slice.v $(BUILD)/spares_bad/dtg_slice.v | grep -c '^>')" = 1
	! tests/scan/prepare.tcl -out $(BUILD)/spares_bad/scan -top dtg_slice -chains $(SCAN_CHAINS_dtg_slice) \
	  -netlist $(BUILD)/spares_bad/dtg_slice.v:1 -report $(call SCAN_REPORT,dtg_slice):0 \
	  $(foreach model,$(SCAN_MODELS),-model $(model)) 2> $(BUILD)/spares_bad/prepare.txt
	cat $(BUILD)/spares_bad/prepare.txt
	grep -q "^scan prepare: the chains hold \([0-9]*\) flops, the netlists .* scan flops" $(BUILD)/spares_bad/prepare.txt
	! BLOCK=dtg_slice BUILD_DIR=$(BUILD)/dtg_slice $(PNR_RUN) tests/cases/spares/untie_flop.tcl \
	  > $(BUILD)/spares_bad/floorplan.log 2>&1
	grep -q "^check_floorplan: scan flop spare_0_flop is not on scan_en" $(BUILD)/spares_bad/floorplan.log
	test "$$(grep -c '^check_floorplan: scan flop' $(BUILD)/spares_bad/floorplan.log)" = 1
	grep -q "^check_constraints: There are [0-9]* unclocked register/latch pins. spare_0_flop/CLK$$" \
	  $(BUILD)/spares_bad/floorplan.log
	! grep -q "^check_constraints: spare flop: .* spare_0_flop/" $(BUILD)/spares_bad/floorplan.log
	grep -q "^Error: .*check_constraints: the constraints leave 2 paths or ports unchecked" $(BUILD)/spares_bad/floorplan.log
	@echo "spares-bad: a spare flop off its tie net fails the scan flop count, the floorplan and the constraint check"

# Continuous integration runs its steps CI_JOBS at a time, the longest first, with every program at THREADS
# threads. A sign-off run takes every core of the machine unless told otherwise, so in CI each takes THREADS.
# Every step runs to its end even where another fails, and make ci fails if any step did.
CI_JOBS = 3
CI_THREADS = 4
CI_SIGNOFF = signoff run -j $(THREADS)
CI_STEPS = ci-function-dtg_top ci-grade ci-r32 ci-function-dtg_slice ci-function-dtg_frontend ci-eco early ci-flow \
  equivalence formal memory-gate-proof eco-bench-bad repair-bench-bad eco-formal

.PHONY: ci ci-steps
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target THREADS=$(CI_THREADS) ci-steps

ci-steps: $(CI_STEPS)

# the function checks of every level: lock, design description, testbench, coverage and mutants
.PHONY: ci-function $(foreach level,$(LEVELS),ci-function-$(level))
ci-function: $(foreach level,$(LEVELS),ci-function-$(level))
$(foreach level,$(LEVELS),ci-function-$(level)):
	$(CI_SIGNOFF) signoff/$(@:ci-function-%=%).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$(@:ci-function-%=%)

# the changed design's description and testbench, the testbench failing on the frozen RTL, and the proof on
# the patched copy
# The front-end's configuration runs the top's testbench, as the top's does, so CI runs it once.
.PHONY: ci-eco ci-eco-dtg_frontend ci-eco-dtg_top
ci-eco: ci-eco-dtg_frontend ci-eco-dtg_top
ci-eco-dtg_frontend: eco-source
	$(CI_SIGNOFF) signoff/dtg_frontend_eco.toml -D eco=$(ECO_BUILD) --only lock,design --out $(BUILD)/ci/dtg_frontend_eco
ci-eco-dtg_top: eco-source
	$(CI_SIGNOFF) signoff/dtg_top_eco.toml -D eco=$(ECO_BUILD) --only lock,design,bench --out $(BUILD)/ci/dtg_top_eco

# the 1.1 GHz grade: its copy of the sources and its synthesized levels, the top's description and testbench at
# 909 ps, and the early checks of every level and of the reduced outline on the synthesized netlists
GRADE_BUILD = build/grade_1100
CI_GRADE_EARLY = $(foreach level,$(LEVELS) dtg_top_reduced,ci-grade-early-$(level))
CI_GRADE_STEPS = ci-grade-bench ci-grade-bench-bad $(CI_GRADE_EARLY)

.PHONY: ci-grade ci-grade-synth ci-grade-bench ci-grade-bench-bad $(CI_GRADE_EARLY)
ci-grade: $(CI_GRADE_STEPS)

ci-grade-synth:
	$(MAKE) --no-print-directory GRADE=1100 grade-source $(foreach level,$(LEVELS),synth-$(level))

ci-grade-bench: ci-grade-synth
	$(CI_SIGNOFF) signoff/dtg_top_1100.toml --only lock,design,bench --out $(BUILD)/ci/dtg_top_1100

# the grade's testbench failing on the frozen RTL, the repair tests failing without the command port repair,
# then the memories' clock monitor in the grade's testbench, in one make so that the grade's copy is made once
# at a time
ci-grade-bench-bad: ci-grade-synth
	$(MAKE) --no-print-directory GRADE=1100 grade-bench-bad repair-bench-bad memory-clock-check

# the reduced outline is checked on the base top's netlist
$(CI_GRADE_EARLY): ci-grade-early-%: ci-grade-synth
	$(CI_SIGNOFF) signoff/$*_1100.toml --early $(GRADE_BUILD)/$(*:%_reduced=%)/synth/$(*:%_reduced=%).v

# the 32-row derivative: its copy of the sources and its synthesized levels, the top's description and
# testbench, the testbench failing on a broken copy, the repair tests failing without the command port repair,
# and the early checks of every level on the synthesized netlists; its coverage, mutants, memory clock monitor
# and proof run in make signoff-r32
R32_BUILD = build/grade_r32
CI_R32_EARLY = $(foreach level,$(LEVELS),ci-r32-early-$(level))
CI_R32_STEPS = ci-r32-bench ci-r32-bench-bad $(CI_R32_EARLY)

.PHONY: ci-r32 ci-r32-synth ci-r32-bench ci-r32-bench-bad $(CI_R32_EARLY)
ci-r32: $(CI_R32_STEPS)

ci-r32-synth:
	$(MAKE) --no-print-directory GRADE=r32 grade-source $(foreach level,$(LEVELS),synth-$(level))

ci-r32-bench: ci-r32-synth
	$(CI_SIGNOFF) signoff/dtg_top_r32.toml --only lock,design,bench --out $(BUILD)/ci/dtg_top_r32

ci-r32-bench-bad: ci-r32-synth
	$(MAKE) --no-print-directory GRADE=r32 derivative-bench-bad repair-bench-bad

$(CI_R32_EARLY): ci-r32-early-%: ci-r32-synth
	$(CI_SIGNOFF) signoff/$*_r32.toml --early $(R32_BUILD)/$*/synth/$*.v

# constraints and taps of every level before routing: the slice on the layout that CI places, the others on
# their synthesized netlists
.PHONY: early early-dtg_slice early-dtg_frontend early-dtg_top early-dtg_top_reduced
early: early-dtg_slice early-dtg_frontend early-dtg_top early-dtg_top_reduced
early-dtg_slice: $(BUILD)/dtg_slice/global_place/dtg_slice.def
	$(CI_SIGNOFF) signoff/dtg_slice.toml --early $<
early-dtg_frontend: $(BUILD)/dtg_frontend/synth/dtg_frontend.v
	$(CI_SIGNOFF) signoff/dtg_frontend.toml --early $<
early-dtg_top: $(BUILD)/dtg_top/synth/dtg_top.v
	$(CI_SIGNOFF) signoff/dtg_top.toml --early $<
early-dtg_top_reduced: $(BUILD)/dtg_top/synth/dtg_top.v
	$(CI_SIGNOFF) signoff/dtg_top_reduced.toml --early $<

# The changed design as the own checks see it: the slice as built, the front-end's netlist, final layout and
# views from the ECO stage with its earlier stages as built, and both tops as the ECO stage lays them out. Links
# are replaced in place, so that a check that reads them meanwhile is not cut off.
ECO_FRONTEND_FILES = synth/dtg_frontend.v $(foreach kind,def odb v spef sdc gds,final/dtg_frontend.$(kind)) \
  views/dtg_frontend.lef $(foreach view,slow typical fast,views/dtg_frontend_$(view).lib)
ECO_TOP_FILES = $(foreach top,dtg_top dtg_top_reduced,$(foreach kind,def odb v spef sdc gds,$(top)/final/dtg_top.$(kind)))
ECO_CONFIGS = dtg_slice:dtg_slice dtg_frontend:dtg_frontend_eco dtg_top:dtg_top_eco dtg_top_reduced:dtg_top_reduced_eco

.PHONY: eco-links
eco-links:
	cd $(ECO_BUILD)/dtg_frontend && ls $(ECO_FRONTEND_FILES) > /dev/null
	cd $(ECO_BUILD) && ls $(ECO_TOP_FILES) > /dev/null
	@mkdir -p $(ECO_LAYOUTS)/dtg_frontend $(ECO_REPORTS)
	ln -sfn $(abspath $(BUILD)/dtg_slice) $(ECO_LAYOUTS)/dtg_slice
	for entry in $(BUILD)/dtg_frontend/*; do case $${entry##*/} in synth|final|views) ;; \
	  *) ln -sfn $(abspath $(BUILD))/dtg_frontend/$${entry##*/} $(ECO_LAYOUTS)/dtg_frontend/$${entry##*/} ;; esac; done
	for folder in synth final views; do \
	  ln -sfn $(abspath $(ECO_BUILD))/dtg_frontend/$$folder $(ECO_LAYOUTS)/dtg_frontend/$$folder; done
	for top in dtg_top dtg_top_reduced; do \
	  [ -L $(ECO_LAYOUTS)/$$top ] || rm -rf $(ECO_LAYOUTS)/$$top; \
	  ln -sfn $(abspath $(ECO_BUILD))/$$top $(ECO_LAYOUTS)/$$top; done
	for pair in $(ECO_CONFIGS); do \
	  ln -sfn $(abspath $(ECO_SIGNOFF))/$${pair#*:} $(ECO_REPORTS)/$${pair%%:*}; done

# with ECO=1 every file under ECO_LAYOUTS comes from the links
ifneq ($(ECO),)
$(ECO_LAYOUTS)/%: | eco-links ;
endif

# the project's own checks of the final layouts, beside sign-off
FINAL_LAYOUTS = $(foreach level,$(PARTITIONS),$(CHECK_BUILD)/$(level)/final/$(level).def) $(TOP_FINAL).def
FINAL_NETLISTS = $(foreach level,$(PARTITIONS),$(CHECK_BUILD)/$(level)/final/$(level).v) $(TOP_FINAL).v
CHECK_TIMEOUT = timeout 1800

# vectorless power of each partition after placement and after the clock tree, as the flow sees it
STAGE_POWER = $(BUILD)/stage_power
STAGE_POWER_STAGES = place cts

.PHONY: stage-power
stage-power: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/cts/$(level).def) scripts/stage_power.tcl
	@mkdir -p $(STAGE_POWER)
	for level in $(PARTITIONS); do \
	  for stage in $(STAGE_POWER_STAGES); do \
	    BLOCK=$$level BUILD_DIR=$(BUILD)/$$level VIEW_CORNER=TT STAGE=$$stage \
	      $(CHECK_TIMEOUT) $(PNR_RUN) scripts/stage_power.tcl > $(STAGE_POWER)/$$level.$$stage.log 2>&1 \
	      || { tail -5 $(STAGE_POWER)/$$level.$$stage.log; exit 1; }; \
	    grep -q '^Total ' $(STAGE_POWER)/$$level.$$stage.log || { echo "stage-power: no total in $$level $$stage"; exit 1; }; \
	    printf '%s %s ' $$level $$stage; grep '^Total ' $(STAGE_POWER)/$$level.$$stage.log; \
	  done; \
	done

# the power at the workload of each level of the grade, by unit, cell kind and flop activity, from its sign-off
# report and final netlist; a report folder with a line cut short must fail
POWER_BREAKDOWN = $(BUILD)/power_breakdown
POWER_NETLIST_dtg_slice = $(BUILD)/dtg_slice/final/dtg_slice.v
POWER_NETLIST_dtg_frontend = $(BUILD)/dtg_frontend/final/dtg_frontend.v
POWER_NETLIST_dtg_top = $(BUILD)/dtg_top/final/dtg_top.v
POWER_NETLIST_dtg_top_reduced = $(REDUCED)/final/dtg_top.v
POWER_PARTITIONS = $(foreach level,$(PARTITIONS),--partition $(SIGNOFF_REPORTS)/$(level)$(GRADE_SUFFIX))

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: scripts/power_breakdown.py
	@test -n "$(GRADE)" || { echo "power-breakdown: GRADE is not set"; exit 1; }
	@mkdir -p $(POWER_BREAKDOWN)
	for level in $(LEVELS) dtg_top_reduced; do \
	  case $$level in dtg_top*) partitions="$(POWER_PARTITIONS)" ;; *) partitions= ;; esac; \
	  netlist=$$(case $$level in \
	    dtg_slice) echo $(POWER_NETLIST_dtg_slice) ;; dtg_frontend) echo $(POWER_NETLIST_dtg_frontend) ;; \
	    dtg_top) echo $(POWER_NETLIST_dtg_top) ;; dtg_top_reduced) echo $(POWER_NETLIST_dtg_top_reduced) ;; esac); \
	  scripts/power_breakdown.py --report $(SIGNOFF_REPORTS)/$${level}$(GRADE_SUFFIX) --netlist $$netlist \
	    --limits signoff/$${level}$(GRADE_SUFFIX).limits.toml $$partitions > $(POWER_BREAKDOWN)/$$level.rst \
	    || { cat $(POWER_BREAKDOWN)/$$level.rst; exit 1; }; \
	  grep -m1 '^power_mw ' $(POWER_BREAKDOWN)/$$level.rst | sed "s/^/power-breakdown: $$level /"; \
	done

power-breakdown-bad: scripts/power_breakdown.py
	! scripts/power_breakdown.py --report tests/cases/power_breakdown --netlist /dev/null \
	  --limits signoff/dtg_slice_1100.limits.toml > $(BUILD)/power_breakdown_bad.log 2>&1
	grep -q '^power_breakdown: .*instances.tsv:4: cannot parse' $(BUILD)/power_breakdown_bad.log
	@echo "power-breakdown-bad: a line cut short in the power table stops the breakdown"

# setup and hold at the enables of the memories' clock gates on each partition's final layout; a memory
# without a gate fails
GATE_ENABLES = $(BUILD)/gate_enables

.PHONY: gate-enables gate-enables-bad
gate-enables: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).def) scripts/gate_enables.tcl
	@mkdir -p $(GATE_ENABLES)
	for level in $(PARTITIONS); do \
	  BLOCK=$$level BUILD_DIR=$(BUILD)/$$level $(CHECK_TIMEOUT) $(PNR_RUN) scripts/gate_enables.tcl \
	    > $(GATE_ENABLES)/$$level.log 2>&1 || { tail -5 $(GATE_ENABLES)/$$level.log; exit 1; }; \
	  ! grep '^memory ' $(GATE_ENABLES)/$$level.log || exit 1; \
	  grep -q '^gate ' $(GATE_ENABLES)/$$level.log || { echo "gate-enables: no gate in $$level"; exit 1; }; \
	  grep '^gate ' $(GATE_ENABLES)/$$level.log | sed "s/^/$$level /"; \
	done

# release 1.2's slice, whose memories run on the free clock, must fail
gate-enables-bad: scripts/gate_enables.tcl
	@mkdir -p $(GATE_ENABLES)
	test -r $(RELEASE_BUILD)/dtg_slice/final/dtg_slice.odb
	BLOCK=dtg_slice BUILD_DIR=$(RELEASE_BUILD)/dtg_slice $(CHECK_TIMEOUT) $(PNR_RUN) scripts/gate_enables.tcl \
	  > $(GATE_ENABLES)/bad.log 2>&1 || { tail -5 $(GATE_ENABLES)/bad.log; exit 1; }
	grep -c '^memory .* has no clock gate$$' $(GATE_ENABLES)/bad.log | grep -qx 7
	@echo "gate-enables-bad: release 1.2's slice has seven memories without a clock gate"

# placed size: standard cells of each final layout and of the whole block, four slices, the front-end and the top,
# then the spare cells that a metal-only change used and those left
SIZE = $(BUILD)/placed_size$(RESULT_SUFFIX).txt
SIZE_NETLISTS = dtg_slice:$(CHECK_BUILD)/dtg_slice/final/dtg_slice.v:4 \
  dtg_frontend:$(CHECK_BUILD)/dtg_frontend/final/dtg_frontend.v:1 $(TOP_DIR):$(TOP_FINAL).v:1

.PHONY: size size-bad
size: $(FINAL_LAYOUTS) scripts/placed_size.tcl scripts/spare_use.tcl
	scripts/placed_size.tcl $(SIZE_NETLISTS) > $(SIZE) || { cat $(SIZE); exit 1; }
	scripts/spare_use.tcl $(SIZE_NETLISTS) >> $(SIZE) 2>&1 || { cat $(SIZE); exit 1; }
	cat $(SIZE)

# Copies of the release front-end's netlist with spare_1_xor2 changed: off its tie net and driving a net it must
# count as used, driving a net from its tie or off the tie with an open output it must fail.
SIZE_BAD = $(BUILD)/size_bad
SIZE_BAD_NETLIST = $(BUILD)/dtg_frontend/final/dtg_frontend.v
SIZE_BAD_INPUT = / spare_1_xor2 (/,/;/ s/\.A(spare_1_low)/.A(spare_bad_in)/
SIZE_BAD_OUTPUT = / spare_1_xor2 (/,/;/ s/));$$/), .Y(spare_bad_out));/

size-bad: $(BUILD)/dtg_frontend/final/dtg_frontend.def scripts/spare_use.tcl
	rm -rf $(SIZE_BAD)
	@mkdir -p $(SIZE_BAD)
	sed -e '$(SIZE_BAD_INPUT)' -e '$(SIZE_BAD_OUTPUT)' $(SIZE_BAD_NETLIST) > $(SIZE_BAD)/used.v
	sed -e '$(SIZE_BAD_OUTPUT)' $(SIZE_BAD_NETLIST) > $(SIZE_BAD)/driven.v
	sed -e '$(SIZE_BAD_INPUT)' $(SIZE_BAD_NETLIST) > $(SIZE_BAD)/open.v
	test "$$(diff $(SIZE_BAD_NETLIST) $(SIZE_BAD)/used.v | grep -c '^>')" = 2
	test "$$(diff $(SIZE_BAD_NETLIST) $(SIZE_BAD)/driven.v | grep -c '^>')" = 1
	test "$$(diff $(SIZE_BAD_NETLIST) $(SIZE_BAD)/open.v | grep -c '^>')" = 1
	scripts/spare_use.tcl dtg_frontend:$(SIZE_BAD)/used.v:1 > $(SIZE_BAD)/used.txt
	test "$$(grep '^spare used: ' $(SIZE_BAD)/used.txt)" = "spare used: dtg_frontend spare_1_xor2 XOR2x1_ASAP7_75t_R"
	! scripts/spare_use.tcl dtg_frontend:$(SIZE_BAD)/driven.v:1 > $(SIZE_BAD)/driven.txt 2>&1
	grep -q "spare_1_xor2 drives spare_bad_out while every input is on spare_1_low" $(SIZE_BAD)/driven.txt
	! scripts/spare_use.tcl dtg_frontend:$(SIZE_BAD)/open.v:1 > $(SIZE_BAD)/open.txt 2>&1
	grep -q "spare_1_xor2 is off spare_1_low, but its output is open" $(SIZE_BAD)/open.txt
	@echo "size-bad: the moved spare counts as used, and the tied spare with a load and the untied one without fail"

# four-state simulation of the top from both resets at their minimum lengths
XCHECK = $(BUILD)/xcheck$(RESULT_SUFFIX)
XCHECK_MODELS = $(BUILD)/scan_sim/cells.v $(BUILD)/scan_sim/clock_gates.v tests/scan/tap_cell.v \
  $(sort $(wildcard tb/models/*.v))

define xcheck_simulation
	rm -rf $(1)
	@mkdir -p $(1)
	printf '%s\n' $(XCHECK_MODELS) $(2) tests/xcheck/xcheck_tb.sv > $(1)/run.f
	$(CHECK_TIMEOUT) $(XCHECK_SIM_RUN) $(1)/run.f +results=$(1)/results.txt > $(1)/sim.log 2>&1 \
	  || { tail -20 $(1)/sim.log; exit 1; }
endef

.PHONY: xcheck xcheck-cut
xcheck: $(XCHECK_MODELS) $(FINAL_LAYOUTS)
	$(call xcheck_simulation,$(XCHECK)/dtg_top,$(FINAL_NETLISTS))
	tests/xcheck/check.tcl $(XCHECK)/dtg_top/results.txt

# the top with the front-end's reset pin left open, which must leave the trigger and the density stream unknown
xcheck-cut: $(XCHECK_MODELS) $(FINAL_LAYOUTS)
	@mkdir -p $(XCHECK)/cut_netlist
	tests/xcheck/cut_reset.tcl $(TOP_FINAL).v u_frontend rst_n $(XCHECK)/cut_netlist/dtg_top.v
	$(call xcheck_simulation,$(XCHECK)/cut,$(filter-out %/dtg_top.v,$(FINAL_NETLISTS)) $(XCHECK)/cut_netlist/dtg_top.v)
	! tests/xcheck/check.tcl $(XCHECK)/cut/results.txt > $(XCHECK)/cut/check.txt
	grep -q "^xcheck: trig_pulse unknown" $(XCHECK)/cut/check.txt
	grep -q "^xcheck: m_axis_dens_tvalid unknown" $(XCHECK)/cut/check.txt
	@echo "xcheck-cut: without the front-end's reset, trig_pulse and m_axis_dens_tvalid are unknown"

# flat setup and hold of the top with the partitions' netlists and extracted wires, at both corners
FLAT = $(BUILD)/flat_timing$(RESULT_SUFFIX)
MODES = func shift

define flat_timing
	@mkdir -p $(2)
	FLAT_MODE=$(1) FLAT_BUILD=$(3) FLAT_TOP_DIR=$(TOP_DIR) FLAT_REPORTS=$(2) FLAT_SDC=$(4) $(CHECK_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl \
	  > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
	scripts/check_log.tcl $(2)/$(1).log
endef

.PHONY: flat-timing flat-timing-bad $(foreach mode,$(MODES),flat-timing-$(mode))
flat-timing: $(foreach mode,$(MODES),flat-timing-$(mode))
$(foreach mode,$(MODES),flat-timing-$(mode)): flat-timing-%: $(FINAL_LAYOUTS)
	rm -f $(FLAT)/flat_$*.txt
	$(call flat_timing,$*,$(FLAT),$(CHECK_BUILD),)
	cat $(FLAT)/flat_$*.txt

# Copies of the layouts without the top's extracted wires, and with every second net left out of the slice's,
# must stop the run, and a 600 ps clock must fail it.
flat-timing-bad: $(FINAL_LAYOUTS)
	rm -rf $(FLAT)/missing $(FLAT)/bare $(FLAT)/tight
	@mkdir -p $(FLAT)/missing/$(TOP_DIR)/final $(FLAT)/bare/dtg_slice/final $(FLAT)/tight
	$(foreach level,$(PARTITIONS),mkdir -p $(FLAT)/missing/$(level); \
	  ln -s $(abspath $(CHECK_BUILD)/$(level)/final) $(FLAT)/missing/$(level)/final;)
	ln -s $(abspath $(TOP_FINAL).v) $(FLAT)/missing/$(TOP_DIR)/final/dtg_top.v
	! $(MAKE) --no-print-directory flat-timing-run-missing > $(FLAT)/missing/make.log 2>&1
	grep -q "cannot read .*dtg_top.spef" $(FLAT)/missing/func.log
	$(foreach level,$(TOP_DIR) dtg_frontend,mkdir -p $(FLAT)/bare/$(level); \
	  ln -s $(abspath $(CHECK_BUILD)/$(level)/final) $(FLAT)/bare/$(level)/final;)
	ln -s $(abspath $(CHECK_BUILD)/dtg_slice/final/dtg_slice.v) $(FLAT)/bare/dtg_slice/final/dtg_slice.v
	awk '/^\*D_NET/ { nets++; skip = nets % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(CHECK_BUILD)/dtg_slice/final/dtg_slice.spef > $(FLAT)/bare/dtg_slice/final/dtg_slice.spef
	! $(MAKE) --no-print-directory flat-timing-run-bare > $(FLAT)/bare/make.log 2>&1
	grep -q "loaded drivers have no parasitics" $(FLAT)/bare/func.log
	printf 'set core_period 600\nsource constraints/dtg_top_func.sdc\n' > $(FLAT)/tight/dtg_top_func.sdc
	! $(MAKE) --no-print-directory flat-timing-run-tight > $(FLAT)/tight/make.log 2>&1
	grep -q "^flat timing func slow: setup wns -.* fail$$" $(FLAT)/tight/flat_func.txt
	@echo "flat-timing-bad: a missing SPEF and a slice SPEF short of half its nets stop the run, and a 600 ps clock fails setup"

.PHONY: flat-timing-run-missing flat-timing-run-bare flat-timing-run-tight
flat-timing-run-missing:
	$(call flat_timing,func,$(FLAT)/missing,$(FLAT)/missing,)
flat-timing-run-bare:
	$(call flat_timing,func,$(FLAT)/bare,$(FLAT)/bare,)
flat-timing-run-tight:
	$(call flat_timing,func,$(FLAT)/tight,$(CHECK_BUILD),$(FLAT)/tight/dtg_top_func.sdc)

# targets that sign-off does not judge: threshold mix, starting utilization, channels, the chip's M7 tracks,
# pin edges and the IR drop shared between the levels
TARGETS = $(BUILD)/targets$(RESULT_SUFFIX)
SIGNOFF_OUT = $(BUILD)/signoff
ECO_SIGNOFF ?= $(SIGNOFF_OUT)
CHECK_SIGNOFF = $(if $(ECO),$(ECO_REPORTS),$(SIGNOFF_OUT))

# floorplan checks of each level at the floorplan and on the final layout; check_targets.tcl reads their logs
# The reduced top has no floorplan of its own, so only its final layout is checked.
TOP_STAGES = $(if $(TOP_SUFFIX),final,floorplan final)

define floorplan_targets
	for level in $(PARTITIONS); do for stage in floorplan final; do \
	  BLOCK=$$level BUILD_DIR=$(CHECK_BUILD)/$$level TARGETS_STAGE=$$stage TARGETS_BREAK=$(2) \
	  $(CHECK_TIMEOUT) $(PNR_RUN) scripts/floorplan_targets.tcl > $(1)/$${level}_$$stage.log 2>&1; \
	done; done; \
	for stage in $(TOP_STAGES); do \
	  OUTLINE=$(TOP_OUTLINE) BLOCK=dtg_top BUILD_DIR=$(CHECK_BUILD)/$(TOP_DIR) TARGETS_STAGE=$$stage TARGETS_BREAK=$(2) \
	  $(CHECK_TIMEOUT) $(PNR_RUN) scripts/floorplan_targets.tcl > $(1)/dtg_top_$$stage.log 2>&1; \
	done; true
endef

.PHONY: targets targets-bad targets-pending-bad

# the project's one list of open items, which the sign-off command reads as well
OPEN_ITEMS = tb/pending
targets: $(FINAL_LAYOUTS)
	rm -rf $(TARGETS)
	@mkdir -p $(TARGETS)
	$(call floorplan_targets,$(TARGETS),)
	scripts/check_targets.tcl -logs $(TARGETS) -signoff $(CHECK_SIGNOFF) -netlists $(CHECK_BUILD) -layouts $(CHECK_BUILD) \
	  -top $(TOP_DIR) -pending $(OPEN_ITEMS) -suffix '$(GRADE_SUFFIX)' > $(TARGETS)/targets.txt \
	  || { cat $(TARGETS)/targets.txt; exit 1; }
	cat $(TARGETS)/targets.txt

# The derivative's missed target stands as a row of the open items. The check must fail on the open items
# without that row, with a row for a target that is met, and with a row that names no target. It reads the
# floorplan sessions of the last make targets, so that the miss is printed once in a run.
TARGETS_PENDING_BAD = $(TARGETS)/pending_bad
TARGETS_PENDING_CASES = met_row unknown_row

$(TARGETS)/targets.txt:
	@echo "targets: $@ is missing; run make targets first"
	@exit 1

targets-pending-bad: $(TARGETS)/targets.txt
	@test "$(GRADE)" = r32 || { echo "targets-pending-bad: only the derivative has a listed target (GRADE=r32)"; exit 1; }
	rm -rf $(TARGETS_PENDING_BAD)
	@mkdir -p $(TARGETS_PENDING_BAD)
	sed -n 's/^MISS .*; listed in $(subst /,[/],$(OPEN_ITEMS)) as \([^ ]*\)$$/\1/p' $(TARGETS)/targets.txt \
	  > $(TARGETS_PENDING_BAD)/rows.txt
	test -s $(TARGETS_PENDING_BAD)/rows.txt
	grep -v -F -f $(TARGETS_PENDING_BAD)/rows.txt $(OPEN_ITEMS) > $(TARGETS_PENDING_BAD)/unlisted.txt || true
	$(foreach case,$(TARGETS_PENDING_CASES),cat $(OPEN_ITEMS) tests/cases/targets/pending_$(case).txt \
	  > $(TARGETS_PENDING_BAD)/$(case).txt;)
	for case in unlisted $(TARGETS_PENDING_CASES); do \
	  ! scripts/check_targets.tcl -logs $(TARGETS) -signoff $(CHECK_SIGNOFF) -netlists $(CHECK_BUILD) \
	    -layouts $(CHECK_BUILD) -top $(TOP_DIR) -pending $(TARGETS_PENDING_BAD)/$$case.txt -suffix '$(GRADE_SUFFIX)' \
	    > $(TARGETS_PENDING_BAD)/$$case.out 2>&1 || exit 1; \
	  echo "targets-pending-bad: $$case"; grep -v '^pass' $(TARGETS_PENDING_BAD)/$$case.out | sed 's/^/  /'; \
	done
	test "$$(grep -c '^FAIL' $(TARGETS_PENDING_BAD)/unlisted.out)" = "$$(grep -c . $(TARGETS_PENDING_BAD)/rows.txt)"
	! grep -q '^MISS' $(TARGETS_PENDING_BAD)/unlisted.out
	grep -q '^FAIL  pending .* stands for a target that is met$$' $(TARGETS_PENDING_BAD)/met_row.out
	grep -q '^FAIL  pending .* names no target of these levels$$' $(TARGETS_PENDING_BAD)/unknown_row.out
	@echo "targets-pending-bad: the targets check fails without the listed row, with a row for a met target and with a row that names no target"

# every target missed once: SLVT cells in place of the others, the layouts broken by
# tests/cases/targets/break_layout.tcl, and sign-off reports whose drops are raised
TARGET_LINES = 20
targets-bad: $(FINAL_LAYOUTS)
	rm -rf $(TARGETS)/bad
	@mkdir -p $(TARGETS)/bad
	$(foreach level,$(PARTITIONS),mkdir -p $(TARGETS)/bad/netlists/$(level)/final; \
	  sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECK_BUILD)/$(level)/final/$(level).v \
	  > $(TARGETS)/bad/netlists/$(level)/final/$(level).v;)
	mkdir -p $(TARGETS)/bad/netlists/$(TOP_DIR)/final
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(TOP_FINAL).v > $(TARGETS)/bad/netlists/$(TOP_DIR)/final/dtg_top.v
	$(call floorplan_targets,$(TARGETS)/bad,tests/cases/targets/break_layout.tcl)
	$(foreach level,$(PARTITIONS),tests/cases/targets/raise_drop.tcl $(CHECK_SIGNOFF)/$(level)/report.json \
	  $(TARGETS)/bad/signoff/$(level)/report.json 1.6;)
	tests/cases/targets/raise_drop.tcl $(CHECK_SIGNOFF)/$(TOP_DIR)/report.json \
	  $(TARGETS)/bad/signoff/$(TOP_DIR)/report.json 2.4
	! scripts/check_targets.tcl -logs $(TARGETS)/bad -signoff $(TARGETS)/bad/signoff \
	  -netlists $(TARGETS)/bad/netlists -layouts $(CHECK_BUILD) -top $(TOP_DIR) > $(TARGETS)/bad/targets.txt
	cat $(TARGETS)/bad/targets.txt
	! grep -q "^pass" $(TARGETS)/bad/targets.txt
	test "$$(grep -v '^FAIL  floorplan_other' $(TARGETS)/bad/targets.txt | grep -c '^FAIL')" = $(TARGET_LINES)
	@echo "targets-bad: all $(TARGET_LINES) target lines fail"

# The top's supply bumps are sign-off's power sources. Their feed points are derived from the M9 straps of the
# final layout, and the [power] table committed in the top's sign-off file must equal the derived one.
BUMPS = $(BUILD)/bumps$(RESULT_SUFFIX)
BUMP_CONFIG ?= signoff/$(TOP_DIR)$(GRADE_SUFFIX)$(ECO_SUFFIX).toml
BUMP_INPUTS = $(TOP_FINAL).def $(CHECK_ABSTRACTS) scripts/bump_sources.tcl

define bump_sources
BUMP_LEFS="$(CELL_LEF) $(CHECK_ABSTRACTS)" BUMP_DEF=$(1) BUMP_OUT=$(2)/sources.toml \
	  $(PNR_RUN) scripts/bump_sources.tcl > $(2)/sources.log 2>&1
endef

.PHONY: bump-sources bump-sources-bad
bump-sources: $(BUMP_INPUTS)
	@mkdir -p $(BUMPS)
	$(call bump_sources,$<,$(BUMPS)) || { tail -5 $(BUMPS)/sources.log; exit 1; }
	awk '/^\[power\]$$/ { keep = 1 } keep && /^$$/ { exit } keep' $(BUMP_CONFIG) > $(BUMPS)/committed.toml
	diff -u $(BUMPS)/committed.toml $(BUMPS)/sources.toml \
	  || { echo "bump-sources: the [power] table of $(BUMP_CONFIG) differs from $(BUMPS)/sources.toml"; exit 1; }
	@echo "bump-sources: the feed points in $(BUMP_CONFIG) match the final layout"

# a copy of the final layout without its M9 straps must stop the generator
bump-sources-bad: $(BUMP_INPUTS)
	rm -rf $(BUMPS)/bad
	@mkdir -p $(BUMPS)/bad
	awk '!/^ *NEW M9 [0-9]+ /' $< > $(BUMPS)/bad/dtg_top.def
	! grep -qE '^ *(\+ ROUTED|NEW) M9 ' $(BUMPS)/bad/dtg_top.def
	! $(call bump_sources,$(BUMPS)/bad/dtg_top.def,$(BUMPS)/bad)
	grep "^bump sources: VDD has 0 straps on M9" $(BUMPS)/bad/sources.log
	@echo "bump-sources-bad: the layout without M9 straps gives no feed points"

include mk/handoff.mk
include mk/model_check.mk
include mk/ir_estimate.mk
include mk/formal.mk
include mk/eco_source.mk
include mk/eco.mk
include mk/memory_clock.mk
include mk/derivative.mk

# Sign-off of release 1.7: three products, each rebuilt from the sources to its final layouts and views and then
# judged in one sequence. Release 1.2 (the 1.0 GHz grade): release 1.1's layouts, the patch derived again and
# compared with the committed one, the ECO stage's changed front-end and both tops laid out from the patched
# copy, the sign-off command on the slice, the changed front-end and both tops in turn, and release 1.1's
# hand-off, then the project's own checks on both outlines, the comparison of their pins and the hand-off, all
# with ECO=1. The 1.1 GHz grade follows the same way with GRADE=1100, with its pins also
# compared with release 1.2's, its port buffers checked and its testbench seen to fail on the frozen RTL. The
# 32-row derivative (GRADE=r32) has one outline, the order of its top's pins against release 1.2's, its own
# function checks and its hand-off. make signoff-1.1 runs release 1.1's own sign-off, whose tops fail the
# crossing check.
# Every step runs, each failure is listed in failed.txt, and the run fails at the end if any step failed. A
# target that is missed and listed in the open items is printed as MISS, gathered in listed.txt and named in
# the last line, which then reads "open". The sign-off runs stand on a line of their own, because make -n runs
# every line that names $(MAKE).
SIGNOFF_LAYOUTS = $(foreach level,$(LEVELS),final-$(level)) $(foreach level,$(PARTITIONS),views-$(level)) \
  final-dtg_top_reduced
SIGNOFF_CHECKS = scan-sim xcheck flat-timing targets bump-sources size model-check
REDUCED_CHECKS = scan-sim-dtg_top_reduced xcheck flat-timing targets bump-sources size model-check
CLOSING_STEPS = compare-pins handoff
SIGNOFF_GREP = "^MISS \|^targets-pending-bad: \|^pin-order-bad: \|^derivative[-a-z]*: \|^memory-gate-proof\(-bad\)\?: \|^memory-clock-check\(-mutants\)\?: \|^gate-enables-bad: \|^dtg_[a-z]* gate \|^power-breakdown\(-bad\)\?: \|^dtg_[a-z]* \(place\|cts\) Total \|^grade-bench-bad: \|^repair-bench-bad: \|^port-buffers\(-bad\)\?: \|^port buffer distance: \|^compare-pins-release: \|^eco-patch: \|DONE (\|^flat timing \|^pass \|^FAIL \|^scan check: \|^xcheck: \|^bump-sources: \|^compare_pins: \|^block placed cells \|^block spare cells \|^spare used: \|^handoff: \|^model check\|^eco-links: "
ECO_SIGNOFF_CONFIGS = dtg_slice dtg_frontend_eco dtg_top_eco dtg_top_reduced_eco

# configurations, then the steps of make before the checks, then the settings of every make step, whose logs
# take the suffix, then the checks of the reduced outline and the closing steps
define signoff_sequence
	@mkdir -p $(SIGNOFF_OUT)
	for config in $(1); do \
	  case $$config in *_eco) options="-D eco=$(ECO_BUILD)" ;; *) options= ;; esac; \
	  signoff run signoff/$$config.toml $$options > $(SIGNOFF_OUT)/$$config.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$config.log | grep -q '^SIGNOFF PASS' || echo "signoff $$config" >> $(SIGNOFF_OUT)/failed.txt; \
	  tail -1 $(SIGNOFF_OUT)/$$config.log; \
	done
	for step in $(2); do \
	  $(MAKE) --no-print-directory $$step $(3) > $(SIGNOFF_OUT)/$${step}$(4).log 2>&1 \
	    || echo "make $$step $(3)" >> $(SIGNOFF_OUT)/failed.txt; \
	  grep -h $(SIGNOFF_GREP) $(SIGNOFF_OUT)/$${step}$(4).log || true; \
	  $(call signoff_listed,$${step}$(4),make $$step $(3)); \
	done
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=final $(3) > $(SIGNOFF_OUT)/$${check}$(4).log 2>&1 \
	    || echo "make $$check $(3)" >> $(SIGNOFF_OUT)/failed.txt; \
	  grep -h $(SIGNOFF_GREP) $(SIGNOFF_OUT)/$${check}$(4).log || true; \
	  $(call signoff_listed,$${check}$(4),make $$check $(3)); \
	done
	for check in $(5); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=final TOP_DIR=dtg_top_reduced $(3) \
	    > $(SIGNOFF_OUT)/$${check}_reduced$(4).log 2>&1 \
	    || echo "make $$check TOP_DIR=dtg_top_reduced $(3)" >> $(SIGNOFF_OUT)/failed.txt; \
	  grep -h $(SIGNOFF_GREP) $(SIGNOFF_OUT)/$${check}_reduced$(4).log || true; \
	  $(call signoff_listed,$${check}_reduced$(4),make $$check TOP_DIR=dtg_top_reduced $(3)); \
	done
	for step in $(6); do \
	  $(MAKE) --no-print-directory $$step $(3) > $(SIGNOFF_OUT)/$${step}$(4).log 2>&1 \
	    || echo "make $$step $(3)" >> $(SIGNOFF_OUT)/failed.txt; \
	  grep -h $(SIGNOFF_GREP) $(SIGNOFF_OUT)/$${step}$(4).log || true; \
	  $(call signoff_listed,$${step}$(4),make $$step $(3)); \
	done
endef

# the MISS lines of step log $(1).log, after the step's command $(2)
signoff_listed = sed -n "s/^MISS  */$(2): /p" $(SIGNOFF_OUT)/$(1).log >> $(SIGNOFF_OUT)/listed.txt

# the verdict on $(1): failed, open with the listed misses, or passed
define signoff_verdict
	@if [ -s $(SIGNOFF_OUT)/failed.txt ]; then echo "signoff: failed:"; cat $(SIGNOFF_OUT)/failed.txt; exit 1; fi
	@if [ -s $(SIGNOFF_OUT)/listed.txt ]; then \
	  echo "signoff: listed misses, each a row of $(OPEN_ITEMS):"; cat $(SIGNOFF_OUT)/listed.txt; \
	  echo "signoff: open: every level and every check of $(1) passed but the $$(grep -c . $(SIGNOFF_OUT)/listed.txt) listed above"; \
	else echo "signoff: every level and every check of $(1) passed"; fi
endef

signoff_start = rm -f $(SIGNOFF_OUT)/failed.txt $(SIGNOFF_OUT)/listed.txt

# The 1.1 GHz grade's own checks read each level's sign-off report through a link under the level's name.
GRADE_SIGNOFF_CONFIGS = $(foreach level,$(LEVELS) dtg_top_reduced,$(level)_1100)

.PHONY: grade-reports
grade-reports:
	@test -n "$(GRADE)" || { echo "grade-reports: GRADE is not set"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT)
	for level in $(PARTITIONS) $(GRADE_TOPS); do \
	  ln -sfn $(abspath $(SIGNOFF_REPORTS))/$${level}$(GRADE_SUFFIX) $(SIGNOFF_OUT)/$$level; done

# the layouts of each product; the other two compare their tops' pins and port buffers with release 1.2's
.PHONY: layouts-1.2 layouts-1100 layouts-r32
layouts-1.2:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory eco-patch eco-tops

layouts-1100:
	$(MAKE) --no-print-directory GRADE=1100 $(SIGNOFF_LAYOUTS)

R32_LAYOUTS = $(foreach level,$(LEVELS),final-$(level)) $(foreach level,$(PARTITIONS),views-$(level))
layouts-r32:
	$(MAKE) --no-print-directory GRADE=r32 $(R32_LAYOUTS)

# each product's sequence, which make -j runs side by side
.PHONY: product-1.2 product-1100 product-r32
product-1.2: layouts-1.2
	$(call signoff_sequence,$(ECO_SIGNOFF_CONFIGS),eco-formal repair-bench-bad eco-links handoff-release,ECO=1,_eco,$(REDUCED_CHECKS),$(CLOSING_STEPS))

# the memories' clock gates of the 1.1 GHz grade: proof, monitor, enable timing and power
GRADE_POWER_STEPS = memory-gate-proof memory-gate-proof-bad memory-clock-check memory-clock-check-mutants gate-enables \
  gate-enables-bad power-breakdown power-breakdown-bad stage-power

product-1100: layouts-1100 layouts-1.2
	$(call signoff_sequence,$(GRADE_SIGNOFF_CONFIGS),grade-reports compare-pins-release port-buffers port-buffers-bad grade-bench-bad repair-bench-bad $(GRADE_POWER_STEPS),GRADE=1100,_1100,$(REDUCED_CHECKS),$(CLOSING_STEPS))

# the derivative: the order of its top's pins against release 1.2's, its port buffers, the enables of its
# memories' clock gates, its testbench and proof checks, then the own checks, its hand-off and the check of its
# listed target
R32_SIGNOFF_CONFIGS = $(foreach level,$(LEVELS),$(level)_r32)
DERIVATIVE_STEPS = derivative-bench-bad repair-bench-bad derivative-memory-clock derivative-memory-clock-bad derivative-formal \
  derivative-readout-pace derivative-readout-pace-bad
R32_STEPS = grade-reports pin-order pin-order-bad port-buffers gate-enables $(DERIVATIVE_STEPS)

product-r32: layouts-r32 layouts-1.2
	$(call signoff_sequence,$(R32_SIGNOFF_CONFIGS),$(R32_STEPS),GRADE=r32,_r32,,handoff targets-pending-bad)

# release 1.7: the three products, which make -j runs side by side
.PHONY: signoff signoff-1.2 signoff-1100 signoff-r32 signoff-1.1
signoff:
	$(signoff_start)
	$(MAKE) --no-print-directory product-1.2 product-1100 product-r32
	$(call signoff_verdict,the three products)

signoff-1.2:
	$(signoff_start)
	$(MAKE) --no-print-directory product-1.2
	$(call signoff_verdict,release 1.2)

signoff-1100:
	$(signoff_start)
	$(MAKE) --no-print-directory product-1100
	$(call signoff_verdict,the 1.1 GHz grade)

signoff-r32:
	$(signoff_start)
	$(MAKE) --no-print-directory product-r32
	$(call signoff_verdict,the 32-row derivative)

signoff-1.1:
	$(signoff_start)
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	$(call signoff_sequence,$(LEVELS) dtg_top_reduced,,,,$(REDUCED_CHECKS),$(CLOSING_STEPS))
	$(call signoff_verdict,release 1.1)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(REDUCED)
