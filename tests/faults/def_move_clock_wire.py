#!/usr/bin/env python3
"""Planted fault: move one point of the first clock net's wire by one site."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
nets_start = text.index("\nNETS ")
match = re.compile(r"\n\s*- \S+[^;]*?\+ USE CLOCK[^;]*;", re.S).search(text, nets_start)
if not match:
    sys.exit("fault: no clock net found")
entry = match.group(0)
point = re.search(r"\( (\d+) (\d+) \)", entry)
if not point:
    sys.exit("fault: the first clock net has no wire")
moved = entry[:point.start()] + f"( {int(point.group(1)) + 54} {point.group(2)} )" + entry[point.end():]
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"fault: moved a point of a clock wire in {target}")
