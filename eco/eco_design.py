"""Design description of the 120 MHz revision: design.json with clk at the ECO period.

Usage: python3 eco/eco_design.py design.json OUT.json PERIOD_NS
"""

import json
import sys


def main():
    source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as text:
        design = json.load(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        print(f"eco_design: FAIL {source} has {len(clocks)} entries for clk")
        return 1
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco_design: {target} with clk at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
