# brocket-asfs: RTL checks, the flow of both levels and the sign-off runs.
# Every result is rebuilt from the committed files into build/.

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

VERILATOR ?= verilator
SIGNOFF ?= signoff
CI_DIR := build/ci
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# A top-level mutant run at three jobs peaks near 28 GB of memory.
FUNCTION_JOBS ?= 3
FUNCTION_SHARD_JOBS ?= $(FUNCTION_JOBS)

RTL_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/shard/*.sv) $(wildcard rtl/top/*.sv)
MODEL_FILES := models/fakeregfile_128x64.sv models/fakeram_256x64.sv models/asfs_pll.sv

-include flow/shard/shard.mk
-include flow/top/top.mk
-include scripts/checks.mk

.PHONY: test ci ci-flow ci-flow-shard ci-model-bench lint function function-shard function-top \
  function-top-mutants function-top-bench function-shard-mutants function-shard-bench model-check views

# README's test command
test: ci

# CI runs four groups side by side on pinned threads. The shard's mutants
# are the longest: they follow its placement and run on four jobs beside the
# rest of the flow (2,657 s on 8fadb2f). The top's mutants keep the picker as
# written (signoff/brocket_asfs.toml) and run on eight jobs from the start
# (1,128 s on eca334e). The model check takes two threads, and then the bench
# and coverage of both levels take two. Up to eighteen threads are busy
# while both levels run their mutants.
CI_GROUPS := function-top-mutants ci-flow-shard ci-model-bench lint
CI_TOP_MUTANT_JOBS ?= 8
CI_SHARD_MUTANT_JOBS ?= 4
CI_BENCH_JOBS ?= 2
CI_FLOW_CORES ?= 4

ci:
	$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) --keep-going --output-sync=recurse \
	  TOP_MUTANT_JOBS=$(CI_TOP_MUTANT_JOBS) SHARD_MUTANT_JOBS=$(CI_SHARD_MUTANT_JOBS) \
	  BENCH_JOBS=$(CI_BENCH_JOBS) NUM_CORES=$(CI_FLOW_CORES) $(CI_GROUPS)

# Each stage of the flow is one session on NUM_CORES threads, so the flow
# runs its stages in order.
ci-flow:
	$(MAKE) --no-print-directory -j 1 shard-place shard-check shard-early-ci shard-views top-synth top-early-ci

# The shard's mutants run even when placement fails.
ci-flow-shard:
	@status=0; $(MAKE) --no-print-directory shard-place || status=1; \
	  $(MAKE) --no-print-directory -j 2 --keep-going ci-flow function-shard-mutants || status=1; exit $$status

ci-model-bench:
	@status=0; $(MAKE) --no-print-directory model-check || status=1; \
	  $(MAKE) --no-print-directory function-top-bench || status=1; \
	  $(MAKE) --no-print-directory function-shard-bench || status=1; exit $$status

lint:
	$(VERILATOR) --lint-only -Wall -Wno-TIMESCALEMOD --top-module brocket_asfs $(RTL_FILES) $(MODEL_FILES)

# lock, design, bench, coverage and mutants at both levels
function: function-shard function-top

function-shard:
	$(SIGNOFF) run signoff/asfs_shard.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_SHARD_JOBS) --out $(CI_DIR)/shard

function-top:
	$(SIGNOFF) run signoff/brocket_asfs.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(CI_DIR)/top

# The same checks as two runs a level, so that the mutants have jobs of
# their own. CI runs these.
TOP_MUTANT_JOBS ?= $(FUNCTION_JOBS)
SHARD_MUTANT_JOBS ?= $(FUNCTION_SHARD_JOBS)
BENCH_JOBS ?= $(FUNCTION_JOBS)

function-top-mutants:
	$(SIGNOFF) run signoff/brocket_asfs.toml --only mutants -j $(TOP_MUTANT_JOBS) --out $(CI_DIR)/top_mutants

function-shard-mutants:
	$(SIGNOFF) run signoff/asfs_shard.toml --only mutants -j $(SHARD_MUTANT_JOBS) --out $(CI_DIR)/shard_mutants

function-top-bench:
	$(SIGNOFF) run signoff/brocket_asfs.toml --only lock,design,bench,coverage -j $(BENCH_JOBS) --out $(CI_DIR)/top

function-shard-bench:
	$(SIGNOFF) run signoff/asfs_shard.toml --only lock,design,bench,coverage -j $(BENCH_JOBS) --out $(CI_DIR)/shard

# constraints and taps before routing: the placed shard, the synthesized top
.PHONY: shard-early-ci top-early-ci
shard-early-ci: build/shard/4_place.odb
	$(SIGNOFF) run signoff/asfs_shard.toml --early $< --out $(CI_DIR)/early_shard

top-early-ci: build/top/1_synth.odb
	$(SIGNOFF) run signoff/brocket_asfs.toml --early build/top/synth/1_synth.v --out $(CI_DIR)/early_top

# Every level from the checkout to GDS, its full sign-off run, then the
# project's own checks. It takes hours and runs outside CI. The top is built
# on the shard's views from its routed database, while the shard's sign-off
# runs beside it. The recorded figures come from 8 threads a level, so the
# run pins that count. A top mutant job takes about 9 GB, so the top's
# sign-off runs at three jobs and the own checks wait for it.
SIGNOFF_CORES := 8
SIGNOFF_TOP_JOBS := 3
SIGNOFF_FLAGS ?= --record
SIGNOFF_MAKE = $(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

.PHONY: signoff release
signoff:
	$(SIGNOFF_MAKE) shard-gds shard-timing
	$(SIGNOFF_MAKE) shard-views SHARD_VIEW_DB=6_final
	@status=0; \
	  $(SIGNOFF_MAKE) -k -j 2 shard-signoff top-gds SHARD_GDS=$(SHARD_DIR)/6_final.gds || status=1; \
	  $(SIGNOFF_MAKE) top-signoff TOP_SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) SHARD_GDS=$(SHARD_DIR)/6_final.gds || status=1; \
	  $(SIGNOFF_MAKE) own-checks || status=1; \
	  exit $$status

# The release: the run above, the hand-off files and their timing against
# sign-off, and then a sign-off run of each level with the release bars.
# signoff takes --release and --record only in separate runs, because a
# release compares its figures with the record that make signoff has just
# written.
release:
	@status=0; $(MAKE) --no-print-directory signoff || status=1; \
	  $(MAKE) --no-print-directory handoff HANDOFF_THREADS=$(SIGNOFF_CORES) || status=1; \
	  $(MAKE) --no-print-directory handoff-timing handoff-timing-bad || status=1; \
	  $(SIGNOFF_MAKE) shard-signoff SIGNOFF_FLAGS=--release SHARD_SIGNOFF_DIR=$(SHARD_DIR)/signoff_release || status=1; \
	  $(SIGNOFF_MAKE) top-signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_DIR=$(TOP_BUILD)/signoff_release \
	    TOP_SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) SHARD_GDS=$(SHARD_DIR)/6_final.gds || status=1; \
	  exit $$status

# Hand-off files from the final databases of both levels, never committed.
# The shard's views must be written from its final database first (make
# shard-views SHARD_VIEW_DB=6_final, as make signoff does), and the top's
# GDS made with the shard's layout (SHARD_GDS).
HANDOFF_SHARD ?= $(SHARD_DIR)
HANDOFF_SHARD_VIEWS ?= $(HANDOFF_SHARD)/views
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 1

.PHONY: handoff handoff-timing handoff-timing-bad
handoff:
	scripts/handoff.py --shard $(HANDOFF_SHARD) --shard-views $(HANDOFF_SHARD_VIEWS) --top $(HANDOFF_TOP) \
	  --out $(HANDOFF_DIR) --threads $(HANDOFF_THREADS)

# The hand-off files alone in sta, one corner a session, against the timing
# of each level's sign-off run on the same databases
HANDOFF_SIGNOFF_RUNS ?= asfs_shard=$(HANDOFF_SHARD)/signoff brocket_asfs=$(HANDOFF_TOP)/signoff
HANDOFF_TIMING_DIR ?= build/handoff_timing
HANDOFF_TIMING = scripts/handoff_timing.py --handoff $(HANDOFF_DIR) $(addprefix --signoff ,$(HANDOFF_SIGNOFF_RUNS))

handoff-timing:
	$(HANDOFF_TIMING) --out $(HANDOFF_TIMING_DIR)/run

handoff-timing-bad:
	$(call expect_failure,$(HANDOFF_TIMING) --edit tests/cases/handoff_sdc_request_budget.sed --out $(HANDOFF_TIMING_DIR)/bad,$(HANDOFF_TIMING_DIR)/bad.log,^FAIL handoff timing: [0-9]+ figures differ from sign-off)

# the bench against the Python reference model
model-check:
	scripts/model_check.sh $(CI_DIR)/model

views:
	python3 views/make_pll_views.py
