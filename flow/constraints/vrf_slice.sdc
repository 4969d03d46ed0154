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
# Functional timing holds the scan enable and the clock-gate test enable low, the
# values they keep outside test.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# Shift holds every clock gate open and every scan flop on its scan input, the
# state of the tester during a shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macro has only a typical Liberty view, so its delays carry 10% and its setup and
# hold checks grow by 10% in both analyses.
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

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

# BANK READS FROM CONTROL
# Read enables and rows go straight to the macros' read pins, so the receiving share is
# 250 ps to a macro pin. Control holds them for at least 40 ps after its clock in every mode,
# which leaves the macro's hold to buffers that fit inside the setup share.
set macro_delay [expr {$mode eq "shift" ? 0.4 * $period : 655}]
set macro_hold 40
set bank_inputs [get_ports {read_enable* read_row*}]
set_input_delay {*}$outside -max $macro_delay $bank_inputs
set_input_delay {*}$outside -min $macro_hold $bank_inputs

set register_delay [expr {$mode eq "shift" ? 0.4 * $period : 680}]
set tag_inputs [get_ports {read_collector* read_slots*}]
set_input_delay {*}$outside -max $register_delay $tag_inputs
set_input_delay {*}$outside -min 0 $tag_inputs

# RESET
set_input_delay {*}$outside -max $register_delay [get_ports reset]
set_input_delay {*}$outside -min 0 [get_ports reset]

# DISPATCH
set select_inputs [get_ports {select_* dispatch_take}]
set_input_delay {*}$outside -max $register_delay $select_inputs
set_input_delay {*}$outside -min 0 $select_inputs

# The operands leave through a port buffer a few um from the slice's south edge, which took
# 46 ps at SS on the routed trial top, so the slice takes 338 ps of the dispatch port's budget
# for its read pointer and queue-head mux (Timing budgets, Paths through top ports).
set output_delay [expr {$mode eq "shift" ? 0.4 * $period : 615}]
set operands [get_ports {operand0* operand1* operand2*}]
set_output_delay {*}$outside -max $output_delay $operands
set_output_delay {*}$outside -min 0 $operands

# WRITE-BACK
set write_inputs [get_ports {write_*}]
set_input_delay {*}$outside -max $register_delay $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# TEST
set test_delay [expr {0.4 * $period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
