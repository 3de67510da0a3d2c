# ====================================================================
# feq_shift.sdc   Scan shift constraints, ps and fF
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Shift mode holds the scan enable high at the scan flops' SE pins, not at
# the scan_en port. Every clock gate's SE pin is on scan_en too, and with
# the kit's Liberty, whose gate clock arcs carry a condition on ENA and SE,
# OpenSTA passes no clock edge through a gate whose SE is held at 1. Held at
# the port, the case analysis left every gated register (95.8% of the
# flops) without a clock arrival in such a timer. Held at the flops, every
# scan multiplexer still selects SI, the gates stay clocked, and scan_en
# reaches the gates' SE pins as a timed input.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk rst_n presetn}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# clk: FFT input, west edge
# --------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

set fft_inputs  [get_ports {fft_tvalid fft_tdata[*] fft_tlast fft_tuser[*]}]
set fft_outputs [get_ports fft_tready]

set_input_delay  {*}$clk_outside -max 400 $fft_inputs
set_input_delay  {*}$clk_outside -min 0   $fft_inputs
set_output_delay {*}$clk_outside -max 400 $fft_outputs
set_output_delay {*}$clk_outside -min 0   $fft_outputs

# --------------------------------------------------------------------
# clk: table stream, north edge
# --------------------------------------------------------------------

set tbl_inputs  [get_ports {tbl_tvalid tbl_tdata[*] tbl_tlast tbl_tuser[*]}]
set tbl_outputs [get_ports tbl_tready]

set_input_delay  {*}$clk_outside -max 445 $tbl_inputs
set_input_delay  {*}$clk_outside -min 0   $tbl_inputs
set_output_delay {*}$clk_outside -max 445 $tbl_outputs
set_output_delay {*}$clk_outside -min 0   $tbl_outputs

# --------------------------------------------------------------------
# clk: LLR output, east edge
# --------------------------------------------------------------------

set llr_inputs  [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_last llr_user[*]}]

set_input_delay  {*}$clk_outside -max 355 $llr_inputs
set_input_delay  {*}$clk_outside -min 0   $llr_inputs
set_output_delay {*}$clk_outside -max 355 $llr_outputs
set_output_delay {*}$clk_outside -min 0   $llr_outputs

# --------------------------------------------------------------------
# clk: scan chains 0 to 7
# --------------------------------------------------------------------

set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_inputs      [get_ports {scan_en test_mode}]

set_input_delay  {*}$clk_outside -max 2000 $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_scan_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0    $clk_scan_outputs
# The scan enable and the test mode reach both domains. Both are timed on
# clk here, and the scan enable on pclk too, below, since it reaches the
# clock gates of the APB registers.
set_input_delay  {*}$clk_outside -max 2000 $test_inputs
set_input_delay  {*}$clk_outside -min 0    $test_inputs

# --------------------------------------------------------------------
# pclk: APB slave and interrupt, south edge
# --------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# --------------------------------------------------------------------
# pclk: scan chain 8
# --------------------------------------------------------------------

set pclk_scan_inputs  [get_ports {scan_in[8]}]
set pclk_scan_outputs [get_ports {scan_out[8]}]

set_input_delay  {*}$pclk_outside -max 2000 $pclk_scan_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max 2000 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_scan_outputs

# The scan enable keeps its SE pins at the flops by case analysis, so it
# times only the SE pins of the clock gates, which both clocks' gates have.
# Its budget counts from the clock of the gate that it reaches, as for the
# scan inputs: it is given against pclk as well as clk.
set scan_enable [get_ports scan_en]
set_input_delay  {*}$pclk_outside -max 2000 -add_delay $scan_enable
set_input_delay  {*}$pclk_outside -min 0    -add_delay $scan_enable
# The copy that one clock launches into the other clock's gates is a
# crossing. It gets the bound of every crossing (889 ps) on top of the
# 2000 ps that the scan enable takes outside, because the clock-to-clock
# bound below would count the outside delay against 889 ps.
set_max_delay 2889 -ignore_clock_latency -from [get_clocks clk]  -through $scan_enable -to [get_clocks pclk]
# The same bound for the pclk copy into the clk gates.
set_max_delay 2889 -ignore_clock_latency -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]

# --------------------------------------------------------------------
# Crossings and asynchronous resets
# --------------------------------------------------------------------

# Configuration, status and event toggles cross through synchronizers and
# handshakes, so only their wire and logic delay is bounded.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Both resets are asynchronous inputs. Test mode bypasses their synchronizers,
# so the bound covers the whole reset tree and is half the shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
