# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints of noc_strip
# ----------------------------------------------------------------------------

# The top's pins carry the router's names and the router's port budgets. The
# router is timed by its views, so none of its own exceptions appear here.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 7.5  [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 0.6   [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode off
set_case_analysis 0 [get_ports scan_mode]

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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $near_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $far_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $register_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk cfg_clk rst_n cfg_rst_n}]

set_load 0.010 $near_outputs
set_load 0.020 $far_outputs
set_load 0.010 $register_outputs

# ============================================================================
# Flit ports on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set strip_edge [at_mean_arrival clk]

set_input_delay  {*}$strip_edge -max 3.0  $near_inputs
set_input_delay  {*}$strip_edge -min 0.0  $near_inputs
set_output_delay {*}$strip_edge -max 3.0  $near_outputs
set_output_delay {*}$strip_edge -min 0.0  $near_outputs

set_input_delay  {*}$strip_edge -max 3.75 $far_inputs
set_input_delay  {*}$strip_edge -min 0.0  $far_inputs
set_output_delay {*}$strip_edge -max 3.75 $far_outputs
set_output_delay {*}$strip_edge -min 0.0  $far_outputs

# ============================================================================
# Register port on cfg_clk
# ============================================================================

set register_edge [at_mean_arrival cfg_clk]

set_input_delay  {*}$register_edge -max 9.0 $register_inputs
set_input_delay  {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 9.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset is asserted at any time and released through the partners' and
# the router's own reset synchronisers, so it gets a bound of one router
# period in place of a clock edge and no hold check.

# Each reset pin of the block has a setup arc to its clock in the block's
# view, which an unclocked port leaves unconstrained; the input delay gives
# it a launching clock, and the bound below replaces its edge
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# Router-domain reset into the link and router synchronisers, bounded
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# Router-domain reset assertion, no hold check
set_false_path -hold -from [get_ports rst_n]

# Register-port reset into the partner and router synchronisers, bounded
set_max_delay 7.5 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Register-port reset assertion, no hold check
set_false_path -hold -from [get_ports cfg_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# The chains carry data only in shift mode. In function scan_en is held at 0
# and the chain ports are idle, but every endpoint is timed, so they get the
# budget of the near flit ports on their own clock.
set link_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set link_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]
set_load 0.010 [get_ports scan_out*]

set_input_delay  {*}$strip_edge    -max 3.0  $link_scan_in
set_input_delay  {*}$strip_edge    -min 0.0  $link_scan_in
set_output_delay {*}$strip_edge    -max 3.0  $link_scan_out
set_output_delay {*}$strip_edge    -min 0.0  $link_scan_out

set_input_delay  {*}$register_edge -max 3.0  $register_scan_in
set_input_delay  {*}$register_edge -min 0.0  $register_scan_in
set_output_delay {*}$register_edge -max 3.0  $register_scan_out
set_output_delay {*}$register_edge -min 0.0  $register_scan_out
