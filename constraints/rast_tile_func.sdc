# ============================================================================
# rast_tile_func.sdc : sample tile constraints, functional mode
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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off and every clock gate follows its own enable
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
  set_load 4 [all_outputs]
}

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast chain, 300 ps inside each tile of a column
set_input_delay  {*}$outside -max 560 [get_ports bc_in_*]
set_input_delay  {*}$outside -min 0   [get_ports bc_in_*]
set_output_delay {*}$outside -max 560 [get_ports bc_out_*]
set_output_delay {*}$outside -min 0   [get_ports bc_out_*]

# Coverage to the collector
set_output_delay {*}$outside -max 400 [get_ports cov_*]
set_output_delay {*}$outside -min 0   [get_ports cov_*]

# Reset, tile index and scan pins
set west_budget [expr {0.40 * $period}]
set_input_delay  {*}$outside -max $west_budget [get_ports {rst_n tile_index[*] scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {rst_n tile_index[*] scan_in[*]}]
set_output_delay {*}$outside -max $west_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0            [get_ports scan_out[*]]
