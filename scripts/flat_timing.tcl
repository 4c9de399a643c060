# ============================================================================
# flat_timing.tcl : top and partitions timed as one netlist
# ============================================================================

# One mode and one corner a session. With final set, every level must
# bring its extracted parasitics; without it, a level that has none is
# timed from its netlist alone and the row is marked as an estimate.
set mode            $::env(FLAT_MODE)
set corner          $::env(FLAT_CORNER)
set final           $::env(FLAT_FINAL)
set top_netlist     $::env(FLAT_TOP_NETLIST)
set channel_netlist $::env(FLAT_CHANNEL_NETLIST)
set top_spef        $::env(FLAT_TOP_SPEF)
set channel_spef    $::env(FLAT_CHANNEL_SPEF)
set row_file        $::env(FLAT_ROW)

set channels {u_channel0 u_channel1 u_channel2 u_channel3}

file delete $row_file

# ============================================================================
# Libraries and netlists
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

foreach netlist [list $channel_netlist $top_netlist] {
  if {![file readable $netlist]} {
    error "no netlist $netlist"
  }
}
read_verilog $channel_netlist
read_verilog $top_netlist
link_design acq_top

# ============================================================================
# Parasitics
# ============================================================================

set parasitics {}
foreach {level spef} [list acq_top $top_spef acq_channel $channel_spef] {
  if {$spef ne "" && [file readable $spef]} {
    lappend parasitics $level
  } elseif {$final} {
    error "no parasitics of $level ($spef), which a final run needs"
  }
}

if {"acq_top" in $parasitics} {
  read_spef $top_spef
}
if {"acq_channel" in $parasitics} {
  foreach channel $channels {
    read_spef -path $channel $channel_spef
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The trees are built in final layouts only; before that clocks are ideal
set ::clock_tree_built $final

# The top's constraints of the mode, then the partition's crossings in
# each copy. Any constraint that matches nothing stops the run.
sta::redirect_string_begin
set failed [catch {
  read_sdc constraints/acq_top_$mode.sdc
  foreach channel $channels {
    current_instance $channel
    read_sdc constraints/acq_channel_crossings.sdc
    current_instance
  }
} failure]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  error $failure
}
if {[regexp {not found|does nothing|is dropped} $sdc_messages]} {
  error "constraints name objects that the flat netlist does not have"
}

if {$final} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

if {$final} {
  set source "extracted, propagated clocks"
} elseif {[llength $parasitics] == 0} {
  set source "estimate, ideal clocks, no parasitics"
} else {
  set source "estimate, ideal clocks, parasitics of [join $parasitics { and }] only"
}

set row [open $row_file w]
puts $row [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $source]
close $row

report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 3

# ============================================================================
# Hold at the ports
# ============================================================================

# Worst hold slack from each group of inputs and to each group of outputs,
# for the integration notes
set port_groups {
  rx_data        from {rx0_data* rx1_data* rx2_data* rx3_data*}
  result_ready   from {result_ready}
  ahb_inputs     from {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}
  scan_in        from {scan_in*}
  result_outputs to   {result_valid result_detect result_lead* result_peak* result_beam* result_antenna* result_window*}
  ahb_outputs    to   {ahb_hreadyout ahb_hresp ahb_hrdata* irq}
  scan_out       to   {scan_out*}
}

set port_file [open [file rootname $row_file].ports w]
foreach {group direction patterns} $port_groups {
  set ports [get_ports $patterns]
  set paths [find_timing_paths -$direction $ports -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $port_file [format "%-6s %-5s %-15s %9s" $mode $corner $group untimed]
    continue
  }
  set worst [[lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [$path slack])}]
  }
  puts $port_file [format "%-6s %-5s %-15s %9.3f" $mode $corner $group [sta::time_sta_ui $worst]]
}
close $port_file
