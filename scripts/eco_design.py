#!/usr/bin/env python3
# Point a patched copy of the sources at itself

import json
import re
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = sys.argv[2].rstrip("/") + "/"

# Name the copy's files from the project root
design = json.loads((copy / "design.base.json").read_text())
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
(copy / "design.json").write_text(json.dumps(design, indent=1) + "\n")

# Let the copy's bench read the copy's cases
bench = copy / "tb" / "dpd_actuator_tb.sv"
text, count = re.subn(r'"tests/cases/', '"' + prefix + "tests/cases/", bench.read_text())
if count == 0:
    sys.exit(f"eco_design: {bench} names no case folder")
bench.write_text(text)
print(f"eco_design: {copy / 'design.json'}, bench reads {prefix}tests/cases/ ({count} places)")
