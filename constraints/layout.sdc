# Kluang-IFC, layout: the functional constraints with scan_en left free

# The layout repairs one set of constraints. With scan_en free, the shift paths (scan inputs and each
# chain's flop-to-flop links) are timed beside the functional ones, so
# hold repair covers both modes. Sign-off still times each mode on its own.
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is timed from clk, like the other core scan inputs, and also reaches the scan enables and
# gate test enables of the reg_clk registers. Against reg_clk at 4 ns that path would be timed as a
# crossing between unrelated clocks. It is used only in scan test, where both clocks run at
# 100 MHz and the shift constraints time it, so the layout does not repair it.
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]

# Setup from scan_en to the test enables of the clock gates is not repaired here. In this file it
# would be timed as a gating check against the gates' early clock at 941 ps, while scan_en switches
# only in scan test, whose 100 MHz clocks the shift constraints time. Its hold, and scan_en's paths
# to the scan flops, stay timed.
set gate_test_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && lib_pin_name == SE"]
if {[llength $gate_test_enables]} {
    set_false_path -setup -from [get_ports scan_en] -to $gate_test_enables
}
