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
  set serpentine [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]

  # Within each tile of the die, taken in a serpentine order of tile rows,
  # the flops of one clock net follow each other, in the order in which the
  # serpentine first meets the nets. A shift link between two gated
  # branches, or between a branch and the free clock, sees their skew,
  # which hold repair would otherwise pad at thousands of links; the tiles
  # keep the links between nets short.
  set tile [expr {round($chain_tile * $dbu)}]
  set runs [dict create]
  foreach flop $serpentine {
    set box [$flop getBBox]
    set tile_row [expr {[$box yCenter] / $tile}]
    set tile_column [expr {[$box xCenter] / $tile}]
    if {$tile_row % 2} {
      set tile_column [expr {-$tile_column}]
    }
    set net [[[$flop findITerm CLK] getNet] getName]
    dict lappend runs [list $tile_row $tile_column $net] $flop
  }

  # The sort is stable, so the runs of a tile keep their first meeting
  set order {}
  foreach run [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $runs]]] {
    lappend order {*}[dict get $runs $run]
  }
  puts [format "%s: %d flops in %d runs of one clock net and tile" $clock [llength $order] [dict size $runs]]

  set length [expr {int(ceil(double([llength $order]) / [llength $bits]))}]
  if {$length > $chain_limit} {
    puts "WARNING: $clock needs chains of $length flops, over the limit of $chain_limit"
  }

  foreach bit $bits {
    set chain [lrange $order 0 [expr {$length - 1}]]
    set order [lrange $order $length end]

    # A synchronizer's first stage never ends a chain: the last flop that is
    # none moves to the end
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index >= 0 && [string match *.meta\$* [[lindex $chain $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $bit holds only synchronizer first stages"
    }
    if {$index != $last} {
      set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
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
