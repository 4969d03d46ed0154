set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {$mode ni {func shift merged}} {
  error "TIMING_MODE is func, shift or merged, not $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE
# Functional timing holds the scan enable and the test enable low, the values they
# keep outside test.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# Shift holds every scan flop on its scan input, the state of the tester during a shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
# The block's timing views are written without a driver on clk, because write_timing_model
# would count it into every arc and the top would read hold about 25 ps too easy.
set driven [all_inputs]
if {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INTAKE HEAD
# The intake queue's head registers sit against the north edge, so the head arrives
# 150 ps after the clock, and the pop that returns to the queue in the same cycle has
# 90 ps from pin to pin.
set head_delay [expr {$mode eq "shift" ? 0.4 * $period : 150}]
set head_inputs [get_ports intake_* -filter "direction == input && name != intake_stall"]
set_input_delay {*}$outside -max $head_delay $head_inputs
set_input_delay {*}$outside -min 0 $head_inputs

# The pop takes 120 ps of the cycle from pin to pin, and the top's queue, which passed by
# 88.8 ps on the routed trial with 90 ps here, keeps 30 ps less.
set pop_delay [expr {$mode eq "shift" ? 0.4 * $period : 700}]
set_output_delay {*}$outside -max $pop_delay [get_ports intake_pop]

set output_delay [expr {$mode eq "shift" ? 0.4 * $period : 730}]
set_output_delay {*}$outside -min 0 [get_ports intake_pop]

# INTAKE STALL
set register_delay [expr {$mode eq "shift" ? 0.4 * $period : 680}]
set_input_delay {*}$outside -max $register_delay [get_ports intake_stall]
set_input_delay {*}$outside -min 0 [get_ports intake_stall]

# RESET
# Control spreads the reset over about 2,100 registers, so it takes 467 ps of the cycle and
# leaves the top 348 ps from its reset register to the pin.
set reset_delay [expr {$mode eq "shift" ? 0.4 * $period : 450}]
set_input_delay {*}$outside -max $reset_delay [get_ports reset]
set_input_delay {*}$outside -min 0 [get_ports reset]

# BANK READS
# Read enables and rows reach the slices' macro pins with no register between, so control
# holds them for at least 40 ps after its clock, the share the slices count on.
set read_delay [expr {$mode eq "shift" ? 0.4 * $period : 675}]
set read_outputs [get_ports {read_*}]
set_output_delay {*}$outside -max $read_delay $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs
set_output_delay {*}$outside -min -40 [get_ports {read_enable* read_row*}]

# DISPATCH SELECT
set select_outputs [get_ports {select_*}]
set_output_delay {*}$outside -max $output_delay $select_outputs
set_output_delay {*}$outside -min 0 $select_outputs
# dispatch_pop comes from the top's dispatch station register beside control's south edge,
# 229.5 ps from its clock to control's pin at SS on the routed trial, against the 556.5 ps
# that the register budget gives the launch and the top. Control takes 80 ps of that for
# its dispatch credits, whose registers sit on an early branch of its tree.
set pop_input_delay [expr {$mode eq "shift" ? 0.4 * $period : 600}]
set_input_delay {*}$outside -max $pop_input_delay [get_ports dispatch_pop]
set_input_delay {*}$outside -min 0 [get_ports dispatch_pop]

# REGISTERS
set register_inputs [get_ports {stat_clear decay_shift* stat_index*}]
set_input_delay {*}$outside -max $register_delay $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max $output_delay [get_ports stat_data*]
set_output_delay {*}$outside -min 0 [get_ports stat_data*]

# TEST
set test_delay [expr {0.4 * $period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
