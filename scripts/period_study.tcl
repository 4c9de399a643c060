# ============================================================================
# period_study.tcl : failing setup paths at a shorter core period
# ============================================================================

# One level (acq_channel, acq_top or flat) and one corner a session. The
# core period and every bound of one core period are taken from
# STUDY_PERIOD in place of STUDY_FROM; all else is the mode's constraints.
set level       $::env(STUDY_LEVEL)
set corner      $::env(STUDY_CORNER)
set period      $::env(STUDY_PERIOD)
set from_period $::env(STUDY_FROM)
set out_dir     $::env(STUDY_DIR)
set max_paths   $::env(STUDY_PATHS)
set root        $::env(STUDY_ROOT)

source [file join [file dirname [info script]] corner_libraries.tcl]

set channels {u_channel0 u_channel1 u_channel2 u_channel3}

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

read_corner_libraries $corner

set channel_netlist $root/build/acq_channel/eco/acq_channel.v
set top_netlist     $root/build/acq_top/eco/acq_top.v
set channel_spef    $root/build/acq_channel/eco/acq_channel_$corner.spef
set top_spef        $root/build/acq_top/eco/acq_top_$corner.spef
if {$corner eq "typ"} {
  set channel_spef $root/build/acq_channel/eco/acq_channel.spef
  set top_spef     $root/build/acq_top/eco/acq_top.spef
}

switch $level {
  acq_channel {
    read_verilog $channel_netlist
    link_design acq_channel
    read_spef $channel_spef
    set sdc_files {constraints/acq_channel_func.sdc}
  }
  acq_top {
    read_liberty $root/build/acq_channel/views/acq_channel_$corner.lib
    read_verilog $top_netlist
    link_design acq_top
    read_spef $top_spef
    set sdc_files {constraints/acq_top_func.sdc}
  }
  flat {
    read_verilog $channel_netlist
    read_verilog $top_netlist
    link_design acq_top
    read_spef $top_spef
    foreach channel $channels {
      read_spef -path $channel $channel_spef
    }
    set sdc_files {constraints/acq_top_func.sdc}
  }
}

# ============================================================================
# Constraints at the studied period
# ============================================================================

# Each SDC file is copied with the old core period replaced; sourced files
# (crossings) are replaced the same way through a rewritten source command
file mkdir $out_dir/sdc
proc study_copy {path} {
  global from_period period out_dir
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern [string map {. \\.} $from_period]
  regsub -all "\\m${pattern}\\M" $text $period text
  regsub -all {constraints/([a-z_]+)\.sdc} $text "$out_dir/sdc/\\1.sdc" text
  set copy $out_dir/sdc/[file tail $path]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}
foreach path [glob $root/constraints/*.sdc] {
  study_copy $path
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $out_dir/sdc/[file tail $sdc]
}
if {$level eq "flat"} {
  foreach channel $channels {
    current_instance $channel
    read_sdc $out_dir/sdc/acq_channel_crossings.sdc
    current_instance
  }
}
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

set summary [open $out_dir/${level}_$corner.summary w]
puts $summary [format "period %.3f setup_wns %.3f setup_tns %.3f" $period \
  [worst_slack -max] [total_negative_slack -max]]
foreach group {core_clk sample_clk fabric_clk} {
  if {[llength [get_clocks -quiet $group]] == 0} {
    continue
  }
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    puts $summary [format "group %s worst %.3f" $group [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $summary

sta::redirect_file_begin $out_dir/${level}_$corner.json
report_checks -path_delay max -format json -group_path_count $max_paths \
  -endpoint_path_count 1 -slack_max 0.0
sta::redirect_file_end
