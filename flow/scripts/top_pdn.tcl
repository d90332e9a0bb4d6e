# Top power grid

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows, TopMetal1 straps over the top logic and TopMetal2 straps over the whole die,
# which are also the block's supply pins. The TopMetal1 straps stop at the partitions,
# whose abstracts block that layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name channel -macro -cells aperture_channel -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}
