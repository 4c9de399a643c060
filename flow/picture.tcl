# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$::env(FLOW_LEVEL) eq "acq_top"} {
  read_lef build/acq_channel/views/acq_channel.lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
save_image -resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 1.0}] $::env(FLOW_IMAGE)
