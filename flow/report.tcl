# Timing and clock reports of one stage at one corner; a session loads one corner only, as sign-off does
# STAGE (cts, global_route, route or final) and CORNER (slow or fast) come from the environment.

source flow/settings.tcl
set_thread_count $threads

set stage $::env(STAGE)
set corner $::env(CORNER)
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $signoff_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

if {$stage eq "cts"} {
    estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
    read_guides $flow_dir/global_route.guide
    estimate_parasitics -global_routing
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# The port budgets' reference registers are picked again on the wires, as sign-off picks them.
read_sdc $signoff_sdc

set reports $flow_dir/reports
file mkdir $reports
set prefix $reports/${stage}_$corner

# Paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# Clock arrival at registers and macros, midway between early and late
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return {0 0 0 0} }
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
set macros [get_cells $macro_names]

# Registers behind the clock gates that synthesis added, found by walking down from each gate
# through the buffers of its subtree. The macro clock gates are left out.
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
            if {[$master isSequential] && [$iterm getMTerm] eq [$master findMTerm CLK]} {
                lappend registers "[$inst getName]/CLK"
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clock_gate* [$inst getName]]} {
        lappend gates $inst
    }
}
set gated_pins {}
set gate_table [open ${prefix}_gates.tsv w]
puts $gate_table "gate\tregisters\tgate_clock_ps\tregister_mean_ps\tsubtree_ps"
foreach gate $gates {
    set pins [get_pins [gate_registers $gate]]
    foreach pin $pins { lappend gated_pins [get_full_name $pin] }
    lassign [spread $pins] count first mean last
    set clock_pin [arrival [get_pins "[$gate getName]/CLK"]]
    puts $gate_table [format "%s\t%d\t%.1f\t%.1f\t%.1f" [$gate getName] $count $clock_pin $mean [expr {$mean - $clock_pin}]]
}
close $gate_table
set gated [dict create]
foreach pin $gated_pins { dict set gated $pin 1 }

set summary [open ${prefix}_summary.rpt w]
puts $summary "stage $stage corner $corner"
foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    puts $summary [string trim $text]
}
with_output_to_variable text { report_tns -digits 1 }
puts $summary [string trim $text]
puts $summary [format "%-18s %6s %8s %8s %8s" group pins first mean last]
foreach clock {clk reg_clk} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_cells -of_objects $pin] ni $macros} { lappend registers $pin }
    }
    lassign [spread $registers] count first mean last
    puts $summary [format "%-18s %6d %8.1f %8.1f %8.1f" "$clock registers" $count $first $mean $last]
    set register_mean($clock) $mean

    # Behind the gates and on the free-running clock
    set behind {}
    set free {}
    foreach pin $registers {
        if {[dict exists $gated [get_full_name $pin]]} { lappend behind $pin } else { lappend free $pin }
    }
    lassign [spread $behind] count first mean last
    puts $summary [format "%-18s %6d %8.1f %8.1f %8.1f" "  gated" $count $first $mean $last]
    lassign [spread $free] count first mean last
    puts $summary [format "%-18s %6d %8.1f %8.1f %8.1f" "  ungated" $count $first $mean $last]
}
lassign [spread [get_pins -of_objects $macros -filter "is_clock"]] count first mean last
puts $summary [format "%-18s %6d %8.1f %8.1f %8.1f" "clk macros" $count $first $mean $last]
puts $summary [format "macro lead: %.1f ps on the mean, %.1f to %.1f ps" \
    [expr {$register_mean(clk) - $mean}] [expr {$register_mean(clk) - $last}] [expr {$register_mean(clk) - $first}]]
with_output_to_variable text { report_clock_skew -digits 1 }
puts $summary [string trim $text]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout }
puts $summary [string trim $text]
close $summary
