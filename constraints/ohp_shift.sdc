# ============================================================================
# ohp_shift.sdc            Scan shift mode constraints of ohp
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Ideal before the clock tree, propagated once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both clock muxes pass scan_clk into the core_clk and hclk trees
set_case_analysis 1 [get_ports scan_mode]

source constraints/ohp_common.sdc

# Port delays count from the mean clock arrival at the registers. The mean
# is taken before scan_en is held at 1, since OpenSTA passes no rising edge
# through the kit's ICG with its test enable at 1 and would leave the gated
# flops out of it.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Flops take SI, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# scan_clk: chains (south)
# ----------------------------------------------------------------------------

# The tester's budget: a fifth of the shift period each way
set_input_delay  {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# scan_clk: functional ports
# ----------------------------------------------------------------------------

# The neighbouring blocks shift on scan_clk too, so every functional port
# keeps the tester's budget
set functional_inputs [get_ports {rx_data[*] rx_valid
                                  dec_corr_valid dec_corr_tag[*] dec_corr_word[*] dec_corr_byte[*]
                                  dec_corr_value[*] dec_corr_done dec_corr_uncorr[*]
                                  cmp_valid_in cmp_bei_in[*] cmp_biae_in cmp_bdi_in
                                  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {dec_raw_data[*] dec_raw_valid dec_raw_word[*] dec_raw_tag[*]
                                   tx_data[*] tx_valid tx_sor tx_sof tx_ais
                                   cmp_valid_out cmp_bei_out[*] cmp_biae_out cmp_bdi_out
                                   hrdata[*] hreadyout hresp irq}]
set_input_delay  {*}$scan_outside -max 2000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ----------------------------------------------------------------------------
# scan_clk: reset
# ----------------------------------------------------------------------------

set_input_delay {*}$scan_outside 0 [get_ports core_rst_n]

# core_rst_n stays asynchronous in this mode and only feeds the first stage
# of the reset synchronizer. The functional mode's bound of one core_clk
# period is kept, since the layout is the same, and a hold check has no
# meaning for it.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
