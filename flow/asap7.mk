export PLATFORM = asap7

# SYNTHESIS
export CORNER = WC

# LVT comes first, so flops and clock buffers are LVT. With LVT and RVT alone
# the placed partition missed setup at SS by 13 ps. With SLVT it met it, with
# about a fifth of its cells in SLVT against the cap of 32%.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# SRAM MACROS
# The kit's fakeregfile and fakeram7 models have wrong or no ports, so synthesis
# keeps every SRAM as a black box through its Liberty view.
SRAM_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# The SRAMs have a typical view only, which serves both corners with a 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_TYPICAL_LIBS)

# PLACEMENT
# The SRAMs take a third of the partition's core, so the cells fill about 56%
# of the free area before buffering. A target density of 0.68 leaves the
# placer room without spreading the logic.
export PLACE_DENSITY = 0.68
