#!/usr/bin/env python3
# ============================================================================
# macro_views.py
# Sign-off Liberty of the SRAM macros without placeholder power
# ============================================================================
# The kit's fakeregfile Liberty carries placeholder internal power (1.345 pJ
# on each clock edge, about 5.4 mW a macro at 1 GHz). The specification takes
# 2.0 mW per 128x64 and 1.2 mW per 64x64 macro as the estimate, which
# sign-off adds to each instance from the limits, so this run-time copy drops
# the placeholder tables and keeps timing, pins and leakage as the kit gives
# them. The copy is generated into the build folder and never committed.

import os
import re
import sys

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
out = sys.argv[1] if len(sys.argv) > 1 else "build/kit"
os.makedirs(out, exist_ok=True)


def drop_groups(text, keyword):
    """Text without every 'keyword() { ... }' group, braces balanced."""
    pieces = []
    position = 0
    pattern = re.compile(r"\s*\b" + keyword + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            pieces.append(text[position:])
            return "".join(pieces)
        pieces.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"macro_views.py: unbalanced {keyword} group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        position = index


for name in ("fakeregfile_64x64", "fakeregfile_128x64"):
    with open(os.path.join(kit, f"{name}.lib")) as handle:
        text = handle.read()
    groups = len(re.findall(r"\binternal_power\s*\(", text))
    if groups == 0:
        sys.exit(f"macro_views.py: {name}.lib has no internal_power group")
    stripped = drop_groups(text, "internal_power")
    if re.search(r"\binternal_power\s*\(", stripped):
        sys.exit(f"macro_views.py: {name}.lib still holds internal power")
    with open(os.path.join(out, f"{name}.lib"), "w") as handle:
        handle.write(stripped)
    print(f"{name}: {groups} internal_power groups dropped")
