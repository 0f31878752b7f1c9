# eqcheck of a placed netlist with scan against the RTL
# tclsh tools/eqcheck/equiv.tcl NETLIST HINTS_DIR WORK_DIR WAYS RTL_FILES..

source flow/settings.tcl
set libraries [concat $slow_libs $macro_libs]

lassign $argv placed_netlist hints_dir work_dir ways
set rtl_files [lrange $argv 4 end]
set template [file join [file dirname [info script]] job.yaml.in]

# eqcheck refuses a path through a symbolic link and inputs in its own working folder, so it runs
# in the real folder behind build/ with every input one folder below.
set work_dir [file normalize $work_dir]
set input_dir [file join $work_dir in]
file delete -force $work_dir
file mkdir $input_dir
foreach path [list $placed_netlist $hints_dir] {
    if {![file exists $path]} {
        puts "equiv: FAIL, $path is missing"
        exit 1
    }
}
set hints_dir [file normalize $hints_dir]

# Reference
set command [list gatesyn ref --top kluang_ifc -G WAYS=$ways --remove-port scan_out \
    --findings $input_dir/ref.findings -o $input_dir/ref.v]
foreach library $libraries { lappend command --lib $library }
if {[catch {exec {*}$command {*}$rtl_files >& $work_dir/ref.log}]} {
    puts "equiv: FAIL, the reference was not written (see $work_dir/ref.log)"
    exit 1
}

# Netlist copy without the scan outputs and the tap cells
# The scan outputs are driven by the chains, which the RTL lacks, and the tap cells have no
# Liberty view.
set source [open $placed_netlist]
set copy [open $input_dir/netlist.v w]
set removed 0
set lines {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*TAPCELL_\S+\s+\S+\s*\(\);} $line]} {
        incr removed
        continue
    }
    if {[regexp {^\s*(scan_out,|output\s+\[\d+:\d+\]\s+scan_out;|assign\s+scan_out\[\d+\]\s*=)} $line]} continue
    if {[regexp {^(\s*)scan_out\);$} $line]} {
        set last [string trimright [lindex $lines end] ","]
        lset lines end $last
        lappend lines ");"
        continue
    }
    lappend lines $line
}
close $source
puts $copy [join $lines "\n"]
close $copy
unset lines

# Job
set handle [open $template]
set job [read $handle]
close $handle
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set job [string map [list @DIR@ $input_dir @LIBS@ $quoted @HINTS@ $hints_dir] $job]
set handle [open $input_dir/job.yaml w]
puts -nonewline $handle $job
close $handle

# Proof
# Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget, 3 to 5 a refusal.
cd $work_dir
set status [catch {exec eqcheck --config $input_dir/job.yaml >& $work_dir/eqcheck.out} result options]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
set handle [open $work_dir/eqcheck.out]
set output [string trim [read $handle]]
close $handle
puts [join [lrange [split $output "\n"] end-5 end] "\n"]
if {$code != 0} {
    puts "equiv: FAIL, eqcheck exit $code ($removed tap cells left out)"
    exit 1
}
puts "equiv: PASS, placed netlist equal to the RTL ($removed tap cells left out)"
