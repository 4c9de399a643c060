# ============================================================================
# supplies.tcl : supply connection check of a level
# ============================================================================

# Every supply pin on its net, and each net's shapes joined; options go to
# check_power_grid, as -floorplanning before the cells are placed
proc check_supplies {block args} {
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        error "[$inst getName] [[$pin getMTerm] getName] has no supply"
      }
    }
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}
