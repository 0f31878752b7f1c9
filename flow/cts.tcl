# Kluang-IFC clock trees, the macros' early branches and repair at both corners

source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $flow_dir/place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# The router's own settings, from the tools folder
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set register_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clock_gate* [$inst getName]]} {
        lappend register_gates $inst
    }
}

# Clock trees
# The builder builds the subtree behind each register clock gate with the tree above it, counts
# the subtree's delay as the insertion delay of the gate's clock pin, and balances the registers
# behind the gates with the free-running ones. The macro clock gates are sinks like the registers,
# so the builder puts a buffer behind each gate for its macro's clock pin.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_skew_limit -buf_list $clock_buffers -apply_ndr $clock_ndr
set ::clock_tree_built 1
estimate_parasitics -placement

# Rising arrival at a pin in one corner, midway between early and late, in ps
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((clk|reg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return "" }
    expr {($early + $late) / 2}
}

# Registers behind a gate, through the buffers of its subtree
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers "[$inst getName]/CLK"
            } elseif {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

# Delay of each subtree at both corners, from the gate's clock pin to the mean of its registers
file mkdir $flow_dir/reports
set subtree_table [open $flow_dir/reports/cts_subtrees.tsv w]
puts $subtree_table "gate\tregisters\tslow_ps\tfast_ps"
foreach gate $register_gates {
    set leaves [get_pins [gate_registers $gate]]
    set clock_pin [get_pins "[$gate getName]/CLK"]
    set row [list [$gate getName] [llength $leaves]]
    foreach corner {slow fast} {
        set times {}
        foreach leaf $leaves {
            set time [rise_arrival $leaf $corner]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} { error "no clock arrival behind [$gate getName] at the $corner corner" }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend row [format %.1f [expr {$mean - [rise_arrival $clock_pin $corner]}]]
    }
    puts $subtree_table [join $row \t]
}
close $subtree_table

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Place on a net, driver or load, nearest to an instance, in um
proc nearest_point {net inst} {
    lassign [$inst getLocation] x y
    set best {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}]
}

# Macro branches
# Each macro clock gate climbs its own branch of the tree to the net that brings its macro's clock
# pin closest to the registers' mean less the lead, at the fast corner. A buffer of its own joins
# it to that net where the net comes nearest, so the tree above carries no long stub, and the
# buffers left without a load below go.
set register_mean [mean_clock_arrival clk fast]
set target [expr {$register_mean - $macro_lead}]
puts [format "cts: registers at %.1f ps at the fast corner, macro clocks aimed at %.1f ps" $register_mean $target]

set count 0
foreach macro $macros {
    set macro_pin [pin_of [$macro findITerm clk]]
    set gate [[net_driver [[$macro findITerm clk] getNet]] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
        set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} { error "[$macro getName] is not clocked through a clock gate" }
    set clock_term [$gate findITerm CLK]
    set clock_pin [pin_of $clock_term]

    set branch [list [$clock_term getNet]]
    while {[set driver [net_driver [lindex $branch end]]] ne ""} {
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend branch [[[$driver getInst] findITerm A] getNet]
    }

    set best [list 0 [rise_arrival $macro_pin fast]]
    for {set level 1} {$level < [llength $branch] && $level <= 5} {incr level} {
        set net [lindex $branch $level]
        $clock_term disconnect
        $clock_term connect $net
        set buffer [insert_buffer -load_pins $clock_pin -buffer_cell $macro_branch_buffer \
            -location [nearest_point $net $gate] -buffer_name macro_branch -net_name macro_clock]
        estimate_parasitics -placement
        set arrival [rise_arrival $macro_pin fast]
        remove_buffers $buffer
        if {abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $level $arrival] }
        if {$arrival < $target} break
    }
    lassign $best level arrival
    $clock_term disconnect
    $clock_term connect [lindex $branch $level]
    if {$level > 0} {
        insert_buffer -load_pins $clock_pin -buffer_cell $macro_branch_buffer \
            -location [nearest_point [lindex $branch $level] $gate] -buffer_name macro_branch -net_name macro_clock
    }

    foreach net [lrange $branch 0 [expr {$level - 1}]] {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
        set driver [[net_driver $net] getInst]
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {[llength [$upper getITerms]] > 1} break
    }
    puts [format "cts: %s up %d of %d levels, macro clock at %.1f ps" [$gate getName] $level [expr {[llength $branch] - 1}] $arrival]
    incr count
}
estimate_parasitics -placement

# Port budgets follow the tree.
read_sdc $sdc_file
estimate_parasitics -placement

# Electrical limits
repair_design -slew_margin $slew_margin
estimate_parasitics -placement

# Macro hold
# A macro input that still misses its hold gets one delay cell in front of it.
set delayed 0
foreach pin [get_pins -of_objects [get_cells [lmap macro $macros { $macro getName }]] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin slack_min] >= 0} continue
    insert_buffer -load_pins $pin -buffer_cell $macro_hold_cell -buffer_name macro_hold -net_name macro_hold
    incr delayed
}
puts "cts: $delayed macro inputs given a delay cell"
estimate_parasitics -placement

# Repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
