#!/usr/bin/env python3
"""Clock wire comparison of two DEF files."""
import re
import sys


def clock_nets(path):
    """Return the routing text of every net marked USE CLOCK in a DEF file."""
    nets = {}
    in_nets = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"^NETS \d+ ;", line):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line.rstrip())
            if line.rstrip().endswith(";"):
                text = "\n".join(entry)
                entry = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if match and "+ USE CLOCK" in text:
                    nets[match.group(1)] = text
    if not in_nets:
        sys.exit(f"clock wires: FAIL, no NETS section in {path}")
    return nets


start_path, final_path = sys.argv[1], sys.argv[2]
start = clock_nets(start_path)
final = clock_nets(final_path)
print(f"clock wires: {len(start)} clock nets in {start_path}, {len(final)} in {final_path}")
if not start:
    sys.exit("clock wires: FAIL, the start has no clock nets")
missing = sorted(set(start) - set(final))
added = sorted(set(final) - set(start))
changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
for name in missing[:10]:
    print(f"clock wires: {name} is missing")
for name in added[:10]:
    print(f"clock wires: {name} is new")
for name in changed[:10]:
    print(f"clock wires: {name} has other wires")
if missing or added or changed:
    sys.exit(f"clock wires: FAIL, {len(missing)} missing, {len(added)} new, {len(changed)} changed")
print(f"clock wires: PASS, all {len(start)} clock nets keep their wires")
