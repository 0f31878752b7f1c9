# Sign-off of the narrow outline: the base configuration, with the layout under build/narrow
include = "signoff/kluang_ifc.toml"
