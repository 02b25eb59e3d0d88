# ============================================================================
# shift.sdc : scan shift mode, 20 MHz on both clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  50.0
set hclk_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode selects the scan data input of every flop
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizer so that rst_n reaches the flops
set_case_analysis 1 [get_ports test_mode]

source constraints/lane.sdc
