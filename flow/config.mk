# DESIGN
export DESIGN_NAME = aswan_rohcd
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_ROOT)/flow/constraints/func.sdc

# MACROS
# The kit's own views are read in place; only the four sizes in the design are loaded.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_256x48_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Mapping against the slow corner, where setup is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Units stay as modules so that cells keep their unit in the name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# ABC's area script also maps for delay, and gives faster logic on this kit than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth_canonicalize.tcl
