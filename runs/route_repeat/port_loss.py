"""Loss of input-port hold from the repair's view to each route"""
import sys

repeat = "/var/cache/psephite/repeat"
routes = sys.argv[1:]


def load(path):
    table = {}
    with open(path) as text:
        for line in text:
            endpoint, clock, start, slack = line.split()
            if endpoint not in table or float(slack) < table[endpoint][1]:
                table[endpoint] = (start, float(slack))
    return table


before = load(f"{repeat}/prefixB/preroute_FF.port_hold")
print(f"loss: {len(before)} input-port endpoints before the route, {sum(1 for _, s in before.values() if s < 20)} under 20 ps, worst {min(s for _, s in before.values()):+.2f} ps")
for name in routes:
    after = load(f"{repeat}/{name}/time_FF.port_hold")
    for label, keep in (("every endpoint", lambda e: True), ("D pins", lambda e: e.endswith("/D"))):
        losses = sorted(before[e][1] - after[e][1] for e in after if e in before and keep(e))
        count = len(losses)
        quantile = lambda q: losses[min(count - 1, int(q * count))]
        print(f"loss: {name} {label}: {count}, median {quantile(0.5):+.2f}, 99% {quantile(0.99):+.2f}, "
              f"99.9% {quantile(0.999):+.2f}, largest {losses[-1]:+.2f} ps")
    near = sorted((before[e][1] - after[e][1], e, before[e][1], after[e][1]) for e in after if e in before and before[e][1] < 30)
    print(f"loss: {name} under 30 ps before: {len(near)} endpoints, largest loss {near[-1][0]:+.2f} ps at {near[-1][1]} "
          f"({near[-1][2]:+.2f} to {near[-1][3]:+.2f}), worst after {min(r[3] for r in near):+.2f} ps")
