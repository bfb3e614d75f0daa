"""Coupling of one net in a SPEF"""
import re
import sys

path, net = sys.argv[1], sys.argv[2]
names = {}
inside = False
ground = 0.0
partners = {}
total = None
with open(path) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            mapping = True
            continue
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match and not inside:
            names[match.group(1)] = match.group(2)
            continue
        if line.startswith("*D_NET "):
            fields = line.split()
            inside = names.get(fields[1], fields[1]) == net
            if inside:
                total = float(fields[2]) * 1000
            continue
        if inside and line.startswith("*RES"):
            break
        if inside:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit():
                ground += float(fields[2]) * 1000
            elif len(fields) == 4 and fields[0].isdigit():
                nodes = [names.get(node.split(":")[0], node.split(":")[0]) for node in fields[1:3]]
                other = nodes[1] if nodes[0] == net else nodes[0]
                partners[other] = partners.get(other, 0.0) + float(fields[3]) * 1000
print(f"coupling: {net} total {total:.2f} fF, to ground {ground:.2f} fF, coupled {sum(partners.values()):.2f} fF")
for other, value in sorted(partners.items(), key=lambda item: -item[1])[:6]:
    print(f"  {other} {value:.2f} fF")
