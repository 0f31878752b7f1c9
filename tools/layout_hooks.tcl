# The router's own settings, sourced by each layout stage from place to ECO once the design is read

# Repair price of the narrow outline
# Its repair stopped 38 ps short of the clock, where 1% of the period was worth 1.5% of cell area to
# the router (RSZ-9933), and left the ends within reach as they were (RSZ-9945). At a price of 10
# and with the ends within reach closed, its trial met the clock by 18 ps for 0.5 points of
# utilization (runs 14 and 15). The base outline keeps the router's defaults, under which it signed off.
if {$outline eq "narrow"} {
    set_opt_config -area_per_period 10
    set_opt_config -close_reachable 1
}
