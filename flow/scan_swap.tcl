# Scan flops in place of the plain ones, so that placement and repair see them from the start

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(DFF|DHL|DLL)} [$master getName]]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    dict incr kept [$master getName]
    continue
  }

  # SDFH has SE and SI besides D, CLK and QN, so odb won't swap the master in place: the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 11 "scan_swap: $swapped flops swapped to SDFH"
dict for {name count} $kept {
  utl::info FLW 12 "scan_swap: $count $name left off the chains"
}
