# ==============================================================================
# level_tfm_deep.mk            Level tfm_deep: the deep-capture derivative
# ==============================================================================

export DESIGN_NAME     = tfm_deep_top
export DESIGN_NICKNAME = tfm_deep

export MACRO_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist

# Constraints of synthesis and layout, at 115 MHz
export TFM_FLOW_SDC = constraints/flow_115.sdc

# Frozen outline, in die coordinates (um), derived from the first synthesis
# of the derivative: 376,016 um2 of cells, 75,247 um2 of scan growth and
# 15% placement growth beside 4.223 mm2 of macros, 2:1 at 53%
export TFM_DIE_AREA  = 0 0 4271.40 2135.70
export TFM_CORE_AREA = 11.52 11.34 4259.52 2124.36

# TopMetal1 straps in each supply trunk. The all-write peak draws 1.33
# times release 2.2's at 115 MHz over trunks 27% longer, so each trunk
# takes three straps instead of two
export TFM_TRUNK_STRAPS = 3
