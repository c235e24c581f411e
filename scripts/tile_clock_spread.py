#!/usr/bin/env python3
"""Tile clock spread at SS, as the slow view's session logged it"""
import re
import sys

# Release 1.0's spread, which the top's skew budget counts on
LIMIT_PS = 38.6

if len(sys.argv) != 2:
    print("usage: tile_clock_spread.py ABSTRACT_SLOW_LOG")
    sys.exit(1)
path = sys.argv[1]
try:
    with open(path) as log:
        text = log.read()
except OSError as error:
    print(f"FAIL: cannot read {path}: {error}")
    sys.exit(1)

found = re.findall(r"Clock insertion at slow: mean ([0-9.]+) ps, ([0-9.]+) to ([0-9.]+) ps "
                   r"over ([0-9]+) registers\.", text)
if len(found) != 1:
    print(f"FAIL: {len(found)} lines of clock insertion at slow in {path}, one expected")
    sys.exit(1)
mean, earliest, latest, registers = found[0]
spread = float(latest) - float(earliest)
print(f"Tile clock at SS: {earliest} to {latest} ps over {registers} registers, "
      f"spread {spread:.1f} ps, at most {LIMIT_PS} ps")
if spread > LIMIT_PS + 1e-6:
    print(f"FAIL: the tile's clock spread is {spread:.1f} ps, over {LIMIT_PS} ps")
    sys.exit(1)
print("PASS: tile clock spread")
