# ============================================================================
# synth.tcl : gatesyn synthesis of one level on approved cells
# ============================================================================

# Arguments are name=value words; repeated names build lists
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "argument '$word' is not name=value"
  }
  lappend option($name) $value
}
foreach name {top rtl liberty lef sdc dont_use netlist stages reports threads} {
  if {![info exists option($name)]} {
    error "argument $name=... is missing"
  }
}
set top [lindex $option(top) 0]
set reports [lindex $option(reports) 0]
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first Liberty sets the units; macros last
read_liberty {*}$option(liberty)

set dont_use_file [open [lindex $option(dont_use) 0]]
set dont_use [split [string trim [read $dont_use_file]] "\n"]
close $dont_use_file
if {[llength $dont_use] == 0} {
  error "the dont-use list [lindex $option(dont_use) 0] is empty"
}

# Delay cells are left to hold repair in the layout
if {[info exists option(hold_only)]} {
  lappend dont_use {*}$option(hold_only)
}
set_dont_use $dont_use

read_lef {*}$option(lef)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set read_options [list -top $top]
if {[info exists option(parameter)]} {
  foreach parameter $option(parameter) {
    lappend read_options -parameter $parameter
  }
}
if {[info exists option(blackbox)]} {
  foreach module $option(blackbox) {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options {*}$option(rtl)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their RTL names and are neither joined nor dropped as
# constants, so that the sign-off RTL comparison pairs every register.
set_register_policy keep
set_keep_registers

# A register never holds the complement of its RTL value
set_design_rules -same_polarity

if {[info exists option(reset)]} {
  set_reset_inputs $option(reset)
}

set_thread_count [lindex $option(threads) 0]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [lindex $option(sdc) 0]

# Clock gates stay as instantiated, also one that is always enabled
set clock_gates {}
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $registers [get_full_name $cell]]} {
    continue
  }
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages [lindex $option(stages) 0]

write_netlist [lindex $option(netlist) 0]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_check_types > $reports/check_types.txt

# Cell counts as the size limits take them: all, and without buffers and ties
set counts [dict create cells 0 macros 0 buffers 0 ties 0]
foreach cell [get_cells *] {
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    dict incr counts ties
  }
}
set count_file [open $reports/counts.txt w]
dict for {name value} $counts {
  puts $count_file [format "%-12s %8d" $name $value]
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
puts $count_file [format "%-12s %8d" logic_cells $logic]
close $count_file

# Flip-flops and latches by clock domain, macros left out
set register_file [open $reports/registers.txt w]
puts $register_file [format "%-12s %8s" clock registers]
set total 0
foreach clock [all_clocks] {
  set count 0
  foreach register [all_registers -clock $clock -cells] {
    if {![get_property $register is_macro]} {
      incr count
    }
  }
  puts $register_file [format "%-12s %8d" [get_name $clock] $count]
}
foreach register [all_registers -cells] {
  if {![get_property $register is_macro]} {
    incr total
  }
}
puts $register_file [format "%-12s %8d" all $total]
close $register_file
