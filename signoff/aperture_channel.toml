include = "signoff/aperture_channel.limits.toml"
design = "designs/aperture_channel.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
