# ORFS settings for asfs_shard: synthesis, and the platform for the own stages

SHARD_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME      = asfs_shard
export DESIGN_NICKNAME  = asfs_shard
export PLATFORM         = asap7

# design
export AGGREGATES ?= 384
SHARD_RTL  ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/shard/*.sv)
export VERILOG_FILES      = $(SHARD_RTL)
export VERILOG_TOP_PARAMS = AGGREGATES $(AGGREGATES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SHARD_FLOW_DIR)/asfs_shard.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
SHARD_MACROS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SHARD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# The two head tables are told apart from the other two-port tables by name.
export SHARD_HEAD_L ?= *head*_l.*
export SHARD_HEAD_C ?= *head*_c.*

# synthesis
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Flops keep their RTL names bit by bit, and the replica flops stay apart.
export SYNTH_CANONICALIZE_TCL = $(SHARD_FLOW_DIR)/synth.tcl

# Timing corners for every OpenROAD stage. The macros have a typical view only,
# so the same Liberty stands in both lists and the SDC derates it by 10%.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core is sized from the synthesized cells and macros. At 67% the die
# stays within the shard's die-area goal with the deficit round robin state.
export CORE_UTILIZATION = 67
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
