# Last setup misses of a routed run mended in place: each capture flop whose endpoint misses the margin in the mode
# is swapped to the SLVT flop of the same size, and on a path that ends at an output port or at a flop that is SLVT
# already, each combinational cell between the launching flop and the endpoint is swapped to its SLVT twin. A twin
# has the same footprint and pins, so no wire moves
# Environment: SWAP_LIBS, SWAP_DB_IN, SWAP_SPEF, SWAP_MODE, SWAP_MARGIN (ps), SWAP_DB_OUT; SWAP_HOLD=1 only
# reads the worst hold of the mode and fails below zero
foreach lib $::env(SWAP_LIBS) { read_liberty $lib }
read_db $::env(SWAP_DB_IN)
read_spef $::env(SWAP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ssf_$::env(SWAP_MODE).sdc

proc worst {kind} {
    get_property [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0] slack
}

if {[info exists ::env(SWAP_HOLD)] && $::env(SWAP_HOLD)} {
    set worst [worst min]
    puts "SSF SWAP: $::env(SWAP_MODE) worst hold [format %.2f $worst] ps"
    if {$worst < 0} { puts "SSF SWAP FAIL: hold below zero"; exit 1 }
    exit 0
}

puts "SSF SWAP: $::env(SWAP_MODE) worst setup before [format %.2f [worst max]] ps"
set swapped {}
set swapped_gates {}

# The launching flop is left as it is, since an earlier clock to QN would also move its scan link's hold, and hold
# buffers keep their delay
proc swap_path_gates {path slack} {
    global swapped_gates
    set count 0
    foreach point [get_property $path points] {
        set instance [[get_property $point pin] instance]
        set master [get_property $instance ref_name]
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL|HB)} $master]} { continue }
        if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $master -> stem]} { continue }
        if {[get_lib_cells -quiet */${stem}SL] == ""} { continue }
        set name [get_full_name $instance]
        if {$name in $swapped_gates} { continue }
        replace_cell $instance ${stem}SL
        lappend swapped_gates $name
        incr count
        puts "SSF SWAP: $name $master -> ${stem}SL"
    }
    puts "SSF SWAP: [get_full_name [get_property $path endpoint]] at $slack ps, $count gates of its path swapped"
}

# A swap moves the worst path of an endpoint onto its next slowest branch, so the rounds go on while they swap
for {set round 1} {$round <= 4} {incr round} {
    set before [expr {[llength $swapped] + [llength $swapped_gates]}]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::env(SWAP_MARGIN)] {
        set slack [format %.2f [get_property $path slack]]
        set endpoint [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $endpoint]] != ""} {
            swap_path_gates $path $slack
            continue
        }
        set cell [get_cells -of_objects $endpoint]
        set master [get_property $cell ref_name]
        if {[regexp {^(SDFH|DFFH)\w*_ASAP7_75t_SL$} $master]} {
            swap_path_gates $path $slack
            continue
        }
        if {![regexp {^((?:SDFH|DFFH)\w*_ASAP7_75t_)(L|R)$} $master -> stem]} {
            puts "SSF SWAP: [get_full_name $cell] ($master) at $slack ps is not a flop with a faster Vt, left"
            continue
        }
        set name [get_full_name $cell]
        if {$name in $swapped} { continue }
        replace_cell $cell ${stem}SL
        lappend swapped $name
        puts "SSF SWAP: $name $master -> ${stem}SL at $slack ps"
    }
    puts "SSF SWAP: $::env(SWAP_MODE) round $round, worst setup [format %.2f [worst max]] ps"
    if {[llength $swapped] + [llength $swapped_gates] == $before || [worst max] >= $::env(SWAP_MARGIN)} { break }
}
puts "SSF SWAP: $::env(SWAP_MODE) [llength $swapped] flops and [llength $swapped_gates] gates swapped, worst setup after [format %.2f [worst max]] ps"
write_db $::env(SWAP_DB_OUT)
