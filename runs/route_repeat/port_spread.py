"""Hold at the input-port endpoints across routes"""
import sys

routes = sys.argv[1:]
repeat = "/var/cache/psephite/repeat"


def load(path):
    table = {}
    with open(path) as text:
        for line in text:
            endpoint, clock, start, slack = line.split()
            slack = float(slack)
            if endpoint not in table or slack < table[endpoint][1]:
                table[endpoint] = (start, slack)
    return table


# Read every route and the input before routing
tables = {name: load(f"{repeat}/{name}/time_FF.port_hold") for name in routes}
before = load(f"{repeat}/prefixB/preroute_FF.port_hold")
common = set.intersection(*(set(table) for table in tables.values()))
print(f"spread: {len(common)} input-port endpoints timed in every route at FF")

# Report the worst few of each route
for name, table in tables.items():
    worst = sorted(table.items(), key=lambda item: item[1][1])[:5]
    print(f"spread: {name} worst " + ", ".join(f"{slack:+.2f} ps {endpoint} from {start}" for endpoint, (start, slack) in worst[:3]))
    below = sum(1 for _, slack in table.values() if slack < 20)
    print(f"spread: {name} endpoints under 20 ps: {below}, under 15 ps: {sum(1 for _, s in table.values() if s < 15)}")

# Spread of each endpoint between routes
ranges = sorted(((max(tables[n][e][1] for n in routes) - min(tables[n][e][1] for n in routes), e) for e in common), reverse=True)
print(f"spread: endpoints whose hold differs by more than 0.05 ps between routes: {sum(1 for r, _ in ranges if r > 0.05)}")
for spread, endpoint in ranges[:8]:
    values = "  ".join(f"{n} {tables[n][endpoint][1]:+.2f}" for n in routes)
    print(f"  {spread:5.2f} ps {endpoint}: {values}")

# Shift from before the route to after it
for name in routes:
    shifts = sorted((tables[name][e][1] - before[e][1], e) for e in common if e in before)
    losses = [shift for shift, _ in shifts]
    print(f"shift: {name} against the input before routing, largest loss {losses[0]:+.2f} ps at {shifts[0][1]}, "
          f"median {losses[len(losses) // 2]:+.2f} ps, {sum(1 for value in losses if value < -5)} endpoints lose more than 5 ps")
