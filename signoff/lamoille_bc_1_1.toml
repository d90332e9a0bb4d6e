include = "signoff/lamoille_bc.limits.toml"
design = "build/eco/lamoille_bc.json"

# Release 1.1: the release-1.0 top with the aperture peak read-back put in by a functional
# ECO (make eco-layout). The design file is written with the patched copy (make eco-source),
# so that design, bench, coverage, mutants and rtl judge the patched RTL and testbench.
[files]
synth = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/release_1_1_synth/1_2_yosys.v"
odb = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/release_1_1/6_final.odb"
gds = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/release_1_1/6_final.gds"

# Against the release-1.0 layout, every cell outside the change keeps its place, and the
# clock tree keeps its cells, places and sinks but for the new flops and leaves.
[frozen]
start = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco11_*"]
reason = "the cells that the functional ECO adds, removes or renames, written by eco/frozen_except.py from the stage's list of changes"

# Size of the change. Estimate before the first run: 911 new gates, 256 new flops, 128 tie
# cells and about 400 buffers, delay cells, clock leaves and diodes from the repair, with 288
# cells swept and the 128 peak registers renamed; about 2,100 nets rerouted.
[[goal]]
figure = "cells_added"
max = 2000.0

[[goal]]
figure = "cells_removed"
max = 500.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 2600.0

# The kit's extra DRC rules run on one core (over an hour on the partition, which passed
# them in runs/channel_signoff_1.rst); they stay out of the working runs, as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened partition, from its own flow run
[[macro]]
name = "aperture_channel"
lef = "build/flow/aperture_channel/views/final/aperture_channel.lef"
gds = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/base/6_final.gds"
lib = { slow = "build/flow/aperture_channel/views/final/aperture_channel_slow.lib", typical = "build/flow/aperture_channel/views/final/aperture_channel_typ.lib", fast = "build/flow/aperture_channel/views/final/aperture_channel_fast.lib" }

[[mode]]
name = "func_a"
sdc = ["constraints/lamoille_bc.func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/lamoille_bc.func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamoille_bc.shift.sdc"]

[timing]
max_delay_ns = 7.2727

# AXI4-Lite answers only OKAY and SLVERR, so bit 0 of each response is always low, and
# registers are word-aligned, so address bits 1:0 are not decoded.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits at word-aligned addresses, and address bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the place-and-route flow, and the RTL ties the scan outputs low"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["mode_select"]
reason = "the mode register's clock select, taken into the clk_a and clk_b halves of the clock mux by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.busy_a", "u_clock_mux.busy_b"]
reason = "break-before-make handshake between the clk_a and clk_b halves of the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["running_a", "running_b"]
reason = "the clock gate enables, single flops never high together, synchronized into aclk for the source field of MODE"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge", "u_config.core_ready", "u_status.request", "u_status.acknowledge"]
reason = "toggle request and acknowledge of the configuration and status handshakes, and the ready flag of the clk_core side"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_settings", "u_config.held_offsets", "u_config.held_toggles"]
reason = "held in aclk from the send until the acknowledge returns, and taken into clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.held_status"]
reason = "held in clk_core from the send until the acknowledge returns, and taken into aclk only on the synchronized request"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
to = ["u_regs.guard*"]
reason = "aresetn blocks the mode register's write enable through two flops that only rst_n resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func_a", "func_b"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift, and the raw resets reach only the synchronizer flops"
