# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
set band [expr {round($chain_band * $dbu)}]
set tied_nets {}
set chain_report [open $build_dir/place/chains.txt w]
puts $chain_report [format "%-6s %-12s %6s" chain clock flops]

foreach {clock bits} $chains($level) {

  # Scan flops of the clock, gated branches included, in a serpentine order
  # of horizontal bands, so that each chain covers one compact area
  set placed {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set flop [$block findInst [get_full_name $cell]]
    if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
      continue
    }
    set box [$flop getBBox]
    set row [expr {[$box yCenter] / $band}]
    set x [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
    lappend placed [list $row $x $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]

  set length [expr {int(ceil(double([llength $order]) / [llength $bits]))}]
  if {$length > $chain_limit} {
    puts "WARNING: $clock needs chains of $length flops, over the limit of $chain_limit"
  }

  foreach bit $bits {
    set chain [lrange $order 0 [expr {$length - 1}]]
    set order [lrange $order $length end]

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $chain] - 1}]
    if {[string match *.meta\$* [[lindex $chain end] getName]]} {
      set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    }

    # scan_in, flop to flop, scan_out
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach flop $chain {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set output [$flop findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {[$scan_out getNet] ne "NULL"} {
      lappend tied_nets [[$scan_out getNet] getName]
    }
    $scan_out disconnect
    $scan_out connect $net

    puts $chain_report [format "%-6d %-12s %6d" $bit $clock [llength $chain]]
  }
}

close $chain_report

# Logic that only held the scan outputs at 0, back to its tie cells
while {[llength $tied_nets]} {
  set net [$block findNet [lindex $tied_nets 0]]
  set tied_nets [lrange $tied_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[[$driver getMaster] isSequential]} {
    continue
  }
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend tied_nets [[$pin getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

puts [exec cat $build_dir/place/chains.txt]
