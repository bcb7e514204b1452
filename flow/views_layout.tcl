# Layout views of a routed database: abstract LEF and the two netlists
# Through the environment: VIEWS_ODB, VIEWS_OUT (folder), VIEWS_WORK (scratch folder)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)

# M8 straps as supply pins
# The grid's pins are on M9 only (pdn.tcl), so write_abstract_lef would give M8 as one obstruction over the
# whole block. The chip's grid may land on either layer, so both are handed over as pins.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no $name net or port in [$block getName]"
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count == 0} {
    error "$name has no M8 strap"
  }
  puts "$name: $count M8 straps added to its pins"
}

write_abstract_lef -bloat_occupied_layers $work/ssf_raw.lef

# Obstructions on the signal layers only
# Implant layers say nothing to the chip's router, and M8 and M9 carry nothing but the supply pins above.
set handle [open $work/ssf_raw.lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set inside 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set skip 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer ni {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set handle [open $out/ssf.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# Netlists: the plain one leaves out the cells that have no logic
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/ssf.v
write_verilog -include_pwr_gnd $out/ssf_pwr.v
