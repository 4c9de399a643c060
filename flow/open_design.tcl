# ============================================================================
# open_design.tcl : libraries and design of a stage
# ============================================================================

source flow/settings.tcl

set level  $::env(FLOW_LEVEL)
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set build_dir build/$level

# ============================================================================
# Libraries
# ============================================================================

# Liberty of one corner
proc corner_liberty {level corner} {
  global kit_dir cell_corner sram_corner sram_master
  set files [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner($corner).lib]
  if {$level eq "acq_top"} {
    lappend files build/acq_channel/views/acq_channel_$corner.lib
  }
  return $files
}

set lef_files [list $tech_lef $cell_lef $sram_lef]

# The top sees each partition through the views written from its layout
if {$level eq "acq_top"} {
  lappend lef_files build/acq_channel/views/acq_channel.lef
}

# One corner, or several for repair after the clock tree (FLOW_CORNERS)
set corners [list $corner]
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
  set corner [lindex $corners 0]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach liberty_file [corner_liberty $level $name] {
      read_liberty -corner $name $liberty_file
    }
  }
} else {
  foreach liberty_file [corner_liberty $level $corner] {
    read_liberty $liberty_file
  }
}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(FLOW_FROM)]} {
  read_db $::env(FLOW_FROM)
} else {
  foreach lef_file $lef_files {
    read_lef $lef_file
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}
set block [ord::get_db_block]

source $platform_dir/setRC.tcl

# The platform's RC script gives the estimates a tenth of the technology
# LEF's via resistance. Sign-off extracts with the LEF's values, and the
# top's deep clock tree came out up to 0.35 ns slower there than the flow
# had it, so the estimates take the LEF's values (in kilohms) too.
dict for {layer ohms} $via_resistance {
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# Extraction of the routed layout, which reads each via's resistance from
# the database in ohms, where the estimates keep theirs in kilohms
proc extract_layout {} {
  global platform_dir via_resistance
  set tech [ord::get_db_tech]
  set estimate {}
  dict for {layer ohms} $via_resistance {
    dict set estimate $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  dict for {layer ohms} $estimate {
    [$tech findLayer $layer] setResistance $ohms
  }
}

set dont_use_handle [open $dont_use_file]
set_dont_use [split [string trim [read $dont_use_handle]] "\n"]
close $dont_use_handle
