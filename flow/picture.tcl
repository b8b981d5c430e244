# ==============================================================================
# picture.tcl                  Layout picture from the placed DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(MACRO_NAME).lef
read_def $::env(DEF_FILE)

save_image -width 1000 $::env(IMAGE_FILE)
