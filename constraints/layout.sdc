# Kluang-IFC, layout: the functional constraints with scan_en left free

# The layout repairs one set of constraints. With scan_en free, the shift paths (scan inputs, the
# scan multiplexers and each chain's flop-to-flop links) are timed beside the functional ones, so
# hold repair covers both modes. Sign-off still times each mode on its own.
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset_case_analysis [get_ports scan_en]
