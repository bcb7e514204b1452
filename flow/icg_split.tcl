# Clock-gate splitting ahead of the clock tree (sourced from flow/cts_pre.tcl)
#
# Each clock gate of the netlist drives up to 177 registers. Built as they come, each gate got a subtree of two or
# three buffer levels below it, and its registers were clocked 100 to 180 ps after the ungated ones (r21b). Here
# each gate's registers are cut in halves along the longer side of their bounding box until each part has at most
# SSF_ICG_MAX_SINKS registers within SSF_ICG_MAX_SPAN um (width plus height), and each part gets its own copy of the
# gate (same enable, same test enable, same clock) placed at the part's centre. Every gate then drives its registers
# directly, as a leaf of the tree, and is sized up to a low-Vt cell that drives 20 loads. Parts of 20 registers
# spread over up to 165 um had clock slews up to 124 ps at TT (r22 tree stage), hence the span limit.

set ::ssf_icg_max_sinks [expr {[info exists ::env(SSF_ICG_MAX_SINKS)] ? $::env(SSF_ICG_MAX_SINKS) : 20}]
set ::ssf_icg_max_span [expr {[info exists ::env(SSF_ICG_MAX_SPAN)] ? $::env(SSF_ICG_MAX_SPAN) : 40.0}]
set ::ssf_icg_master [expr {[info exists ::env(SSF_ICG_MASTER)] ? $::env(SSF_ICG_MASTER) : "ICGx4_ASAP7_75t_L"}]

# Cut a list of {iterm x y} in two along the longer side until each part has at most max entries within the span
proc ssf_icg_parts {sinks max span} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $max && ($width + $height) <= $span * $dbu)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  # Halves that keep the parts nearly equal: the first half gets a whole number of parts
  set parts [expr {max(2, int(ceil([llength $sinks] / double($max))))}]
  set first [expr {int(ceil($parts / 2.0)) * [llength $sinks] / $parts}]
  return [concat [ssf_icg_parts [lrange $sorted 0 [expr {$first - 1}]] $max $span] \
                 [ssf_icg_parts [lrange $sorted $first end] $max $span]]
}

proc ssf_icg_split {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::ssf_icg_master]
  if {$master eq "NULL"} {
    error "SSF clock gates: no master $::ssf_icg_master"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set count 0
  set made 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      error "SSF clock gates: [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set parts [ssf_icg_parts $sinks $::ssf_icg_max_sinks $::ssf_icg_max_span]
    $gate swapMaster $master
    incr count
    # The first part stays on the gate and its net, each further part gets a copy of the gate and a net
    set index 0
    foreach part $parts {
      set xs [lmap s $part {lindex $s 1}]
      set ys [lmap s $part {lindex $s 2}]
      set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_part$index"]
        set net [odb::dbNet_create $block "[$gclk getName]_part$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr made
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "SSF clock gates: $count gates as $::ssf_icg_master, $made copies added, at most $::ssf_icg_max_sinks registers within $::ssf_icg_max_span um each"
}

ssf_icg_split
