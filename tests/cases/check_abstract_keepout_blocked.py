#!/usr/bin/env python3
# Bad abstract: M3 blocked over the monitor keep-out

import os

with open(os.environ["CASE_IN"]) as lef:
    lines = lef.read().split("\n")

# Put back one rectangle over the die on M3
size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
obstruction = lines.index("  OBS")
layer = lines.index("    LAYER M3 ;", obstruction)
end = layer + 1
while lines[end].split()[0] == "RECT":
    end += 1
lines[layer + 1:end] = [f"     RECT  0 0 {size[1]} {size[3]} ;"]
print("check_abstract_keepout_blocked: M3 blocked over the whole die")

with open(os.environ["CASE_OUT"], "w") as lef:
    lef.write("\n".join(lines))
