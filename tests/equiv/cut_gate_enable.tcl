# Copy of a netlist in which the clock gate of one register has its enable tied low
# tclsh tests/equiv/cut_gate_enable.tcl NETLIST REGISTER OUTPUT

lassign $argv netlist register output

set handle [open $netlist]
set text [read $handle]
close $handle

# Statements of the netlist, each up to its semicolon
set statements [split $text ";"]

set clock_net ""
foreach statement $statements {
    if {[string first "\\$register\$" $statement] < 0} continue
    if {[regexp {\.CLK\(([^)]+)\)} $statement -> clock_net]} break
}
if {$clock_net eq ""} {
    puts "cut enable: FAIL, register $register not found in $netlist"
    exit 1
}

set found ""
set index 0
foreach statement $statements {
    if {[regexp {^\s*ICG\S+\s+(\S+)} $statement -> gate] && [regexp "\\.GCLK\\([string map {\$ \\\$} $clock_net]\\)" $statement]} {
        if {![regsub {\.ENA\([^)]+\)} $statement {.ENA(1'b0)} changed]} {
            puts "cut enable: FAIL, gate $gate has no enable pin"
            exit 1
        }
        lset statements $index $changed
        set found $gate
        break
    }
    incr index
}
if {$found eq ""} {
    puts "cut enable: FAIL, no clock gate drives $clock_net, the clock of $register"
    exit 1
}

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "cut enable: enable of $found, the gate of $register, tied low in $output"
