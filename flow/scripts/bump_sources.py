"""Print the top level's bump feed points as [power] sources, for a die width and height in um."""
import sys

width, height = (float(value) for value in sys.argv[1:3])
# VDD bumps on a 50 um grid from (25, 25), VSS bumps shifted by 25 um. Under
# each 16 um pad run five of its net's M9 straps, 2.7 um apart
# (flow/houstonia_svr/upper_grid.tcl): each feeds at three points, 8 um
# apart along it
pitch = 50.0
pad = 16.0
straps = (-5.4, -2.7, 0.0, 2.7, 5.4)
for net, start in (("VDD", 25.0), ("VSS", 50.0)):
    points = []
    x = start
    while x + pad / 2 <= width:
        y = start
        while y + pad / 2 <= height:
            for strap in straps:
                for offset in (-pad / 2, 0.0, pad / 2):
                    points.append(f'["M9", {x + strap:.1f}, {y + offset:.1f}]')
            y += pitch
        x += pitch
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
