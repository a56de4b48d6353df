source $::env(FLOW_DIR)/config.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

# Only this corner's libraries are loaded. With several corners in one session a view takes
# another corner's clock-to-output, which at the fast corner hides hold.
set stdcell_lib $platform_dir/lib/sg13g2_stdcell
set io_lib $platform_dir/lib/sg13g2_io
set sram_lib $sram_dir/lib
set corner_libs [dict create \
  slow [list ${stdcell_lib}_slow_1p08V_125C.lib ${io_lib}_slow_1p08V_3p0V_125C.lib \
    $sram_lib/${data_sram}_slow_1p08V_125C.lib $sram_lib/${tag_sram}_slow_1p08V_125C.lib] \
  typ [list ${stdcell_lib}_typ_1p20V_25C.lib ${io_lib}_typ_1p2V_3p3V_25C.lib \
    $sram_lib/${data_sram}_typ_1p20V_25C.lib $sram_lib/${tag_sram}_typ_1p20V_25C.lib] \
  fast [list ${stdcell_lib}_fast_1p32V_m40C.lib ${io_lib}_fast_1p32V_3p6V_m40C.lib \
    $sram_lib/${data_sram}_fast_1p32V_m55C.lib $sram_lib/${tag_sram}_fast_1p32V_m55C.lib]]
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}

read_db $::env(LAYOUT_DIR)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $out/kunming_$corner.spef

write_timing_model -corner $corner -library_name kunming_$corner $out/kunming_$corner.lib
