# Kluang-IFC in the narrow outline. Every limit of kluang_ifc.limits.toml holds here too, through
# the base configuration that the narrow one includes; this file adds the narrow outline.
kind = "block"
kit = "asap7"

# Narrow outline: the base less the east strip that brings utilization to 55%, core and die
# 294.516 x 209.250 um. West, north and south pins stay where the base has them.
[[goal]]
figure = "die_area_um2"
max = 61628
