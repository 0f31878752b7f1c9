# Scan chains of a gate netlist, traced from scan_in to scan_out
# tclsh scripts/scan_trace.tcl NETLIST CHAINS_SVH

lassign $argv netlist_file chains_file
set chains 16

proc fail {message} {
    puts "FAIL read     $message"
    puts "scan trace: FAIL, the netlist could not be read"
    exit 1
}

if {[llength $argv] != 2} { fail "usage: scan_trace.tcl NETLIST CHAINS_SVH" }
if {![file readable $netlist_file]} { fail "$netlist_file is missing" }

# Netlist
# Only the pins that a chain can pass through are kept: scan inputs, the data input of a muxed
# register, multiplexer and buffer pins, and the outputs of registers and buffers.
set loads [dict create]
set cell_master [dict create]
set cell_pins [dict create]
set registers {}
set modules 0

proc add_load {net cell pin} {
    global loads
    dict lappend loads $net [list $cell $pin]
}

proc cell_kind {master} {
    if {[regexp {^SDF[HL]x\d_ASAP7} $master]} { return scan }
    if {[regexp {^DFFASR} $master]} { return muxed }
    if {[regexp {^AO22x\d_ASAP7} $master]} { return mux }
    if {[regexp {^(BUF|HB)} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    if {[regexp {^(ASYNC_)?(DFF|DHL|DLL|SDF)} $master]} { return unscanned }
    return other
}

set handle [open $netlist_file]
set statement ""
while {[gets $handle line] >= 0} {
    if {[string match " FILLER*" $line] || [string match " TAPCELL*" $line] || [string match " DECAP*" $line]} continue
    append statement $line " "
    if {[string index [string trimright $line] end] ne ";"} continue
    set text [string trim $statement]
    set statement ""

    set word [lindex [split $text " "] 0]
    switch -- $word {
        module { incr modules; continue }
        input - output - inout - wire - endmodule { continue }
        assign {
            if {![regexp {^assign\s+(\S+)\s*=\s*(\S+)\s*;} $text -> target source]} { fail "cannot read '$text'" }
            set cell "assign $target"
            dict set cell_master $cell assign
            add_load $source $cell A
            dict set cell_pins $cell [list A $source Y $target]
            continue
        }
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)\s*;$} $text -> master cell body]} { fail "cannot read '[string range $text 0 80]'" }
    set kind [cell_kind $master]
    if {$kind eq "other"} continue
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        lappend pins $pin $net
    }
    dict set cell_master $cell $master
    dict set cell_pins $cell $pins
    switch -- $kind {
        scan {
            lappend registers $cell
            add_load [dict get $pins SI] $cell SI
        }
        muxed {
            lappend registers $cell
            add_load [dict get $pins D] $cell D
        }
        mux {
            add_load [dict get $pins B1] $cell B1
        }
        buffer - inverter {
            add_load [dict get $pins A] $cell A
        }
        unscanned {
            lappend registers $cell
        }
    }
}
close $handle
if {$modules != 1} { fail "$modules modules in $netlist_file, a flat netlist has one" }

proc master_of {cell} { dict get $::cell_master $cell }
proc pin_net {cell pin} {
    set pins [dict get $::cell_pins $cell]
    if {![dict exists $pins $pin]} { return "" }
    dict get $pins $pin
}

# Scan loads of a net, through buffers and inverters, each with the inverters on the way
proc scan_loads {net depth inversions} {
    global loads
    set found {}
    if {$depth > 64} { return $found }
    if {[regexp {^scan_out\[(\d+)\]$} $net]} { lappend found [list port $net $inversions] }
    if {![dict exists $loads $net]} { return $found }
    foreach load [dict get $loads $net] {
        lassign $load cell pin
        set master [master_of $cell]
        set kind [expr {$master eq "assign" ? "buffer" : [cell_kind $master]}]
        switch -- $kind {
            scan {
                if {$pin eq "SI"} { lappend found [list register $cell $inversions] }
            }
            mux {
                # The multiplexer passes the scan input only where its output is the D of a
                # muxed register, with nothing else on that net.
                set out [pin_net $cell Y]
                if {[dict exists $loads $out]} {
                    foreach target [dict get $loads $out] {
                        lassign $target register register_pin
                        if {$register_pin eq "D" && [cell_kind [master_of $register]] eq "muxed"} {
                            lappend found [list register $register $inversions]
                        }
                    }
                }
            }
            buffer {
                lappend found {*}[scan_loads [pin_net $cell Y] [expr {$depth + 1}] $inversions]
            }
            inverter {
                lappend found {*}[scan_loads [pin_net $cell Y] [expr {$depth + 1}] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Chains
set chained [dict create]
set lengths {}
set polarities {}
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set members 0
    set inverters 0
    set fault ""
    set end ""
    while {$fault eq "" && $end eq ""} {
        set found [scan_loads $net 0 0]
        if {[llength $found] != 1} {
            set fault "forks or breaks after $members registers ([llength $found] scan loads on $net)"
            break
        }
        lassign [lindex $found 0] kind target inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $chained $target]} {
            set fault "reaches $target a second time, after $members registers"
            break
        }
        dict set chained $target $chain
        incr members
        set net [pin_net $target QN]
        if {$net eq ""} { set fault "$target has no QN net" }
    }
    if {$fault eq "" && $end ne "scan_out\[$chain\]"} { set fault "ends at $end" }

    # Every register stage inverts, since the scan cells have QN only.
    set inverting [expr {($members + $inverters) % 2}]
    if {$fault ne ""} {
        puts "FAIL chain $chain  $fault"
        incr failed
        lappend lengths 0
        lappend polarities 0
    } else {
        puts [format "PASS chain %-2d %4d registers, %d inverters between them, output %s" \
            $chain $members $inverters [expr {$inverting ? "inverted" : "true"}]]
        lappend lengths $members
        lappend polarities $inverting
    }
}

set unchained {}
foreach cell $registers {
    if {![dict exists $chained $cell]} { lappend unchained $cell }
}
if {[llength $unchained]} {
    puts "FAIL unchained [llength $unchained] registers on no chain, first [lindex $unchained 0]"
    incr failed
} else {
    puts "PASS unchained every one of [llength $registers] registers is on a chain"
}

# Lengths and polarities for the testbench
set out [open $chains_file w]
puts $out "// Traced from $netlist_file"
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $polarities {, }]};"
close $out

if {$failed} {
    puts "scan trace: FAIL, $failed of [expr {$chains + 1}] items"
    exit 1
}
puts "scan trace: PASS, $chains chains, [llength $registers] registers"
