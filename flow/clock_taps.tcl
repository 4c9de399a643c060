# ============================================================================
# clock_taps.tcl : SRAM clock pins on an early tap of the tree
# ============================================================================

# The tree builder ignores clock latency set on pins, so the SRAM clock pins
# are taken off the clock net before the tree is built and hung afterwards
# on a tree net that reaches them about the lead ahead of the registers.

# SRAM clock pins, each taken off its net; returns {pin net} pairs
proc detach_sram_clocks {block} {
  global sram_master sram_clock_pins
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach name $sram_clock_pins {
      set pin [$inst findITerm $name]
      lappend detached [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }
  return $detached
}

# Nets of a clock's tree below the port: driven by a buffer that the tree
# put in, with a load to spare under the fanout limit
proc tree_nets {block root_name} {
  global clock_fanout
  set found {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      if {[string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    if {$net ne [$block findNet $root_name] && $loads < $clock_fanout} {
      lappend found $net
    }
  }
  return $found
}

# Latest rising arrival of a clock among pins, at the slow corner
proc latest_arrival {pins clock} {
  global corner
  set latest ""
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Mean rising arrival at the tree's sinks of a clock, at the slow corner
proc mean_register_arrival {clock} {
  global corner
  set times [lmap pin [tree_sink_pins $clock] {clock_arrival $pin $clock $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One tap buffer beside each SRAM's clock pins, fed from a tree net either
# straight or through one more buffer. The tap tries the tree nets that
# arrive before the aim, nearest first, with each buffer size and both
# depths, and keeps the choice that brings the pins closest to the lead.
proc attach_sram_clocks {block detached clock} {
  global sram_clock_lead sram_tap_buffers row_height
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set aim [expr {[mean_register_arrival $clock] - $sram_clock_lead}]
  set lines [list [format "%-34s %9.3f ns" "aim at the SRAM clock pins" $aim]]

  set by_macro {}
  foreach pair $detached {
    lassign $pair pin net_name
    dict lappend by_macro [[$pin getInst] getName] $pin
  }

  set index 0
  dict for {macro pins} $by_macro {
    set root [lindex [lindex $detached [lsearch -index 0 $detached [lindex $pins 0]]] 1]

    # Tap and feed buffers two and three rows under the clock pins, in the
    # channel below the macro
    set x 0
    set y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    # Instance and net names differ, since parasitics files name both alike
    set buffers {}
    foreach {role rows net_name} [list tap 2 sram_clock_$index feed 3 sram_clock_early_$index] {
      set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_tap_buffers 0]] sram_clock_${role}_$index]
      $buffer setLocation [expr {round($x)}] [expr {round($y - $rows * $row_height * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      dict set buffers $role $buffer
      dict set buffers ${role}_net $net
    }
    set tap [dict get $buffers tap]
    set feed [dict get $buffers feed]
    foreach pin $pins {
      $pin connect [dict get $buffers tap_net]
    }

    # Candidates: tree nets, by how near their own arrival lies to the aim
    set candidates {}
    foreach net [tree_nets $block $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set arrival [latest_arrival [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock]
      if {$arrival < $aim} {
        lappend candidates [list [expr {$aim - $arrival}] $net]
      }
    }

    set pin_names [lmap pin $pins {expr {"$macro/[[$pin getMTerm] getName]"}}]
    set best ""
    set best_error ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
      set net [lindex $candidate 1]
      foreach depth {1 2} {
        if {$depth == 1} {
          [$tap findITerm A] connect $net
        } else {
          [$feed findITerm A] connect $net
          [$tap findITerm A] connect [dict get $buffers feed_net]
        }
        foreach buffer $sram_tap_buffers {
          $tap swapMaster [$db findMaster $buffer]
          $feed swapMaster [$db findMaster $buffer]
          estimate_parasitics -placement
          set error [expr {abs([latest_arrival $pin_names $clock] - $aim)}]
          if {$best eq "" || $error < $best_error} {
            set best [list $net $depth $buffer]
            set best_error $error
          }
        }
        [$tap findITerm A] disconnect
        [$feed findITerm A] disconnect
      }
    }
    if {$best eq ""} {
      error "no tree net of $clock reaches $macro early enough"
    }

    # The choice, and the feed buffer only where it is used
    lassign $best net depth buffer
    $tap swapMaster [$db findMaster $buffer]
    if {$depth == 1} {
      [$tap findITerm A] connect $net
      odb::dbInst_destroy $feed
      odb::dbNet_destroy [dict get $buffers feed_net]
    } else {
      $feed swapMaster [$db findMaster $buffer]
      [$feed findITerm A] connect $net
      [$tap findITerm A] connect [dict get $buffers feed_net]
    }
    estimate_parasitics -placement
    set arrival [latest_arrival $pin_names $clock]
    lappend lines [format "%-34s %9.3f ns  from %s by %d x %s" $macro $arrival [$net getName] $depth $buffer]
    incr index
  }
  return $lines
}
