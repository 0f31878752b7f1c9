# Sign-off of the narrow outline: the base configuration with the layout under build/narrow, and
# the narrow outline's own limits
include = ["signoff/kluang_ifc.toml", "signoff/kluang_ifc_narrow.limits.toml"]
