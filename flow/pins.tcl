# ============================================================================
# pins.tcl : port bits in order and pin runs along an edge
# ============================================================================

# Bits of the named ports in the given order, each bus in ascending index
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach port [$block getBTerms] {
      set port_name [$port getName]
      if {$port_name eq $name} {
        lappend found [list -1 $port_name]
      } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port_name -> index]} {
        lappend found [list $index $port_name]
      }
    }
    if {![llength $found]} {
      error "port $name not found"
    }
    foreach bit [lsort -integer -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

# Pins on one edge, from a start point in steps of pitch along x or y
proc place_pin_run {bits layer x y axis pitch} {
  foreach bit $bits {
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    if {$axis eq "x"} {
      set x [expr {$x + $pitch}]
    } else {
      set y [expr {$y + $pitch}]
    }
  }
}
