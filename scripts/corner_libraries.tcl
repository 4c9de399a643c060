# ============================================================================
# corner_libraries.tcl : kit Liberty of one corner for the studies
# ============================================================================

# The SRAM's fast view is characterized at -55 C
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ)  typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

proc read_corner_libraries {corner} {
  global cell_corner sram_corner
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner($corner).lib
}
