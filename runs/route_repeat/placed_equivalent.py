"""Route inputs compared with every cell named by its place"""
import re
import sys


def load(dump):
    place = {}
    ids = {}
    with open(f"{dump}.cells") as cells:
        for line in cells:
            fields = line.split()
            place[fields[0]] = f"{fields[2]}@{fields[3]},{fields[4]},{fields[5]}"
            ids[fields[0]] = int(fields[1])
    nets = {}
    net_ids = {}
    with open(f"{dump}.nets") as table:
        for line in table:
            match = re.match(r"(\S+) (\d+) ?(.*)$", line.rstrip("\n"))
            name, number, pins = match.group(1), int(match.group(2)), match.group(3)
            key = []
            for pin in re.findall(r"\{[^}]*\}|\S+", pins):
                pin = pin.strip("{}")
                cell, _, term = pin.rpartition("/")
                key.append(f"{place.get(cell, cell)}/{term}" if cell else pin)
            nets[tuple(sorted(key))] = name
            net_ids[tuple(sorted(key))] = number
    return place, ids, nets, net_ids


first = load(sys.argv[1])
second = load(sys.argv[2])
print(f"equivalent: cells by place {'equal' if sorted(first[0].values()) == sorted(second[0].values()) else 'different'}")
common = set(first[2]) & set(second[2])
print(f"equivalent: nets {len(first[2])} and {len(second[2])}, {len(common)} with equal pins by place")
renamed = [key for key in common if first[2][key] != second[2][key]]
renumbered = [key for key in common if first[3][key] != second[3][key]]
print(f"equivalent: of those, {len(renamed)} with another name and {len(renumbered)} with another id")
for key in sorted(renamed)[:3]:
    print(f"  {first[2][key]} (id {first[3][key]}) is {second[2][key]} (id {second[3][key]})")
