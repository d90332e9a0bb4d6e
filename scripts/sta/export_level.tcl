# Netlist and placement-estimated SPEF of one level, for the flat scripts before routing

set db $::env(EXPORT_DB)
set out $::env(EXPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(EXPORT_LIBS)]} {
    foreach lib $::env(EXPORT_LIBS) { read_liberty $lib }
}
read_db $db

set design [[ord::get_db_block] getName]
file mkdir $out
write_verilog $out/$design.v

# Parasitics
# The estimate uses the platform's layer RC for every corner, so one file serves all three.
if {![info exists ::env(EXPORT_PARASITICS)] || $::env(EXPORT_PARASITICS)} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/$design.spef
}
puts "exported $design from $db to $out"
