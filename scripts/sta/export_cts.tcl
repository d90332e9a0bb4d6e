# Netlist and placement-estimated parasitics of the top's clock-tree database, for the flat
# clock checks before routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set out $::env(EXPORT_DIR)
file mkdir $out
write_verilog $out/lamoille_bc.v

# The flow's own estimate, with the layer values fitted to the sign-off extraction, one file a
# corner (lamoille_bc_slow.spef, lamoille_bc_fast.spef)
estimate_parasitics -placement -spef_file $out/lamoille_bc.spef
puts "exported"
