# Endpoint listing of one mode at one corner for the run record: the worst setup and hold path into every timed
# endpoint, with its startpoint, launching and capturing clock pins, and the clock root that feeds each register
# Through the environment: LIST_LIBS, LIST_DB, LIST_SPEF, LIST_SDC, LIST_OUT (a TSV), LIST_ROOTS (a TSV written
# first from the func constraints: register clock pin and its clock, clk_fab, clk_cfg or tck)
foreach lib $::env(LIST_LIBS) {
  read_liberty $lib
}
read_db $::env(LIST_DB)
read_spef $::env(LIST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LIST_SDC)

if {$::env(LIST_ROOTS_WRITE) ne ""} {
  # Clock root of each register clock pin under the func constraints, where each port has its own clock
  set handle [open $::env(LIST_ROOTS_WRITE) w]
  foreach clock {clk_fab clk_cfg tck} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      puts $handle "[get_full_name $pin]\t$clock"
    }
  }
  # Clock gates' clock pins, for their enable checks
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    puts $handle "[get_full_name $pin]\t[join $clocks ,]"
  }
  close $handle
  exit 0
}

# Scan port budgets: the clock's mean arrival and the reference pin that the budgets count from
puts "LIST mean_arrival scan_clk [mean_clock_arrival scan_clk]"
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "LIST reference $key"
}

set handle [open $::env(LIST_OUT) w]
puts $handle "check\tendpoint\tendpoint_kind\tstartpoint\tcapture_pin\tslack_ps"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max 1e30] {
    set endpoint [get_property $end endpoint]
    set name [get_full_name $endpoint]
    if {[get_property $endpoint is_port]} {
      set kind output
    } else {
      set cell [get_property [get_cells -of_objects $endpoint] ref_name]
      set lib_pin [get_property $endpoint lib_pin_name]
      if {[string match ICG* $cell]} {
        set kind gate_$lib_pin
      } elseif {[string match fakeram* $cell]} {
        set kind macro
      } else {
        set kind register_$lib_pin
      }
    }
    set clock_pin [get_property $end endpoint_clock_pin]
    set clock_pin [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "-" : [get_full_name $clock_pin]}]
    puts $handle "$check\t$name\t$kind\t[get_full_name [get_property $end startpoint]]\t$clock_pin\t[format %.2f [get_property $end slack]]"
  }
}
close $handle
puts "LIST done"
