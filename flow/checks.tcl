# Checks of the globally placed design, for CI: constraints, macros and supplies

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/global_place.odb
puts "checks: reading $sdc_file"
read_sdc $sdc_file
puts "checks: constraints read"
source $platform/setRC.tcl

set reports $flow_dir/reports
file mkdir $reports

# Timing setup: unconstrained endpoints, missing delays, unclocked registers, loops
estimate_parasitics -placement
set report [open $reports/check_setup.rpt w]
with_output_to_variable text { check_setup -verbose }
puts $report [string trim $text]
puts $report "end of check_setup"
close $report

# Macros: inside the core, on the site grid, fixed, and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set report [open $reports/macros.rpt w]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round(0.054 * [$block getDefUnits]) != 0} { lappend faults "off the site grid" }
    foreach other $boxes {
        lassign $other name lx ly ux uy
        if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} { lappend faults "overlaps $name" }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $report "[expr {[llength $faults] ? "illegal" : "legal"}] [$inst getName] [$inst getOrient] [join $faults {, }]"
}
puts $report "end of macros"
close $report

# Supplies: every supply pin on its net, and each net's grid whole; the cells are not legalized yet, so
# the grid is checked without them
set report [open $reports/supplies.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts $report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning} result]
    puts $report "grid $net [expr {$failed ? "broken: $result" : "result $result"}]"
}
puts $report "end of supplies"
close $report

# Shift-mode constraints, read in a mode of their own so that a line that matches nothing shows in
# this log; the checks above stay on the functional mode
set_mode shift
puts "checks: reading constraints/shift.sdc"
read_sdc constraints/shift.sdc
puts "checks: shift constraints read"
