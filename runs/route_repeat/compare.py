"""Route comparison"""
import re
import sys

first, second = sys.argv[1], sys.argv[2]
repeat = "/var/cache/psephite/repeat"


def folder(name):
    if name == "release":
        return "/var/cache/psephite/rel11_build/flow", f"{repeat}/release/eco"
    return f"{repeat}/{name}", f"{repeat}/{name}/eco"


def router_lines(path):
    pattern = re.compile(r"(Number of violations|Total wire length|Total number of vias|Completing \d+% with|"
                         r"Start \d+\w* .*iteration|\[WARNING|\[ERROR|Viol/Layer|^\S+\s+(\d+\s+)+\d+$)")
    lines = []
    with open(path) as log:
        for line in log:
            line = line.rstrip()
            if "elapsed time" in line or "memory =" in line:
                continue
            if pattern.search(line):
                lines.append(line.strip())
    return lines


def def_nets(path):
    nets = {}
    inside = False
    name = None
    body = []
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                if name is not None:
                    nets[name] = "".join(body)
                name = line.split()[1]
                body = [line]
            else:
                body.append(line)
    if name is not None:
        nets[name] = "".join(body)
    return nets


def lengths(path):
    table = {}
    with open(path) as text:
        for line in text:
            name, value = line.rsplit(" ", 1)
            table[name] = -1 if value.strip() == "none" else int(value)
    return table


# Compare the router's own lines
flow_a, dump_a = folder(first)
flow_b, dump_b = folder(second)
lines_a = router_lines(f"{flow_a}/logs/eco_route_incremental.log")
lines_b = router_lines(f"{flow_b}/logs/eco_route_incremental.log")
print(f"compare: {first} against {second}, {len(lines_a)} and {len(lines_b)} router lines")
for index, (line_a, line_b) in enumerate(zip(lines_a, lines_b)):
    if line_a != line_b:
        print(f"compare: router lines part at line {index}:")
        for offset in range(max(0, index - 4), min(index + 3, len(lines_a), len(lines_b))):
            mark = "*" if lines_a[offset] != lines_b[offset] else " "
            print(f"  {mark} {lines_a[offset]:<50} | {lines_b[offset]}")
        break
else:
    print("compare: router lines equal" if len(lines_a) == len(lines_b) else "compare: one log is longer")
messages_a = [line for line in lines_a if line.startswith("[")]
messages_b = [line for line in lines_b if line.startswith("[")]
print(f"compare: messages {len(messages_a)} and {len(messages_b)}, {'equal' if messages_a == messages_b else 'different'}")

# Compare the wire of every net
length_a = lengths(f"{dump_a}.lengths")
length_b = lengths(f"{dump_b}.lengths")
changed = [name for name in length_a if length_a[name] != length_b.get(name)]
total_a = sum(value for value in length_a.values() if value > 0) / 1000
total_b = sum(value for value in length_b.values() if value > 0) / 1000
print(f"compare: signal wire {total_a:.3f} and {total_b:.3f} um, {len(changed)} nets of other length")
for name in sorted(changed, key=lambda net: -abs(length_a[net] - length_b.get(net, 0)))[:8]:
    print(f"  {name} {length_a[name] / 1000:.3f} against {length_b.get(name, 0) / 1000:.3f} um")

# Compare the DEF nets
nets_a = def_nets(f"{dump_a}.def")
nets_b = def_nets(f"{dump_b}.def")
other = [name for name in nets_a if nets_a[name] != nets_b.get(name)]
print(f"compare: DEF nets {len(nets_a)} and {len(nets_b)}, {len(other)} with other routing")
with open(f"{repeat}/compare_{first}_{second}.nets", "w") as listing:
    for name in other:
        listing.write(f"{name}\n")
