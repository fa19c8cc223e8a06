# DEF and PNG come from the environment.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# The TopMetal1 supply straps, the Metal1 rails and the density regions would
# cover the cells and the signal wires.
save_image -width 1600 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
  -display_option {Layers/Metal1 false} -display_option {Misc/Regions false} $::env(PNG)
