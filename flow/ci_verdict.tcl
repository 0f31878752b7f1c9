# Verdict of the CI flow on the reports of flow/checks.tcl and the stage logs; exits 1 on any fault
# tclsh flow/ci_verdict.tcl FLOW_DIR

set flow_dir [lindex $argv 0]
set faults {}

proc report_lines {path} {
    global faults
    if {![file exists $path]} {
        lappend faults "$path is missing"
        return {}
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines end] ne "end of [file rootname [file tail $path]]"} {
        lappend faults "$path ends early"
    }
    lrange $lines 0 end-1
}

# Timing setup
foreach line [report_lines $flow_dir/reports/check_setup.rpt] {
    if {[string trim $line] ne ""} { lappend faults "check_setup: $line" }
}

# Macros
set macros 0
foreach line [report_lines $flow_dir/reports/macros.rpt] {
    if {[lindex $line 0] eq "legal"} {
        incr macros
    } else {
        lappend faults "macro: $line"
    }
}
if {$macros != 15} { lappend faults "$macros of 15 macros found legal" }

# Supplies
set grids 0
foreach line [report_lines $flow_dir/reports/supplies.rpt] {
    if {[regexp {^grid (\S+) result 1$} $line]} {
        incr grids
    } else {
        lappend faults "supply: $line"
    }
}
if {$grids != 2} { lappend faults "supply: $grids of 2 grids checked whole" }

# Constraints that match nothing, and errors, in every stage's log
# The clean logs hold no timing warning, so any of them fails, since a constraint that applies to
# nothing is warned of under many message numbers. The one exception is STA-3451, which only says
# that the shift mode of flow/checks.tcl starts without the functional constraints.
foreach stage {floorplan global_place checks} {
    set path $flow_dir/$stage.log
    if {![file exists $path]} {
        lappend faults "$path is missing"
        continue
    }
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {STA-3451} $line]} continue
        if {[regexp {\[WARNING STA-|STA-0363|STA-3294|STA-0[0-9]+.*not found|is dropped|\[ERROR|^Error} $line]} {
            lappend faults "$stage: $line"
        }
    }
    close $handle
}

# The checks' log must reach its last step
if {[file exists $flow_dir/checks.log]} {
    set handle [open $flow_dir/checks.log]
    set text [read $handle]
    close $handle
    if {[string first "checks: shift constraints read" $text] < 0} {
        lappend faults "checks: the shift constraints were not read"
    }
}

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
    puts "ci-flow: [llength $faults] faults"
    exit 1
}
puts "ci-flow: constraints, macros ($macros) and supplies clean"
