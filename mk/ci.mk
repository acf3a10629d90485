# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CORES  ?= $(NUM_CORES)
CI_DIR         ?= build/signoff_ci
SLICE_PLACED   ?= $(SLICE_DIR)/place/place.def
TOP_NETLIST    ?= $(TOP_DIR)/synth/netlist.v

SIGNOFF_RUN     = $(SIGNOFF) run -j $(SIGNOFF_CORES)

.PHONY: ci ci-sources ci-early-slice ci-early-top

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# The steps run in this order and the first failure stops the run.
ci:
	$(MAKE) ci-sources
	$(MAKE) place-slice
	$(MAKE) equiv-slice
	$(MAKE) ci-early-slice
	$(MAKE) ci-early-top
	$(MAKE) check-floorplan
	$(MAKE) check-reset-x
	$(MAKE) check-ready-latency-cases

# ----------------------------------------------------------------------------
# Lock, design description, testbench, coverage and mutants
# ----------------------------------------------------------------------------
ci-sources:
	$(SIGNOFF_RUN) signoff/junco_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/slice
	$(SIGNOFF_RUN) signoff/junco_drw.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
# The slice is judged on its placed layout and the top on its synthesized
# netlist, since CI does not place the top.
ci-early-slice: place-slice
	$(SIGNOFF_RUN) signoff/junco_slice.toml --early $(SLICE_PLACED) --out $(CI_DIR)/slice_early

ci-early-top: synth-top
	$(SIGNOFF_RUN) signoff/junco_drw.toml --early $(TOP_NETLIST) --out $(CI_DIR)/top_early
