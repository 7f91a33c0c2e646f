# ============================================================================
# platform.mk
# ASAP7 kit paths, libraries and barred cells
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# RVT comes first, so that it sets the units and gives the default flavour.
VT_FLAVOURS := RVT LVT SLVT

cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS    := $(call cell_libs,SS)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)
FAST_CELL_LIBS    := $(call cell_libs,FF)

# Taps and end caps carry no logic, so the equivalence check leaves them out.
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The fakeram views are typical only; the constraints derate them by 10%.
WAY_RAM_LEF  := $(LEF_DIR)/fakeram_256x128.lef
WAY_RAM_LIB  := $(LIB_DIR)/fakeram_256x128.lib
MISS_RAM_LEF := $(LEF_DIR)/fakeram7_128x64.lef
MISS_RAM_LIB := $(LIB_DIR)/fakeram7_128x64.lib
SENSOR_LEF   := views/droop_sensor/droop_sensor.lef
SENSOR_LIB   := views/droop_sensor/droop_sensor_ss.lib

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and synthesis must leave scan flops and clock
# gates to the scan swap and the RTL. SLVT stays off registers and clock gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* \
            *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

export PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE
