# asfs_shard stages through placement: ORFS synthesis, then the own OpenROAD stages.
# A stage runs again only when the content of its inputs or settings changes.

SHARD_DIR   ?= build/shard
SHARD_FLOW  ?= flow/shard
NUM_CORES   ?= 4
AGGREGATES  ?= 384
SHARD_RTL   ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/shard/*.sv)
FLOW_HOME   ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin.
SHARD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SHARD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SHARD_FLOW)/config.mk WORK_HOME=$(SHARD_DIR)/orfs \
  NUM_CORES=$(NUM_CORES) AGGREGATES=$(AGGREGATES) SHARD_RTL="$(SHARD_RTL)" \
  DONT_USE_CELLS="$(SHARD_DONT_USE)"
SHARD_RESULTS = $(SHARD_DIR)/orfs/results/asap7/asfs_shard/base
SHARD_RUN = $(SHARD_ORFS) SHARD_DIR=$(SHARD_DIR) run

SHARD_SETTINGS = AGGREGATES=$(AGGREGATES) DONT_USE=$(SHARD_DONT_USE)
SHARD_COMMON = $(SHARD_FLOW)/config.mk $(SHARD_FLOW)/asfs_shard.sdc $(SHARD_FLOW)/load.tcl

# Rewrites the stamp only when the hash of its inputs differs, so make sees a
# new date exactly when some content changed.
define shard_stamp
	@mkdir -p $(@D)
	@{ echo '$(SHARD_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.DELETE_ON_ERROR:

.PHONY: shard-synth shard-floorplan shard-pdn shard-place shard-check shard-early shard-picture FORCE
shard-synth: $(SHARD_DIR)/1_synth.odb
shard-floorplan: $(SHARD_DIR)/2_floorplan.odb
shard-pdn: $(SHARD_DIR)/3_pdn.odb
shard-place: $(SHARD_DIR)/4_place.odb

# synthesis
# Synthesis takes its period from config.mk, not from the SDC.
$(SHARD_DIR)/synth.stamp: $(SHARD_RTL) $(SHARD_FLOW)/config.mk $(SHARD_FLOW)/synth.tcl FORCE
	$(shard_stamp)

$(SHARD_DIR)/1_synth.odb: $(SHARD_DIR)/synth.stamp
	$(SHARD_ORFS) clean_synth
	$(SHARD_ORFS) synth
	cp $(SHARD_RESULTS)/1_2_yosys.v $(SHARD_DIR)/1_synth.v
	cp $(SHARD_RESULTS)/1_synth.odb $@

# floorplan, with the scan flop swap
$(SHARD_DIR)/floorplan.stamp: $(SHARD_DIR)/1_synth.odb $(SHARD_FLOW)/floorplan.tcl $(SHARD_FLOW)/scan.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/2_floorplan.odb: $(SHARD_DIR)/floorplan.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

# power grid
$(SHARD_DIR)/pdn.stamp: $(SHARD_DIR)/2_floorplan.odb $(SHARD_FLOW)/pdn.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/3_pdn.odb: $(SHARD_DIR)/pdn.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

# global placement, scan chains, repair and legalization, then the reports
$(SHARD_DIR)/place.stamp: $(SHARD_DIR)/3_pdn.odb $(SHARD_FLOW)/place.tcl $(SHARD_FLOW)/scan.tcl $(SHARD_FLOW)/report.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/4_place.odb: $(SHARD_DIR)/place.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/place.tcl RUN_LOG_NAME_STEM=4_place
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/report.tcl RUN_LOG_NAME_STEM=4_place_report

# checks
shard-check: $(SHARD_DIR)/4_place.odb $(SHARD_DIR)/2_floorplan.odb
	$(SHARD_RUN) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(SHARD_DIR)/4_place.odb CHECK_FLOORPLAN=$(SHARD_DIR)/2_floorplan.odb

shard-early: $(SHARD_DIR)/4_place.odb
	signoff run signoff/asfs_shard.toml --early $< --out build/signoff_early_shard

# The picture is reduced to 32 colours to stay small.
shard-picture: $(SHARD_DIR)/4_place.odb
	PICTURE_DB=$< PICTURE_FILE=$(SHARD_DIR)/reports/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(SHARD_FLOW)/picture.tcl
	mkdir -p runs
	convert $(SHARD_DIR)/reports/place.png -colors 32 PNG8:runs/asfs_shard_place.png

# views for the top, from the newest shard database
SHARD_VIEW_DB ?= 4_place
SHARD_VIEWS = $(SHARD_DIR)/views/asfs_shard.lef $(foreach corner,slow typical fast,$(SHARD_DIR)/views/asfs_shard_$(corner).lib)

.PHONY: shard-views
shard-views: $(SHARD_VIEWS)

$(SHARD_DIR)/views.stamp: $(SHARD_DIR)/$(SHARD_VIEW_DB).odb $(SHARD_FLOW)/abstract.tcl $(SHARD_FLOW)/view_checks.py $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/views/asfs_shard.lef: $(SHARD_DIR)/views.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=views_lef SHARD_VIEW_CORNER=lef SHARD_VIEW_DB=$(SHARD_VIEW_DB)

# The model and its derated arcs come from one session a corner, and the view
# is written only once every arc of the model has matched its measurement.
$(SHARD_DIR)/views/asfs_shard_%.lib: $(SHARD_DIR)/views.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=views_$* SHARD_VIEW_CORNER=$* SHARD_VIEW_DB=$(SHARD_VIEW_DB)
	python3 $(SHARD_FLOW)/view_checks.py $(SHARD_RESULTS)/views_$*.lib $(SHARD_RESULTS)/views_$*.arcs $@

# clock trees, routing and stream-out
.PHONY: shard-cts shard-grt shard-route shard-eco shard-vt shard-final shard-timing shard-gds shard-signoff shard-final-picture
shard-cts: $(SHARD_DIR)/5_cts.odb
shard-grt: $(SHARD_DIR)/5_grt.odb
shard-route: $(SHARD_DIR)/6_route.odb
shard-eco: $(SHARD_DIR)/6_eco.odb
shard-vt: $(SHARD_DIR)/reports/vt_swaps.tsv
shard-final: $(SHARD_DIR)/6_final.odb shard-timing
shard-gds: $(SHARD_DIR)/6_final.gds

# clock trees and timing repair
$(SHARD_DIR)/cts.stamp: $(SHARD_DIR)/4_place.odb $(SHARD_FLOW)/cts.tcl $(SHARD_FLOW)/measure.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/5_cts.odb: $(SHARD_DIR)/cts.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/cts.tcl RUN_LOG_NAME_STEM=5_cts

# global route and repair on its parasitics; look at the congestion
# reports before the detailed route
$(SHARD_DIR)/grt.stamp: $(SHARD_DIR)/5_cts.odb $(SHARD_FLOW)/grt.tcl $(SHARD_FLOW)/measure.tcl $(SHARD_FLOW)/skew.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/5_grt.odb: $(SHARD_DIR)/grt.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/grt.tcl RUN_LOG_NAME_STEM=5_grt

# fill, detailed route and antennas
$(SHARD_DIR)/route.stamp: $(SHARD_DIR)/5_grt.odb $(SHARD_FLOW)/route.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/6_route.odb: $(SHARD_DIR)/route.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/route.tcl RUN_LOG_NAME_STEM=6_route

# ECO on the routed database: router markers, setup and hold on the
# extracted parasitics, incremental route
$(SHARD_DIR)/eco.stamp: $(SHARD_DIR)/6_route.odb $(SHARD_FLOW)/eco.tcl $(SHARD_FLOW)/measure.tcl $(SHARD_FLOW)/skew.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/6_eco.odb: $(SHARD_DIR)/eco.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco

# threshold swaps on the extracted ECO database, which keep every wire
$(SHARD_DIR)/vt.stamp: $(SHARD_DIR)/6_eco.odb $(SHARD_FLOW)/vt.tcl $(SHARD_FLOW)/measure.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/reports/vt_swaps.tsv: $(SHARD_DIR)/vt.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/vt.tcl RUN_LOG_NAME_STEM=6_vt

# final database with the swaps, DEF, SPEF and summary
$(SHARD_DIR)/final.stamp: $(SHARD_DIR)/6_eco.odb $(SHARD_DIR)/reports/vt_swaps.tsv $(SHARD_FLOW)/final.tcl $(SHARD_FLOW)/measure.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/6_final.odb: $(SHARD_DIR)/final.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/final.tcl RUN_LOG_NAME_STEM=6_final

# extracted timing of each sign-off mode, one corner a session
SHARD_TIMING = $(foreach mode,func shift,$(foreach corner,slow fast,$(SHARD_DIR)/reports/final_$(mode)_$(corner).txt))

shard-timing: $(SHARD_TIMING)

$(SHARD_DIR)/timing.stamp: $(SHARD_DIR)/6_final.odb $(SHARD_FLOW)/measure.tcl $(SHARD_COMMON) FORCE
	$(shard_stamp)

$(SHARD_DIR)/reports/final_%.txt: $(SHARD_DIR)/timing.stamp
	$(SHARD_RUN) RUN_SCRIPT=$(SHARD_FLOW)/measure.tcl RUN_LOG_NAME_STEM=6_timing_$* SHARD_MEASURE=$*

# The picture is reduced to 32 colours to stay small.
shard-final-picture: $(SHARD_DIR)/6_final.odb
	PICTURE_DB=$< PICTURE_FILE=$(SHARD_DIR)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(NUM_CORES) -exit $(SHARD_FLOW)/picture.tcl
	mkdir -p runs
	convert $(SHARD_DIR)/reports/final.png -colors 32 PNG8:runs/asfs_shard_final.png

# Stream-out by KLayout as ORFS does it, from the DEF that the final stage
# left in the ORFS results folder. GDS_ALLOW_EMPTY in config.mk lets the
# fakeram macros through without a layout.
$(SHARD_DIR)/gds.stamp: $(SHARD_DIR)/6_final.odb $(SHARD_FLOW)/config.mk FORCE
	$(shard_stamp)

$(SHARD_DIR)/6_final.gds: $(SHARD_DIR)/gds.stamp
	rm -f $(SHARD_RESULTS)/6_1_merged.gds $(SHARD_RESULTS)/6_final.gds
	$(SHARD_ORFS) do-gds
	cp $(SHARD_RESULTS)/6_final.gds $@

# Full sign-off of the shard, from a copy of its configuration that points
# at this build folder.
SHARD_SIGNOFF_DIR ?= $(SHARD_DIR)/signoff
SIGNOFF_FLAGS ?= --record

$(SHARD_DIR)/asfs_shard.toml: signoff/asfs_shard.toml FORCE
	sed -e '/^gds = /d' -e 's|"build/shard/|"$(SHARD_DIR)/|' \
	  -e 's|^odb = .*|odb = "$(SHARD_DIR)/6_final.odb"\ngds = "$(SHARD_DIR)/6_final.gds"|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

shard-signoff: $(SHARD_DIR)/asfs_shard.toml $(SHARD_DIR)/6_final.odb $(SHARD_DIR)/6_final.gds
	signoff run $< -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SHARD_SIGNOFF_DIR)
