# ============================================================================
# eco_picture.py
# Picture of an ECO's placement changes, as SVG
# ============================================================================
#
# usage: eco_picture.py START.def FINAL.def OUT.svg [BLOCK.lef]...
#
# Draws the die, the partition blocks and every standard cell of FINAL.def,
# with the cells that the ECO added in red and those it removed (from
# START.def) in blue. Fill and tap cells are left out. The SVG is turned
# into a PNG with ImageMagick for the run records.

import re
import sys

SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    found = {}
    for statement in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement, re.S)
        if match:
            name, master, x, y = match.groups()
            found[name] = (master, int(x) / units, int(y) / units)
    if not found:
        raise SystemExit(f"eco_picture: no placed components in {path}")
    return die, found


def block_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    start_path, final_path, out_path = sys.argv[1:4]
    sizes = block_sizes(sys.argv[4:])
    _, start = components(start_path)
    die, final = components(final_path)
    scale = 900.0 / (die[2] - die[0])
    width = 900
    height = int((die[3] - die[1]) * scale) + 1

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    def kept(master):
        return not master.startswith(SKIPPED)

    added = [n for n, (m, _, _) in final.items() if n not in start and kept(m)]
    removed = [n for n, (m, _, _) in start.items() if n not in final and kept(m)]
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="white" stroke="black"/>']
    for name, (master, x, y) in sorted(final.items()):
        if not kept(master) or name in added:
            continue
        px, py = point(x, y)
        if master in sizes:
            continue
        lines.append(f'<rect x="{px:.1f}" y="{py - 1:.1f}" width="1" height="1" fill="#c8c8c8"/>')
    for name, (master, x, y) in sorted(final.items()):
        if master in sizes:
            w, h = sizes[master]
            left, top = point(x, y + h)
            lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                         f'fill="#f0f0f0" stroke="#808080"/>')
            lines.append(f'<text font-family="DejaVu Sans" x="{left + w * scale / 2 - 30:.1f}" '
                         f'y="{top + h * scale / 2:.1f}" font-size="14" fill="#606060">{name}</text>')
    for name in sorted(removed):
        px, py = point(start[name][1], start[name][2])
        lines.append(f'<rect x="{px - 1.5:.1f}" y="{py - 2.5:.1f}" width="3" height="3" fill="#1f4fd0"/>')
    for name in sorted(added):
        px, py = point(final[name][1], final[name][2])
        lines.append(f'<rect x="{px - 1.5:.1f}" y="{py - 2.5:.1f}" width="3" height="3" fill="#e02020"/>')
    lines.append(f'<text font-family="DejaVu Sans" x="8" y="18" font-size="14">added {len(added)} (red), '
                 f'removed {len(removed)} (blue), other cells grey</text>')
    lines.append("</svg>")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_picture: {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    main()
