#!/usr/bin/env python3
# =============================================================================
# macro_power_view.py : run-time SRAM Liberty without its power tables
# =============================================================================

import argparse
import re
import sys

# The fake SRAMs' Liberty holds placeholder power: 1.3 pJ on every clock edge
# whether the macro is enabled or not, and 129 uW of leakage. The
# specification fixes SRAM power at its stated figures scaled by the enable
# duty, which sign-off adds as macro_mw, so the copy keeps the timing and
# sets every power value to zero.

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.lib).read()
lines = text.split("\n")
depth_in_power = None
depth = 0
tables = 0
for index, line in enumerate(lines):
    if depth_in_power is None and re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
        depth_in_power = depth
        tables += 1
    if depth_in_power is not None and re.match(r"\s*values\s*\(", line):
        lines[index] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", "0", line)
    depth += line.count("{") - line.count("}")
    if depth_in_power is not None and depth <= depth_in_power:
        depth_in_power = None

result, leakages = re.subn(r"(?m)^(\s*)cell_leakage_power\s*:\s*[-0-9.e]+\s*;", r"\1cell_leakage_power : 0;", "\n".join(lines))
if tables == 0 or leakages != 1:
    sys.exit(f"macro_power_view: {arguments.lib} has {tables} power groups and {leakages} leakage values")
open(arguments.out, "w").write(result)
print(f"macro_power_view: {tables} power groups and the leakage set to zero in {arguments.out}")
