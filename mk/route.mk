# ----------------------------------------------------------------------------
# route.mk  Clock tree, routing, final stages and views of both levels
# ----------------------------------------------------------------------------

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice views-slice \
        cts-top route-top eco-top final-top gds-top views-top

ROUTE_SCRIPTS    = flow/corners.tcl flow/checks.tcl
SLICE_SHIFT_SDC ?= constraints/junco_slice.shift.sdc
TOP_SHIFT_SDC   ?= constraints/junco_drw.shift.sdc
TOP_VIEWS_SDC   ?= constraints/junco_drw.views.sdc
OPEN_LAYOUT_RUN ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Per-level environment
# ----------------------------------------------------------------------------
# The stages from the clock tree on time both corners, and read the SDC
# again once the tree is built.
SLICE_ROUTE_ENV = $(SLICE_LAYOUT_ENV) SLOW_LIB_FILES="$(SLICE_SLOW_LIBS)" \
                  FAST_LIB_FILES="$(SLICE_FAST_LIBS)" CLOCK_MIN_LAYER=$(SLICE_CLOCK_MIN_LAYER) \
                  CTS_WIRE_LAYER=$(SLICE_CTS_WIRE_LAYER) SETUP_MARGIN=$(SLICE_SETUP_MARGIN) \
                  HOLD_MARGIN=$(SLICE_HOLD_MARGIN) HOLD_BUFFER=$(SLICE_HOLD_BUFFER) \
                  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

TOP_SLOW_LIBS   = $(STDCELL_LIBS_SS) $(TOP_SLICE_VIEWS)/junco_slice_slow.lib
TOP_FAST_LIBS   = $(STDCELL_LIBS_FF) $(TOP_SLICE_VIEWS)/junco_slice_fast.lib
TOP_TYPICAL_LIBS = $(STDCELL_LIBS_TT) $(TOP_SLICE_VIEWS)/junco_slice_typical.lib
TOP_ROUTE_ENV   = $(TOP_LAYOUT_ENV) SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" \
                  FAST_LIB_FILES="$(TOP_FAST_LIBS)" CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) \
                  CTS_WIRE_LAYER=$(TOP_CTS_WIRE_LAYER) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
                  HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_BUFFER=$(TOP_HOLD_BUFFER) \
                  HOLD_CELLS="$(TOP_HOLD_CELLS)" \
                  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# Values that every stage of a level from the clock tree on depends on
SLICE_ROUTE_VALUES = $(SLICE_SLOW_LIBS) $(SLICE_FAST_LIBS) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) \
                     $(SLICE_MAX_ROUTING_LAYER) $(SLICE_CLOCK_MIN_LAYER) $(SLICE_CTS_WIRE_LAYER) \
                     $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_HOLD_BUFFER)
TOP_ROUTE_VALUES   = $(STDCELL_LIBS_SS) $(STDCELL_LIBS_FF) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) \
                     $(TOP_MAX_ROUTING_LAYER) $(TOP_CLOCK_MIN_LAYER) $(TOP_CTS_WIRE_LAYER) \
                     $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_BUFFER) $(TOP_HOLD_CELLS)

# Files that a level's views and stream depend on beyond its own layout
SLICE_ROUTE_INPUTS =
TOP_ROUTE_INPUTS   = $(TOP_SLICE_VIEWS)/junco_slice_slow.lib $(TOP_SLICE_VIEWS)/junco_slice_fast.lib \
                     $(TOP_SLICE_VIEWS)/junco_slice.lef
SLICE_STREAM_LEFS  = $(SRAM_LEFS)
TOP_STREAM_LEFS    = $(TOP_SLICE_VIEWS)/junco_slice.lef
SLICE_STREAM_FILES = $(SLICE_GDS_FILES)
TOP_STREAM_FILES   = $(SLICE_GDS_FILES) $(SLICE_FINAL)/junco_slice.gds

# ============================================================================
# Stages of one level
# ============================================================================
# route_stages: variable prefix (SLICE or TOP), level name, design name
define route_stages
$(1)_FINAL = $$($(1)_DIR)/final
$(1)_VIEWS = $$($(1)_DIR)/views

# Clock tree
$$($(1)_DIR)/cts.key: $$($(1)_DIR)/place/place.odb FORCE
	$$(call stage_key,$$< $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_ROUTE_INPUTS) flow/run_cts.tcl $$(ROUTE_SCRIPTS), \
	  $$($(1)_ROUTE_VALUES) $$($(1)_CTS_BUFFERS) $$($(1)_CTS_ROOT_BUFFER) $$($(1)_CTS_MAX_SKEW) \
	  $$($(1)_CTS_TEST_MODE) $$($(1)_CTS_ARGS))

$$($(1)_DIR)/cts/cts.odb: $$($(1)_DIR)/cts.key
	$$(call run_layout,flow/run_cts.tcl,$$($(1)_DIR)/cts,$$($(1)_ROUTE_ENV) \
	  PLACE_DB=$$($(1)_DIR)/place/place.odb CTS_BUFFERS="$$($(1)_CTS_BUFFERS)" \
	  CTS_ROOT_BUFFER=$$($(1)_CTS_ROOT_BUFFER) CTS_MAX_SKEW=$$($(1)_CTS_MAX_SKEW) \
	  CTS_TEST_MODE=$$($(1)_CTS_TEST_MODE) CTS_ARGS="$$($(1)_CTS_ARGS)")
	head -2 $$($(1)_DIR)/cts/timing.rpt

cts-$(2): $$($(1)_DIR)/cts/cts.odb

# Global and detailed routing
$$($(1)_DIR)/route.key: $$($(1)_DIR)/cts/cts.odb FORCE
	$$(call stage_key,$$< $$($(1)_SDC) $$($(1)_SDC_SOURCES) flow/run_route.tcl $$(ROUTE_SCRIPTS),$$($(1)_ROUTE_VALUES) \
	  $$($(1)_ROUTE_GATE) $$($(1)_ROUTE_ALLOW_CONGESTION) $$($(1)_ROUTE_ITERATIONS))

$$($(1)_DIR)/route/route.odb: $$($(1)_DIR)/route.key
	$$(call run_layout,flow/run_route.tcl,$$($(1)_DIR)/route,$$($(1)_ROUTE_ENV) \
	  CTS_DB=$$($(1)_DIR)/cts/cts.odb ROUTE_GATE=$$($(1)_ROUTE_GATE) \
	  ROUTE_ALLOW_CONGESTION=$$($(1)_ROUTE_ALLOW_CONGESTION) ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS))
	cat $$($(1)_DIR)/route/summary.rpt

route-$(2): $$($(1)_DIR)/route/route.odb

# ECO on the routed database, with the functional constraints and then with
# the shift mode's, whose hold the functional pass does not see. The shift
# pass times its new buffers before their wires are routed, so a second one
# on the routed result buffers the ends that came out short, with a margin of
# its own (flow/settings.mk, flow/settings_top.mk). The router's clean-up
# after the shift passes can lengthen nearby functional paths, so a last
# functional pass repairs setup where it now misses.
$$($(1)_DIR)/eco.key: $$($(1)_DIR)/route/route.odb FORCE
	$$(call stage_key,$$< $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_SHIFT_SDC) flow/run_eco.tcl $$(ROUTE_SCRIPTS), \
	  $$($(1)_ROUTE_VALUES) $$(ECO_CLEAN_ROUNDS) $$($(1)_SHIFT_HOLD_MARGIN) $$($(1)_SHIFT2_HOLD_MARGIN) \
	  $$($(1)_SHIFT2_INPUT_HOLD_MARGIN))

$$($(1)_DIR)/eco/eco.odb: $$($(1)_DIR)/eco.key
	$$(call run_layout,flow/run_eco.tcl,$$($(1)_DIR)/eco,$$($(1)_ROUTE_ENV) ECO_MODE=func \
	  ROUTE_DB=$$($(1)_DIR)/route/route.odb ECO_CLEAN_ROUNDS=$$(ECO_CLEAN_ROUNDS))
	mv $$($(1)_DIR)/eco/run_eco.log $$($(1)_DIR)/eco/func.log
	$$(call run_layout,flow/run_eco.tcl,$$($(1)_DIR)/eco,$$($(1)_ROUTE_ENV) ECO_MODE=shift \
	  SDC_FILE=$$($(1)_SHIFT_SDC) HOLD_MARGIN=$$($(1)_SHIFT_HOLD_MARGIN) ROUTE_DB=$$($(1)_DIR)/eco/eco.odb ECO_CLEAN_ROUNDS=$$(ECO_CLEAN_ROUNDS))
	mv $$($(1)_DIR)/eco/run_eco.log $$($(1)_DIR)/eco/shift.log
	$$(call run_layout,flow/run_eco.tcl,$$($(1)_DIR)/eco,$$($(1)_ROUTE_ENV) ECO_MODE=shift ECO_PASS=shift2 \
	  SDC_FILE=$$($(1)_SHIFT_SDC) HOLD_MARGIN=$$($(1)_SHIFT2_HOLD_MARGIN) \
	  INPUT_HOLD_MARGIN=$$($(1)_SHIFT2_INPUT_HOLD_MARGIN) ROUTE_DB=$$($(1)_DIR)/eco/eco.odb ECO_CLEAN_ROUNDS=$$(ECO_CLEAN_ROUNDS))
	mv $$($(1)_DIR)/eco/run_eco.log $$($(1)_DIR)/eco/shift2.log
	$$(call run_layout,flow/run_eco.tcl,$$($(1)_DIR)/eco,$$($(1)_ROUTE_ENV) ECO_MODE=func ECO_PASS=func2 \
	  ROUTE_DB=$$($(1)_DIR)/eco/eco.odb ECO_CLEAN_ROUNDS=$$(ECO_CLEAN_ROUNDS))
	mv $$($(1)_DIR)/eco/run_eco.log $$($(1)_DIR)/eco/func2.log
	cat $$($(1)_DIR)/eco/summary.rpt

eco-$(2): $$($(1)_DIR)/eco/eco.odb

# Fill, final database, parasitics and timing
$$($(1)_DIR)/final.key: $$($(1)_DIR)/eco/eco.odb FORCE
	$$(call stage_key,$$< $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_SHIFT_SDC) flow/run_final.tcl flow/run_mode_timing.tcl \
	  flow/run_extract.tcl $$(ROUTE_SCRIPTS),$$($(1)_ROUTE_VALUES) $$($(1)_FILL_CELLS) \
	  $$($(1)_ROUTE_ALLOW_CONGESTION))

$$($(1)_FINAL)/$(3).odb: $$($(1)_DIR)/final.key
	rm -f $$($(1)_FINAL)/summary.rpt $$($(1)_FINAL)/$(3).spef
	$$(call run_layout,flow/run_final.tcl,$$($(1)_FINAL),$$($(1)_ROUTE_ENV) \
	  ECO_DB=$$($(1)_DIR)/eco/eco.odb FILL_CELLS="$$($(1)_FILL_CELLS)" \
	  ROUTE_ALLOW_CONGESTION=$$($(1)_ROUTE_ALLOW_CONGESTION))
	$$(call extract_refused,$(1),$(3))
	$$(call run_layout,flow/run_mode_timing.tcl,$$($(1)_FINAL),$$($(1)_ROUTE_ENV) MODE=func \
	  MODE_SDC_FILE=$$($(1)_SDC))
	mv $$($(1)_FINAL)/run_mode_timing.log $$($(1)_FINAL)/func.log
	$$(call run_layout,flow/run_mode_timing.tcl,$$($(1)_FINAL),$$($(1)_ROUTE_ENV) MODE=shift \
	  MODE_SDC_FILE=$$($(1)_SHIFT_SDC))
	mv $$($(1)_FINAL)/run_mode_timing.log $$($(1)_FINAL)/shift.log
	cat $$($(1)_FINAL)/summary.rpt

final-$(2): $$($(1)_FINAL)/$(3).odb

# Stream. The stream tool looks for the LEFs from the DEF's folder and drops
# the vias, with only a warning, where it does not find them, so the
# technology file is written for that folder.
$$($(1)_DIR)/gds.key: $$($(1)_FINAL)/$(3).odb FORCE
	$$(call stage_key,$$($(1)_FINAL)/$(3).def $$($(1)_STREAM_LEFS) $$($(1)_STREAM_FILES),$$(SLICE_GDS_ALLOW_EMPTY) \
	  $$(SLICE_KLAYOUT_TECH))

$$($(1)_FINAL)/$(3).gds: $$($(1)_DIR)/gds.key
	mkdir -p $$($(1)_DIR)/gds
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(SLICE_KLAYOUT_TECH) \
	  --output $$($(1)_DIR)/gds/klayout.lyt --lef-files $$(TECH_LEF) $$(SC_LEF) $$($(1)_STREAM_LEFS) \
	  --reference-dir $$($(1)_FINAL) > $$($(1)_DIR)/gds/tech.log
	GDS_ALLOW_EMPTY='$$(SLICE_GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(3) -rd in_def=$$($(1)_FINAL)/$(3).def \
	  -rd in_files="$$($(1)_STREAM_FILES)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $$($(1)_DIR)/gds/merge.log 2>&1 \
	  || { rm -f $$@; tail -20 $$($(1)_DIR)/gds/merge.log; exit 1; }
	grep -E "ERROR|WARNING" $$($(1)_DIR)/gds/merge.log | sort | uniq -c || true

gds-$(2): $$($(1)_FINAL)/$(3).gds

# Views, one corner a session, because with several loaded every view takes
# the slow clock-to-output, which hides hold at the level above.
$$($(1)_DIR)/views.key: $$($(1)_FINAL)/$(3).odb FORCE
	$$(call stage_key,$$($(1)_FINAL)/$(3).def $$($(1)_FINAL)/$(3).spef $$($(1)_VIEWS_SDC) \
	  $$($(1)_SDC) $$($(1)_ROUTE_INPUTS) flow/run_views.tcl flow/platform.tcl flow/checks.tcl,$$($(1)_SLOW_LIBS) \
	  $$($(1)_TYPICAL_LIBS) $$($(1)_FAST_LIBS) \
	  $$($(1)_STREAM_LEFS) $$(DONT_USE_CELLS))

$$($(1)_VIEWS)/$(3).lef: $$($(1)_DIR)/views.key
	$$(call run_views,$(1),$(3),slow,$$($(1)_SLOW_LIBS),1)
	$$(call run_views,$(1),$(3),typical,$$($(1)_TYPICAL_LIBS),0)
	$$(call run_views,$(1),$(3),fast,$$($(1)_FAST_LIBS),0)
	cp $$($(1)_FINAL)/$(3).v $$($(1)_FINAL)/$(3).spef $$($(1)_VIEWS)/

views-$(2): $$($(1)_VIEWS)/$(3).lef
endef

# extract_refused: variable prefix, design. Where the layout tool kept no
# parasitics of a final layout with shorts, the open extractor takes the
# final DEF. Its parasitics of the shorted nets are estimates, and the
# summary says so.
define extract_refused
	if [ -f $($(1)_FINAL)/extraction_refused.txt ]; then \
	  $($(1)_LAYOUT_ENV) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FINAL_DEF=$($(1)_FINAL)/$(2).def \
	  SPEF_OUT=$($(1)_FINAL)/$(2).spef $(OPEN_LAYOUT_RUN) -log $($(1)_FINAL)/run_extract.log \
	  flow/run_extract.tcl > /dev/null 2>&1 || { tail -20 $($(1)_FINAL)/run_extract.log; exit 1; }; \
	  echo "parasitics by flow/run_extract.tcl, since the layout has shorts: $$(cat $($(1)_FINAL)/extraction_refused.txt)" \
	    >> $($(1)_FINAL)/summary.rpt; \
	fi
endef

# run_views: variable prefix, design, corner, libraries, whether to write the LEF
define run_views
	$(call run_layout,flow/run_views.tcl,$($(1)_VIEWS),$($(1)_LAYOUT_ENV) SDC_FILE=$($(1)_VIEWS_SDC) \
	  LIB_FILES="$(4)" FINAL_DIR=$($(1)_FINAL) VIEW_CORNER=$(3) WRITE_LEF=$(5))
	mv $($(1)_VIEWS)/run_views.log $($(1)_VIEWS)/$(3).log
endef

$(eval $(call route_stages,SLICE,slice,junco_slice))
$(eval $(call route_stages,TOP,top,junco_drw))
