# Databases that break the structural targets, for scripts/check_structure.tcl to fail on.
# CASE=partition (from ODB, default build/btb_bank/place.odb): an extra load on an rd_out bit,
# a gate between a BIST mux and a write-data pin, buffers under hold repair's names in front
# of scan inputs, logic cells swapped to SLVT, die and core 40 um wider, a flop dropped from its
# chain.
# CASE=top (from ODB, default build/iridium_btb/place.odb): the east partitions 2 um further east.
# CASE=bypass (partition): we_in of u_ram_h0_q2 wired straight to its launch flop, past the BIST mux.
# CASE=stage (partition): a second BIST-selected cell behind the mux on we_in of u_ram_h0_q2.
# The database is written to OUT.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set case $::env(CASE)
set default [expr {$case eq "top" ? "iridium_btb" : "btb_bank"}]
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$default/place.odb"}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$case eq "top"} {
  foreach name {u_bank1 u_bank3} {
    set bank [$block findInst $name]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + 2 * $dbu}] $y
    $bank setPlacementStatus FIRM
  }
  write_db $::env(OUT)
  exit 0
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

proc place_near {inst iterm} {
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the first cell back from a net that is not a buffer or inverter, and the net it drives
proc source_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc is_flop {inst} {
  expr {$inst ne "" && [string match SDFH* [[$inst getMaster] getName]]}
}

if {$case in {bypass stage}} {
  set pin [[$block findInst u_ram_h0_q2.u_macro] findITerm we_in]
  set mux [lindex [source_of [$pin getNet]] 0]
  set select ""
  set launch ""
  set second ""
  foreach input [$mux getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$input getNet]] driver net
    if {[is_flop $driver] && [string match *bist_en_q* [$driver getName]]} {
      set select $net
    } elseif {[is_flop $driver]} {
      set launch $net
    } elseif {$driver ne ""} {
      set second $driver
    }
  }
  if {$select eq "" || $launch eq "" || $second eq ""} {
    puts "no NOR2 into AO21 mux with a bist_en_q select on [[$mux getMaster] getName] [$mux getName]"
    exit 1
  }

  if {$case eq "bypass"} {
    $pin disconnect
    $pin connect $launch
  } else {
    # AND the data input of the mux's second cell with the select
    set stage ""
    foreach input [$second getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lassign [source_of [$input getNet]] driver
      if {[is_flop $driver] && ![string match *bist_en_q* [$driver getName]]} {
        set data [$input getNet]
        set stage [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] bist_stage]
        $input disconnect
        [$stage findITerm A] connect $data
        [$stage findITerm B] connect $select
        [$stage findITerm Y] connect [new_net bist_stage_out]
        $input connect [[$stage findITerm Y] getNet]
        place_near $stage $input
        break
      }
    }
    if {$stage eq ""} {
      puts "no data flop on [[$second getMaster] getName] [$second getName]"
      exit 1
    }
  }
  write_db $::env(OUT)
  exit 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# a second load on rd_out[9] of u_ram_h0_q2
set read_pin [[$block findInst u_ram_h0_q2.u_macro] findITerm {rd_out[9]}]
set probe [odb::dbInst_create $block [$db findMaster XOR2x2_ASAP7_75t_R] read_probe]
[$probe findITerm A] connect [$read_pin getNet]
[$probe findITerm B] connect [[[lindex $flops 0] findITerm QN] getNet]
[$probe findITerm Y] connect [new_net read_probe_out]
place_near $probe $read_pin

# an AND gate between the BIST mux and wd_in[5] of u_ram_h1_q3
set write_pin [[$block findInst u_ram_h1_q3.u_macro] findITerm {wd_in[5]}]
set mux_net [$write_pin getNet]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] write_gate]
$write_pin disconnect
[$gate findITerm A] connect $mux_net
[$gate findITerm B] connect [[[lindex $flops 1] findITerm QN] getNet]
[$gate findITerm Y] connect [new_net write_gate_out]
$write_pin connect [[$gate findITerm Y] getNet]
place_near $gate $write_pin

# buffers named as hold repair names them, in front of scan inputs, for 12% of the cell area
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set count [expr {int(ceil(0.12 * $cell_area / $buffer_area))}]
set chain [expr {int(ceil($count / double([llength $flops] - 3)))}]
for {set i 0} {$i < $count} {incr i} {
  set scan_in [[lindex $flops [expr {2 + $i / $chain}]] findITerm SI]
  set buffer [odb::dbInst_create $block $buffer_master hold[expr {900000 + $i}]]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [new_net hold_net[expr {900000 + $i}]]
  $scan_in connect [[$buffer findITerm Y] getNet]
  place_near $buffer $scan_in
}

# every RVT logic cell that has an SLVT twin, flops aside
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> stem] && ![string match SDF* $stem] && ![string match TAP* $stem]} {
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# die, core and rows 40 um wider on the east side
set site [[lindex [$block getRows] 0] getSite]
set sites [expr {40 * $dbu / [$site getWidth]}]
set extra [expr {$sites * [$site getWidth]}]
set core [$block getCoreArea]
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax]} {
    odb::dbRow_create $block wide_row_[incr index] $site [$core xMax] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
  }
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]

# the last scan flop of the list dropped from its chain
[[lindex $flops end] findITerm SI] disconnect

write_db $::env(OUT)
