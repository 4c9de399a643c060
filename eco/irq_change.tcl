# ============================================================================
# irq_change.tcl : detection interrupt patched into the routed top
# ============================================================================

source flow/open_design.tcl

set out_dir $::env(FLOW_OUT_DIR)
file mkdir $out_dir
set dbu [$block getDbUnitsPerMicron]

# Liberty's fanout limit, which clock, reset and scan-enable nets obey too
set fanout_limit 8

# ============================================================================
# Procedures
# ============================================================================

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the start database"
  }
  return $inst
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the start database"
  }
  return $net
}

# Net on a pin of a start cell, checked against the cell it must be
proc pin_net {inst_name master pin} {
  set inst [instance $inst_name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$inst_name is [[$inst getMaster] getName], expected $master"
  }
  return [[$inst findITerm $pin] getNet]
}

# Net driven by a port's input buffer
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "no input buffer on $port"
}

proc loads {net} {
  llength [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} continue; set pin}]
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Nets of the buffer tree that a net belongs to: up through buffers to the
# tree's source, then down through every buffer below it
proc tree_nets {net} {
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# The net of a tree nearest to a point whose loads stay within the limit.
# With leaves set, only nets whose loads are all flops, since a clock net
# that also drives buffers or clock gates sits higher in the tree and
# reaches its flops early, and the distance is to the net's driver, beside
# which the new flop is then placed. Otherwise the distance is to the
# driver and to the mean place of the loads, so that the new load adds
# neither a long wire nor a detour.
proc nearest_branch {net x y {leaves 1}} {
  global fanout_limit
  set best NULL
  set best_distance 0
  foreach candidate [tree_nets $net] {
    if {[loads $candidate] >= $fanout_limit} {
      continue
    }
    set others [lmap pin [$candidate getITerms] {
      if {![$pin isInputSignal] || [string match sg13g2_sdfrbp* [[[$pin getInst] getMaster] getName]]} continue
      set pin
    }]
    if {$leaves && [llength $others]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$candidate getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getOrigin] sx sy
        lappend xs $sx
        lappend ys $sy
      }
    }
    if {![llength $xs]} {
      continue
    }
    set source [driver $candidate]
    if {$source eq "NULL"} {
      continue
    }
    lassign [$source getOrigin] dx dy
    set sx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {!$leaves} {
      set distance [expr {$distance + abs($sx - $x) + abs($sy - $y)}]
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no branch of [$net getName] has a free load"
  }
  return $best
}

# Legalization of the new cells with the given placed cells locked, so
# that only new cells move
proc legalize_new {held} {
  set locked {}
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# New cells and nets, and every net whose pins change
set added_cells {}
set touched_nets {}
set attached_pins {}

proc add_cell {master name} {
  global added_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name of $master was not created"
  }
  lappend added_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name was not created"
  }
  return $net
}

proc attach {inst pin net} {
  global touched_nets attached_pins
  dict set attached_pins "[$inst getName]/$pin" 1
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# Scan flop on the clock leaf nearest to the register that it mirrors,
# placed beside that leaf's driver, with its reset and scan enable from
# the nearest branches there, and put into the register's chain just
# ahead of it
set flop_places {}

proc add_flop {name q_name d_net twin_name {reset_net ""}} {
  global flop_places
  set twin [instance $twin_name]
  lassign [$twin getOrigin] x y
  set flop [add_cell sg13g2_sdfrbpq_1 $name]
  attach $flop D $d_net
  attach $flop Q [add_net $q_name]
  set leaf [nearest_branch [[$twin findITerm CLK] getNet] $x $y]
  attach $flop CLK $leaf
  lassign [[driver $leaf] getOrigin] x y
  dict set flop_places $name [list $x $y]
  if {$reset_net eq ""} {
    set reset_net [nearest_branch [[$twin findITerm RESET_B] getNet] $x $y 0]
  }
  attach $flop RESET_B $reset_net
  attach $flop SCE [nearest_branch [[$twin findITerm SCE] getNet] $x $y 0]
  attach $flop SCD [[$twin findITerm SCD] getNet]
  attach $twin SCD [[$flop findITerm Q] getNet]
  return $flop
}

# ============================================================================
# Start
# ============================================================================

remove_fillers

set start_cells [$block getInsts]
set start_count [llength $start_cells]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# ============================================================================
# Start nets
# ============================================================================

# Register outputs
set finished_detect u_detector.finished_detect
set snapshot_load   u_status_cdc.u_sender.load
set capture         u_status_cdc.u_receiver.capture

# The window's end, as the skid register's select takes it
set finished [pin_net _60627_ sg13g2_mux2_1 S]

# Write of STATUS (write_commit and data_address 8), from the drop flag's
# clear term
set status_write [pin_net _60589_ sg13g2_nand2_1 A]

# Hold select of the CTRL interrupt enables, 0 on a CTRL write
set control_hold [pin_net _60582_ sg13g2_mux2_1 S]

# Decoded read select of STATUS, of CTRL, and the inverse of ID's; each
# was matched to the RTL's decode by simulating its cone
set read_status   [pin_net _58940_ sg13g2_nor2_1 Y]
set read_control  [pin_net _58942_ sg13g2_and2_1 X]
set read_other_id [pin_net _58986_ sg13g2_or2_1 X]

# Read values of hrdata bits 3, 4, 8 and 9 ahead of their load muxes
set value(3) [pin_net _58996_ sg13g2_mux2_1 A0]
set value(4) [pin_net _59006_ sg13g2_nand2_1 Y]
set value(8) [pin_net _59049_ sg13g2_mux2_1 A0]
set value(9) [pin_net _59055_ sg13g2_mux2_1 A0]

# The interrupt's next state
set interrupt_next [pin_net {u_ahb_regs.irq$_DFF_PP0_} sg13g2_sdfrbpq_1 D]

# ============================================================================
# Core side
# ============================================================================

# Detection event, beside the drop event
set cell [add_cell sg13g2_and2_1 eco_detect_event_next]
attach $cell A $finished
attach $cell B [net $finished_detect]
attach $cell X [add_net u_result_link.detect_event_next]
add_flop {u_result_link.detect_event$_DFF_PP0_} u_result_link.detect_event \
  [net u_result_link.detect_event_next] {u_result_link.drop_event$_DFF_PP0_}

# Held until a snapshot loads it
set cell [add_cell sg13g2_or2_1 eco_detect_bit]
attach $cell A [net u_result_link.detect_event]
attach $cell X [add_net u_status_cdc.detect_bit]

set cell [add_cell sg13g2_nor2b_1 eco_detect_pending_next]
attach $cell A [net $snapshot_load]
attach $cell B_N [net u_status_cdc.detect_bit]
attach $cell Y [add_net u_status_cdc.detect_pending_next]
add_flop {u_status_cdc.detect_pending$_DFF_PP0_} u_status_cdc.detect_pending \
  [net u_status_cdc.detect_pending_next] {u_status_cdc.drop_pending$_DFF_PP0_}
attach [instance eco_detect_bit] B [net u_status_cdc.detect_pending]

# Top bit of the snapshot, on the snapshot's gated clock and without reset.
# Names keep the escaped brackets of the netlist that the database was read
# from, as the snapshot's other bits have them.
set twin {u_status_cdc.u_snapshot.q\[34\]$_SDFF_PP1_}
lassign [[instance $twin] getOrigin] x y
set tied [nearest_branch [[[instance $twin] findITerm RESET_B] getNet] $x $y 0]
add_flop {u_status_cdc.u_snapshot.q\[35\]$_DFF_P_} {u_status_cdc.u_snapshot.q\[35\]} \
  [net u_status_cdc.detect_bit] $twin $tied

# ============================================================================
# Fabric side
# ============================================================================

# DETECTED: set by a captured detection, cleared by a W1C write of bit 4
set cell [add_cell sg13g2_nand2_1 eco_detected_clear_n]
attach $cell A $status_write
attach $cell B [input_net {ahb_hwdata[4]}]
attach $cell Y [add_net u_ahb_regs.detected_clear_n]

set cell [add_cell sg13g2_and2_1 eco_detected_keep]
attach $cell B [net u_ahb_regs.detected_clear_n]
attach $cell X [add_net u_ahb_regs.detected_keep]

set cell [add_cell sg13g2_a21o_1 eco_detected_next]
attach $cell A1 [net $capture]
attach $cell A2 [net {u_status_cdc.u_snapshot.q\[35\]}]
attach $cell B1 [net u_ahb_regs.detected_keep]
attach $cell X [add_net u_ahb_regs.detected_next]
add_flop {u_ahb_regs.detected_flag$_DFF_PP0_} u_ahb_regs.detected_flag \
  [net u_ahb_regs.detected_next] {u_ahb_regs.drop_flag$_DFF_PP0_}
attach [instance eco_detected_keep] A [net u_ahb_regs.detected_flag]

# IRQ_DETECT_ENABLE, written with the other CTRL bits
set cell [add_cell sg13g2_mux2_1 eco_detect_enable_next]
attach $cell A0 [input_net {ahb_hwdata[3]}]
attach $cell S $control_hold
attach $cell X [add_net u_ahb_regs.irq_detect_enable_next]
add_flop {u_ahb_regs.irq_detect_enable$_DFFE_PP0P_} u_ahb_regs.irq_detect_enable \
  [net u_ahb_regs.irq_detect_enable_next] {u_ahb_regs.irq_drop_enable$_DFFE_PP0P_}
attach [instance eco_detect_enable_next] A1 [net u_ahb_regs.irq_detect_enable]

# Third interrupt term
set cell [add_cell sg13g2_a21o_1 eco_irq_next]
attach $cell A1 [net u_ahb_regs.detected_flag]
attach $cell A2 [net u_ahb_regs.irq_detect_enable]
attach $cell B1 $interrupt_next
attach $cell X [add_net u_ahb_regs.irq_next]
attach [instance {u_ahb_regs.irq$_DFF_PP0_}] D [net u_ahb_regs.irq_next]

# ============================================================================
# Read data
# ============================================================================

# A read value patched ahead of its load mux: the new cell takes the given
# inputs, drives the value's loads, and takes the old value last
proc patch_read_value {bit master output inputs value_pin} {
  global value
  set cell [add_cell $master eco_read_value_$bit]
  foreach {pin net} $inputs {
    attach $cell $pin $net
  }
  set patched [add_net u_ahb_regs.patched_read_value_$bit]
  attach $cell $output $patched
  foreach pin [$value($bit) getITerms] {
    if {![$pin isOutputSignal]} {
      attach [$pin getInst] [[$pin getMTerm] getName] $patched
    }
  }
  attach $cell $value_pin $value($bit)
}

# Bit 3 of CTRL and bit 4 of STATUS read 0 before the change, so each new
# term is ORed into the bit's value
patch_read_value 3 sg13g2_a21o_1 X [list A1 $read_control A2 [net u_ahb_regs.irq_detect_enable]] B1
patch_read_value 4 sg13g2_a21o_1 X [list A1 $read_status A2 [net u_ahb_regs.detected_flag]] B1

# The revision in ID[15:8] goes from 0x01 to 0x02: bit 8 is cleared and
# bit 9 set while ID is selected
patch_read_value 8 sg13g2_and2_1 X [list B $read_other_id] A
patch_read_value 9 sg13g2_nand2b_1 Y [list B $read_other_id] A_N

# ============================================================================
# Placement
# ============================================================================

# Each new flop starts beside its clock leaf's driver, and each gate on
# the start cell that it serves. Legalization then moves only the new
# cells into the nearest free sites.
set anchors {
  eco_detect_event_next                         {u_result_link.drop_event$_DFF_PP0_}
  eco_detect_bit                                {u_status_cdc.drop_pending$_DFF_PP0_}
  eco_detect_pending_next                       {u_status_cdc.drop_pending$_DFF_PP0_}
  eco_detected_clear_n                          {u_ahb_regs.drop_flag$_DFF_PP0_}
  eco_detected_keep                             {u_ahb_regs.drop_flag$_DFF_PP0_}
  eco_detected_next                             {u_ahb_regs.drop_flag$_DFF_PP0_}
  eco_detect_enable_next                        {u_ahb_regs.irq_drop_enable$_DFFE_PP0P_}
  eco_irq_next                                  {u_ahb_regs.irq$_DFF_PP0_}
  eco_read_value_3                              _58996_
  eco_read_value_4                              _59006_
  eco_read_value_8                              _59049_
  eco_read_value_9                              _59055_
}
foreach inst $added_cells {
  set name [$inst getName]
  if {[dict exists $flop_places $name]} {
    $inst setLocation {*}[dict get $flop_places $name]
  } elseif {[dict exists $anchors $name]} {
    $inst setLocation {*}[[instance [dict get $anchors $name]] getOrigin]
  } else {
    error "$name has no anchor"
  }
  $inst setPlacementStatus PLACED
}

legalize_new $start_cells

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Wires of the touched nets are removed, the incremental global route is
# closed and the nets are routed in detail
proc route_touched {nets report} {
  global antenna_diode antenna_margin signal_layers
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route \
    -output_drc $report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
}

route_touched [dict keys $touched_nets] $out_dir/violations.rpt
set changed_nets [dict size $touched_nets]

# ============================================================================
# Repair of the change
# ============================================================================

# The layout is extracted and timed at both corners as the ECO stage times
# it. Slew and load, setup and hold of the change are repaired here with
# every start cell held as it is, so that the ECO stage then finds nothing
# to repair. Its hold repair, once started by a single miss, pads hundreds
# of ends that meet the margin narrowly.
extract_layout
write_spef $out_dir/$level.spef
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/spef_corners.py {*}[concat {*}[lmap corner $corners {
  list --corner $corner=[dict get $extraction_scale $corner]
}]] --output-dir $out_dir $out_dir/$level.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/${level}_$corner.spef
}
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

global_route -start_incremental -allow_congestion
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[lsearch -exact $added_cells $inst] < 0} {
    $inst setDoNotTouch 1
  }
}

# Slew, load and fanout of the new nets
repair_design

# Setup at the slow corner
set setup_misses [llength [find_timing_paths -path_delay max -scenes slow -slack_max $eco_margin(setup) \
                             -group_path_count 1000 -endpoint_path_count 1]]
if {$setup_misses} {
  repair_timing -setup -setup_margin $eco_margin(setup)
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Hold at both corners with the scan ports free. A pin of the change that
# misses the ECO stage's hold margin, and 0.03 ns more, gets one delay cell
# ahead of it.
unset_case_analysis [get_ports {scan_mode scan_en}]
set hold_target [expr {$eco_margin(hold) + 0.03}]
set hold_pins {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set inst [$block findInst [file dirname $pin]]
    if {[dict exists $attached_pins $pin] || ($inst ne "NULL" && ![dict exists $before [$inst getName]])} {
      dict set hold_pins $pin [get_property $path slack]
    }
  }
}
foreach {pin slack} $hold_pins {
  set load [[instance [file dirname $pin]] findITerm [file tail $pin]]
  lassign [[$load getInst] getOrigin] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold -net_name eco_hold_net
  puts [format "hold: %s misses by %.3f ns, one delay cell added" $pin [expr {$hold_target - $slack}]]
}

# New cells into free sites, start cells held
set repair_cells {}
set hold_cells {}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_cells $inst
    lappend added_cells $inst
    if {[[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
      lappend hold_cells $inst
    }
  } else {
    lappend held $inst
  }
}
legalize_new $held

set touched_nets {}
foreach inst $repair_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
route_touched [dict keys $touched_nets] $out_dir/violations_repair.rpt

set violations 0
foreach report [glob -nocomplain $out_dir/violations*.rpt] {
  incr violations [regexp -all -line {^\s*violation type:} [exec cat $report]]
}
set antenna_nets [check_antennas -report_file $out_dir/antennas.rpt]

filler_placement $fill_cells
global_connect
check_placement

source flow/supplies.tcl
check_supplies $block

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v

# ============================================================================
# Scan chains
# ============================================================================

# Each top chain counted back from its scan output through flops and
# buffers to its scan input
set chain_report [open $out_dir/chains.txt w]
puts $chain_report [format "%-6s %-12s %6s" chain clock flops]
foreach {clock bits} $chains($level) {
  foreach bit $bits {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set flops 0
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
      set inst [driver $net]
      if {$inst eq "NULL"} {
        error "chain $bit breaks at net [$net getName]"
      }
      if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr flops
        set net [[$inst findITerm SCD] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
      if {$flops > $chain_limit} {
        error "chain $bit holds over $chain_limit flops"
      }
    }
    puts $chain_report [format "%-6d %-12s %6d" $bit $clock $flops]
  }
}
close $chain_report

# ============================================================================
# Reports
# ============================================================================

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-34s %9d" "cells at the start" $start_count]
puts $summary [format "%-34s %9d" "cells added" [llength $added_cells]]
puts $summary [format "%-34s %9d" "nets with changed pins" $changed_nets]
puts $summary [format "%-34s %9d" "setup misses before repair" $setup_misses]
puts $summary [format "%-34s %9d" "cells added by repair" [llength $repair_cells]]
puts $summary [format "%-34s %9d" "delay cells for hold" [llength $hold_cells]]
puts $summary [format "%-34s %9d" "router violations" $violations]
puts $summary [format "%-34s %9d" "antenna nets" $antenna_nets]
puts $summary ""
puts $summary [format "%-44s %-18s %10s %10s" cell master x y]
foreach inst $added_cells {
  lassign [$inst getOrigin] x y
  puts $summary [format "%-44s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $summary
puts [exec cat $out_dir/summary.txt]
puts [exec cat $out_dir/chains.txt]

if {$violations > 0 || $antenna_nets > 0} {
  error "detailed route leaves $violations violations and $antenna_nets antenna nets"
}
