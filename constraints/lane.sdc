# ============================================================================
# lane.sdc : ports, derates and crossings common to both modes
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
# The SRAM address and mask pins lost their 40 ps Liberty limit in the
# run-time copy. set_max_transition takes no pins, so this limit binds them
# here and the timing summary holds them to 0.1 ns.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set clock_ports [get_ports {clk hclk}]
set data_inputs [get_ports {fe_valid fe_i[*] fe_q[*] fe_chan[*] fe_type[*] fe_first fe_last dec_ready rst_n
                             hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]
                             scan_en test_mode scan_in[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk: front end stream
# ----------------------------------------------------------------------------
set fe_inputs [get_ports {fe_valid fe_i[*] fe_q[*] fe_chan[*] fe_type[*] fe_first fe_last}]
set_input_delay  {*}$clk_arrival -max 5.1 $fe_inputs
set_input_delay  {*}$clk_arrival -min 0.0 $fe_inputs
set_output_delay {*}$clk_arrival -max 5.8 [get_ports fe_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports fe_ready]

# ----------------------------------------------------------------------------
# clk: decoded byte stream
# ----------------------------------------------------------------------------
set dec_outputs [get_ports {dec_valid dec_data[*] dec_chan[*] dec_first dec_last dec_status[*]}]
set_input_delay  {*}$clk_arrival -max 5.1 [get_ports dec_ready]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports dec_ready]
set_output_delay {*}$clk_arrival -max 5.8 $dec_outputs
set_output_delay {*}$clk_arrival -min 0.0 $dec_outputs

# ----------------------------------------------------------------------------
# clk: reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through the reset
# synchronizer, so its paths are bounded to one clk period instead of timed
# against the clock edge
set_input_delay {*}$clk_arrival 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# A late release of rst_n only delays the synchronizer by a cycle, so it has
# no hold check. In shift mode, where test_mode bypasses the synchronizer,
# rst_n stays high from a shift period before a load to the end of the unload,
# so its release is not timed there either.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite
# ----------------------------------------------------------------------------
# hresetn is released synchronously to hclk by the fabric and clears the hclk
# flops directly, so it is timed as an AHB input (recovery and removal)
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$hclk_arrival -max 11.0 $ahb_inputs
set_input_delay  {*}$hclk_arrival -min 0.0  $ahb_inputs
set_output_delay {*}$hclk_arrival -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0.0  $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The scan data pin of a scan flop is timed whatever scan_en holds, so both
# modes give the scan ports delays against the clock of their chain
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_in  [get_ports {scan_in[7]}]
set hclk_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$clk_arrival  -max 10.0 $clk_scan_in
set_input_delay  {*}$clk_arrival  -min 0.0  $clk_scan_in
set_output_delay {*}$clk_arrival  -max 10.0 $clk_scan_out
set_output_delay {*}$clk_arrival  -min 0.0  $clk_scan_out
set_input_delay  {*}$hclk_arrival -max 10.0 $hclk_scan_in
set_input_delay  {*}$hclk_arrival -min 0.0  $hclk_scan_in
set_output_delay {*}$hclk_arrival -max 10.0 $hclk_scan_out
set_output_delay {*}$hclk_arrival -min 0.0  $hclk_scan_out

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The only paths between the clocks are the bridge handshake, its held
# address, data and read data, and the reset status synchronizer. Each is
# bounded to one clk period so that a held word settles before the
# synchronized request or acknowledge uses it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Bound on the acknowledge, read data and reset status into hclk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
