# Scan: flop swap after the floorplan, chains stitched by place after global placement

set scan_chains 16
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Plain flops become their scan twins, under the same name, since the pins differ. The scan input
# stays open until stitching.
proc scan_replace {} {
    global scan_twin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(.)$} $name -> kind vt]} {
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $kind]_ASAP7_75t_$vt] $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
            }
            [$twin findITerm SE] connect $scan_en
            incr swapped
        }
    }
    puts "scan: $swapped flops swapped"

    # Clock gates open in shift
    # Synthesis ties the test enable of the gates that it adds low. Every gate takes scan_en
    # instead, so that each register behind a gate shifts.
    set tied 0
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $scan_en} continue
        if {$net ne "NULL"} {
            $test_enable disconnect
            lappend old_nets $net
        }
        $test_enable connect $scan_en
        incr tied
    }

    # Tie cells left without a load go.
    set removed 0
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} continue
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    puts "scan: $tied clock gates given scan_en as test enable, $removed tie cells removed"
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Register that drives a data pin, through buffers and inverters; "tie" for a constant
proc scan_data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} { return "tie" }
        if {[[$cell getMaster] isSequential]} { return $cell }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [llength [$cell getITerms]] > 4} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Chains by clock domain and place: the reg_clk registers form the last chain, and the core
# registers are dealt into vertical stripes, each run up its west half and down its east half, so
# that every chain starts and ends near its pins on the south edge. A chain never ends on the
# first stage of a synchronizer, whose output must feed the second stage alone.
proc scan_stitch {} {
    global scan_chains
    set block [ord::get_db_block]
    set cells {}
    set domain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master]} continue
        set scan_in [$inst findITerm SI]
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root ni {clk reg_clk}} { error "[$inst getName] is clocked from '$root'" }
        dict set domain $inst $root
        lassign [$inst getLocation] x y
        lappend cells [list $inst $scan_in $x $y]
    }

    # First stages of synchronizers: loaded from the other clock domain, from a reset input or from
    # a tie cell
    set first_stages {}
    foreach entry $cells {
        set inst [lindex $entry 0]
        set source [scan_data_source [$inst findITerm D]]
        if {$source eq "tie"
            || ([string match *dbBTerm* $source] && [$source getName] in {rst_n reg_rst_n})
            || ($source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])} {
            lappend first_stages $inst
        }
    }

    set core_cells {}
    set regp_cells {}
    foreach entry $cells {
        if {[dict get $domain [lindex $entry 0]] eq "reg_clk"} { lappend regp_cells $entry } else { lappend core_cells $entry }
    }

    set chains {}
    set core_count [expr {$scan_chains - 1}]
    set by_x [lsort -integer -index 2 $core_cells]
    set total [llength $by_x]
    for {set chain 0} {$chain < $core_count} {incr chain} {
        set stripe [lrange $by_x [expr {$chain * $total / $core_count}] [expr {($chain + 1) * $total / $core_count - 1}]]
        lappend chains [scan_loop $stripe]
    }
    lappend chains [scan_loop [lsort -integer -index 2 $regp_cells]]

    set scan_en [scan_port_net scan_en]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set order [lindex $chains $chain]
        if {![llength $order]} { error "scan chain $chain is empty" }
        if {[lindex $order end 0] in $first_stages} {
            set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        }
        set previous [scan_port_net "scan_in\[$chain\]"]
        foreach entry $order {
            lassign $entry inst scan_in
            $scan_in connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        scan_drive_port "scan_out\[$chain\]" $previous
        lset chains $chain $order
    }

    set lengths [lmap order $chains { llength $order }]
    puts "scan: [llength $cells] registers in $scan_chains chains of [join $lengths {, }]; [llength $first_stages] synchronizer first stages"
    return $chains
}

# A stripe of the die as one chain: up its west half, down its east half
proc scan_loop {stripe} {
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 3 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 3 [lrange $stripe $half end]]
    concat $up $down
}

# The RTL ties the scan outputs low: the buffer that drives the port goes, and the port moves to
# the chain's last output.
proc scan_drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    foreach term [$old getITerms] {
        if {[$term isOutputSignal]} { odb::dbInst_destroy [$term getInst] }
    }
    $bterm disconnect
    $bterm connect $net
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
}
