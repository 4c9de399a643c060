# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================

# Each plain flop gives way to the scan flop of the same drive and name.
# Its scan enable goes on scan_en, and its scan input on its data net until
# the chains are stitched after the first global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$flop getMaster] getName] -> kind]} {
    continue
  }
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_s$kind] $name.scan]
  foreach pin [$flop getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [[$flop findITerm D] getNet]
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops"
