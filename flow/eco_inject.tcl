# Kluang-IFC release 1.2 ECO on a finished database: an ECC_INJECT write of the cycle before a decision stays armed

source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# The router's own settings, from the tools folder
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]

# Cells of the frozen netlist
# Synthesis names its gates by number, and the layout keeps the names. Each is checked for its
# kind, so a netlist in which the numbers moved stops the stage instead of being wired wrongly.
proc frozen_cell {name kind} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {![string match "${kind}_ASAP7*" $master]} {
        error "eco: cell $name is a $master, not a $kind"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Load condition of inject_a_en and inject_b_en: a decision that writes, an ECC_INJECT write, or
# the core reset
set enable_gate [frozen_cell _065160_ AO331x*]
# ECC_INJECT written in CORE_EXEC
set write_gate [frozen_cell _052873_ AND2x*]
# The same write or the core reset, the last term of the load condition
set write_or_reset_gate [frozen_cell _052874_ OR2x*]
# The core reset synchronizer's last two stages, whose QN outputs are both high during reset
set reset_stage2 [frozen_cell {u_core_reset.stage2$_DFF_P_} SDFH*]
set reset_stage3 [frozen_cell {u_core_reset.stage3$_DFF_P_} SDFH*]
set enable_a [frozen_cell {u_regport.inject_a_en$_DFFE_PP_} SDFH*]
set enable_b [frozen_cell {u_regport.inject_b_en$_DFFE_PP_} SDFH*]

set enable_net [pin_net $enable_gate Y]
set write_net [pin_net $write_gate Y]
set write_or_reset_net [pin_net $write_or_reset_gate Y]

if {[[pin_net $write_or_reset_gate A] getName] ne [$write_net getName] && [[pin_net $write_or_reset_gate B] getName] ne [$write_net getName]} {
    error "eco: [$write_or_reset_gate getName] does not take the ECC_INJECT write"
}
if {[[pin_net $enable_gate C] getName] ne [$write_or_reset_net getName]} {
    error "eco: [$enable_gate getName] does not take the write or the reset on its C input"
}

# Placement and pins of every net, to find the nets that the change touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Timing of the start, on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $sdc_file
puts "eco: before the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

remove_fillers
set before [net_signatures]
global_route -start_incremental

# New cells
set written [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_regport.inject_written$_DFF_P_}]
set reset_gate [odb::dbInst_create $block [$db findMaster NAND2x2_ASAP7_75t_L] eco_inject_reset]
set load_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] eco_inject_load]
set clear_gate [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_L] eco_inject_clear]
set reset_net [odb::dbNet_create $block eco_inject_core_up]
set written_d [odb::dbNet_create $block eco_inject_written_d]
set written_n [odb::dbNet_create $block eco_inject_written_n]
set enable_new [odb::dbNet_create $block eco_inject_enable]

# inject_written loads the ECC_INJECT write, and is cleared by the core reset. The reset is taken
# from the synchronizer itself (core_rst_n = stage2 | stage3), since repair renames the buffers
# of its tree.
[$reset_gate findITerm A] connect [pin_net $reset_stage2 QN]
[$reset_gate findITerm B] connect [pin_net $reset_stage3 QN]
[$reset_gate findITerm Y] connect $reset_net
[$load_gate findITerm A] connect $reset_net
[$load_gate findITerm B] connect $write_net
[$load_gate findITerm Y] connect $written_d
[$written findITerm D] connect $written_d
[$written findITerm CLK] connect [pin_net $enable_a CLK]
[$written findITerm QN] connect $written_n

# New load condition: (decision or write or reset) and not written, or write or reset. A decision
# in the cycle after an ECC_INJECT write then leaves the enables as the write set them.
set enable_loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend enable_loads $iterm
}
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $enable_new
}
[$clear_gate findITerm A1] connect $enable_net
[$clear_gate findITerm A2] connect $written_n
[$clear_gate findITerm B] connect $write_or_reset_net
[$clear_gate findITerm Y] connect $enable_new
puts "eco: load condition moved to [$clear_gate getName] for [llength $enable_loads] pins"

# Scan: the new register goes into inject_a_en's chain, just ahead of it
set scan_in [pin_net $enable_a SI]
[$enable_a findITerm SI] disconnect
[$written findITerm SI] connect $scan_in
[$written findITerm SE] connect [pin_net $enable_a SE]
[$enable_a findITerm SI] connect $written_n
puts "eco: [$written getName] stitched between [$scan_in getName] and [$enable_a getName]/SI"

global_connect

# Placement of the new cells beside inject_a_en, and of the reset gate beside the synchronizer
# Every other cell is locked while the new ones are legalized, so that none of them moves.
foreach inst [list $written $load_gate $clear_gate] {
    $inst setLocation {*}[$enable_a getLocation]
    $inst setPlacementStatus PLACED
}
$reset_gate setLocation {*}[$reset_stage3 getLocation]
$reset_gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
    if {$inst in [list $written $reset_gate $load_gate $clear_gate]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst [list $written $reset_gate $load_gate $clear_gate] {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Wires of changed nets
proc unroute_changed {before} {
    set block [ord::get_db_block]
    set rerouted {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    return $rerouted
}
set rerouted [unroute_changed $before]
puts "eco: [llength $rerouted] nets to route again: [lsort $rerouted]"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set calls 0
set left -1
while {$calls < 4 && $left != 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    incr calls
    set drc [open $reports/eco_drc.rpt]
    set left [regexp -all {violation type} [read $drc]]
    close $drc
    puts "eco: routing call $calls, $left violations left"
}

# Timing of the new paths on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $sdc_file
puts "eco: after the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach pin [list {u_regport.inject_written$_DFF_P_/D} {u_regport.inject_a_en$_DFFE_PP_/D} {u_regport.inject_b_en$_DFFE_PP_/D}] {
    report_checks -path_delay max -to [get_pins $pin] -format end -digits 1
    report_checks -path_delay min -to [get_pins $pin] -format end -digits 1
}

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
