"""Print the [power] sources of the top level's bumps for its sign-off configuration.

VDD bumps stand on a 50 um grid from (25, 25) and VSS bumps on the same grid
shifted by 25 um; each 16 um pad feeds its net's M9 strap at three points.
Usage: bump_sources.py DIE_WIDTH DIE_HEIGHT
"""
import sys

width, height = (float(value) for value in sys.argv[1:3])
pitch = 50.0
pad = 16.0
for net, start in (("VDD", 25.0), ("VSS", 50.0)):
    points = []
    x = start
    while x + pad / 2 <= width:
        y = start
        while y + pad / 2 <= height:
            for offset in (-pad / 2, 0.0, pad / 2):
                points.append(f'["M9", {x:.1f}, {y + offset:.1f}]')
            y += pitch
        x += pitch
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
