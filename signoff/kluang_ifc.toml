include = ["signoff/kluang_ifc.limits.toml", "signoff/kluang_ifc_common.toml"]
design = "design.json"

# The layout under judgement; a trial layout is named with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "build/synth/kluang_ifc.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

