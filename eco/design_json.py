"""design.json of the patched copy: its RTL, bench and model, with the test inputs of the tree."""

import json
import sys

design = json.load(open(sys.argv[1]))
source = sys.argv[2]

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{source}/{path}" for path in design["bench"]["inc"]]
design["model"] = f"{source}/{design['model']}"
print(json.dumps(design, indent=2))
