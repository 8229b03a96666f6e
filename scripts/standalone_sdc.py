#!/usr/bin/env python3
# ============================================================================
# standalone_sdc.py
# Standalone SDC of one level, mode and corner
# ============================================================================
#
# Usage: scripts/standalone_sdc.py LEVEL MODE CORNER EVALUATED_DIR OUT_FILE
# EVALUATED_DIR holds LEVEL_MODE_CORNER.sdc and .txt from flow/handoff_sdc.tcl.

import re
import sys


def read_figures(name):
    means = {}
    references = {}
    with open(name) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "mean_arrival" and len(words) == 3:
                means[words[1]] = float(words[2])
            elif words[0] == "reference_arrival" and len(words) == 4:
                references[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] not in ("setup_wns", "hold_wns"):
                raise SystemExit(f"standalone_sdc: line not understood in {name}: {line.strip()}")
    return means, references


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: standalone_sdc.py LEVEL MODE CORNER EVALUATED_DIR OUT_FILE")
    level, mode, corner, evaluated_dir, out_file = sys.argv[1:]

    stem = f"{evaluated_dir}/{level}_{mode}_{corner}"
    with open(f"{stem}.sdc") as handle:
        body = handle.read()
    if not body.strip():
        raise SystemExit(f"standalone_sdc: {level} {mode} {corner} gave no commands")
    means, references = read_figures(f"{stem}.txt")

    rule = "# " + "=" * 76
    mode_name = {"func": "function", "shift": "scan shift"}[mode]
    lines = [
        f"# {level} {mode} {corner}: written by flow/handoff_sdc.tcl from constraints/{level}.sdc, do not edit",
        rule,
        f"# {level}_{mode}_{corner}.sdc",
        f"# {level} constraints, {mode_name} mode, {corner.upper()} corner",
        rule,
        "",
        "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.",
        "# Port budgets count from the mean clock arrival at the registers, through",
        "# the register clock pin nearest that mean (-reference_pin). That register",
        f"# is chosen at each corner, so this file holds for {corner.upper()} only. Arrivals",
        "# on the final layout:",
        "#",
        f"#   {'clock':<12}{'mean':>10}{'pin early':>12}{'pin late':>12}  reference pin",
    ]
    for clock, mean in sorted(means.items()):
        pins = [pin for pin in references
                if re.search(rf"-clock {clock} -reference_pin \[get_pins \{{{re.escape(pin)}\}}\]", body)]
        if len(pins) != 1:
            raise SystemExit(f"standalone_sdc: {clock} has {len(pins)} reference pins")
        early, late = references[pins[0]]
        lines.append(f"#   {clock:<12}{mean:>7.1f} ps{early:>9.1f} ps{late:>9.1f} ps  {pins[0]}")
    lines.append("")

    with open(out_file, "w") as handle:
        handle.write("\n".join(lines) + "\n" + body)


if __name__ == "__main__":
    main()
