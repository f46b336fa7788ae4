# ----------------------------------------------------------------------------
# noc_strip.toml : sign-off configuration of the trial top level
# ----------------------------------------------------------------------------

include = ["signoff/noc_strip.limits.toml", "signoff/noc_strip.power.toml"]
design  = "design_strip.json"

[files]
synth = "build/noc_strip/synth/1_synth.v"
def   = "build/noc_strip/flow/6_final.def"
gds   = "build/noc_strip/flow/6_final.gds"

# The released base as a hardened block: its abstract and timing views from
# the hand-off folder, and the GDS that its whole sign-off read
[[macro]]
name = "noc_router"
lef  = "build/noc_router/handoff/noc_router/noc_router.lef"
gds  = "build/noc_router/flow/6_final.gds"
lib  = { slow = "build/noc_router/handoff/noc_router/noc_router_slow_1p08V_125C.lib", typical = "build/noc_router/handoff/noc_router/noc_router_typ_1p20V_25C.lib", fast = "build/noc_router/handoff/noc_router/noc_router_fast_1p32V_m40C.lib" }
report = "build/signoff/noc_router/report.json"

# Kit memories inside the block
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["strip/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["strip/constraints/shift.sdc"]

# Scan, stitched after placement ahead of the router's chains. The last
# partner flop of each chain then drives the block's scan input, which the
# RTL joins to the top's port. The block reads that input only in shift (its
# own RTL leaves it unread and its whole sign-off proves its netlist with
# scan_en at 0), so function mode compares it held at 0 on both sides; the
# project's scan shift check covers the chains.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_router/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the partner flops are swapped to scan flops after the floorplan and stitched ahead of the router's chains after the first placement, which rewires the block's scan inputs"

# The router's modules are the block's, tested by its own bench and sign-off
[[mutants.keep]]
module = "noc_router"
reason = "the hardened block with every module below it, whose logic its own bench and whole sign-off test; the top's draw falls on the partners"

[[coverage.exclude]]
module = "noc_router"
reason = "the hardened block, covered by its own bench and whole sign-off"

[[coverage.exclude]]
module = "rtr_*"
reason = "modules of the hardened block, covered by its own bench and whole sign-off"

# Partner resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_link_cpu.u_rst_sync.stage1_q", "u_link_cpu.u_rst_sync.stage2_q",
          "u_link_dma.u_rst_sync.stage1_q", "u_link_dma.u_rst_sync.stage2_q",
          "u_link_sdram.u_rst_sync.stage1_q", "u_link_sdram.u_rst_sync.stage2_q",
          "u_link_flash.u_rst_sync.stage1_q", "u_link_flash.u_rst_sync.stage2_q",
          "u_link_bridge.u_rst_sync.stage1_q", "u_link_bridge.u_rst_sync.stage2_q"]
modes  = ["func"]
reason = "router-domain reset input, asserted asynchronously and released through each link partner's own reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg.u_rst_sync.stage1_q", "u_cfg.u_rst_sync.stage2_q"]
modes  = ["func"]
reason = "register-port reset input, asserted asynchronously and released through the register-port partner's own reset synchroniser"

# The block's reset inputs, each released through the block's own reset
# synchroniser, which the block's whole sign-off lists and checks; at this
# level the block is a macro, so its pin is no synchroniser's flop
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_router.rst_n"]
modes  = ["func"]
reason = "router-domain reset input of the block, asserted asynchronously and released inside the block through its own reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["cfg_rst_n"]
to     = ["u_router.cfg_rst_n"]
modes  = ["func"]
reason = "register-port reset input of the block, asserted asynchronously and released inside the block through its own reset synchroniser"
