# ----------------------------------------------------------------------------
# bench.mk  Testbench runs beside the sign-off bench
# ----------------------------------------------------------------------------

PYTHON             ?= python3
BENCH_DIR          ?= build/bench
BENCH_THREADS      ?= 4
BENCH_SEEDS        ?= 1 2 3 4
BENCH_RANDOM_RUNS  ?= reset workload mdport slots
BENCH_LATENCY_RUNS ?= workload backlog slots

BENCH_BUILD   = $(BENCH_DIR)/build
BENCH_BINARY  = $(BENCH_BUILD)/obj/Vjunco_drw_tb
BENCH_SOURCES = design.json tb/bench.f $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)

.PHONY: bench-build bench-random bench-random-2state bench-random-4state \
        bench-slices-6 bench-slices-7 bench-slices-8 check-ready-latency check-ready-latency-cases bench-chunks bench-crossing \
        bench-status-latency

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# One build serves every run. It starts from zeros like the sign-off bench
# unless +verilator+rand+reset+2 asks for random values.
$(BENCH_BUILD)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	ls tb/models/*.sv >> $@
	grep -v '^//' tb/bench.f >> $@

$(BENCH_BINARY): $(BENCH_BUILD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module junco_drw_tb \
	  --output-split-cfuncs 1000 --output-groups $(BENCH_THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/obj -o Vjunco_drw_tb -f $< > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_BUILD)/build.log | head -20; exit 1; }

bench-build: $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Random start state
# ----------------------------------------------------------------------------
# Every register and memory of the design starts from random values, so the
# reset runs show that the resets alone bring the design to a known state.
bench-random: bench-random-2state bench-random-4state

# Verilator ends its log with a report, whose lines start with "- "
bench-random-2state: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/random
	@status=0; \
	for run in $(BENCH_RANDOM_RUNS); do \
	  for seed in $(BENCH_SEEDS); do \
	    log=$(BENCH_DIR)/random/$$run.$$seed.log; \
	    $(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +test=$$run +period_ns=1.0 \
	      > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-10s seed %-4s %s  %s\n' $$run $$seed $$verdict $$log; \
	  done; \
	done; \
	exit $$status

# The four-state simulator starts the design from random values and the
# testbench from unknowns. Its command is sim4_bench of the tools' make file.
bench-random-4state: $(BENCH_BUILD)/files.f
	$(if $(value sim4_bench),,$(error sim4_bench is not defined in tools/tools.mk))
	mkdir -p $(BENCH_DIR)/random4
	@status=0; \
	for run in $(BENCH_RANDOM_RUNS); do \
	  for seed in $(BENCH_SEEDS); do \
	    log=$(BENCH_DIR)/random4/$$run.$$seed.log; \
	    $(call sim4_bench,$(BENCH_BUILD)/files.f,junco_drw_tb,$$seed,junco_drw,+seed=$$seed +test=$$run +period_ns=1.0) \
	      > $$log 2>&1 && code=0 || code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-10s seed %-4s %s  %s\n' $$run $$seed $$verdict $$log; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The APB reset entry, and the crossings with each synchroniser bit arriving
# late within its constraint, in the bench build that carries the
# synchroniser model (tb/junco_tb_sync_skew.sv), at every seed. A run and its
# plusargs are joined by commas.
BENCH_CROSSING_DIR  = $(abspath $(BENCH_DIR))/crossing
BENCH_CROSSING_RUNS ?= apb_reset_entry crossing_reset crossing_bist,+sram_fault=fakeram_256x64 crossing_job crossing_clear_start crossing_apb_reset

bench-crossing:
	BENCH_DIR=$(BENCH_CROSSING_DIR) bash tb/run_bench.sh default apb_reset_entry
	@status=0; \
	for entry in $(BENCH_CROSSING_RUNS); do \
	  run=$${entry%%,*}; args=$$(echo "$$entry" | cut -s -d, -f2- | tr , ' '); \
	  for seed in $(BENCH_SEEDS); do \
	    log=$(BENCH_CROSSING_DIR)/$$run.$$seed.log; \
	    $(BENCH_CROSSING_DIR)/default/obj/Vjunco_drw_tb +test=$$run $$args +seed=$$seed +period_ns=1.0 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-16s seed %-4s %s  %s\n' $$run $$seed $$verdict $$log; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# STATUS latency
# ----------------------------------------------------------------------------
# The latencies of STATUS after changes in the core and at the resets, against
# their bounds, and the start procedure after a reset, at every seed. The run
# uses the build of the crossing runs, which is made again only when a source
# is newer. The build script runs a short test after its build, whose verdict
# is left to the runs below, so that a failing run keeps the binary.
BENCH_STATUS_BINARY = $(BENCH_CROSSING_DIR)/default/obj/Vjunco_drw_tb
BENCH_STATUS_ARGS  ?=

$(BENCH_STATUS_BINARY): $(BENCH_SOURCES)
	rm -f $@
	BENCH_DIR=$(BENCH_CROSSING_DIR) bash tb/run_bench.sh default status_latency +iterations=8 || test -x $@

bench-status-latency: $(BENCH_STATUS_BINARY)
	mkdir -p $(BENCH_CROSSING_DIR)/status
	@status=0; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_CROSSING_DIR)/status/status_latency.$$seed.log; \
	  $(BENCH_STATUS_BINARY) +test=status_latency $(BENCH_STATUS_ARGS) +seed=$$seed +period_ns=1.0 > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf 'status_latency seed %-4s %s  %s\n' $$seed $$verdict $$log; \
	  grep -E '^FIGURE status_(latency_[a-z_]+_max_ns|procedure_refused)' $$log | sed 's/^/    /'; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Chunks of varying size
# ----------------------------------------------------------------------------
# The ingest target on chunks of varying size, which the design misses
# (specification, section 10). The run is not in the sign-off bench, whose
# twelve runs are taken, and stays out of the own checks' list as a known
# miss. A longer BENCH_CHUNK_SEEDS list, such as "$(seq -s ' ' 1 300)" on the
# command line, gives the spread over draws, which scripts/chunks_summary.py
# prints from the logs.
BENCH_CHUNK_TILES ?= 1600 4800
BENCH_CHUNK_SEEDS ?= $(BENCH_SEEDS)

bench-chunks: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/chunks
	@status=0; \
	for tiles in $(BENCH_CHUNK_TILES); do \
	  for seed in $(BENCH_CHUNK_SEEDS); do \
	    log=$(BENCH_DIR)/chunks/$$tiles.$$seed.log; \
	    $(BENCH_BINARY) +test=chunks +chunks_tiles=$$tiles +seed=$$seed +period_ns=1.0 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf 'chunks %-5s seed %-4s %s  %s\n' $$tiles $$seed $$verdict $$log; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Other slice counts
# ----------------------------------------------------------------------------
bench-slices-6 bench-slices-7 bench-slices-8: bench-slices-%:
	BENCH_DIR=$(abspath $(BENCH_DIR))/slices bash tb/run_bench.sh $* all

# ----------------------------------------------------------------------------
# Ready latency
# ----------------------------------------------------------------------------
# The bench times the fall of ready after every slice fill that it can place
# from the ports and prints the worst case of each slice. The check wants a
# fill of every slice over the runs.
check-ready-latency: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/latency
	for run in $(BENCH_LATENCY_RUNS); do \
	  $(BENCH_BINARY) +test=$$run +period_ns=1.0 > $(BENCH_DIR)/latency/$$run.log 2>&1 || true; \
	done
	$(PYTHON) scripts/check_ready_latency.py $(foreach run,$(BENCH_LATENCY_RUNS),$(BENCH_DIR)/latency/$(run).log)

# Each bad log must fail the check next to the good one, and each log with an
# unfilled slice must fail alone; the good one alone must pass
LATENCY_CASES        = tests/cases/ready_latency
LATENCY_BAD_CASES    = over_limit missing garbled inconsistent missing_slice repeated_slice other_count
LATENCY_UNFILLED     = no_fills unfilled_slice

check-ready-latency-cases:
	$(PYTHON) scripts/check_ready_latency.py $(LATENCY_CASES)/good.log
	@for case in $(LATENCY_BAD_CASES); do \
	  if $(PYTHON) scripts/check_ready_latency.py $(LATENCY_CASES)/good.log $(LATENCY_CASES)/$$case.log > /dev/null; then \
	    echo "the check passed the bad log $$case.log"; exit 1; \
	  fi; \
	  echo "$$case.log fails as it must"; \
	done
	@for case in $(LATENCY_UNFILLED); do \
	  if $(PYTHON) scripts/check_ready_latency.py $(LATENCY_CASES)/$$case.log > /dev/null; then \
	    echo "the check passed $$case.log alone"; exit 1; \
	  fi; \
	  echo "$$case.log alone fails as it must"; \
	done
