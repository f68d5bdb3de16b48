# ------------------------------------------------------------------------------
# ocotillo_shift.sdc    Scan shift and capture mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# clk
# ------------------------------------------------------------------------------

# The test muxes put refclk on every internal clock, so clk is the only clock
create_clock -name clk -period 40.0 [get_ports refclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test clocks and reset bypass on
set_case_analysis 1 [get_ports test_mode]
# Constants do not pass through the pad cells, so the core pin is held too
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
# scan_en is left free, so this mode times both the shift paths and the
# capture cycles. With it held at 1 the functional inputs of every flop, and
# the capture paths between the former clock domains, would go untimed.

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Pins, against clk at refclk
# ------------------------------------------------------------------------------

set timed_inputs [get_ports {scan_en scan_in* adc_data* hvalid hdata*}]
set_input_delay -clock clk -max 10.0 $timed_inputs
set_input_delay -clock clk -min 1.0  $timed_inputs

# adc_sclk carries clk itself in this mode and is timed as data
set timed_outputs [get_ports {scan_out* adc_sclk adc_conv detect* bist_done bist_fail lvalid ldata* lclk}]
set_output_delay -clock clk -max 10.0 $timed_outputs
set_output_delay -clock clk -min 0.0  $timed_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is held high for the whole test session, shift and capture, so the
# bypassed resets are constant and no recovery or removal check applies
set_case_analysis 1 [get_ports rst_n]
# Held at the pad's core pin as well
set_case_analysis 1 [get_pins u_pad_rst_n/p2c]
