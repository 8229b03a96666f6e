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
            elif words[0] not in ("setup_wns", "hold_wns", "port_slack"):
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

    # The project's budgets count from a register clock pin near the mean
    # arrival (-reference_pin). Here each becomes a number from the clock's
    # ideal edge. OpenSTA takes the pin's late arrival for -max and its early
    # arrival for -min, on inputs and outputs alike, so that arrival is added
    # to an input budget and taken from an output budget.
    pattern = re.compile(r"(set_(input|output)_delay -clock (\S+)) -reference_pin "
                         r"\[get_pins \{([^}]+)\}\] -(max|min) (-?[0-9.]+)")
    used = {}

    def rewrite(match):
        head, kind, clock, pin, bound, value = match.groups()
        if pin not in references:
            raise SystemExit(f"standalone_sdc: no arrival for reference pin {pin}")
        early, late = references[pin]
        used.setdefault(clock, set()).add(pin)
        if kind == "input":
            delay = float(value) + (late if bound == "max" else early)
        else:
            delay = float(value) - (late if bound == "max" else early)
        return f"{head} -{bound} {delay:.3f}"

    body, count = pattern.subn(rewrite, body)
    if "reference_pin" in body:
        raise SystemExit(f"standalone_sdc: {level} {mode} {corner}: a -reference_pin was not rewritten")
    if count == 0 and references:
        raise SystemExit(f"standalone_sdc: {level} {mode} {corner}: no port budget found")

    lines = [
        f"# {level} {mode} {corner}: written by flow/handoff_sdc.tcl and scripts/standalone_sdc.py from constraints/{level}.sdc, do not edit",
        rule,
        f"# {level}_{mode}_{corner}.sdc",
        f"# {level} constraints, {mode_name} mode, {corner.upper()} corner",
        rule,
        "",
        "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.",
        "# Port budgets count from the clock's arrival at the register clock pin",
        "# nearest the mean arrival at the registers, on the final layout. They are",
        "# written as numbers from the clock's ideal edge: an input delay is the",
        "# budget plus the pin's late arrival (-max) or early arrival (-min); an",
        "# output delay is the budget less the pin's late arrival (-max) or early",
        f"# arrival (-min). The pin is chosen at each corner, so this file holds for",
        f"# {corner.upper()} only. Arrivals:",
        "#",
        f"#   {'clock':<12}{'mean':>10}{'pin early':>12}{'pin late':>12}  reference pin",
    ]
    for clock, mean in sorted(means.items()):
        pins = sorted(used.get(clock, ()))
        if len(pins) != 1:
            raise SystemExit(f"standalone_sdc: {clock} has {len(pins)} reference pins")
        early, late = references[pins[0]]
        lines.append(f"#   {clock:<12}{mean:>7.1f} ps{early:>9.1f} ps{late:>9.1f} ps  {pins[0]}")
    lines.append("")

    with open(out_file, "w") as handle:
        handle.write("\n".join(lines) + "\n" + body)


if __name__ == "__main__":
    main()
