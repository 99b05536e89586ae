#!/usr/bin/env python3
# Bad abstract: an X- pin 0.47 um higher on the west edge

import os

with open(os.environ["CASE_IN"]) as lef:
    lines = lef.read().split("\n")

# Move the shape of xm_rx_valid up by two pin pitches
start = lines.index("  PIN xm_rx_valid")
for number in range(start, lines.index("  END xm_rx_valid", start)):
    words = lines[number].split()
    if words and words[0] == "RECT":
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[number] = f"        RECT  {x0:g} {y0 + 0.47:g} {x1:g} {y1 + 0.47:g} ;"
print("check_abstract_pin_moved: xm_rx_valid moved up by 0.47 um")

with open(os.environ["CASE_OUT"], "w") as lef:
    lef.write("\n".join(lines))
