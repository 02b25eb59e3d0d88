# ============================================================================
# func.sdc : functional mode, 78 MHz lane clock
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  12.82
set hclk_period 20.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable and the reset bypass low
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizer in the path
set_case_analysis 0 [get_ports test_mode]

source constraints/lane.sdc
