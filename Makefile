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

RTL_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/shard/*.sv) $(wildcard rtl/top/*.sv)
MODEL_FILES := models/fakeregfile_128x64.sv models/fakeram_256x64.sv models/asfs_pll.sv

-include flow/shard/shard.mk
-include flow/top/top.mk
-include scripts/checks.mk

.PHONY: test ci lint function function-shard function-top model-check views

# README's test command
test: ci

ci: lint function model-check shard-place shard-check shard-early-ci shard-views top-synth top-early-ci

lint:
	$(VERILATOR) --lint-only -Wall -Wno-TIMESCALEMOD --top-module brocket_asfs $(RTL_FILES) $(MODEL_FILES)

# lock, design, bench, coverage and mutants at both levels
function: function-shard function-top

function-shard:
	$(SIGNOFF) run signoff/asfs_shard.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(CI_DIR)/shard

function-top:
	$(SIGNOFF) run signoff/brocket_asfs.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(CI_DIR)/top

# constraints and taps before routing: the placed shard, the synthesized top
.PHONY: shard-early-ci top-early-ci
shard-early-ci: build/shard/4_place.odb
	$(SIGNOFF) run signoff/asfs_shard.toml --early $< --out $(CI_DIR)/early_shard

top-early-ci: build/top/1_synth.odb
	$(SIGNOFF) run signoff/brocket_asfs.toml --early build/top/synth/1_synth.v --out $(CI_DIR)/early_top

# Every level from the checkout to GDS, its full sign-off run, then the
# project's own checks. It takes hours and runs outside CI. The top is built
# on the shard's views from its routed database.
.PHONY: signoff
signoff:
	$(MAKE) shard-gds shard-timing
	$(MAKE) shard-views SHARD_VIEW_DB=6_final
	$(MAKE) -k shard-signoff top-gds top-signoff own-checks SHARD_GDS=$(SHARD_DIR)/6_final.gds

# the bench against the Python reference model
model-check:
	scripts/model_check.sh $(CI_DIR)/model

views:
	python3 views/make_pll_views.py
