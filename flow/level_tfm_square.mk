# ==============================================================================
# level_tfm_square.mk          Level tfm_square: the square-outline derivative
# ==============================================================================

export DESIGN_NAME     = tfm_square_top
export DESIGN_NICKNAME = tfm_square

export MACRO_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist

# Constraints of synthesis and layout, at 115 MHz
export TFM_FLOW_SDC = constraints/flow_115.sdc

# Square outline for the second instrument ASIC's slot, with the
# acquisition block to the south and the scan converter to the north
export TFM_ASPECT      = 1.0
export TFM_ARRANGEMENT = columns
export TFM_PIN_EDGES   = samples:south pixels:north ring:west test:east clock:north

# Frozen outline, in die coordinates (um): the base part's core area as a
# square, 4,883 sites by 620 rows, within the core that the first synthesis
# of tfm_square derives at 53% (2,346.72 by 2,347.38 um)
export TFM_DIE_AREA  = 0 0 2366.88 2366.28
export TFM_CORE_AREA = 11.52 11.34 2355.36 2354.94

# TopMetal1 straps in each supply trunk
export TFM_TRUNK_STRAPS = 2
