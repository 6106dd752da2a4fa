# Parasitics and GDS of a routed database

set stream_script [file dirname [info script]]/stream.py

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same RC. Each corner still gets its own file, read with -corner, as the
# top's flat timing reads them.
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  foreach corner [sta::scenes] {
    write_spef ${prefix}_$corner.spef
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# KLayout stream-out of a DEF with the cells', SRAMs' and partitions' GDS.
# The SRAMs have no GDS in the kit and stay empty cells.
proc write_gds {def gds} {
  set lefs [concat $::kit_dir/lef/asap7_tech_1x_201209.lef [kit_cell_lefs] \
    [lmap name $::macro_masters {macro_lef $name}] \
    [lmap name $::block_masters {file join $::env(BLOCK_VIEWS) $name.lef}]]
  set layouts [concat \
    [lmap vt $::kit_vts {file join $::kit_dir gds asap7sc7p5t_28_[vt_tag $vt]_220121a.gds}] \
    [lmap name $::block_masters {file join $::env(BLOCK_VIEWS) $name.gds}]]
  exec klayout -b -rd tech_file=$::kit_dir/KLayout/asap7.lyt -rd def_file=$def \
    -rd lef_files=[join $lefs ,] -rd gds_files=[join $layouts ,] -rd top=$::design \
    -rd out_file=$gds -rd allow_empty=fakeram7_.* -r $::stream_script >@ stdout 2>@ stderr
}

# netlist without taps and fill
proc write_netlist {file} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $file
}

# Abstract LEF whose obstruction on each occupied layer is the block's whole
# outline. write_abstract_lef gives the box of the layer's shapes, which the
# fill cells at the edge rows grow by 96 nm at the north and south edges of
# the routed partition (0.421 against 0.517 um at its clock tree stage). The
# top is laid out on the early LEF and finished on the final one, and
# sign-off's macro check compares the two, so both must be the same file.
# The outline holds every shape of any stage; the top loses only the empty
# 0.54 um strip at the partition's west edge and 0.42 um at the north and
# south edges on M1 to M6.
proc write_block_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set handle [open $file]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set size {}
  set in_obs 0
  set replaced 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$size eq {}} {
        error "write_block_lef: obstruction before SIZE in $file"
      }
      set line "${indent}RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
      incr replaced
      # one outline per layer
      if {[lindex $out end] eq $line} {
        continue
      }
    }
    lappend out $line
  }
  if {$replaced == 0} {
    error "write_block_lef: no obstruction in $file"
  }
  set handle [open $file w]
  puts $handle [join $out "\n"]
  close $handle
}
