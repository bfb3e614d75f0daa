#!/usr/bin/env python3
"""Planted fault: move the first pin rectangle of an abstract by one site."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = text.index("\n  PIN ")
rect = re.compile(r"RECT\s+([\d.]+) ").search(text, pin)
if not rect:
    sys.exit("fault: no pin rectangle found")
moved = f"RECT {float(rect.group(1)) + 0.054:.3f} "
open(target, "w").write(text[:rect.start()] + moved + text[rect.end():])
print(f"fault: moved the first pin rectangle in {target}")
