# ============================================================================
# rast_engine_func.sdc : engine constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 888.9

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

# Functional mode: scan shift off and every clock gate under its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Stream, west in and east out
# ----------------------------------------------------------------------------

# Two abutted engines share one cycle between the output register of one and
# the input register of the next. Each side keeps 320 ps inside, so the
# outside is 540 ps here, stricter than the specification's 320 ps budget.
set stream_inputs  [get_ports {str_in_valid str_in_type str_in_data[*] str_out_credit}]
set stream_outputs [get_ports {str_out_valid str_out_type str_out_data[*] str_in_credit}]

set_input_delay  {*}$outside -max 540 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 540 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Footprints, north
# ----------------------------------------------------------------------------

set footprint_inputs  [get_ports {fp_valid fp_data[*]}]
set footprint_outputs [get_ports fp_ready]

set_input_delay  {*}$outside -max 360 $footprint_inputs
set_input_delay  {*}$outside -min 0   $footprint_inputs
set_output_delay {*}$outside -max 360 $footprint_outputs
set_output_delay {*}$outside -min 0   $footprint_outputs

# ----------------------------------------------------------------------------
# Coverage, south
# ----------------------------------------------------------------------------

set coverage_inputs  [get_ports cov_ready]
set coverage_outputs [get_ports {cov_valid cov_data[*]}]

set_input_delay  {*}$outside -max 440 $coverage_inputs
set_input_delay  {*}$outside -min 0   $coverage_inputs
set_output_delay {*}$outside -max 440 $coverage_outputs
set_output_delay {*}$outside -min 0   $coverage_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n str_rst_n}]

set_input_delay {*}$outside -max [expr {0.40 * $period}] $reset_inputs
set_input_delay {*}$outside -min 0                       $reset_inputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain ports carry no information in this mode, and take the budget of
# any other port.
set_input_delay  {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0                       [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0                       [get_ports scan_out[*]]

# Each scan input reaches only the SI pins of scan flops, through buffers,
# and every SE pin follows scan_en, which this mode holds at 0, so no value
# on a scan input enters a register here. The chain heads lie where the
# stitch by location starts them, up to 381 um from their ports on the
# south edge (run 13), and this mode would time those wires against the
# one-cycle budget of a functional input. Setup from the scan inputs is
# therefore not timed in this mode; their hold check stays. The scan shift
# simulation of the routed netlists traces both conditions and fails on
# either.
set_false_path -setup -from [get_ports scan_in[*]]

# In functional operation scan_out carries no information (interface
# description, section 2), and its tails run from the last flop of each
# chain, in a tile or at the top, to the south edge. Setup to the scan
# outputs is not timed in this mode either; their hold check stays. The
# scan shift simulation traces each scan output back to its chain.
set_false_path -setup -to [get_ports scan_out[*]]
