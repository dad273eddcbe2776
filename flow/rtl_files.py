#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py    RTL file list of the flow
# ---------------------------------------------------------------------------

import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
design = root / "design.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
print(" ".join(str(root / name) for name in files))
