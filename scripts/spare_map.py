#!/usr/bin/env python3
# ============================================================================
# spare_map.py    Map of the spare-cell clusters of a DEF
# ============================================================================

import re
import sys

def_file, svg_file, prefix, reach_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# ----------------------------------------------------------------------------
# Die, macros and spares from the DEF
# ----------------------------------------------------------------------------

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
die = None
units = 1000
macros = []
clusters = {}
in_components = False
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith(("fakeregfile", "fakeram")):
                macros.append((name, master, x / units, y / units))
            elif name.startswith(prefix):
                cluster = re.sub(r"_[a-z0-9]+(_\d+)?$", "", name)
                clusters.setdefault(cluster, []).append((x / units, y / units))

if die is None or not clusters:
    sys.exit(f"spare_map: no die or no {prefix} cells in {def_file}")

# Macro sizes in um, from the platform's LEFs
sizes = {"fakeregfile_128x64": (8.36, 33.60), "fakeregfile_64x64": (8.36, 28.00),
         "fakeram_256x64": (16.72, 42.00)}

# ----------------------------------------------------------------------------
# Picture, 4 pixels to the micron, y upwards
# ----------------------------------------------------------------------------

scale = 4
width, height = die[0] * scale, die[1] * scale
shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']
for name, master, x, y in macros:
    w, h = sizes[master]
    shapes.append(f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" width="{w * scale:.1f}" '
                  f'height="{h * scale:.1f}" fill="#9ccc9c" stroke="black"/>')
for cluster, points in sorted(clusters.items()):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    # The reach (Manhattan) around each cluster
    reach = reach_um * scale
    cx, cy = x * scale, height - y * scale
    shapes.append(f'<polygon points="{cx - reach:.1f},{cy:.1f} {cx:.1f},{cy - reach:.1f} {cx + reach:.1f},{cy:.1f} '
                  f'{cx:.1f},{cy + reach:.1f}" fill="#d04040" fill-opacity="0.06" stroke="none"/>')
    shapes.append(f'<rect x="{cx - 9:.1f}" y="{cy - 3:.1f}" width="18" height="6" fill="#c00000"/>')
    label = cluster[len(prefix):]
    shapes.append(f'<text x="{cx:.1f}" y="{cy - 5:.1f}" font-size="9" text-anchor="middle" '
                  f'font-family="sans-serif">{label}</text>')

with open(svg_file, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
              f'viewBox="0 0 {width:.1f} {height:.1f}">\n')
    out.write("<!-- Written by scripts/spare_map.py: SRAMs green, spare clusters red, "
              f"each with its {reach_um:g} um reach -->\n")
    out.write("\n".join(shapes))
    out.write("\n</svg>\n")
print(f"spare_map: {len(clusters)} clusters, {sum(len(p) for p in clusters.values())} cells")
