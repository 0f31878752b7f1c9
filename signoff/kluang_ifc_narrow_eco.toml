# Sign-off of release 1.2 in the narrow outline: the ECO of eco/ on release 1.1's routed layout, judged
# against the patched sources and their synthesis
include = ["signoff/kluang_ifc.limits.toml", "signoff/kluang_ifc_narrow.limits.toml", "signoff/kluang_ifc_common.toml"]
design = "build/eco/src/design.json"

[vars]
flow = "build/eco/narrow"

[files]
synth = "build/eco/synth/kluang_ifc.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The frozen layout that the ECO starts from. Only the four new cells are placed, the fill around
# them is laid again, and the changed nets are routed again.
[frozen]
start = "build/narrow/final.def"
keep = ["placement", "pins", "outline"]

# The ECO's own targets: the four new cells, and no cell of the frozen layout moved, removed or
# resized
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
