# ============================================================================
# hold_margins.tcl : clock pins that keep a larger hold margin
# ============================================================================

# Clock pins of the SRAMs, each with the SRAMs' margin, and of the
# partitions with the first flop of each of the top's own scan chains,
# each with the partitions' margin. Flat timing of the top with its
# partitions counts the receiver and scan inputs from the mean arrival
# over the partitions' flops too, and found those paths up to 0.1 ns
# shorter in hold than the top alone.
proc hold_margin_pins {block level} {
  global sram_master sram_clock_pins partition_clock_pins sram_hold_margin partition_hold_margin
  set margins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      foreach name $sram_clock_pins {
        dict set margins "[$inst getName]/$name" $sram_hold_margin
      }
    } elseif {[[$inst getMaster] isBlock]} {
      foreach name $partition_clock_pins {
        dict set margins "[$inst getName]/$name" $partition_hold_margin
      }
    }
  }
  if {$level ne "acq_top"} {
    return $margins
  }

  # Each scan input through its port buffers to the scan data pins it feeds
  foreach port [$block getBTerms] {
    if {![string match "scan_in*" [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {$name eq "SCD"} {
          dict set margins "[$inst getName]/CLK" $partition_hold_margin
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $name eq "A"} {
          set output [$inst findITerm X]
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $margins
}

# Hold uncertainty on each pin: the constraints' 50 ps, its own margin, less
# the margin that the repair adds everywhere
proc set_hold_margins {margins repair_margin} {
  dict for {pin margin} $margins {
    set_clock_uncertainty -hold [expr {0.05 + max($margin, $repair_margin) - $repair_margin}] [get_pins $pin]
  }
}

proc unset_hold_margins {margins} {
  if {[dict size $margins]} {
    unset_clock_uncertainty -hold [get_pins [dict keys $margins]]
  }
}
