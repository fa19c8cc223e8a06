# PLATFORM
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

# CORNER LIBRARIES
set corner_libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
set corner_libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
