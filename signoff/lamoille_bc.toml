include = "signoff/lamoille_bc.limits.toml"
design = "designs/lamoille_bc.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
