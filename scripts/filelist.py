#!/usr/bin/env python3
# ============================================================================
# filelist.py
# Print the RTL or bench file list of a design JSON
# ============================================================================
import json
import sys

path, what = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
if what == "rtl":
    files = design["files"]
elif what == "bench":
    files = design["bench"]["files"]
else:
    sys.exit(f"filelist.py: unknown list {what}")
print(" ".join(files))
