# sf_tiny shift mode (scan_faults.py self-test)
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
