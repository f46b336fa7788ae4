# ----------------------------------------------------------------------------
# noc_router.toml : sign-off configuration of the base design
# ----------------------------------------------------------------------------

include = ["signoff/noc_router.limits.toml", "signoff/noc_router.power.toml"]
design  = "design.json"

[files]
synth = "build/noc_router/synth/1_synth.v"
def   = "build/noc_router/flow/6_final.def"
gds   = "build/noc_router/flow/6_final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan, stitched after placement
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Layout rule decks
[decks]
extra_rules = false
