# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement of both levels
# ----------------------------------------------------------------------------

ifndef SYNTH_RUN
include tools/tools.mk
endif
include flow/settings.mk
include flow/settings_top.mk

FLOW_DIR    ?= build/flow
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
NUM_SLICES  ?= 6

SLICE_DIR   := $(FLOW_DIR)/slice
TOP_DIR     := $(FLOW_DIR)/top

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SLICE_SDC   ?= constraints/junco_slice.func.sdc
TOP_SDC     ?= constraints/junco_drw.layout.sdc
# Files that a level's SDC sources, which its stage keys hash with it
SLICE_SDC_SOURCES :=
TOP_SDC_SOURCES   := constraints/junco_drw.func.sdc

.DELETE_ON_ERROR:
.PHONY: synth-slice synth-top floorplan-slice global-place-slice place-slice abstract-slice \
        floorplan-top place-top equiv-slice equiv-top timing-placed-top check-floorplan check-floorplan-top \
        flow-images flow-images-routed check-budget-top FORCE

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A key holds the hash of a stage's input files and settings and is rewritten
# only when that hash changes, so a stage reruns on content, not on dates.
# The files' names are left out, so a build folder can move.
define stage_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "key changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_LIBS   = $(STDCELL_LIBS_SS) $(SRAM_LIBS)
export SDC_INCLUDE_DIR ?= /opt/signoff

$(SLICE_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/settings.mk,$(DONT_USE_CELLS) $(SYNTH_LIBS))

$(SLICE_DIR)/synth/netlist.v: $(SLICE_DIR)/synth.key
	mkdir -p $(SLICE_DIR)/synth
	SYNTH_TOP=junco_slice SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="" \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$(SLICE_DIR)/synth LIB_FILES="$(SYNTH_LIBS)" \
	  $(SYNTH_RUN) > $(SLICE_DIR)/synth/synth.log 2>&1 || { tail -30 $(SLICE_DIR)/synth/synth.log; exit 1; }
	$(PYTHON) flow/cell_count.py $(SLICE_DIR)/synth/cells.rpt > $(SLICE_DIR)/synth/count.txt
	cat $(SLICE_DIR)/synth/count.txt

$(TOP_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) $(TOP_SDC) $(TOP_SDC_SOURCES) $(SYNTH_SCRIPT) flow/settings.mk,$(DONT_USE_CELLS) $(SYNTH_LIBS) $(NUM_SLICES))

$(TOP_DIR)/synth/netlist.v: $(TOP_DIR)/synth.key
	mkdir -p $(TOP_DIR)/synth
	SYNTH_TOP=junco_drw SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="junco_slice" \
	SYNTH_PARAMETERS="NUM_SLICES=$(NUM_SLICES)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_DIR)/synth LIB_FILES="$(SYNTH_LIBS)" \
	  $(SYNTH_RUN) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth/synth.log; exit 1; }
	$(PYTHON) flow/cell_count.py $(TOP_DIR)/synth/cells.rpt > $(TOP_DIR)/synth/count.txt
	cat $(TOP_DIR)/synth/count.txt

synth-slice: $(SLICE_DIR)/synth/netlist.v
synth-top: $(TOP_DIR)/synth/netlist.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
PNR_LIBS         = $(STDCELL_LIBS_SS) $(SRAM_LIBS)
FLOW_SCRIPTS     = flow/platform.tcl flow/checks.tcl flow/settings.mk
SLICE_LAYOUT_ENV = LEVEL=slice DESIGN=junco_slice SDC_FILE=$(SLICE_SDC) \
                   MACRO_LEFS="$(SRAM_LEFS)" LIB_FILES="$(PNR_LIBS)" \
                   MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) SCAN_PORT_BASE=0

# run_layout: stage script, stage folder, environment
define run_layout
	mkdir -p $(2)
	$(3) STAGE_DIR=$(2) $(PNR_RUN) -log $(2)/$(notdir $(basename $(1))).log $(1) > /dev/null 2>&1 \
	  || { tail -40 $(2)/$(notdir $(basename $(1))).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------------
$(SLICE_DIR)/floorplan.key: $(SLICE_DIR)/synth/netlist.v FORCE
	$(call stage_key,$< $(SLICE_SDC) flow/floorplan.py flow/run_floorplan.tcl flow/pdn.tcl \
	  flow/scan_swap.tcl $(FLOW_SCRIPTS),$(NUM_SLICES))

$(SLICE_DIR)/floorplan/floorplan.odb: $(SLICE_DIR)/floorplan.key
	mkdir -p $(SLICE_DIR)/floorplan
	$(PYTHON) flow/floorplan.py slice --count $(SLICE_DIR)/synth/count.txt --num-slices $(NUM_SLICES) \
	  --utilization $(CORE_UTILIZATION) --growth $(PLACED_AREA_GROWTH) --slice-gap $(SLICE_GAP) \
	  --channel $(CHANNEL_WIDTH) --aspect $(DIE_ASPECT) \
	  --halo $(MACRO_ROWS_HALO_X) --lef $(SRAM_LEFS) $(word 1,$(SC_LEF)) --out $(SLICE_DIR)/floorplan
	$(call run_layout,flow/run_floorplan.tcl,$(SLICE_DIR)/floorplan,$(SLICE_LAYOUT_ENV) \
	  NETLIST=$(SLICE_DIR)/synth/netlist.v FLOORPLAN_GEOMETRY=$(SLICE_DIR)/floorplan/floorplan_geometry.tcl)

floorplan-slice: $(SLICE_DIR)/floorplan/floorplan.odb

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------
$(SLICE_DIR)/global.key: $(SLICE_DIR)/floorplan/floorplan.odb FORCE
	$(call stage_key,$< $(SLICE_SDC) flow/run_place.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS),)

$(SLICE_DIR)/global/global.odb: $(SLICE_DIR)/global.key
	$(call run_layout,flow/run_place.tcl,$(SLICE_DIR)/global,$(SLICE_LAYOUT_ENV) \
	  FLOORPLAN_DB=$(SLICE_DIR)/floorplan/floorplan.odb SCAN_CHAIN_FILE=$(SLICE_DIR)/global/scan_chains.txt)

$(SLICE_DIR)/place.key: $(SLICE_DIR)/global/global.odb FORCE
	$(call stage_key,$< $(SLICE_SDC) flow/run_detail.tcl flow/timing_by_unit.py $(FLOW_SCRIPTS),)

$(SLICE_DIR)/place/place.odb: $(SLICE_DIR)/place.key
	$(call run_layout,flow/run_detail.tcl,$(SLICE_DIR)/place,$(SLICE_LAYOUT_ENV) \
	  GLOBAL_DB=$(SLICE_DIR)/global/global.odb)
	$(PYTHON) flow/timing_by_unit.py $(SLICE_DIR)/place/timing.rpt $(SLICE_DIR)/place/endpoints.rpt \
	  | tee $(SLICE_DIR)/place/units.rpt

global-place-slice: $(SLICE_DIR)/global/global.odb
place-slice: $(SLICE_DIR)/global/global.odb $(SLICE_DIR)/place/place.odb

# ----------------------------------------------------------------------------
# Slice abstract and timing views
# ----------------------------------------------------------------------------
SLICE_VIEWS_SDC ?= constraints/junco_slice.views.sdc
SLICE_ABSTRACT   = $(SLICE_DIR)/abstract

$(SLICE_DIR)/abstract.key: $(SLICE_DIR)/place/place.odb FORCE
	$(call stage_key,$< $(SLICE_VIEWS_SDC) $(SLICE_SDC) flow/run_abstract.tcl $(FLOW_SCRIPTS),)

$(SLICE_ABSTRACT)/junco_slice.lef: $(SLICE_DIR)/abstract.key
	$(call run_layout,flow/run_abstract.tcl,$(SLICE_ABSTRACT),$(SLICE_LAYOUT_ENV) SDC_FILE=$(SLICE_VIEWS_SDC) \
	  PLACE_DB=$(SLICE_DIR)/place/place.odb VIEW_CORNER=slow WRITE_LEF=1)
	mv $(SLICE_ABSTRACT)/run_abstract.log $(SLICE_ABSTRACT)/slow.log
	$(call run_layout,flow/run_abstract.tcl,$(SLICE_ABSTRACT),$(SLICE_LAYOUT_ENV) SDC_FILE=$(SLICE_VIEWS_SDC) \
	  LIB_FILES="$(STDCELL_LIBS_FF) $(SRAM_LIBS)" PLACE_DB=$(SLICE_DIR)/place/place.odb VIEW_CORNER=fast WRITE_LEF=0)
	mv $(SLICE_ABSTRACT)/run_abstract.log $(SLICE_ABSTRACT)/fast.log

abstract-slice: $(SLICE_ABSTRACT)/junco_slice.lef

# ----------------------------------------------------------------------------
# Top floorplan, bump map and power grid
# ----------------------------------------------------------------------------
TOP_LAYOUT_ENV = LEVEL=top DESIGN=junco_drw SDC_FILE=$(TOP_SDC) \
                 MACRO_LEFS="$(TOP_SLICE_VIEWS)/junco_slice.lef" \
                 LIB_FILES="$(STDCELL_LIBS_SS) $(TOP_SLICE_VIEWS)/junco_slice_slow.lib" \
                 MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) SCAN_PORT_BASE=$$((4 * $(NUM_SLICES))) \
                 MACRO_ROWS_HALO_X=$(TOP_ROWS_HALO_X) MACRO_ROWS_HALO_Y=$(TOP_ROWS_HALO_Y) \
                 BUMP_MAP=$(TOP_DIR)/floorplan/bumps.csv

$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth/netlist.v $(TOP_SLICE_VIEWS)/junco_slice.lef FORCE
	$(call stage_key,$(TOP_DIR)/synth/netlist.v $(TOP_SLICE_VIEWS)/junco_slice.lef $(TOP_SLICE_VIEWS)/junco_slice_slow.lib \
	  $(TOP_SDC) $(TOP_SDC_SOURCES) flow/floorplan.py flow/bumps.py flow/run_floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	  $(FLOW_SCRIPTS),$(NUM_SLICES) $(TOP_WIDE_GAPS) $(TOP_EAST_DENSITY) $(TOP_EAST_PIN_SPAN) \
	  $(TOP_ROWS_HALO_X) $(TOP_ROWS_HALO_Y) $(TOP_REGION_DENSITY) $(TOP_PLACE_DENSITY))

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan.key
	mkdir -p $(TOP_DIR)/floorplan
	$(PYTHON) flow/floorplan.py top --count $(TOP_DIR)/synth/count.txt --num-slices $(NUM_SLICES) \
	  --slice-gap $(SLICE_GAP) --channel $(CHANNEL_WIDTH) \
	  --slice-outline $(SLICE_DIR)/floorplan/outline.json --slice-lef $(TOP_SLICE_VIEWS)/junco_slice.lef \
	  --wide-gaps $(TOP_WIDE_GAPS) --east-density $(TOP_EAST_DENSITY) --east-pin-span $(TOP_EAST_PIN_SPAN) \
	  --top-halo-x $(TOP_ROWS_HALO_X) \
	  --top-halo-y $(TOP_ROWS_HALO_Y) --out $(TOP_DIR)/floorplan
	$(PYTHON) flow/bumps.py $(TOP_DIR)/floorplan/outline.json --pitch $(BUMP_PITCH) --offset $(BUMP_OFFSET) \
	  --size $(BUMP_SIZE) --out $(TOP_DIR)/floorplan/bumps.csv
	$(call run_layout,flow/run_floorplan.tcl,$(TOP_DIR)/floorplan,$(TOP_LAYOUT_ENV) \
	  NETLIST=$(TOP_DIR)/synth/netlist.v FLOORPLAN_GEOMETRY=$(TOP_DIR)/floorplan/floorplan_geometry.tcl)

floorplan-top: $(TOP_DIR)/floorplan/floorplan.odb

# ----------------------------------------------------------------------------
# Top placement
# ----------------------------------------------------------------------------
$(TOP_DIR)/global.key: $(TOP_DIR)/floorplan/floorplan.odb FORCE
	$(call stage_key,$< $(TOP_SDC) $(TOP_SDC_SOURCES) flow/run_place.tcl flow/lane_rows.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS),$(TOP_PLACE_DENSITY))

$(TOP_DIR)/global/global.odb: $(TOP_DIR)/global.key
	$(call run_layout,flow/run_place.tcl,$(TOP_DIR)/global,$(TOP_LAYOUT_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  FLOORPLAN_DB=$(TOP_DIR)/floorplan/floorplan.odb SCAN_CHAIN_FILE=$(TOP_DIR)/global/scan_chains.txt)

$(TOP_DIR)/place.key: $(TOP_DIR)/global/global.odb FORCE
	$(call stage_key,$< $(TOP_SDC) $(TOP_SDC_SOURCES) flow/run_detail.tcl flow/timing_by_unit.py $(FLOW_SCRIPTS),)

$(TOP_DIR)/place/place.odb: $(TOP_DIR)/place.key
	$(call run_layout,flow/run_detail.tcl,$(TOP_DIR)/place,$(TOP_LAYOUT_ENV) \
	  GLOBAL_DB=$(TOP_DIR)/global/global.odb)
	$(PYTHON) flow/timing_by_unit.py $(TOP_DIR)/place/timing.rpt $(TOP_DIR)/place/endpoints.rpt \
	  | tee $(TOP_DIR)/place/units.rpt

place-top: $(TOP_DIR)/global/global.odb $(TOP_DIR)/place/place.odb

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The slice is checked after detailed placement, since the tap rule needs
# cells on their rows, and the bad case must fail on the rules that it lists.
CHECK_STAGE ?= place
CHECK_CASE  := tests/cases/floorplan
CHECK_RUN    = $(PYTHON) scripts/check_floorplan.py

check-floorplan: $(SLICE_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	$(CHECK_RUN) slice --def $(SLICE_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).def --lef $(SC_LEF) $(SRAM_LEFS) \
	  --chains $(SLICE_DIR)/global/scan_chains.txt --num-slices $(NUM_SLICES) \
	  --utilization $(CORE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) --halo $(MACRO_ROWS_HALO_X) \
	  --max-layer M6 --routing-layers $(MIN_ROUTING_LAYER)-$(SLICE_MAX_ROUTING_LAYER) \
	  --scan-chains $(SCAN_CHAINS) --sync-first $(SCAN_SYNC_FIRST)
	$(CHECK_RUN) top --def $(CHECK_CASE)/bad_top.def --lef $(CHECK_CASE)/slice_size.lef \
	  --chains $(CHECK_CASE)/bad_chains.txt --num-slices 6 --max-layer M7 --routing-layers M2-M7 \
	  --expect-failures $(CHECK_CASE)/expected_failures.txt
	$(CHECK_RUN) slice --def $(CHECK_CASE)/bad_slice.def --lef $(SC_LEF) $(SRAM_LEFS) \
	  --chains $(CHECK_CASE)/bad_slice_chains.txt --utilization 50 --max-layer M6 --routing-layers M2-M6 \
	  --scan-chains 1 --expect-failures $(CHECK_CASE)/expected_slice_failures.txt
	$(CHECK_RUN) budget --netlist $(CHECK_CASE)/budget_top.v --lef $(SC_LEF) \
	  --slice-outline $(CHECK_CASE)/budget_slice.json --num-slices 6 --top-halo-x 1 --top-halo-y 1 \
	  --density 0.85 --growth 1.04 --expect-failures $(CHECK_CASE)/budget_failures.txt

# End regions of the top against their units' synthesized areas
check-budget-top: $(TOP_DIR)/synth/netlist.v $(SLICE_DIR)/floorplan/floorplan.odb
	$(CHECK_RUN) budget --netlist $(TOP_DIR)/synth/netlist.v --lef $(SC_LEF) \
	  --slice-outline $(SLICE_DIR)/floorplan/outline.json --num-slices $(NUM_SLICES) \
	  --wide-gaps $(TOP_WIDE_GAPS) --top-halo-x $(TOP_ROWS_HALO_X) --top-halo-y $(TOP_ROWS_HALO_Y) \
	  --density $(TOP_PLACE_DENSITY) --growth $(PLACED_AREA_GROWTH)

check-floorplan-top: $(TOP_DIR)/place/place.odb
	$(CHECK_RUN) top --def $(TOP_DIR)/place/place.def --lef $(SC_LEF) $(TOP_SLICE_VIEWS)/junco_slice.lef \
	  --chains $(TOP_DIR)/global/scan_chains.txt --num-slices $(NUM_SLICES) \
	  --top-halo-x $(TOP_ROWS_HALO_X) --top-halo-y $(TOP_ROWS_HALO_Y) --max-gap $(MAX_GAP) \
	  --max-layer M7 --routing-layers $(MIN_ROUTING_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
	  --scan-chains $(SCAN_CHAINS) --scan-port-base $$((4 * $(NUM_SLICES))) --sync-first $(SCAN_SYNC_FIRST)

# ----------------------------------------------------------------------------
# Equivalence of the placed slice
# ----------------------------------------------------------------------------
# EQUIV_STAGE names the netlist: place (detailed placement) or global, the
# last stage that CI runs.
EQUIV_STAGE ?= place
EQUIV_NETLIST = $(SLICE_DIR)/$(EQUIV_STAGE)/netlist.v

$(SLICE_DIR)/equiv.key: $(SLICE_DIR)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb FORCE
	$(call stage_key,$(EQUIV_NETLIST) $(RTL_FILES) tools/tools.mk tools/equiv_job.py,$(SYNTH_LIBS))

$(SLICE_DIR)/equiv/passed: $(SLICE_DIR)/equiv.key
	$(call equiv_check,junco_slice,$(abspath $(RTL_FILES)),$(EQUIV_NETLIST),$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equiv)
	touch $@

equiv-slice: $(SLICE_DIR)/equiv/passed

# The top's placed netlist, with the slices as black boxes compared at their
# pins. Both clocks and both resets are given, and test_mode is held low.
TOP_EQUIV_NETLIST = $(TOP_DIR)/place/netlist.v

$(TOP_DIR)/equiv.key: $(TOP_DIR)/place/place.odb FORCE
	$(call stage_key,$(TOP_EQUIV_NETLIST) $(RTL_FILES) tools/tools.mk tools/equiv_job.py,$(SYNTH_LIBS) $(NUM_SLICES))

$(TOP_DIR)/equiv/passed: $(TOP_DIR)/equiv.key
	$(call equiv_check,junco_drw,$(abspath $(RTL_FILES)),$(TOP_EQUIV_NETLIST),$(TOP_DIR)/synth/stages,$(TOP_DIR)/equiv,\
	  --blackbox junco_slice,--clock apb_clk --reset apb_rst_n --constant test_mode)
	touch $@

equiv-top: $(TOP_DIR)/equiv/passed

# ----------------------------------------------------------------------------
# Placed timing of the top in both modes
# ----------------------------------------------------------------------------
TOP_SHIFT_SDC ?= constraints/junco_drw.shift.sdc

timing-placed-top: $(TOP_DIR)/place/place.odb
	$(call run_layout,flow/run_placed_timing.tcl,$(TOP_DIR)/place_timing,$(TOP_LAYOUT_ENV) \
	  PLACE_DB=$< MODE=func MODE_SDC_FILE=$(TOP_SDC))
	$(call run_layout,flow/run_placed_timing.tcl,$(TOP_DIR)/place_timing,$(TOP_LAYOUT_ENV) \
	  PLACE_DB=$< MODE=shift MODE_SDC_FILE=$(TOP_SHIFT_SDC))
	head -1 $(TOP_DIR)/place_timing/timing_func.rpt $(TOP_DIR)/place_timing/timing_shift.rpt

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
IMAGE_DIR   ?= doc/images
IMAGE_RUN    = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" \
               openroad -no_init -exit flow/images.tcl > /dev/null

flow-images: $(SLICE_DIR)/place/place.odb $(TOP_DIR)/place/place.odb
	mkdir -p $(IMAGE_DIR)
	MACRO_LEFS="$(SRAM_LEFS)" IMAGE_DEF=$(SLICE_DIR)/place/place.def IMAGE_WIDTH=400 \
	  IMAGE_FILE=$(IMAGE_DIR)/slice_placed.png $(IMAGE_RUN)
	MACRO_LEFS="$(TOP_SLICE_VIEWS)/junco_slice.lef" IMAGE_DEF=$(TOP_DIR)/place/place.def IMAGE_WIDTH=1200 \
	  IMAGE_FILE=$(IMAGE_DIR)/top_placed.png $(IMAGE_RUN)

# The routed top with its signal layers M2 to M6
flow-images-routed: $(TOP_DIR)/final/junco_drw.odb
	mkdir -p $(IMAGE_DIR)
	MACRO_LEFS="$(TOP_SLICE_VIEWS)/junco_slice.lef" IMAGE_DEF=$(TOP_DIR)/final/junco_drw.def IMAGE_WIDTH=1200 \
	  IMAGE_LAYERS="M2 M3 M4 M5 M6" IMAGE_FILE=$(IMAGE_DIR)/top_routed.png $(IMAGE_RUN)
