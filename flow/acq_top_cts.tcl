# ============================================================================
# acq_top_cts.tcl : the top's own steps between its clock tree and repair
# ============================================================================

# ============================================================================
# Port buffers
# ============================================================================

# Every port meets a buffer of the top's own. Setup repair would take some
# of them out where a path starts at a port, so they are held.
set held 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers held: $held"

# ============================================================================
# Partition clock taps
# ============================================================================

# The receiver buses run from their port buffers in the margin straight
# into the partitions, so their hold at the fast corner rests mostly on the
# clock. The input delay counts from the mean arrival at the top's own
# registers, which the tree balances against the partitions' insertion
# delay; with the derates that leaves the partitions' input registers a
# little late. The buffer that feeds each partition's clock pin is
# therefore hung one level higher in the tree, one step at a time and at
# most three, until the hold of every input of that partition on that
# clock is met with the hold margin at the fast corner. Setup on those
# inputs has over a nanosecond to spare. The core clock's pins are fed by
# the trunk's partition run instead, whose cells are held, so only the
# sample clock's pins take these steps, and the core inputs' hold is
# repaired with the partitions' own hold margin.

# Worst hold slack at the fast corner over a partition's inputs on a clock
proc partition_hold_slack {partition clock} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$partition getName]] -filter "direction == input"] {
    lappend pins $pin
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Partitions first, since a step may remove a buffer
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}

foreach partition $partitions {
  foreach clock {sample_clk} {
    set steps 0
    set slack [partition_hold_slack $partition $clock]
    while {$slack ne "" && $slack < $hold_margin && $steps < 3} {

      # The leaf buffer of the pin, the net that feeds it, and the net one
      # buffer further up, which must have a load to spare
      set leaf [[[$partition findITerm $clock] getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![string match clkbuf* [[$leaf getInst] getName]]} {
        break
      }
      set leaf_input [[$leaf getInst] findITerm A]
      set feed [[$leaf_input getNet] getFirstOutput]
      if {$feed eq "NULL" || ![string match clkbuf* [[$feed getInst] getName]]} {
        break
      }
      set upper [[[$feed getInst] findITerm A] getNet]
      if {[llength [$upper getITerms]] > $clock_fanout} {
        break
      }
      set lower [$leaf_input getNet]
      $leaf_input disconnect
      $leaf_input connect $upper

      # A feed buffer left without loads goes
      if {[llength [$lower getITerms]] == 1} {
        odb::dbInst_destroy [$feed getInst]
        odb::dbNet_destroy $lower
      }
      incr steps
      estimate_parasitics -placement
      set slack [partition_hold_slack $partition $clock]
    }
    if {$steps} {
      lappend tap_lines [format "%-34s %9.3f ns  %s up %d level(s)" "hold at [$partition getName] $clock" $slack $clock $steps]
    }
  }
}

# ============================================================================
# Receiver hold cells
# ============================================================================

# The margin's lower row under each partition is blocked outside its bus
# until hold repair. Opened here, it takes the bus's hold cells beside
# their nets, where legalization would otherwise find the nearest free
# site in the north strip, a partition's height away.
proc open_receiver_rows {block} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
  }
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach span $spans {
      lassign $span west east south
      if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] <= $south} {
        odb::dbBlockage_destroy $blockage
        incr opened
        break
      }
    }
  }
  puts "receiver row parts opened: $opened"
}
