# ----------------------------------------------------------------------------
# signoff.mk  Whole sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_DIR ?= build/signoff

.PHONY: signoff signoff-slice signoff-top signoff-own signoff-layouts signoff-sources check-signoff-sources

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
signoff-layouts: gds-slice views-slice gds-top views-top

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# The slice runs first and in its default folder, since the top's levels
# check reads the slice's own whole run. Each run is whole; the verdict of
# each is its last line.
signoff-slice: gds-slice views-slice
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF_RUN) signoff/junco_slice.toml > $(SIGNOFF_DIR)/junco_slice.log 2>&1; \
	  status=$$?; grep -v '^        ' $(SIGNOFF_DIR)/junco_slice.log; exit $$status

signoff-top: signoff-slice gds-top views-top check-signoff-sources
	$(SIGNOFF_RUN) signoff/junco_drw.toml > $(SIGNOFF_DIR)/junco_drw.log 2>&1; \
	  status=$$?; grep -v '^        ' $(SIGNOFF_DIR)/junco_drw.log; exit $$status

# The top is fed at its bumps. The feed points are committed, since the
# sign-off configuration includes them, and a run on a layout whose straps
# or bumps moved stops until they are written again.
SOURCES_TOML = signoff/junco_drw.sources.toml
SOURCES_RUN  = $(PYTHON) scripts/signoff_sources.py $(TOP_DIR)/floorplan/bumps.csv $(TOP_DIR)/final/junco_drw.def

signoff-sources: $(TOP_DIR)/final/junco_drw.odb
	$(SOURCES_RUN) --out $(SOURCES_TOML)

check-signoff-sources: $(TOP_DIR)/final/junco_drw.odb
	$(SOURCES_RUN) --out $(SIGNOFF_DIR)/junco_drw.sources.toml
	cmp $(SIGNOFF_DIR)/junco_drw.sources.toml $(SOURCES_TOML) \
	  || { echo "$(SOURCES_TOML) is stale: make signoff-sources"; exit 1; }

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
# What the sign-off command does not measure: flat timing, utilization, gaps
# and SLVT share, scan shift through every chain, the memory test on the
# netlists, four-state reset, IR at 1.25 times the workload, the ready
# latency, the testbench from random start states and its crossing runs.
# Each target runs its own bad case first where it has one, and a failing
# check does not keep the later ones from running.
signoff-own: signoff-layouts
	@status=0; \
	for group in flat-timing check-layout "scan-shift-bad scan-shift-slice scan-shift-top" \
	  "bist-netlist-bad bist-netlist" check-reset-x ir-drop \
	  "check-ready-latency-cases check-ready-latency" bench-random bench-crossing; do \
	  $(MAKE) -k $$group || { echo "signoff-own: $$group failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
# The own checks run beside the sign-off runs under make -j2, and every part
# runs where another fails (make -k), so that every miss is listed. Two jobs
# at a time keep the memory of a whole top run clear of a third.
signoff: signoff-top signoff-own
