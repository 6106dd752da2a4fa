# Technology, cells, macros and timing views for an OpenROAD session

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
suppress_message STA 1212

# physical views
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [kit_cell_lefs] {
  read_lef $lef
}
foreach name $macro_masters {
  read_lef [macro_lef $name]
}
foreach name $block_masters {
  read_lef $::env(BLOCK_VIEWS)/$name.lef
}

# OpenSTA keeps one library of a name, so the SRAMs' single typical view gets
# a renamed run-time copy for each corner.
proc corner_copy {lib corner} {
  set name [file rootname [file tail $lib]]
  set copy $::env(BUILD_DIR)/liberty/${name}_$corner.lib
  file mkdir [file dirname $copy]
  set text [read [open $lib]]
  regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# timing views, one corner each
define_corners {*}$kit_corners
foreach corner $kit_corners {
  foreach vt $kit_vts {
    foreach lib [kit_liberty $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach name $macro_masters {
    read_liberty -corner $corner [corner_copy [macro_liberty $name] $corner]
  }
  foreach name $block_masters {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${name}_$corner.lib
  }
}

# A stage starts from the netlist or the previous stage's database.
proc load_design {source} {
  if {[file extension $source] eq ".v"} {
    read_verilog $source
    link_design $::design
  } else {
    read_db $source
  }
  source $::kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_dont_use [get_lib_cells $::kit_dont_use]
  apply_constraints
}

# The OCV derates are set again after the SDC, so that repair sees them
# whatever the SDC holds. The sign-off SDC must carry them as well. Once the
# clock tree is built, the SDC is read again with ::clock_tree_built set, so
# that the port budgets count from the tree's mean arrival.
proc apply_constraints {} {
  read_constraints $::env(SDC)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach name $::macro_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$name]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$name]
  }
}

# The orientation that the floorplan plans for a macro instance
proc planned_orientation {name} {
  foreach {pattern orientation} $::macro_orientations {
    if {[string match $pattern $name]} {
      return $orientation
    }
  }
  return ""
}

# Nearest track of a layer to a coordinate in microns, along x or y
proc on_track {layer_name axis value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [ord::microns_to_dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  ord::dbu_to_microns $best
}
