# ----------------------------------------------------------------------------
# noc_router_ts.toml : sign-off of the revision with deadlines from arrival
# ----------------------------------------------------------------------------

include = ["signoff/noc_router_ts.limits.toml", "signoff/noc_router_ts.power.toml"]
design  = "design_ts.json"

# The build folder can be pointed at another database (-D build=FOLDER) to
# hold it to the revision's limits
[vars]
build = "build/noc_router_ts"

[files]
synth = "$build/synth/1_synth.v"
def   = "$build/flow/6_final.def"
gds   = "$build/flow/6_final.gds"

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

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register of the map has a field in write-data bits 17 to 30, and the register port keeps its full 32-bit width"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_q", "u_config.ack_level_q"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config.held_addr_q", "u_config.held_wdata_q", "u_config.held_write_q"]
to     = ["u_config.bus"]
reason = "request words held by the cfg_clk side while the request level crosses, loaded on its synchronised rise"

[[crossing]]
scheme = "qualified"
from   = ["u_config.answer_rdata_q", "u_config.answer_error_q"]
to     = ["u_config.cfg_rdata", "u_config.cfg_error"]
reason = "response words held by the clk side while the acknowledge level crosses, loaded on its synchronised rise"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q"]
modes  = ["func"]
reason = "router reset input, asserted asynchronously and released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_config.u_cfg_rst_sync.stage1_q", "u_config.u_cfg_rst_sync.stage2_q"]
modes  = ["func"]
reason = "register-port reset input, asserted asynchronously and released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync.stage2_q"]
modes  = ["func"]
reason = "synchronised router reset, which reaches the cfg_clk side only through the router-state synchroniser"
