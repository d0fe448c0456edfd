# brocket_asfs top level from synthesis to GDS
#
# Each stage saves its database under TOP_BUILD. A stage runs again only
# when the content of its inputs changes: its .hash file lists their
# checksums and is rewritten only when one of them differs, so a touched but
# unchanged file starts nothing.

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/top

# Threads of every tool in the top's flow. Only the command line changes
# them, because ORFS exports NUM_CORES as the machine's core count and an
# inherited value would run a stage on every core.
ifneq ($(origin NUM_CORES),command line)
NUM_CORES := 4
endif

# The shard's views, GDS and sign-off report all come from one shard build
# folder. The views must be written from the database that the GDS was
# streamed from (shard-views SHARD_VIEW_DB=6_final, after the ECO stage).
SHARD_DIR ?= build/shard
SHARD_ABSTRACT ?= $(SHARD_DIR)/views
SHARD_GDS ?= $(SHARD_DIR)/6_final.gds
SHARD_REPORT ?= $(SHARD_DIR)/signoff/report.json

TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/brocket_asfs/base
TOP_ORFS_LOGS := $(TOP_BUILD)/orfs/logs/asap7/brocket_asfs/base
TOP_OPENROAD := FLOW_HOME=$(FLOW_HOME) SHARD_ABSTRACT=$(SHARD_ABSTRACT) TOP_BUILD=$(TOP_BUILD) \
  openroad -no_init -exit -threads $(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so it is given on the command
# line. DFFHQx4 has no scan twin and stays out of the netlist.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  SHARD_ABSTRACT=$(abspath $(SHARD_ABSTRACT)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_SHARD_VIEWS := $(SHARD_ABSTRACT)/asfs_shard.lef \
  $(foreach corner,slow typical fast,$(SHARD_ABSTRACT)/asfs_shard_$(corner).lib)
TOP_PLL_VIEWS := views/asfs_pll.lef \
  $(foreach corner,slow typical fast,views/asfs_pll_$(corner).lib)

TOP_SYNTH_INPUTS = flow/top/config.mk flow/top/brocket_asfs.sdc \
  $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)
TOP_SCAN_SCRIPTS = flow/top/scan.tcl flow/shard/scan.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.odb flow/top/floorplan.tcl flow/top/pins.tcl \
  $(TOP_SCAN_SCRIPTS)
TOP_PDN_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/top/pins.tcl $(TOP_SCAN_SCRIPTS) \
  flow/top/brocket_asfs.sdc $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)
TOP_CTS_INPUTS = $(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/arrivals.tcl flow/top/cts_repair.tcl flow/top/hold.tcl \
  flow/top/repair_margins.tcl flow/top/corners.tcl flow/top/brocket_asfs.sdc $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/5_cts.odb flow/top/route.tcl flow/top/hold.tcl flow/top/detail.tcl \
  flow/top/clock_guides.tcl flow/top/repair_margins.tcl flow/top/corners.tcl flow/top/brocket_asfs.sdc $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)
TOP_ECO_INPUTS = $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef flow/top/eco.tcl flow/top/arrivals.tcl flow/top/corners.tcl \
  flow/top/brocket_asfs.sdc $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)
TOP_VT_INPUTS = $(TOP_BUILD)/6_eco.odb flow/top/vt.tcl flow/top/corners.tcl \
  flow/top/brocket_asfs.sdc $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)
TOP_FINAL_INPUTS = $(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_vt_swaps.tsv flow/top/final.tcl flow/top/corners.tcl \
  flow/top/brocket_asfs.sdc $(TOP_PLL_VIEWS) $(TOP_SHARD_VIEWS)

# The PLL is a black box with no layout and stays an empty cell in the GDS,
# as do the shard's memory macros inside the shard's own GDS. With an empty
# SHARD_GDS the shard is left empty as well, and the GDS is not complete.
TOP_GDS_EMPTY := asfs_pll|fake.*$(if $(SHARD_GDS),,|asfs_shard)
TOP_GDS_INPUTS = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(SHARD_GDS)

.PHONY: top-synth top-floorplan top-pdn top-place top-scan top-cts top-route top-eco top-vt top-final \
  top-gds top-signoff top-picture top-early top-clean FORCE
top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_route.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-vt: $(TOP_BUILD)/6_vt_swaps.tsv
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Scan flops are swapped in the floorplan stage and stitched in placement.
top-scan: $(TOP_BUILD)/4_place.odb

# checksums of a stage's inputs, kept only when they change
define top_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(TOP_BUILD)/synth.hash: FORCE
	$(call top_hash,$(TOP_SYNTH_INPUTS))
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/1_synth.odb FORCE
	$(call top_hash,$(TOP_FLOORPLAN_INPUTS))
$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_hash,$(TOP_PDN_INPUTS))
$(TOP_BUILD)/place.hash: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call top_hash,$(TOP_PLACE_INPUTS))
$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/4_place.odb FORCE
	$(call top_hash,$(TOP_CTS_INPUTS))
$(TOP_BUILD)/route.hash: $(TOP_BUILD)/5_cts.odb FORCE
	$(call top_hash,$(TOP_ROUTE_INPUTS))
$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/6_route.odb FORCE
	$(call top_hash,$(TOP_ECO_INPUTS))
$(TOP_BUILD)/vt.hash: $(TOP_BUILD)/6_eco.odb FORCE
	$(call top_hash,$(TOP_VT_INPUTS))
$(TOP_BUILD)/final.hash: $(TOP_BUILD)/6_vt_swaps.tsv FORCE
	$(call top_hash,$(TOP_FINAL_INPUTS))
$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_hash,$(TOP_GDS_INPUTS))

# ORFS judges by dates, so its synthesis results are cleared first.
$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth > $(TOP_BUILD)/1_synth.log 2>&1 || { rm -f $@; tail -20 $(TOP_BUILD)/1_synth.log; exit 1; }
	mkdir -p $(TOP_BUILD)/synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth/1_synth.v
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $@

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/2_floorplan.log; exit 1; }

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.hash
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/3_pdn.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/3_pdn.log; exit 1; }

# The global placer's initial placement came out in one of several ways
# from one database, at any thread count, even at -threads 1: its
# conjugate-gradient solver runs in OpenMP regions that take the OpenMP
# default of every core, not the session's count, so its sums depend on the
# load beside it. With OMP_NUM_THREADS=1 and one thread the stage repeats
# exactly, on two machines (runs/top_repeat.rst), and takes about 7 minutes.
# The processor and the OpenMP settings go into 4_place.machine beside the
# log, since a third machine gave another placement (runs/skew_rebuild.rst).
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/place.hash
	{ grep -m 1 'model name' /proc/cpuinfo; echo "cores $$(nproc)"; grep -m 1 '^flags' /proc/cpuinfo; \
	  env | grep '^OMP_\|^GOMP_' || true; } > $(TOP_BUILD)/4_place.machine
	OMP_NUM_THREADS=1 $(subst -threads $(NUM_CORES),-threads 1,$(TOP_OPENROAD)) flow/top/place.tcl > $(TOP_BUILD)/4_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/4_place.log; exit 1; }

# The tree with ideal clocks, the repairs in func, then hold repair in
# shift. Each session reads the constraints once.
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/cts.hash
	$(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_BUILD)/5_cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/5_cts.log; exit 1; }
	$(TOP_OPENROAD) flow/top/cts_repair.tcl > $(TOP_BUILD)/5_cts_repair.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/5_cts_repair.log; exit 1; }
	HOLD_STAGE=cts $(TOP_OPENROAD) flow/top/hold.tcl > $(TOP_BUILD)/5_cts_shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/5_cts_shift.log; exit 1; }

# Global route and repair in func, hold repair in shift, then the detailed
# route and its extraction
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/route.hash
	$(TOP_OPENROAD) flow/top/route.tcl > $(TOP_BUILD)/6_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_route.log; exit 1; }
	HOLD_STAGE=route $(TOP_OPENROAD) flow/top/hold.tcl > $(TOP_BUILD)/6_route_shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_route_shift.log; exit 1; }
	$(TOP_OPENROAD) flow/top/detail.tcl > $(TOP_BUILD)/6_route_detail.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_route_detail.log; exit 1; }
$(TOP_BUILD)/6_route.spef: $(TOP_BUILD)/6_route.odb

# ECO on the extracted route: repair in func, then hold in shift, each
# session with its mode's constraints, and the changed nets routed again.
# That route runs once more with every signal net open if the router stops
# on a pin without an access point (DRT-1231). It writes the DEF that the
# GDS merge reads.
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/eco.hash
	ECO_STEP=func $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/6_eco_func.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_eco_func.log; exit 1; }
	ECO_STEP=shift $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/6_eco_shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_eco_shift.log; exit 1; }
	ECO_STEP=route $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/6_eco_route.log 2>&1 \
	  || { grep -q DRT-1231 $(TOP_BUILD)/6_eco_route.log || { rm -f $@; tail -20 $(TOP_BUILD)/6_eco_route.log; exit 1; }; \
	       ECO_STEP=route ECO_REROUTE=signal $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/6_eco_reroute.log 2>&1 \
	       || { rm -f $@; tail -20 $(TOP_BUILD)/6_eco_reroute.log; exit 1; }; }

# Threshold swaps on the extracted ECO database, which keep every wire: the
# func session makes them, the shift session takes back those that cost hold
# in its mode.
$(TOP_BUILD)/6_vt_swaps.tsv: $(TOP_BUILD)/vt.hash
	VT_MODE=func $(TOP_OPENROAD) flow/top/vt.tcl > $(TOP_BUILD)/6_vt_func.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_vt_func.log; exit 1; }
	VT_MODE=shift $(TOP_OPENROAD) flow/top/vt.tcl > $(TOP_BUILD)/6_vt_shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_vt_shift.log; exit 1; }

# Extracted timing in both modes. The func session extracts, writes the SPEF
# and the final database, and the shift session reads the SPEF.
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.hash
	SIGNOFF_MODE=func $(TOP_OPENROAD) flow/top/final.tcl > $(TOP_BUILD)/6_final_func.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_final_func.log; exit 1; }
	SIGNOFF_MODE=shift $(TOP_OPENROAD) flow/top/final.tcl > $(TOP_BUILD)/6_final_shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/6_final_shift.log; exit 1; }

# GDS by ORFS's own merge of the DEF with the kit's cell GDS. The clock
# trees' SLVT cells take that flavour's LEF and GDS, which synthesis leaves
# out.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.hash
	mkdir -p $(TOP_ORFS_RESULTS) $(TOP_ORFS_LOGS)
	cp $(TOP_BUILD)/6_final.def $(TOP_ORFS_RESULTS)/6_final.def
	rm -f $(TOP_ORFS_RESULTS)/6_1_merged.gds $(TOP_ORFS_RESULTS)/6_final.gds
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' $(TOP_ORFS) do-gds ASAP7_USE_VT='RVT LVT SLVT' \
	  ADDITIONAL_GDS='$(abspath $(SHARD_GDS))' \
	  > $(TOP_BUILD)/6_gds.log 2>&1 || { rm -f $@; tail -20 $(TOP_BUILD)/6_gds.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

# small picture of the placed top, or of another stage
PICTURE_STAGE ?= 4_place
PICTURE_PNG ?= runs/brocket_asfs_place.png
top-picture: $(TOP_BUILD)/$(PICTURE_STAGE).odb
	PICTURE_DB=$< PICTURE_BOXES=$(TOP_BUILD)/$(PICTURE_STAGE)_boxes.tsv \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	python3 flow/top/picture.py $(TOP_BUILD)/$(PICTURE_STAGE)_boxes.tsv $(PICTURE_PNG)

# Full sign-off of the top, from a copy of its configuration that points
# [files] at this build folder and the shard's views, GDS and report at the
# shard's
TOP_SIGNOFF_DIR ?= $(TOP_BUILD)/signoff
SIGNOFF_FLAGS ?= --record
# A top mutant job takes about 9 GB.
TOP_SIGNOFF_JOBS ?= 4

$(TOP_BUILD)/brocket_asfs.toml: signoff/brocket_asfs.toml FORCE
	sed -e '/^\[files\]/,/^\[/{/^gds = /d}' -e 's|"build/shard/views/|"$(SHARD_ABSTRACT)/|g' \
	  -e 's|"build/shard/6_final.gds"|"$(SHARD_GDS)"|' \
	  -e 's|"build/shard/signoff/report.json"|"$(SHARD_REPORT)"|' \
	  -e 's|^synth = .*|synth = "$(TOP_BUILD)/synth/1_synth.v"|' \
	  -e 's|^odb = .*|odb = "$(TOP_BUILD)/6_final.odb"\ngds = "$(TOP_BUILD)/6_final.gds"|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

top-signoff: $(TOP_BUILD)/brocket_asfs.toml $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run $< $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_DIR) -j $(TOP_SIGNOFF_JOBS)

# constraints and taps of the placed top
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/brocket_asfs.toml --early $< --out build/signoff_early_top

top-clean:
	rm -rf $(TOP_BUILD)

FORCE:
