# Threshold flavours of the standard cells in a DEF or a gate netlist
# tclsh scripts/check_vt.tcl FILE

lassign $argv design_file

# The specification's limit on SLVT, in percent of standard cells
set slvt_limit 25.0

# Fill, tap and decap cells carry no logic and are not counted, nor are the macros.
set physical {FILLER* TAPCELL* DECAP*}

if {[llength $argv] != 1 || ![file readable $design_file]} {
    puts "FAIL read     [expr {[llength $argv] == 1 ? "$design_file is missing" : "usage: check_vt.tcl FILE"}]"
    puts "vt check: FAIL, nothing could be read"
    exit 1
}

# Masters
# A DEF gives them in COMPONENTS, a netlist on each instance line.
# A cut or oddly wrapped file must not pass on the cells read before the fault, so a DEF's
# components are counted against its COMPONENTS line and its END COMPONENTS, and a netlist must
# reach its endmodule.
set masters {}
set read_faults {}
set handle [open $design_file]
if {[string match *.def $design_file]} {
    set inside 0
    set declared -1
    set entries 0
    set ended 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            set inside 0
            set ended 1
        } elseif {$inside && [regexp {^\s*-\s+\S+} $line]} {
            incr entries
            if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { lappend masters $master }
        }
    }
    if {$declared < 0} { lappend read_faults "no COMPONENTS section" }
    if {$declared >= 0 && !$ended} { lappend read_faults "COMPONENTS has no END COMPONENTS" }
    if {$entries != $declared} { lappend read_faults "$entries components where COMPONENTS gives $declared" }
    if {[llength $masters] != $entries} {
        lappend read_faults "[expr {$entries - [llength $masters]}] components without a master on their line"
    }
} else {
    set ended 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(} $line -> master]} {
            lappend masters $master
        } elseif {[regexp {^\s*endmodule} $line]} {
            set ended 1
        }
    }
    if {!$ended} { lappend read_faults "the netlist has no endmodule" }
}
close $handle
if {[llength $read_faults]} {
    foreach fault $read_faults { puts "FAIL read     $fault in $design_file" }
    puts "vt check: FAIL, $design_file could not be read whole"
    exit 1
}

set counts [dict create SLVT 0 LVT 0 RVT 0 other 0 physical 0 macro 0]
set others {}
foreach master $masters {
    set flavour other
    if {![string match *_ASAP7_75t_* $master]} {
        set flavour macro
    } else {
        foreach pattern $physical {
            if {[string match $pattern $master]} { set flavour physical }
        }
        if {$flavour ne "physical"} {
            switch -glob -- $master {
                *_SL { set flavour SLVT }
                *_L { set flavour LVT }
                *_R { set flavour RVT }
                default { lappend others $master }
            }
        }
    }
    dict incr counts $flavour
}

# Shares
set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
set failed 0
puts "vt check of $design_file"
if {$cells == 0} {
    puts "FAIL cells    no standard cells found"
    puts "vt check: FAIL, nothing to count"
    exit 1
}
foreach flavour {LVT RVT} {
    puts [format "NOTE %-8s %6d cells, %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set verdict [expr {$share > $slvt_limit ? "FAIL" : "PASS"}]
if {$verdict eq "FAIL"} { incr failed }
puts [format "%s SLVT     %6d cells, %5.1f%% (at most %.0f%%)" $verdict [dict get $counts SLVT] $share $slvt_limit]
if {[dict get $counts other]} {
    puts "FAIL other    [dict get $counts other] cells of no known flavour, first [lindex $others 0]"
    incr failed
}
puts "NOTE skipped  [dict get $counts physical] fill, tap and decap cells, [dict get $counts macro] macros"

if {$failed} {
    puts "vt check: FAIL, $failed items, $cells standard cells"
    exit 1
}
puts "vt check: PASS, $cells standard cells"
