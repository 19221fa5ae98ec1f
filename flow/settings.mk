# Flow settings for mdet, grouped by stage. Every value can be overridden on
# make's command line.

# design and kit
DESIGN       := mdet
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
NUM_CORES    ?= 6

MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64

# libraries
# LVT is the main flavour, so flops and clock buffers come from it. RVT and
# SLVT are loaded for the repair steps.
VT_MAIN  ?= L
VT_OTHER ?= R SL

vt_libs = $(foreach group,AO_$(1)VT_$(2)_nldm_211120 INVBUF_$(1)VT_$(2)_nldm_220122 OA_$(1)VT_$(2)_nldm_211120 SIMPLE_$(1)VT_$(2)_nldm_211120 SEQ_$(1)VT_$(2)_nldm_220123,$(LIB_OUT)/asap7sc7p5t_$(group).lib)

LIB_OUT      := build/lib
SLOW_LIBS    := $(foreach vt,$(VT_MAIN) $(VT_OTHER),$(call vt_libs,$(vt),SS))
FAST_LIBS    := $(foreach vt,$(VT_MAIN) $(VT_OTHER),$(call vt_libs,$(vt),FF))
MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_MAIN) $(VT_OTHER),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# synthesis
# Adders are left to ABC as plain gates rather than the kit's full and half
# adder cells, which make slow carry chains at this clock. DFFHQx4 has no
# scan twin, so it is never used.
SYNTH_LIBS     := $(call vt_libs,$(VT_MAIN),SS)
SYNTH_PERIOD   ?= 1017
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_HI         := TIEHIx1_ASAP7_75t_L H
TIE_LO         := TIELOx1_ASAP7_75t_L L
BUFFER_CELL    := BUFx2_ASAP7_75t_L A Y
EXTRA_RTL      ?=

# floorplan
# The core is sized from the synthesized cell area until the outline is
# frozen at RTL freeze (DIE_SIZE = width height in um).
CORE_UTIL    ?= 46
ASPECT       ?= 1.5
CELL_AREA    ?=
DIE_SIZE     ?=
CORE_MARGIN  ?= 2.16
PIN_LAYERS   := M4 M5
TAP_CELL     := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# power grid
POWER_PIN_LAYER := M9

# placement
# Timing-driven global placement stays off. At 160,000 cells its first
# timing iteration had not ended after 20 minutes, where the whole global
# placement takes three.
PLACE_DENSITY  ?= 0.62
TIMING_DRIVEN  ?= 0
SCAN_CHAINS    := 9

# timing repair
# Setup repair works on the worst 5% of the failing endpoints (and always on
# the worst one), which bounds its time while the RTL still fails by far:
# 16 minutes at 6,300 failing endpoints.
# The specification allows at most 35% of the cells in SLVT.
REPAIR_TNS     ?= 5
SLVT_LIMIT     := 35

# routing layers
MIN_LAYER       := M2
MAX_LAYER       := M7
MIN_CLOCK_LAYER := M4
