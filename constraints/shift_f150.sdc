# ----------------------------------------------------------------------------
# shift_f150.sdc : shift mode constraints of the 150 MHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 1.2  [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode selects the scan chains
set_case_analysis 1 [get_ports scan_en]

# Test mode opens the clock gates and bypasses the reset synchronisers
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Derates and port environment
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

proc flit_ports {prefixes direction} {
    set names {}
    foreach prefix $prefixes {
        if {$direction eq "in"} {
            lappend names ${prefix}_rx_valid ${prefix}_rx_data* ${prefix}_rx_ecc* \
                          ${prefix}_rx_conn* ${prefix}_rx_type* ${prefix}_tx_credit
        } else {
            lappend names ${prefix}_rx_credit ${prefix}_tx_valid ${prefix}_tx_data* \
                          ${prefix}_tx_ecc* ${prefix}_tx_conn* ${prefix}_tx_type*
        }
    }
    return [get_ports $names]
}

set near_inputs      [flit_ports {cpu dma} in]
set near_outputs     [flit_ports {cpu dma} out]
set far_inputs       [flit_ports {sdram flash bridge} in]
set far_outputs      [flit_ports {sdram flash bridge} out]
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata* cfg_error}]

# Chains 0 to 6 shift on clk and chain 7 on cfg_clk
set router_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set router_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $near_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $far_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $register_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk cfg_clk rst_n cfg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]

set_load 0.010 $near_outputs
set_load 0.020 $far_outputs
set_load 0.010 $register_outputs
set_load 0.010 [get_ports scan_out*]

# ============================================================================
# Flit ports on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set router_edge [at_mean_arrival clk]

set_input_delay  {*}$router_edge -max 3.0  $near_inputs
set_input_delay  {*}$router_edge -min 0.0  $near_inputs
set_output_delay {*}$router_edge -max 3.0  $near_outputs
set_output_delay {*}$router_edge -min 0.0  $near_outputs

set_input_delay  {*}$router_edge -max 3.75 $far_inputs
set_input_delay  {*}$router_edge -min 0.0  $far_inputs
set_output_delay {*}$router_edge -max 3.75 $far_outputs
set_output_delay {*}$router_edge -min 0.0  $far_outputs

# ============================================================================
# Register port on cfg_clk
# ============================================================================

set register_edge [at_mean_arrival cfg_clk]

set_input_delay  {*}$register_edge -max 9.0 $register_inputs
set_input_delay  {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 9.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  {*}$router_edge   -max 10.0 $router_scan_in
set_input_delay  {*}$router_edge   -min 0.0  $router_scan_in
set_output_delay {*}$router_edge   -max 10.0 $router_scan_out
set_output_delay {*}$router_edge   -min 0.0  $router_scan_out

set_input_delay  {*}$register_edge -max 10.0 $register_scan_in
set_input_delay  {*}$register_edge -min 0.0  $register_scan_in
set_output_delay {*}$register_edge -max 10.0 $register_scan_out
set_output_delay {*}$register_edge -min 0.0  $register_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# In test mode both resets bypass their synchronisers and reach every
# register of their domain. They are asserted at any time, so each gets a
# bound of one router period in place of a clock edge and no hold check.

# Router reset to the registers of clk, bounded
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
# Router reset assertion, no hold check
set_false_path -hold -from [get_ports rst_n]

# Register-port reset to the registers of cfg_clk, bounded
set_max_delay 6.667 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Register-port reset assertion, no hold check
set_false_path -hold -from [get_ports cfg_rst_n]

# ============================================================================
# Register-port crossings
# ============================================================================

# The functional crossings stay asynchronous in shift mode. Each is bounded
# to one router period and has no hold check. The router reset level reaches
# the cfg_clk synchroniser straight from rst_n here, under the reset bound.

set request_words [get_cells {u_config.held_write_q* u_config.held_addr_q* u_config.held_wdata_q*}]
set answer_words  [get_cells {u_config.answer_error_q* u_config.answer_rdata_q*}]

# Request level into the clk synchroniser, bounded
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_config.request_q*] -to [get_pins u_config.u_sync_request.stage1_q*/D]
# Request level into the clk synchroniser, no hold check
set_false_path -hold -from [get_cells u_config.request_q*] -to [get_pins u_config.u_sync_request.stage1_q*/D]

# Acknowledge level into the cfg_clk synchroniser, bounded
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_config.ack_level_q*] -to [get_pins u_config.u_sync_ack.stage1_q*/D]
# Acknowledge level into the cfg_clk synchroniser, no hold check
set_false_path -hold -from [get_cells u_config.ack_level_q*] -to [get_pins u_config.u_sync_ack.stage1_q*/D]

# Held request words into the register bus, bounded
set_max_delay 6.667 -ignore_clock_latency -from $request_words -to [get_pins u_config.bus*/D]
# Held request words into the register bus, no hold check
set_false_path -hold -from $request_words -to [get_pins u_config.bus*/D]

# Held answer words into the response registers, bounded
set_max_delay 6.667 -ignore_clock_latency -from $answer_words -to [get_pins {u_config.cfg_rdata*/D u_config.cfg_error*/D}]
# Held answer words into the response registers, no hold check
set_false_path -hold -from $answer_words -to [get_pins {u_config.cfg_rdata*/D u_config.cfg_error*/D}]
