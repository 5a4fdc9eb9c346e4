rtl/scu_clock_gate.sv
rtl/scu_spectrum_ram.sv
rtl/scu_noise_map_ram.sv
rtl/scu_raw_pipe.sv
rtl/scu_adc_in.sv
rtl/scu_run_ctrl.sv
rtl/scu_bank_pair.sv
rtl/scu_baseline.sv
rtl/scu_smooth.sv
rtl/scu_peak_detect.sv
rtl/scu_centroid_div.sv
rtl/scu_peak_out.sv
rtl/scu_axi_regs.sv
rtl/scu.sv
