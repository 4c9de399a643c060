# ============================================================================
# acq_top_place.tcl : receiver port buffers into their fences
# ============================================================================

# Each receiver bus's port buffers join the fence under its partition's
# pins and start below their own pin, so that legalization keeps them
# beside it
set moved 0
foreach region [$block getRegions] {
  if {![regexp {^receiver(\d+)$} [$region getName] -> antenna]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach port [$block getBTerms] {
    if {![string match "rx${antenna}_data\\\[*" [$port getName]]} {
      continue
    }
    set pin_box [$port getBBox]
    foreach pin [[$port getNet] getITerms] {
      set inst [$pin getInst]
      $region addInst $inst
      set x [expr {max([$box xMin], min([$pin_box xMin], [$box xMax] - [[$inst getMaster] getWidth]))}]
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
}
puts "receiver port buffers fenced: $moved"
