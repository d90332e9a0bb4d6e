# Partition timing view of one corner, and the abstract LEF
#
# Each corner is written in an openroad session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output, which would hide
# hold misses at the top.

set corner $::env(VIEW_CORNER)
set platform_lib $::env(PLATFORM_DIR)/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

read_liberty $platform_lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_db $::env(VIEW_DB)
read_sdc $::env(PROJECT_DIR)/constraints/aperture_channel.views.sdc

# Parasitics
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name aperture_channel_$corner $::env(VIEW_DIR)/aperture_channel_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/aperture_channel.lef
}
