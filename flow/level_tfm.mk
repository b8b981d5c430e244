# ==============================================================================
# level_tfm.mk                 Level tfm: revision 4.0 of the base part
# ==============================================================================

export DESIGN_NAME     = tfm_top
export DESIGN_NICKNAME = tfm

export MACRO_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist

# Constraints of synthesis and layout, at the 135 MHz grade's clock,
# since one layout serves both grades
export TFM_FLOW_SDC = constraints/flow.sdc

# Frozen outline, in die coordinates (um)
export TFM_DIE_AREA  = 0 0 3349.08 1674.54
export TFM_CORE_AREA = 11.52 11.34 3337.44 1663.20

# TopMetal1 straps in each supply trunk
export TFM_TRUNK_STRAPS = 2
