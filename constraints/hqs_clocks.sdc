# CORE CLOCK
if {$hqs_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 1176.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set clk_setup_uncertainty 35.0
set clk_hold_uncertainty 8.0
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical Liberty view only, so their delays carry twice the cell derate at every corner.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
