"""Places of the stage's hold-buffer chains, matched by the pin that each chain feeds"""
import re
import sys


def chains(dump):
    place = {}
    with open(f"{dump}.cells") as cells:
        for line in cells:
            fields = line.split()
            place[fields[0]] = (int(fields[3]), int(fields[4]), fields[5])
    feeds = {}
    with open(f"{dump}.nets") as nets:
        for line in nets:
            pins = [pin.strip("{}") for pin in re.findall(r"\{[^}]*\}|\S+", line.split(" ", 2)[2])]
            drivers = [pin for pin in pins if pin.startswith("eco_hold_") and pin.endswith("/Y")]
            if drivers:
                feeds[drivers[0].split("/")[0]] = [pin for pin in pins if pin != drivers[0]]
    fed_by = {}
    for buffer, loads in feeds.items():
        for load in loads:
            fed_by[load] = buffer
    table = {}
    for load, buffer in fed_by.items():
        if load.startswith("eco_hold_"):
            continue
        order = []
        while buffer is not None:
            order.append(place[buffer])
            buffer = fed_by.get(f"{buffer}/A")
        table[load] = order
    return table


first = chains(sys.argv[1])
second = chains(sys.argv[2])
moved = [load for load in first if first[load] != second.get(load)]
print(f"moves: {len(first)} hold chains, {sum(len(order) for order in first.values())} buffers, "
      f"{len(moved)} chains with buffers at other places")
for load in moved:
    print(f"  {load}: {first[load]} against {second[load]}")
