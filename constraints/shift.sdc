# Scan shift mode

source constraints/revision.sdc

# Core clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Beamformer read clock
create_clock -name bf_clk -period 20.0 [get_ports bf_clk]
set_clock_uncertainty -setup 0.24 [get_clocks bf_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks bf_clk]

# Select the scan path and the reset bypass, as the tester does for every shift cycle
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports bf_rst_n]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set beamformer_side [at_mean_arrival bf_clk]

# Core-side ports, with chains 0 to 6
set core_inputs [get_ports {in_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 8.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 8.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# Beamformer-side ports, with chain 7
set beamformer_inputs [get_ports {bf_rst_n bf_rd_en bf_rd_addr* scan_in[7]}]
set beamformer_outputs [get_ports {bf_rd_data* scan_out[7]}]
set_input_delay {*}$beamformer_side -max 8.0 $beamformer_inputs
set_input_delay {*}$beamformer_side -min 0.0 $beamformer_inputs
set_output_delay {*}$beamformer_side -max 8.0 $beamformer_outputs
set_output_delay {*}$beamformer_side -min 0.0 $beamformer_outputs

# No chain crosses clocks, so the functional crossings stay asynchronous in shift too.
# Keep their bound from functional mode and drop their hold checks.
set_max_delay 4.0 -from [get_clocks clk] -to [get_clocks bf_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks bf_clk]
set_max_delay 4.0 -from [get_clocks bf_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks bf_clk] -to [get_clocks clk]
