# ==============================================================================
# level_tfm_deep.mk            Level tfm_deep: the deep-capture derivative
# ==============================================================================

export DESIGN_NAME     = tfm_deep_top
export DESIGN_NICKNAME = tfm_deep

export MACRO_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist

# Constraints of synthesis and layout, at 115 MHz
export TFM_FLOW_SDC = constraints/flow_deep.sdc

# Frozen outline, in die coordinates (um)
export TFM_DIE_AREA  = 0 0 4270.00 2135.00
export TFM_CORE_AREA = 11.52 11.34 4258.08 2123.10

# TopMetal1 straps in each supply trunk. The all-write peak draws 1.33
# times release 2.2's at 115 MHz over trunks 27% longer, so each trunk
# takes three straps instead of two
export TFM_TRUNK_STRAPS = 3
