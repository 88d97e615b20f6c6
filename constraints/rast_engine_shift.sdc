# ============================================================================
# rast_engine_shift.sdc : engine constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written without a driver on the clock port and
# without output loads, because write_timing_model would count both into
# every arc, and the level above applies its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_load 10 [get_ports {fp_ready cov_valid cov_data[*]}]
  set_load 4  [get_ports {str_in_credit str_out_valid str_out_type str_out_data[*] scan_out[*]}]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

set_input_delay  {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay  {*}$outside -min 0                       $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0                       $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The functional interfaces still reach registers while the chains shift, and
# take the same share of the shift period.
set functional_inputs [get_ports {str_in_valid str_in_type str_in_data[*] str_out_credit
                                  fp_valid fp_data[*] cov_ready rst_n str_rst_n}]
set functional_outputs [get_ports {str_out_valid str_out_type str_out_data[*] str_in_credit
                                   fp_ready cov_valid cov_data[*]}]

set_input_delay  {*}$outside -max [expr {0.30 * $period}] $functional_inputs
set_input_delay  {*}$outside -min 0                       $functional_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0                       $functional_outputs
