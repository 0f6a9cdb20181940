`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_slgcp_1.v"
// The RTL's assertions read the asynchronous reset at the clock edge, to hold off during reset
lint_off -rule SYNCASYNCNET -file "*/rtl/*.sv" -match "*rst_n*"
