# ============================================================================
# config.mk : flow settings for both levels
# ============================================================================

# ----------------------------------------------------------------------------
# tools and platform
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Yosys runs through scripts/synth_run.sh, in a fixed folder and environment.
YOSYS        ?= yosys
OPENROAD     ?= openroad

# Four threads each, so that several runs can share the machine.
FLOW_THREADS ?= 4

BUILD_DIR ?= build

# ----------------------------------------------------------------------------
# libraries
# ----------------------------------------------------------------------------

# The first threshold voltage gives flops, tie cells and clock buffers.
VT_FLAVOURS ?= L R SL

LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The macros have a typical view only, which every corner reads.
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
             $(LIB_DIR)/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, so they never enter the netlist.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

SYNTH_CORNER    = SS
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF     = 3.9

# ABC maps logic for 750 ps, which leaves 250 ps of the 1000 ps period for
# clock-to-output, setup, uncertainty and wires. Mapped for the full period,
# the bank bypass add of the top was 119 ps short before placement and
# 313 ps after it.
ABC_DELAY_PS = 750

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------

CHAN_UTILIZATION = 0.54
TOP_UTILIZATION  = 0.52

# Growth allowed for scan, repair and the clock tree over the synthesized
# cell area when the outline is sized.
CELL_GROWTH = 0.12

# ----------------------------------------------------------------------------
# routing layers
# ----------------------------------------------------------------------------

# Partitions route and carry supply up to M6. The top routes up to M7, and
# M8 and M9 carry only its supply mesh.
CHAN_MAX_LAYER = M6
TOP_MAX_LAYER  = M7

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

# Chains per clock domain, numbered in this order from scan_in[0].
CHAN_SCAN_CHAINS     = core_clk:3 rx_clk:1
TOP_SCAN_CHAINS      = core_clk:4
TOP_SCAN_FIRST_CHAIN = 16

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

PLACE_DENSITY_CHAN = 0.62
PLACE_DENSITY_TOP  = 0.60
