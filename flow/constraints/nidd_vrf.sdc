set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {$mode ni {func shift merged}} {
  error "TIMING_MODE is func, shift or merged, not $mode"
}

# CLK
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]

# AXI_CLK
set divider_gate [get_pins -of_objects [get_cells -hierarchical *u_clock_divider*u_gate*] -filter "direction == output"]
if {[llength $divider_gate] != 1} {
  error "the clock divider's gate output is not found"
}
# The divided clock is defined on the divider's clock-gate output, an inner pin, because
# the AXI domain's tree starts there. The gate passes every second clk pulse, so the
# clock is high for half a clk period and low for one and a half.
if {$mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_gate
}
# In shift the test enable holds the divider's gate open, so axi_clk is clk itself.
if {$mode eq "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $divider_gate
}

# AXI_ACLK
create_generated_clock -name axi_aclk -source $divider_gate -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]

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

# CONSTANT BLOCK OUTPUTS
# The blocks tie some outputs low (the unused top bits of control's collector numbers,
# and scan outputs before the chains are stitched), and their timing views give those
# outputs no arc. They are held at zero, so that what they feed is not left untimed or
# taken for an asynchronous input. A block without a view has no arc at all, and nothing
# of it is held.
foreach block [get_cells {u_ctrl u_slice_*}] {
  set timed_outputs {}
  set tied_outputs {}
  foreach pin [get_pins -of_objects $block -filter "direction == output"] {
    if {[llength [get_timing_edges -to $pin]]} {
      lappend timed_outputs $pin
    } else {
      lappend tied_outputs $pin
    }
  }
  if {[llength $timed_outputs] && [llength $tied_outputs]} {
    set_case_analysis 0 $tied_outputs
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register-file macro has only a typical Liberty view, so where it is read flat, its
# delays and checks carry 10%. The test keeps an empty list from derating every cell.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -early 1.10 -cell_check $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OUTSIDE CLOCK TOLERANCE
# Chip integration clocks the registers outside the clk ports at the mean clk arrival at the
# port registers, within 25 ps at SS, 20 ps at TT and 15 ps at FF. An outside register clocked
# late launches later and one clocked early captures earlier, so every -max delay of a clk port
# grows by the tolerance. One clocked early launches earlier and one clocked late captures later,
# so every -min delay is the tolerance below zero. The corner comes from sign-off's
# SIGNOFF_CORNER, or from a session that loads one corner (CORNERS, or CORNER in flat timing).
# A flow session that loads several corners takes the slow corner's tolerance for setup and the
# fast corner's for hold, the corners at which each binds.
set tolerance_at {slow 25 typical 20 fast 15 SS 25 TT 20 FF 15}
set tolerance_corner ""
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set tolerance_corner $::env(SIGNOFF_CORNER)
  if {![dict exists $tolerance_at $tolerance_corner]} {
    error "no clock arrival tolerance for corner $tolerance_corner"
  }
} elseif {[info exists ::env(CORNERS)] && [dict exists $tolerance_at $::env(CORNERS)]} {
  set tolerance_corner $::env(CORNERS)
} elseif {[info exists ::env(CORNER)] && [dict exists $tolerance_at $::env(CORNER)]} {
  set tolerance_corner $::env(CORNER)
}
if {$tolerance_corner eq ""} {
  set late_tolerance [dict get $tolerance_at slow]
  set early_tolerance [dict get $tolerance_at fast]
} else {
  set late_tolerance [dict get $tolerance_at $tolerance_corner]
  set early_tolerance $late_tolerance
}

# INTAKE
set intake_delay [expr {$mode eq "shift" ? 0.4 * $period : 400}]
set intake_inputs [get_ports in_* -filter "direction == input"]
set_input_delay {*}$outside -max [expr {$intake_delay + $late_tolerance}] $intake_inputs
set_input_delay {*}$outside -min [expr {-$early_tolerance}] $intake_inputs
set_output_delay {*}$outside -max [expr {$intake_delay + $late_tolerance}] [get_ports in_ready]
set_output_delay {*}$outside -min [expr {-$early_tolerance}] [get_ports in_ready]

# DISPATCH
set dispatch_delay [expr {$mode eq "shift" ? 0.4 * $period : 450}]
set_input_delay {*}$outside -max [expr {$dispatch_delay + $late_tolerance}] [get_ports dsp_ready]
set_input_delay {*}$outside -min [expr {-$early_tolerance}] [get_ports dsp_ready]
set dispatch_outputs [get_ports dsp_* -filter "direction == output"]
set_output_delay {*}$outside -max [expr {$dispatch_delay + $late_tolerance}] $dispatch_outputs
set_output_delay {*}$outside -min [expr {-$early_tolerance}] $dispatch_outputs

# WRITE-BACK
set writeback_delay [expr {$mode eq "shift" ? 0.4 * $period : 500}]
set writeback_inputs [get_ports wb_* -filter "direction == input"]
set_input_delay {*}$outside -max [expr {$writeback_delay + $late_tolerance}] $writeback_inputs
set_input_delay {*}$outside -min [expr {-$early_tolerance}] $writeback_inputs
set_output_delay {*}$outside -max [expr {$writeback_delay + $late_tolerance}] [get_ports wb_ready]
set_output_delay {*}$outside -min [expr {-$early_tolerance}] [get_ports wb_ready]

# AXI4-LITE
# The master runs on axi_aclk, so these delays count from that port.
set axi_delay [expr {$mode eq "shift" ? 0.4 * $period : 1100}]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set_input_delay -clock axi_aclk -max $axi_delay $axi_inputs
set_input_delay -clock axi_aclk -min 0 $axi_inputs
set axi_outputs [get_ports axi_* -filter "direction == output && name != axi_aclk"]
set_output_delay -clock axi_aclk -max $axi_delay $axi_outputs
set_output_delay -clock axi_aclk -min 0 $axi_outputs

# TEST
set test_delay [expr {0.4 * $period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$test_delay + $late_tolerance}] $test_inputs
set_input_delay {*}$outside -min [expr {-$early_tolerance}] $test_inputs
set_output_delay {*}$outside -max [expr {$test_delay + $late_tolerance}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$early_tolerance}] [get_ports scan_out*]

# In func the scan ports carry nothing to or from a functional register: scan_en is held low,
# so every scan flop takes its D input, and the tester reads scan_out only in shift. The
# partitions' timing views are written without case analysis and still check their scan
# inputs at 1 GHz, so the scan ports are not timed in func. Flat timing, which reads the
# partitions' own netlists, finds no path from a scan input to a register once this
# exception is taken off again.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# RESETS
# Both resets are asynchronous and reach only the presets of their vrf_sync stages. The
# assertion is bounded to one clk period from the pin, and the hold check is dropped
# because the release is synchronized behind the first stage.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
