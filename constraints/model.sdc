# Kluang-IFC, timing model of the block: the functional constraints without drivers or loads

# The top brings its own drivers and loads. A driving cell on clk would be counted into every arc
# of the model, so the environment lines of common.sdc are passed over while func.sdc is read.
foreach command {set_driving_cell set_load} {
    rename $command environment_$command
    proc $command {args} {}
}

source [file join [file dirname [file normalize [info script]]] func.sdc]

foreach command {set_driving_cell set_load} {
    rename $command {}
    rename environment_$command $command
}
