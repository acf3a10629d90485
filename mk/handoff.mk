# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, read back and listed
# ----------------------------------------------------------------------------
# Included after route.mk, whose stage targets and folders it names.

.PHONY: handoff handoff-slice handoff-top handoff-bad

HANDOFF_DIR       ?= build/handoff
KLAYOUT_PYTHON    ?= $(PYTHON_EXE)
HANDOFF_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_TIMEOUT   ?= 3600
MANIFEST_RUN       = $(PYTHON) scripts/handoff_manifest.py
TIMING_READBACK    = $(PYTHON) scripts/handoff_readback.py timing
LAYOUT_READBACK    = $(if $(KLAYOUT_PYTHON),$(KLAYOUT_PYTHON),$(error PYTHON_EXE is not set: the layout \
                     read-back needs a Python with the klayout module)) scripts/handoff_readback.py layout

# Stage outputs of a level in flow order, and their keys: folder, design
handoff_outputs = $(addprefix $(1)/,synth/netlist.v floorplan/floorplan.odb global/global.odb \
                    place/place.odb cts/cts.odb route/route.odb eco/eco.odb final/$(2).odb final/$(2).gds \
                    views/$(2).lef)
handoff_keys    = $(addprefix $(1)/,$(addsuffix .key,synth floorplan global place cts route eco final gds views))

# ============================================================================
# Hand-off of one level
# ============================================================================
# handoff_level: variable prefix (SLICE or TOP), level name, design name, and
# the folder:design of each level below whose stages its own depend on
define handoff_level
$(1)_HANDOFF       = $$(HANDOFF_DIR)/$(2)
$(1)_HANDOFF_LOGS  = $$($(1)_HANDOFF)/logs
$(1)_HANDOFF_FILES = $(3).gds $(3).lef $(3)_slow.lib $(3)_typical.lib $(3)_fast.lib $(3).v $(3).spef \
                     $(3).func.sdc $(3).shift.sdc

$(1)_HANDOFF_LAYOUT = --design $(3) --netlist $$($(1)_HANDOFF)/$(3).v --lef $$($(1)_HANDOFF)/$(3).lef \
                      --gds $$($(1)_HANDOFF)/$(3).gds --allow-empty '$$(SLICE_GDS_ALLOW_EMPTY)'

# The netlist is timed with the cells that wrote the views
$(1)_HANDOFF_TIMING = --design $(3) --netlist $$($(1)_HANDOFF)/$(3).v --spef $$($(1)_HANDOFF)/$(3).spef \
                      --sdc $$($(1)_HANDOFF)/$(3).func.sdc $$($(1)_HANDOFF)/$(3).shift.sdc \
                      --model-ss $$($(1)_HANDOFF)/$(3)_slow.lib --model-tt $$($(1)_HANDOFF)/$(3)_typical.lib \
                      --model-ff $$($(1)_HANDOFF)/$(3)_fast.lib \
                      --cells-ss $$($(1)_SLOW_LIBS) --cells-tt $$($(1)_TYPICAL_LIBS) --cells-ff $$($(1)_FAST_LIBS) \
                      --threads $$(NUM_CORES) --timeout $$(HANDOFF_TIMEOUT)

# Views of the final layout
$$($(1)_HANDOFF_LOGS)/copied: $$($(1)_FINAL)/$(3).gds $$($(1)_VIEWS)/$(3).lef
	rm -f $$($(1)_HANDOFF)/manifest.json
	mkdir -p $$($(1)_HANDOFF_LOGS)
	$$(MANIFEST_RUN) extraction $$(HANDOFF_RCX_RULES) --out $$($(1)_HANDOFF_LOGS)/extraction.json
	cp $$($(1)_FINAL)/$(3).gds $$($(1)_FINAL)/$(3).v $$($(1)_FINAL)/$(3).spef $$($(1)_HANDOFF)/
	cp $$($(1)_VIEWS)/$(3).lef $$(foreach corner,slow typical fast,$$($(1)_VIEWS)/$(3)_$$(corner).lib) \
	  $$($(1)_HANDOFF)/
	touch $$@

# Constraints of each mode, written as the final stage reads them
$$($(1)_HANDOFF)/$(3).func.sdc: HANDOFF_MODE_SDC = $$($(1)_SDC)
$$($(1)_HANDOFF)/$(3).shift.sdc: HANDOFF_MODE_SDC = $$($(1)_SHIFT_SDC)
$$($(1)_HANDOFF)/$(3).func.sdc: $$($(1)_SDC)
$$($(1)_HANDOFF)/$(3).shift.sdc: $$($(1)_SHIFT_SDC)

$$($(1)_HANDOFF)/$(3).func.sdc $$($(1)_HANDOFF)/$(3).shift.sdc: $$($(1)_HANDOFF)/$(3).%.sdc: \
  $$($(1)_FINAL)/$(3).odb $$($(1)_SDC_SOURCES) scripts/handoff_sdc.tcl
	rm -f $$($(1)_HANDOFF)/manifest.json
	$$(call run_layout,scripts/handoff_sdc.tcl,$$($(1)_HANDOFF_LOGS),$$($(1)_ROUTE_ENV) \
	  FINAL_DIR=$$($(1)_FINAL) MODE_SDC_FILE=$$(HANDOFF_MODE_SDC) SDC_OUT=$$@)
	mv $$($(1)_HANDOFF_LOGS)/handoff_sdc.log $$($(1)_HANDOFF_LOGS)/sdc_$$*.log

# LEF and GDS in KLayout
$$($(1)_HANDOFF_LOGS)/layout.passed: $$($(1)_HANDOFF_LOGS)/copied scripts/handoff_readback.py
	rm -f $$($(1)_HANDOFF)/manifest.json
	$$(LAYOUT_READBACK) $$($(1)_HANDOFF_LAYOUT) --work $$($(1)_HANDOFF_LOGS)/layout --passed $$@

# Liberty, netlist and SPEF in OpenSTA
$$($(1)_HANDOFF_LOGS)/timing.passed: $$($(1)_HANDOFF_LOGS)/copied $$($(1)_HANDOFF)/$(3).func.sdc \
  $$($(1)_HANDOFF)/$(3).shift.sdc scripts/handoff_readback.py scripts/handoff_readback.tcl
	rm -f $$($(1)_HANDOFF)/manifest.json
	$$(TIMING_READBACK) $$($(1)_HANDOFF_TIMING) --work $$($(1)_HANDOFF_LOGS)/timing --passed $$@

# The manifest is written last, so it stands only beside a complete set.
$$($(1)_HANDOFF)/manifest.json: $$($(1)_HANDOFF_LOGS)/layout.passed $$($(1)_HANDOFF_LOGS)/timing.passed \
  scripts/handoff_manifest.py
	$$(MANIFEST_RUN) write --dir $$($(1)_HANDOFF) --design $(3) --level $(2) --files $$($(1)_HANDOFF_FILES) \
	  --keys $$($(1)_DIR)/final.key $$($(1)_DIR)/gds.key $$($(1)_DIR)/views.key \
	  --extraction $$($(1)_HANDOFF_LOGS)/extraction.json \
	  --readback $$($(1)_HANDOFF_LOGS)/layout.passed $$($(1)_HANDOFF_LOGS)/timing.passed --out $$@

$(1)_HANDOFF_LEVELS  = $(4) $$($(1)_DIR):$(3)
$(1)_HANDOFF_OUTPUTS = $$(foreach level,$$($(1)_HANDOFF_LEVELS),$$(call handoff_outputs,$$(firstword \
                       $$(subst :, ,$$(level))),$$(lastword $$(subst :, ,$$(level)))))
$(1)_HANDOFF_KEYS    = $$(foreach level,$$($(1)_HANDOFF_LEVELS),$$(call handoff_keys,$$(firstword $$(subst :, ,$$(level)))))

# The hand-off takes the layout as built and starts no layout stage. A level
# without a final stage stops at once. Otherwise every stage key is brought
# up to date with the outputs held, and a key newer than its output stops it.
handoff-$(2):
	@test -f $$($(1)_FINAL)/$(3).odb || { rm -f $$($(1)_HANDOFF)/manifest.json; \
	  echo "handoff-$(2): $(3) has no final stage ($$($(1)_FINAL)/$(3).odb is missing)."; \
	  echo "handoff-$(2): run final-$(2), gds-$(2) and views-$(2) first; no hand-off of $(3) is written."; \
	  exit 1; }
	@$$(MAKE) --no-print-directory $$(addprefix -o ,$$($(1)_HANDOFF_OUTPUTS) $$($(1)_ROUTE_INPUTS)) \
	  $$($(1)_HANDOFF_KEYS)
	@$$(MANIFEST_RUN) fresh --keys $$($(1)_HANDOFF_KEYS) --outputs $$($(1)_HANDOFF_OUTPUTS) --target handoff-$(2) \
	  || { rm -f $$($(1)_HANDOFF)/manifest.json; exit 1; }
	$$(MAKE) --no-print-directory $$($(1)_HANDOFF)/manifest.json
endef

$(eval $(call handoff_level,SLICE,slice,junco_slice,))
$(eval $(call handoff_level,TOP,top,junco_drw,$(if $(filter $(SLICE_DIR)/views,$(TOP_SLICE_VIEWS)),$(SLICE_DIR):junco_slice)))

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each read-back must fail for the reason that its bad input gives: a LEF cut
# in half, a SPEF of another design, and the slow view read as the fast one.
# The bad inputs are made from the slice's hand-off, which comes first.
HANDOFF_BAD = $(HANDOFF_DIR)/bad

handoff-bad: handoff-slice
	$(LAYOUT_READBACK) --bad truncated-lef $(SLICE_HANDOFF_LAYOUT) --work $(HANDOFF_BAD)/truncated-lef
	$(TIMING_READBACK) --bad other-spef $(SLICE_HANDOFF_TIMING) --work $(HANDOFF_BAD)/other-spef
	$(TIMING_READBACK) --bad slow-views $(SLICE_HANDOFF_TIMING) --work $(HANDOFF_BAD)/slow-views
