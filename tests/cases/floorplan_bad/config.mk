# ==============================================================================
# config.mk                    Settings that break the layer rule
# ==============================================================================

export TFM_UTILIZATION  = 0.53
export TFM_ASPECT       = 2.0
export MACRO_PLACE_HALO = 6.72 7.56
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
