# Hessite-SCU port environment, shared by every mode (ps, fF)

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# ADC samples, strobe and raw bus
set adc_inputs [get_ports {adc_* raw_in*}]
set_input_delay {*}$core_clock -max 450 $adc_inputs
set_input_delay {*}$core_clock -min 0 $adc_inputs
set_output_delay {*}$core_clock -max 450 [get_ports raw_out*]
set_output_delay {*}$core_clock -min 0 [get_ports raw_out*]

# Peak stream
set_input_delay {*}$core_clock -max 550 [get_ports pk_tready]
set_input_delay {*}$core_clock -min 0 [get_ports pk_tready]
set stream_outputs [get_ports -filter "direction == output" pk_*]
set_output_delay {*}$core_clock -max 550 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AXI4-Lite register port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 1000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Both resets come from flops of the chip's reset controller on their own clock, so each takes the
# budget of the data ports of its domain. The only load of each is its reset register.
set_input_delay {*}$core_clock -max 450 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 1000 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]
