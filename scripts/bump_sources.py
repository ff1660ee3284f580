#!/usr/bin/env python3
"""Feed points of the bumps for the drop analysis, as the [power] sources of the sign-off file.

Bumps sit on a 50 um grid from (25, 25) um over the die, VDD where column plus row is even. Each
bump is taken as a 16 um pad that meets the M9 straps of its own net under it (flow/pdn.tcl puts
a VDD and a VSS strap 1.5625 um either side of every bump centre, on a pitch of 6.25 um), and
is fed at five points along each of those straps.
"""
DIE = (219.564, 158.22)
PITCH = 50.0
STRAP_PITCH = PITCH / 8
PAD = 16.0

points = {"VDD": [], "VSS": []}
for column in range(int(DIE[0] // PITCH) + 1):
    for row in range(int(DIE[1] // PITCH) + 1):
        x, y = PITCH / 2 + column * PITCH, PITCH / 2 + row * PITCH
        if x + PAD / 2 > DIE[0] or y + PAD / 2 > DIE[1]:
            continue
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        first = x - STRAP_PITCH / 4 if net == "VDD" else x + STRAP_PITCH / 4
        straps = [first + k * STRAP_PITCH for k in range(-2, 3) if abs(first + k * STRAP_PITCH - x) <= PAD / 2]
        for strap in straps:
            for step in (-6.0, -3.0, 0.0, 3.0, 6.0):
                points[net].append((round(strap, 4), y + step))

print("# Written by scripts/bump_sources.py")
for net, where in points.items():
    print(f"sources.{net} = [")
    for index in range(0, len(where), 3):
        print("  " + " ".join(f'["M9", {x}, {y}],' for x, y in where[index:index + 3]))
    print("]")
