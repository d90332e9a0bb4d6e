include = "signoff/aperture_channel.limits.toml"
design = "designs/aperture_channel.json"

[files]
synth = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/base/1_2_yosys.v"
odb = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco/6_final.odb"
gds = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/eco/6_final.gds"

# The layout is the routed flow database after one scripted post-route round (make
# eco-channel), which trims the clock tree and may otherwise only resize cells and add buffers
# against the sign-off parasitics.
[frozen]
start = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/base/6_final.odb"
keep = ["ports", "logic", "pins", "outline"]

# The kit's extra DRC rules run on one core (over an hour on the partition, which passed
# them in runs/channel_signoff_1.rst); they stay out of the working runs, as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func_a"
sdc = ["constraints/aperture_channel.func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/aperture_channel.func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aperture_channel.shift.sdc"]

# Pin budgets, derived from the top's paths in the constraints document

# aperture stream: the top's 40% with its port buffer and strip
[[timing.port]]
name = ["ap_*"]
modes = ["func_a"]
input_ns = [0.0, 3.109]

[[timing.port]]
name = ["ap_*"]
modes = ["func_b"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["ap_*"]
modes = ["shift"]
input_ns = [0.0, 16.2]

# from the top's registers across the top region
[[timing.port]]
name = ["fold_*", "template_*", "search_*", "offset_*", "cfg_*"]
input_ns = [0.0, 1.55]

# from the top's clk_core reset synchronizer
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 1.7]

# test and scan, from the top's south edge
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func_a"]
input_ns = [0.0, 4.309]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func_b"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 17.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_a"]
output_ns = [0.0, 5.0227]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_b"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 19.75]

# to the combiner's input registers beside the partition
[[timing.port]]
name = ["soft_*"]
output_ns = [0.0, 0.55]

# to the tracker across the top region
[[timing.port]]
name = ["result_*"]
output_ns = [0.0, 1.4]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the place-and-route flow, and the RTL ties the scan outputs low"
