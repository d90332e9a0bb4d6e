# Aperture channel, timing views for the top

# The views hold the partition's own delays only. The top adds its uncertainty, derates and
# drivers, and a driving cell here would be counted into every arc a second time.
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
