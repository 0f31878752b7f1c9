# Registers to keep on the free-running clock, from the timing of a signed-off layout
# tclsh scripts/timing_lists.tcl SIGNOFF_DIR OUTPUT WORK_DIR SOURCE, from the repository's root

# A register at either end of a path with less slack than this is kept, in ps
set setup_limit 15
set hold_limit 10

# Our worst slacks must be within this many ps of sign-off's own
set tolerance 2

# Launching and capturing pins are screened by their own slack, with this margin in ps. A pin's
# slack is that of the worst path through it, within the timer's rounding (0.0001 ps seen here).
set margin 1

# Paths counted out to each end point, at most
set paths_per_end 1000

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {[info exists ::env(TIMING_CORNER)]} {
    set signoff $::env(TIMING_SIGNOFF)
    set mode $::env(TIMING_MODE)
    set corner $::env(TIMING_CORNER)
    set part [open $::env(TIMING_PART) w]
    set began [clock seconds]
    proc elapsed {what} { puts "[expr {[clock seconds] - $::began}] s: $what" }

    # Sign-off's figures
    package require json
    set report $signoff/report.json
    if {[catch {
        set handle [open $report]
        set figures [dict get [json::json2dict [read $handle]] figures]
        close $handle
    } message]} { fail "cannot read the figures of $report: $message" }
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} { fail "$report has no $key" }
        set signed($check) [expr {[dict get $figures $key] * 1000.0}]
    }

    # Layout and libraries of the corner
    # Sign-off reads its own copies of the sequential views, in which the clock gates pass the clock
    # whatever their enable, so we read the same copies where it has them.
    suppress_message STA 1212
    read_db $signoff/layout/final.odb
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set stock [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib*]
            if {[llength $stock] != 1} { fail "no single $group $vt view for $corner in $nldm" }
            set copy $signoff/liberty[lindex $stock 0]
            read_liberty [expr {[file exists $copy] ? $copy : [lindex $stock 0]}]
        }
    }
    # The macros have a typical view only.
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} { read_liberty $nldm/[$master getName].lib }
        }
    }

    elapsed "libraries read"

    # Every cell with logic has a timing view
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] ne ""} continue
        set type [[[sta::sta_to_db_inst $cell] getMaster] getType]
        if {$type in {CORE BLOCK}} { fail "[get_full_name $cell] ($type) has no timing view" }
    }

    elapsed "views checked"

    # Parasitics and constraints
    # The mode's SDC takes its port budgets from the mean clock arrival at the registers, which it
    # reads only once the clock tree is marked as built.
    set spef $signoff/parasitics/$corner.spef
    read_spef $spef
    set ::clock_tree_built 1
    set_cmd_units -time ps
    source constraints/$mode.sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # The timer keeps the reduced nets that it made while the SDC asked for arrivals, before the SDC
    # was through. Sign-off reads the parasitics again at this point, and so do we.
    read_spef $spef

    elapsed "constraints and parasitics read"

    # Worst slacks against sign-off's own figures
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side]
        puts [format "%s %s/%s: worst slack %.3f ps, sign-off %.3f ps" $check $mode $corner $worst $signed($check)]
        puts $part [join [list worst $check [format %.3f $worst] [format %.3f $signed($check)]] \t]
        if {abs($worst - $signed($check)) > $tolerance} {
            fail [format "%s %s/%s: worst slack %.3f ps is more than %s ps from sign-off's %.3f ps" \
                $check $mode $corner $worst $tolerance $signed($check)]
        }
    }

    elapsed "worst slacks"

    # Registers, by their names in synthesis
    # Synthesis names a register by its signal and adds the cell that it mapped it to, as in
    # read_word_q[188]$_DFFE_PP_. The list gives the signal alone.
    set registers {}
    proc is_macro {cell} { [[sta::sta_to_db_inst $cell] getMaster] isBlock }
    foreach cell [all_registers -cells -edge_triggered] {
        if {[is_macro $cell]} continue
        set name [string map {\\ {}} [get_full_name $cell]]
        dict set registers $name [regsub {\$_\w+$} $name {}]
        puts $part "register\t[dict get $registers $name]"
    }

    proc point {pin} {
        if {[sta::get_object_type $pin] eq "port"} { return [list port [get_full_name $pin]] }
        set cell [get_cells -of_objects $pin]
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[is_macro $cell]} { return [list macro $name] }
        if {[dict exists $::registers $name]} { return [list register [dict get $::registers $name]] }
        return [list cell $name]
    }

    proc record {list role pin slack} {
        if {$slack ne "-"} { set slack [format %.3f $slack] }
        puts $::part [join [list point $list $role {*}[point $pin] $slack] \t]
    }

    # Worst path from a launching pin, as {slack end point}, or {} where it starts none
    proc worst_from {pin side} {
        set from [expr {[sta::get_object_type $pin] eq "port" ? $pin : [get_cells -of_objects $pin]}]
        set worst {}
        foreach path [find_timing_paths -from $from -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path endpoint]]] }
        }
        return $worst
    }

    # Registers behind the useful-skew buffers of the ECO
    set skewed 0
    foreach buffer [get_cells -quiet skew_buffer*] {
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        if {![string match skew_clock* [get_full_name $net]]} {
            fail "[get_full_name $buffer] drives [get_full_name $net], not a skew_clock net"
        }
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $load is_register_clock]} {
                    record skew clock $load -
                    incr skewed
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    fail "[get_full_name $buffer] reaches [get_full_name $load], which is neither a register clock nor a buffer"
                }
            }
        }
    }
    puts "skew: [llength [get_cells -quiet skew_buffer*]] buffers, $skewed registers behind them"

    foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
        # End points, each with its worst path, in every path group
        set ends {}
        foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max $limit] {
            set slack [get_property $path slack]
            set pin [get_property $path endpoint]
            if {$slack < $limit} { dict set ends [get_full_name $pin] [list $pin $slack] }
        }

        elapsed "$check end points"

        # Every capturing pin that its own slack puts near the limit must be one of them, or else
        # have no path below the limit.
        foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
            set slack [get_property $pin slack_$side]
            if {$slack eq "INF" || $slack >= $limit + $margin || [dict exists $ends [get_full_name $pin]]} continue
            foreach path [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {[get_property $path slack] < $limit} { fail "$check: end point [get_full_name $pin] was missed" }
            }
        }

        elapsed "$check capturing pins screened"

        # Start points
        # The paths counted out to each end point are real but not always complete. With or without
        # -unique_paths_to_endpoint, the timer left out start points that had a path below the limit
        # (read_word_q[67] and read_word_q[95] of way 3 in release 1.0). So every launching pin whose
        # own slack is near the limit and whose fan-out reaches one of the end points is taken as
        # well, and where no counted path starts there, it is first timed from its own register or port.
        set found {}
        dict for {name end} $ends {
            foreach path [find_timing_paths -to [lindex $end 0] -path_delay $side -group_path_count $paths_per_end \
                              -endpoint_path_count $paths_per_end -unique_paths_to_endpoint -slack_max $limit] {
                if {[get_property $path slack] < $limit} { dict set found [get_full_name [get_property $path startpoint]] 1 }
            }
        }
        set starts {}
        set timed 0
        foreach pin [concat [all_registers -output_pins] [all_inputs -no_clocks]] {
            set slack [get_property $pin slack_$side]
            if {$slack eq "INF" || $slack >= $limit + $margin} continue
            set name [get_full_name $pin]
            if {![dict exists $found $name]} {
                set reached 0
                foreach end [get_fanout -from $pin -endpoints_only -flat] {
                    if {[dict exists $ends [get_full_name $end]]} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} continue
                incr timed
                lassign [worst_from $pin $side] worst end
                puts "$check: $name timed alone, [expr {$worst eq "" ? "no path" : [format "worst path %.3f ps" $worst]}]"
                if {$worst eq "" || $worst >= $limit} continue
                if {![dict exists $ends $end]} { fail "$check: $name starts a path to $end, which is no end point" }
            }
            dict set starts $name [list $pin $slack]
        }
        dict for {name _} $found {
            if {![dict exists $starts $name]} { fail "$check: $name starts a path below the limit, but its own slack is above it" }
        }

        elapsed "$check start points"

        dict for {name end} $ends { record $check end {*}$end }
        dict for {name start} $starts { record $check start {*}$start }
        puts "$check $mode/$corner: [dict size $ends] end points, [dict size $starts] start points,\
            [dict size $found] of them on paths counted out, $timed launching pins timed alone"
    }

    puts $part done
    close $part
} else {
    if {[llength $argv] != 4} { fail "usage: tclsh scripts/timing_lists.tcl SIGNOFF_DIR OUTPUT WORK_DIR SOURCE" }
    lassign $argv signoff output work source
    set signoff [file normalize $signoff]
    foreach file {layout/final.odb report.json parasitics/SS.spef parasitics/FF.spef} {
        if {![file readable $signoff/$file]} { fail "$signoff/$file is missing" }
    }
    if {![file isdirectory constraints]} { fail "run from the repository's root" }
    if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
    file mkdir $work [file dirname $output]

    # One timer session a mode and corner, all at once
    set sessions {func/SS func/FF shift/SS shift/FF}
    set ::env(TIMING_SIGNOFF) $signoff
    foreach session $sessions {
        lassign [split $session /] ::env(TIMING_MODE) ::env(TIMING_CORNER)
        set name $work/[string map {/ _} $session]
        set ::env(TIMING_PART) $name.tsv
        file delete $name.tsv
        set pipe($session) [open "|openroad -no_init -no_splash -threads 1 -exit [info script] >& $name.log" w]
    }
    set failed {}
    foreach session $sessions {
        if {![catch {close $pipe($session)}]} continue
        lappend failed $session
        set log $work/[string map {/ _} $session].log
        if {[catch {exec grep -m1 -e {^FAIL} -e {^Error} -e {^\[ERROR} $log} line]} { set line "no message in $log" }
        puts "$session: $line"
    }
    if {[llength $failed]} { fail "timer sessions [join $failed {, }] failed, see their logs in $work" }

    # Lists of every session
    set registers {}
    set points {}
    foreach session $sessions {
        set file $work/[string map {/ _} $session].tsv
        set done 0
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                worst { dict set worst $session [lindex $fields 1] [lrange $fields 2 3] }
                register { dict set registers [lindex $fields 1] 1 }
                point { lappend points [list [lindex $fields 1] $session {*}[lrange $fields 2 end]] }
                done { set done 1 }
                default { fail "$file: cannot read '$line'" }
            }
        }
        close $handle
        if {!$done} { fail "$file ends early" }
    }

    # Registers of each list, by session and in all
    set lists {skew setup hold}
    set kept {union {}}
    foreach list $lists {
        foreach session [concat $sessions all] { dict set kept $list $session {} }
    }
    set others {}
    foreach point $points {
        lassign $point list session role kind name
        if {$kind eq "register"} {
            dict set kept $list $session $name 1
            dict set kept $list all $name 1
            dict set kept union $name 1
        } else {
            dict set others "$kind $name" 1
        }
    }
    foreach session $sessions {
        if {[lsort [dict keys [dict get $kept skew $session]]] ne [lsort [dict keys [dict get $kept skew all]]]} {
            fail "the sessions disagree on the registers behind the skew buffers"
        }
    }
    set union [lsort [dict keys [dict get $kept union]]]

    set handle [open $output w]
    puts $handle "# Registers kept on the free-running clock, by their names in synthesis"
    puts $handle "# Generated by scripts/timing_lists.tcl from $source, not edited by hand."
    puts $handle "# Kept are the registers whose clock the ECO delayed for useful skew (skew), and the registers"
    puts $handle "# at either end of a path with less than $setup_limit ps of setup slack (setup) or $hold_limit ps of hold slack (hold)."
    puts $handle "#"
    puts $handle [format "# %-6s%s%10s" list [join [lmap session $sessions { format %10s $session }] {}] all]
    foreach list $lists {
        set counts [lmap session [concat $sessions all] { format %10d [dict size [dict get $kept $list $session]] }]
        puts $handle [format "# %-6s%s" $list [join $counts {}]]
    }
    puts $handle "# [llength $union] registers in all, of [dict size $registers]."
    if {[dict size $others]} {
        puts $handle "# Path ends that are no registers are not listed: [join [lsort [dict keys $others]] {, }]."
    }
    foreach name $union { puts $handle $name }
    close $handle

    # Every point by list and session, beside the list
    set handle [open [file rootname $output].tsv w]
    puts $handle "# Points of [file tail $output] by list, mode and corner, with the slack of each point's pin in ps, generated with it"
    puts $handle [join {list mode corner role kind name slack} \t]
    foreach point [lsort $points] {
        lassign $point list session role kind name slack
        puts $handle [join [list $list {*}[split $session /] $role $kind $name $slack] \t]
    }
    close $handle

    # Summary
    dict for {session checks} $worst {
        dict for {check figures} $checks {
            puts [format "%-6s %-9s worst slack %8.3f ps, sign-off %8.3f ps" $check $session {*}$figures]
        }
    }
    foreach list $lists {
        puts "$list: [dict size [dict get $kept $list all]] registers"
    }
    puts "[llength $union] of [dict size $registers] registers kept"
}
