# Own checks beside the sign-off command, each with its bad input

XPROP_DIR := build/xprop
SCAN_SIM_DIR := build/scan_sim
FLAT_DIR := build/flat
TARGETS_DIR := build/targets
FORWARDED_DIR := build/forwarded_clocks

# furthest stage of a database list, or the last name when none is built yet
latest_stage = $(firstword $(wildcard $(1)) $(lastword $(1)))

SHARD_LOGS := orfs/logs/asap7/asfs_shard/base
CHECK_SHARD_DB ?= $(call latest_stage,build/shard/6_final.odb build/shard/5_grt.odb build/shard/5_cts.odb \
  build/shard/4_place.odb)
CHECK_SHARD_FLOORPLAN ?= build/shard/2_floorplan.odb
CHECK_SHARD_VIEWS ?= build/shard/views
CHECK_TOP_DB ?= $(call latest_stage,build/top/6_final.odb build/top/6_route.odb build/top/5_cts.odb build/top/4_place.odb)
# the shard views that the top was built on
CHECK_TOP_SHARD_VIEWS ?= $(SHARD_ABSTRACT)

# The shard of the scan run is build/shard, which its flow stitches in placement.
SCAN_SHARD_DB ?= build/shard/4_place.odb
SCAN_SHARD_LOG ?= build/shard/$(SHARD_LOGS)/4_place.log
SCAN_TOP_LOG ?= $(dir $(CHECK_TOP_DB))4_place.log
SCAN_TOP_SHARD_DB ?= $(CHECK_SHARD_DB)
SCAN_TOP_SHARD_LOG ?= $(dir $(CHECK_SHARD_DB))$(SHARD_LOGS)/4_place.log

.PHONY: own-checks xprop xprop-bad scan-shard scan-shard-bad scan-top flat-timing flat-timing-bad \
  targets targets-bad forwarded-clocks forwarded-clocks-bad

# A bad-input target passes only when its check fails with the expected FAIL
# line. A failure for any other reason, such as a patch that no longer
# applies, fails the target.
# $(1) command, $(2) log, $(3) extended regular expression of the FAIL line
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "FAIL $@: the check passed on its bad input"; exit 1; fi
	@cat $(2)
	@grep -q -E '$(3)' $(2) || { echo "FAIL $@: no line matching '$(3)' in $(2)"; exit 1; }
	@echo "PASS $@: the check failed on its bad input as expected"
endef

# Every check runs, and the aggregate fails when any of them failed.
OWN_CHECKS := xprop xprop-bad scan-shard scan-shard-bad scan-top flat-timing flat-timing-bad targets targets-bad \
  forwarded-clocks forwarded-clocks-bad
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; echo "PASS own-checks"

# reset values
xprop:
	scripts/xprop_sim.sh --out $(XPROP_DIR)/run

xprop-bad:
	$(call expect_failure,scripts/xprop_sim.sh --out $(XPROP_DIR)/bad --patch tests/cases/xprop_credit_no_reset.patch,$(XPROP_DIR)/bad.log,^FAIL xprop: req[0-3]_ready is x)

# scan chains
scan-shard:
	scripts/scan_shift_sim.py --db $(SCAN_SHARD_DB) --stitch-log $(SCAN_SHARD_LOG) --chains 3 \
	  --out $(SCAN_SIM_DIR)/shard

scan-shard-bad:
	$(call expect_failure,scripts/scan_shift_sim.py --db $(SCAN_SHARD_DB) --stitch-log $(SCAN_SHARD_LOG) --chains 3 --edit tests/cases/scan_shard_se_low.sed --out $(SCAN_SIM_DIR)/shard_bad,$(SCAN_SIM_DIR)/shard_bad.log,^FAIL scan shift: chain [0-9]+: )

scan-top:
	scripts/scan_shift_sim.py --db $(CHECK_TOP_DB) --stitch-log $(SCAN_TOP_LOG) \
	  --partition-db $(SCAN_TOP_SHARD_DB) --partition-stitch-log $(SCAN_TOP_SHARD_LOG) --chains 25 \
	  --out $(SCAN_SIM_DIR)/top

# flat timing across the hierarchy
flat-timing:
	scripts/flat_timing.py --top-db $(CHECK_TOP_DB) --shard-db $(CHECK_SHARD_DB) --shard-views $(CHECK_TOP_SHARD_VIEWS) --out $(FLAT_DIR)/run

flat-timing-bad:
	$(call expect_failure,scripts/flat_timing.py --top-db $(CHECK_TOP_DB) --shard-db $(CHECK_SHARD_DB) --shard-views $(CHECK_TOP_SHARD_VIEWS) --map tests/cases/flat_timing_missing_instance.map --out $(FLAT_DIR)/bad_instance,$(FLAT_DIR)/bad_instance.log,^FAIL flat timing: u_shard7 has 0 SPEF files)
	$(call expect_failure,scripts/flat_timing.py --top-db $(CHECK_TOP_DB) --shard-db $(CHECK_SHARD_DB) --shard-views $(CHECK_TOP_SHARD_VIEWS) --map tests/cases/flat_timing_wrong_spef.map --out $(FLAT_DIR)/bad_spef,$(FLAT_DIR)/bad_spef.log,^FAIL flat timing: (driver u_shard5/|[0-9]+ partially annotated drivers, most in u_shard5 ))

# targets outside the sign-off command
TARGETS_ARGS = --shard-floorplan $(CHECK_SHARD_FLOORPLAN) --shard-db $(CHECK_SHARD_DB) --top-db $(CHECK_TOP_DB) \
  --shard-views $(CHECK_SHARD_VIEWS)

targets:
	scripts/targets.py $(TARGETS_ARGS) --out $(TARGETS_DIR)/run

targets-bad:
	$(call expect_failure,scripts/targets.py $(TARGETS_ARGS) --edit tests/cases/targets_wide_channel.tcl --out $(TARGETS_DIR)/bad,$(TARGETS_DIR)/bad.log,^FAIL channels: 2[0-9]\.[0-9]+ um widest)

# forwarded clocks against their edge's port registers, routed top
FORWARDED_ARGS = --top-db $(CHECK_TOP_DB) --shard-views $(CHECK_TOP_SHARD_VIEWS)

forwarded-clocks:
	scripts/forwarded_clocks.py $(FORWARDED_ARGS) --out $(FORWARDED_DIR)/run

forwarded-clocks-bad:
	$(call expect_failure,scripts/forwarded_clocks.py $(FORWARDED_ARGS) --edit tests/cases/forwarded_clocks_feed_tap.tcl --out $(FORWARDED_DIR)/bad,$(FORWARDED_DIR)/bad.log,^FAIL forwarded clock clk_east (slow|fast): )
