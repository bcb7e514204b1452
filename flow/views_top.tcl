# A small top level that places the abstract, reaches a few of its pins and routes them globally
# Through the environment: VIEWS_TECH_LEF, VIEWS_CELL_LEFS, VIEWS_LEF, VIEWS_TRACKS, VIEWS_REPORT

read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)

# Top level with one instance of the abstract, linked from a netlist of its own
set netlist [file join [file dirname $::env(VIEWS_REPORT)] chip_top.v]
set handle [open $netlist w]
puts $handle "module chip_top ();\n  ssf u_ssf ();\nendmodule"
close $handle
read_verilog $netlist
link_design chip_top
set block [ord::get_db_block]
set inst [$block findInst u_ssf]

# Top ports tied to ssf pins on every edge: north, south, west and east, clocks among them
set ties {
  ar_valid INPUT ar_ready OUTPUT ar_addr[0] INPUT clk_fab INPUT
  tu_ar_valid OUTPUT tu_ar_ready INPUT tu_aw_addr[51] OUTPUT scan_out[0] OUTPUT
  wlk_arvalid OUTPUT wlk_arready INPUT cmd_data[127] INPUT
  reg_req INPUT reg_ack OUTPUT tdo OUTPUT tck INPUT
}
foreach {pin direction} $ties {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ssf has no pin $pin"
  }
  set name [string map {[ _ ] {}} $pin]
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
}

# Supplies of the block
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  [$inst findITerm $name] connect $net
}

# Die 48 um wider and 53.6 um higher than the block. The block's origin is a multiple of 8.64 um, so its pins
# stay on the top level's routing tracks (M3 to M7 pitches) and on the row grid.
initialize_floorplan -die_area {0 0 480 140} -core_area {4.32 4.32 475.68 135.68} -site asap7sc7p5t
source $::env(VIEWS_TRACKS)
set scale [$block getDbUnitsPerMicron]
$inst setOrient R0
$inst setLocation [expr {round(25.92 * $scale)}] [expr {round(25.92 * $scale)}]
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

set_routing_layers -signal M2-M7
pin_access
global_route -verbose

# Detailed routing of these few nets shows that every access point is usable
set drc [file join [file dirname $::env(VIEWS_REPORT)] chip_top_drc.rpt]
detailed_route -output_drc $drc -droute_end_iter 8

# Routed pins and markers
set report [open $::env(VIEWS_REPORT) w]
set missed {}
foreach {pin direction} $ties {
  set net [[$inst findITerm $pin] getNet]
  set routed [expr {[$net getWire] ne "NULL"}]
  puts $report [format "%-16s %-6s %s" $pin $direction [expr {$routed ? "routed" : "NOT ROUTED"}]]
  if {!$routed} {
    lappend missed $pin
  }
}
set markers 0
if {[file exists $drc]} {
  set handle [open $drc]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set pins [expr {[llength $ties] / 2}]
puts $report "ssf pins routed: [expr {$pins - [llength $missed]}] of $pins, detailed routing markers: $markers"
close $report

if {[llength $missed] || $markers} {
  error "top level: [llength $missed] ssf pins not routed ($missed), $markers routing markers"
}
