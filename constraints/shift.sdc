# clocks
# The test controller shifts every chain at 25 MHz from one source, so
# the two clocks are in phase here.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift
set_case_analysis 1 [get_ports {test_mode scan_en}] ;# shift mode, clock gates open and resets from the pins

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [get_ports *]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# clk ports: resets from the pin, samples, results and chains 0 to 6
set core_inputs [get_ports {rst_n test_mode scan_en adc_data[*] mp_gate scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs

# hclk ports: AHB-Lite slave and chain 7
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] scan_in[7]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_input_delay {*}$bus_clock -max 10.0 $bus_inputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs

# clk and hclk
# In shift every flop loads its scan input and no chain crosses between the
# clocks (chain 7 holds all hclk flops), so a path from one clock to the
# other ends only on functional inputs that shift ignores. Their hold is not
# checked here; the functional constraints bound them for operation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# no chain crosses the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# no chain crosses the clocks
