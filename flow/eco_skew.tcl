# Useful skew for the last setup misses, on a routed and extracted database
# Sourced by eco.tcl once the repaired nets are routed again.

# A register whose data input still misses gets its clock through one more buffer, so it captures
# later, where the paths that it launches have at least skew_room in hand. In run 9 the last misses
# were check bit 247 of the write words, whose registers feed the macros with 300 ps to spare.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_room 100
set before [net_signatures]
global_route -start_incremental

set delayed 0
foreach pin [all_registers -data_pins -edge_triggered] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= 0} continue
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set room INF
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_slack [get_property $output slack_max]
        if {$output_slack ne "INF" && ($room eq "INF" || $output_slack < $room)} { set room $output_slack }
    }
    if {[llength $clock_pin] != 1 || $room eq "INF" || $room < $skew_room} {
        puts [format "eco: %s misses by %.1f ps, but launches paths with %s ps" [get_full_name $pin] $slack $room]
        continue
    }
    insert_buffer -load_pins $clock_pin -buffer_cell $skew_buffer -buffer_name skew_buffer -net_name skew_clock
    puts [format "eco: clock of %s delayed, %.1f ps short, %.1f ps launched" [get_full_name $cell] $slack $room]
    incr delayed
}
puts "eco: $delayed registers given a later clock"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

set block [ord::get_db_block]
set rerouted 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again after the skew"
global_route -end_incremental

set calls 0
set left -1
while {$calls < $eco_route_calls && $left != 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    incr calls
    set drc [open $reports/eco_drc.rpt]
    set left [regexp -all {violation type} [read $drc]]
    close $drc
    puts "eco: skew routing call $calls, $left violations left"
}
