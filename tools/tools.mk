# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

SYNTH_TOOL      ?= gatesyn
PNR_TOOL        ?= laypnr
EQUIV_TOOL      ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_RUN        = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_REF_RUN    = $(SYNTH_TOOL) ref

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The layout tool takes OpenROAD's command line and Tcl.
PNR_RUN          = $(PNR_TOOL) -no_init -no_splash -exit -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_RUN        = $(EQUIV_TOOL) --config

# equiv_check: top, RTL files, netlist, synthesis stages, work folder, then
# optional arguments of the reference (black boxes) and of the job (more
# clocks, resets and constants). With more than one clock the job turns the
# control rule off, so glitches and crossings are not checked.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
define equiv_check
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_REF_RUN) --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out $(6) \
	  --findings $(5)/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	cp -r $(4) $(5)/in/stages
	$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(3) --lib $(SYNTH_LIBS) --remove-port scan_out \
	  --constant scan_en --clock clk --reset rst_n $(7) --findings $(5)/findings.txt --work $(5) > $(5)/open_values.txt
	cat $(5)/open_values.txt
	cd $$(realpath $(5)) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(5)/eqcheck.log
endef

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# SIM4 runs a testbench in four states: file list, top, seed, then
# parameters and plusargs (tools/sim4.sh).
SIM4            ?= tools/sim4.sh

# sim4_bench: file list, top, seed, module started from random values (or
# none), plusargs
SIM4_TOOL       ?= poppy
sim4_bench       = $(SIM4_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(3) --threads 2 --build-threads 2 \
                   $(if $(4),--two-state=random:$(3) --two-state-module $(4)) $(5)
