# ============================================================================
# report_power.tcl : workload power of a stage at the typical corner
# ============================================================================

# Stage folder and parasitics: a SPEF where one is given, else the global
# routes once the level is routed and the placement before that
if {![info exists power_dir]} {
  set power_dir [expr {[info exists route_dir] ? $route_dir : $place_dir}]
}
if {[info exists power_spef]} {
  set power_parasitics "extracted ([file tail $power_spef])"
} elseif {[info exists route_dir]} {
  set power_parasitics "global routes"
} else {
  set power_parasitics placement
}

# ============================================================================
# Typical corner
# ============================================================================

# Where the stage times several corners, the timer reads a library into
# one of them only, so the typical one joins the first; nothing is timed
# there after this report.
set power_libraries [corner_liberty $level typ]
foreach liberty_file $power_libraries {
  if {[llength $corners] > 1} {
    read_liberty -corner [lindex $corners 0] $liberty_file
  } else {
    read_liberty $liberty_file
  }
}
if {[info exists power_spef]} {
  read_spef -name typ $power_spef
  define_scene typ -liberty $power_libraries -spef typ
} else {
  define_scene typ -liberty $power_libraries
  if {[info exists route_dir]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# ============================================================================
# Activity
# ============================================================================

# The workload's steady windows, simulated on the RTL. Ports, and at the top
# the partitions' pins, match the file's names under the level's instance.
set activity_file  build/activity/workload.saif
set activity_table build/activity/workload.tsv
set activity_scope(acq_channel) acq_top_tb/dut/u_channel0
set activity_scope(acq_top)     acq_top_tb/dut
read_saif -scope $activity_scope($level) $activity_file

# The flat netlist names each register after its RTL signal, with dots for
# the hierarchy and a suffix from synthesis ($_DFF_P_ and the like)
set activity_prefix [join [lrange [split $activity_scope($level) /] 2 end] .]
if {$activity_prefix ne ""} {
  append activity_prefix .
}
set handle [open $activity_table]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "#"} {
    lassign [split $line] name density duty
    set activity($name) [list $density $duty]
  }
}
close $handle

# Register outputs take the activity of their RTL signal; clock gates and
# everything else take what the timer propagates from registers and ports
set register_outputs 0
set unannotated {}
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[[[$block findInst $name] getMaster] isBlock]} {
    continue
  }
  set key $activity_prefix[regsub {\$_.*$} $name {}]
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    incr register_outputs
    if {![info exists activity($key)]} {
      lappend unannotated [get_full_name $pin]
      continue
    }
    lassign $activity($key) density duty
    if {[string match *_N [get_property $pin lib_pin_name]]} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density $density -duty $duty
  }
}
set annotated_outputs [expr {$register_outputs - [llength $unannotated]}]

# SRAM read data, which the bank's RTL names macro_data, 32 bits a macro
set sram_outputs 0
set sram_annotated 0
foreach inst [get_cells -quiet -filter "ref_name == $sram_master"] {
  if {![regexp {^(.*)\.g_macro\[(\d+)\]\.u_macro$} [get_full_name $inst] -> bank macro]} {
    error "SRAM [get_full_name $inst] stands outside an SRAM bank"
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [get_property $pin lib_pin_name] -> bit] || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr sram_outputs
    set key $activity_prefix$bank.macro_data\[[expr {32 * $macro + $bit}]\]
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr sram_annotated
    }
  }
}

# Sign-off counts no glitches, so no data net switches more than once a
# clock cycle. The timer propagates the transitions of each input apart and
# goes well past that in the adder trees (the top's own power came out at
# 2.5 times sign-off's without this ceiling), so propagated data nets are
# held to one transition a cycle of the fastest clock. Clock nets, gated
# ones included, keep their two.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set ceiling [expr {1.0 / $period}]
set capped {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "propagated" && $density * 1e-9 > $ceiling && ![llength [get_property $pin clocks]]} {
    lappend capped $pin $duty
  }
}
foreach {pin duty} $capped {
  set_power_activity -pins $pin -density $ceiling -duty $duty
}

# Too few annotated registers leave the power to the timer's defaults
set annotated_share [expr {$register_outputs ? 100.0 * $annotated_outputs / $register_outputs : 0.0}]
if {$annotated_share < 95.0} {
  error [format "activity annotates %.1f %% of register outputs, first missing %s" $annotated_share [lindex $unannotated 0]]
}

# ============================================================================
# Report
# ============================================================================

with_output_to_variable power_text {
  report_power -scene typ -digits 6
}
set groups {clock Clock sequential Sequential combinational Combinational macro Macro total Total}
set columns {internal switching leakage total}
foreach {group name} $groups {
  set row [regexp -line -inline "^$name\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_text]
  if {![llength $row]} {
    error "report_power gives no line for $name"
  }
  foreach column $columns watts [lrange $row 1 end] {
    set figure($group,$column) [expr {1000.0 * $watts}]
  }
}

# A partition counts at its own level's figure of the same stage, as
# sign-off counts a hardened block at its own run's
if {$level eq "acq_top"} {
  if {![info exists partition_power]} {
    set partition_power build/acq_channel/[file tail $power_dir]/power.txt
  }
  set handle [open $partition_power]
  set row [regexp -line -inline {^total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} [read $handle]]
  close $handle
  if {![llength $row]} {
    error "$partition_power holds no total"
  }
  foreach column $columns milliwatts [lrange $row 1 end] {
    set partition_figure($column) $milliwatts
  }
  set partitions [llength [get_cells -filter "ref_name == acq_channel"]]
  set top_total $figure(total,total)
  foreach group {macro total} {
    foreach column $columns {
      set figure($group,$column) [expr {$figure($group,$column) + $partitions * $partition_figure($column)}]
    }
  }
}

set handle [open $power_dir/power.txt w]
puts $handle [format "%-24s %s" corner typ_1p20V_25C]
puts $handle [format "%-24s %s" parasitics $power_parasitics]
puts $handle [format "%-24s %s under %s" activity $activity_file $activity_scope($level)]
puts $handle [format "%-24s %d of %d (%.1f %%)" "register outputs" $annotated_outputs $register_outputs $annotated_share]
puts $handle [format "%-24s %d held to %.4f a ns" "propagated outputs" [expr {[llength $capped] / 2}] $ceiling]
if {$sram_outputs} {
  puts $handle [format "%-24s %d of %d" "SRAM read data" $sram_annotated $sram_outputs]
}
if {$level eq "acq_top"} {
  puts $handle [format "%-24s %d x %.3f mW from %s" partitions $partitions $partition_figure(total) $partition_power]
  puts $handle [format "%-24s %.3f mW" "top alone" $top_total]
}
puts $handle ""
puts $handle [format "%-16s %10s %10s %10s %10s" "group (mW)" internal switching leakage total]
foreach {group name} $groups {
  puts $handle [format "%-16s %10.3f %10.3f %10.3f %10.3f" $group \
    $figure($group,internal) $figure($group,switching) $figure($group,leakage) $figure($group,total)]
}
foreach pin [lrange $unannotated 0 19] {
  puts $handle "unannotated $pin"
}
close $handle
puts [exec cat $power_dir/power.txt]

set handle [open $power_dir/summary.txt a]
puts $handle [format "%-28s %10.3f mW  registers annotated %.1f %%" "power on the workload" $figure(total,total) $annotated_share]
close $handle
