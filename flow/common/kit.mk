PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# memories of the top
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_SLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# the platform's dont-use list without sg13g2_slgcp_1, which the clock-gate wrapper instantiates
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# scan flops come only from the swap after floorplan
SYNTH_DONT_USE := $(KIT_DONT_USE) sg13g2_sdf*
