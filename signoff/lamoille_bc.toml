include = "signoff/lamoille_bc.limits.toml"
design = "designs/lamoille_bc.json"

[files]
synth = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base/1_2_yosys.v"
odb = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb"
gds = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.gds"

# The layout is the routed flow database after one scripted ECO round (make eco), which
# may only resize cells and add buffers against the sign-off parasitics.
[frozen]
start = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/base/6_final.odb"
keep = ["ports", "logic", "pins", "outline"]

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
gds = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco/6_final.gds"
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
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.link_guard*"]
reason = "rst_n reaches the aclk halves of the handshakes through two flops that no reset clears, so the AXI4-Lite outputs change only on aclk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_mux.u_reset_a.stages*", "u_clock_mux.u_reset_b.stages*", "u_reset_core.stages*", "u_reset_control.stages*", "u_reset_aclk.stages*"]
modes = ["func_a", "func_b"]
reason = "asserted asynchronously at the clear pins of the reset synchronizers of clk_a, clk_b, clk_core (datapath and control) and aclk, and released through them"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_control.stages*", "u_regs.u_output_reset.stages*"]
modes = ["func_a", "func_b"]
reason = "asserted asynchronously at the clear pins of the control reset synchronizer in clk_core and of the AXI4-Lite output gate's synchronizer in aclk, and released through them"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift, and the raw resets reach only the synchronizer flops"
