# ============================================================================
# ohp_func.sdc             Functional mode constraints of ohp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name hclk     -period 4000    [get_ports hclk]

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -hold  10  [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  10  [get_clocks hclk]

# Ideal before the clock tree, propagated once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The clock muxes pass core_clk and hclk; scan_clk is held by the tester
set_case_analysis 0 [get_ports scan_mode]

# Flops capture D, and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

source constraints/ohp_common.sdc

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# core_clk: gearbox ingress (west)
# ----------------------------------------------------------------------------

set gearbox_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$core_outside -max 360 $gearbox_inputs
set_input_delay {*}$core_outside -min 0   $gearbox_inputs

# ----------------------------------------------------------------------------
# core_clk: decoder raw row and corrections (north)
# ----------------------------------------------------------------------------

set raw_outputs [get_ports {dec_raw_data[*] dec_raw_valid dec_raw_word[*] dec_raw_tag[*]}]
set_output_delay {*}$core_outside -max 580 $raw_outputs
set_output_delay {*}$core_outside -min 0   $raw_outputs

set correction_inputs [get_ports {dec_corr_valid dec_corr_tag[*] dec_corr_word[*] dec_corr_byte[*]
                                  dec_corr_value[*] dec_corr_done dec_corr_uncorr[*]}]
set_input_delay {*}$core_outside -max 580 $correction_inputs
set_input_delay {*}$core_outside -min 0   $correction_inputs

# ----------------------------------------------------------------------------
# core_clk: encoder egress (east)
# ----------------------------------------------------------------------------

set egress_outputs [get_ports {tx_data[*] tx_valid tx_sor tx_sof tx_ais}]
set_output_delay {*}$core_outside -max 400 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# ----------------------------------------------------------------------------
# core_clk: companion sideband (south)
# ----------------------------------------------------------------------------

set companion_inputs  [get_ports {cmp_valid_in cmp_bei_in[*] cmp_biae_in cmp_bdi_in}]
set companion_outputs [get_ports {cmp_valid_out cmp_bei_out[*] cmp_biae_out cmp_bdi_out}]
set_input_delay  {*}$core_outside -max 450 $companion_inputs
set_input_delay  {*}$core_outside -min 0   $companion_inputs
set_output_delay {*}$core_outside -max 450 $companion_outputs
set_output_delay {*}$core_outside -min 0   $companion_outputs

# ----------------------------------------------------------------------------
# core_clk: reset
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]

# core_rst_n is asynchronous and only feeds the first stage of the reset
# synchronizer. The bound keeps its wire within one core_clk period, and a
# hold check has no meaning for it.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite and interrupt (south)
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay  {*}$bus_outside -max 2000 $ahb_inputs
set_input_delay  {*}$bus_outside -min 0    $ahb_inputs
set_output_delay {*}$bus_outside -max 2000 $ahb_outputs
set_output_delay {*}$bus_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester holds the scan ports in this mode, but the chains' ends are
# functional registers: chains 0 to 5 run on core_clk and chains 6 and 7 on
# hclk. Each port keeps a nominal 100 ps against its chain's clock.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set bus_scan_inputs   [get_ports {scan_in[6] scan_in[7]}]
set bus_scan_outputs  [get_ports {scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 100 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$bus_outside  -max 100 $bus_scan_inputs
set_input_delay  {*}$bus_outside  -min 0   $bus_scan_inputs
set_output_delay {*}$bus_outside  -max 100 $bus_scan_outputs
set_output_delay {*}$bus_outside  -min 0   $bus_scan_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and hclk
# ----------------------------------------------------------------------------

# Configuration, snapshots, defect levels and each domain's reset cross
# through two-flop synchronizers, or as held data captured under a
# synchronized toggle. 500 ps keeps two changes one core_clk cycle apart in
# order at the far side (the core reset ahead of the cleared acknowledge);
# hold has no meaning between asynchronous clocks.
set_max_delay 500 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# hresetn is an AHB input that also enters the core through a synchronizer,
# so its bound there adds the AHB budget to the period
set_max_delay 2888.889 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
