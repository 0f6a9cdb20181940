# Functional mode

source constraints/revision.sdc

# Core clock
create_clock -name clk -period 7.352 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Beamformer read clock
create_clock -name bf_clk -period 8.0 [get_ports bf_clk]
set_clock_uncertainty -setup 0.24 [get_clocks bf_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks bf_clk]

# Hold scan and the reset bypass off, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set beamformer_side [at_mean_arrival bf_clk]

# Ingress
set_input_delay {*}$core_side -max 3.3 [get_ports in_*]
set_input_delay {*}$core_side -min 0.0 [get_ports in_*]

# Egress
set_output_delay {*}$core_side -max 3.7 [get_ports out_*]
set_output_delay {*}$core_side -min 0.0 [get_ports out_*]

# Beamformer read port
set_input_delay {*}$beamformer_side -max 3.6 [get_ports {bf_rd_en bf_rd_addr*}]
set_input_delay {*}$beamformer_side -min 0.0 [get_ports {bf_rd_en bf_rd_addr*}]
set_output_delay {*}$beamformer_side -max 3.2 [get_ports bf_rd_data*]
set_output_delay {*}$beamformer_side -min 0.0 [get_ports bf_rd_data*]

# Scan ports, chain 7 on the beamformer clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 3.3 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 3.7 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$beamformer_side -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$beamformer_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$beamformer_side -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$beamformer_side -min 0.0 [get_ports {scan_out[7]}]

# The resets are asynchronous and reach only the reset synchronizers' first stages here.
# Bound their wires so that a release arrives well inside one cycle, and drop the hold check.
set_max_delay 3.0 -from [get_ports {rst_n bf_rst_n}] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n bf_rst_n}]

# The publish levels (pub_valid, pub_sel, pub_live) cross to bf_clk through two-stage synchronizers, and one bit changes per event.
# Bound every core-to-beamformer path to half a period, so each change reaches its first stage within one edge.
set_max_delay 4.0 -from [get_clocks clk] -to [get_clocks bf_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks bf_clk]

# The acknowledge levels (ack_sel, clear_ack) return to clk through two-stage synchronizers, with the same bound for the same reason.
set_max_delay 4.0 -from [get_clocks bf_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks bf_clk] -to [get_clocks clk]
