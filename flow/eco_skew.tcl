# Useful skew for the ECO stage (sourced by flow/eco.tcl): clock gates whose registers still miss setup after
# sizing take a delay buffer ahead of their clock input, where the registers' launched paths and the hold of the
# paths they capture leave room for it
#
# A gate qualifies when the worst setup slack of its registers or its own enable is under half the ECO's setup
# guard band, every path that its registers launch has 60 ps, and every path that they capture from outside the
# gate keeps 2 ps of hold after one buffer's delay (about 22 ps at SS, 12 ps at FF). r23e's last setup misses were the walk's fill
# data into the hand-over registers g_mt[3] (-8.4 ps), whose gate sat 22 ps early against the tracker that
# launches them, while every path out of g_mt[3] had more than 200 ps (runs/r23_closure.rst). The buffer's own net
# is a few microns long; the leaf net keeps its extracted wire up to the gate.

set ::skew_cell [expr {[info exists ::env(SSF_ECO_SKEW_CELL)] ? $::env(SSF_ECO_SKEW_CELL) : "BUFx2_ASAP7_75t_L"}]
set ::skew_launch_room 60.0
# One buffer's delay at FF and 2 ps: the hold repair that follows gives back the hold guard band with delay cells,
# and does not take setup below zero. With the guard band and 20 ps, r24e's u_aw_ingress.g_slot[7] gate (enable
# -4.3 ps) was held back by 16.3 ps of hold from the input port aw_prot[0].
set ::skew_hold_room 14.0
set ::skew_setup_target [expr {$::env(SSF_ECO_SETUP_MARGIN) / 2.0}]
proc ssf_pin_slack {pin property} {
  set pins [get_pins -quiet $pin]
  if {$pins eq ""} {
    return ""
  }
  # get_property gives the slack in the library's unit (ps)
  set slack [get_property $pins $property]
  if {![string is double -strict $slack]} {
    return ""
  }
  return $slack
}

# Worst hold slack into the pin from startpoints outside the gate's own registers, whose clock the buffer delays too
proc ssf_outside_hold {pin own room} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 100 \
      -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max $room] {
    set start [get_full_name [get_property $path startpoint]]
    set slash [string last / $start]
    if {$slash > 0 && [dict exists $own [string range $start 0 [expr {$slash - 1}]]]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
proc ssf_useful_skew {round} {
  set block [ord::get_db_block]
  # The tree builder splits a gate into parts (NAME_partN) that share its enable: they move together, so that the
  # shift paths between their registers keep their hold
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [regsub {_part[0-9]+$} [$inst getName] ""] $inst
  }
  set delayed 0
  dict for {gate parts} $groups {
    set capture ""
    set launch ""
    set own [dict create]
    set inputs {}
    foreach inst $parts {
      # The gate's own enable is captured at its clock input too: r24e's last setup misses after sizing were the
      # enables of u_aw_ingress.g_slot[7]'s parts (aw_valid to ENA, -4.3 ps)
      foreach pin {ENA SE} {
        if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          lappend inputs "[$inst getName]/$pin"
          set slack [ssf_pin_slack "[$inst getName]/$pin" slack_max]
          if {$slack ne "" && ($capture eq "" || $slack < $capture)} {
            set capture $slack
          }
        }
      }
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set reg [$iterm getInst]
        dict set own [string map {\\ ""} [$reg getName]] 1
        foreach other [$reg getITerms] {
          set name "[$reg getName]/[[$other getMTerm] getName]"
          if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL" || $other eq $iterm} {
            continue
          }
          set slack [ssf_pin_slack $name slack_max]
          if {[$other isOutputSignal]} {
            if {$slack ne "" && ($launch eq "" || $slack < $launch)} {
              set launch $slack
            }
          } else {
            # Scan inputs are left out of the hold room: a shift path has a 10 ns clock's setup room, and the hold
            # repair that follows mends it with a delay cell that no functional path sees
            if {[[$other getMTerm] getName] ni {SI SE}} {
              lappend inputs $name
            }
            if {$slack ne "" && ($capture eq "" || $slack < $capture)} {
              set capture $slack
            }
          }
        }
      }
    }
    if {$capture eq "" || $launch eq "" || $capture >= $::skew_setup_target} {
      continue
    }
    if {$launch < $::skew_launch_room} {
      puts [format "SSF ECO: %s left, setup %.1f ps at its registers, launch room %.1f ps" $gate $capture $launch]
      continue
    }
    # Hold: only the candidates' inputs are traced, with the gate's own enable inputs, whose check moves with the
    # buffer too; only paths within the room count
    set hold 1e9
    set hold_path ""
    foreach name $inputs {
      set worst [ssf_outside_hold $name $own $::skew_hold_room]
      if {$worst ne "" && [lindex $worst 0] < $hold} {
        lassign $worst hold from to
        set hold_path "from $from to $to"
      }
    }
    if {$hold < $::skew_hold_room} {
      puts [format "SSF ECO: %s left, setup %.1f ps at its registers, hold room %.1f ps %s" $gate $capture $hold \
        $hold_path]
      continue
    }
    foreach inst $parts {
      set name [$inst getName]
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      insert_buffer -buffer_cell $::skew_cell -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ssf_skew_${round}_$delayed -net_name ssf_skew_${round}_$delayed
      incr delayed
    }
    puts [format "SSF ECO: %s delayed (%d parts), setup %.1f ps at its registers, launch room %.1f ps, hold %s" \
      $gate [llength $parts] $capture $launch \
      [expr {$hold >= 1e9 ? "over $::skew_hold_room ps" : [format "%.1f ps" $hold]}]]
  }
  return $delayed
}
