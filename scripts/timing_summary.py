#!/usr/bin/env python3
"""Sign-off slack by endpoint class, and the worst paths"""

import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLASSES = ("RAM input", "RAM output", "input port", "output port", "register to register")


def endpoint_class(endpoint, startpoint):
    if "/u_macro/" in endpoint:
        return "RAM input"
    if "/" not in endpoint:
        return "output port"
    if "/u_macro/" in startpoint:
        return "RAM output"
    if "/" not in startpoint:
        return "input port"
    return "register to register"


def interface(endpoint, startpoint):
    for name in (startpoint, endpoint):
        if "/" in name:
            continue
        port = name.split("[")[0]
        for prefix in ("e0_", "e1_", "e2_", "e3_", "fctx_", "axi_", "scan_"):
            if port.startswith(prefix):
                return prefix.rstrip("_")
        return port
    return None


def read_slacks(path):
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"timing: FAIL, unparsed slack line {number} of {path}")
        side, value, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        slacks.append((side, value * 1000.0, endpoint, startpoint))
    if not slacks:
        sys.exit(f"timing: FAIL, no slack lines in {path}")
    return slacks


def read_paths(path):
    paths = []
    text = path.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            sys.exit(f"timing: FAIL, unparsed path in {path}")
        arrival = block.split("data arrival time", 1)[0]
        pins = re.findall(r"^[\s\d.-]+[\^v] (\S+) \(", arrival, re.M)
        launch = [index for index, pin in enumerate(pins) if pin.startswith(start)]
        data = pins[launch[0]:] if launch else pins
        paths.append((float(slack.group(1)) * 1000.0, start, end.group(1), data))
    return paths


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_summary.py SIGNOFF_OUT")
    timing = pathlib.Path(sys.argv[1]) / "timing"

    # Worst slack of each class, mode, corner and side
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            tsv = timing / mode / corner / "sta.tsv"
            if not tsv.is_file():
                sys.exit(f"timing: FAIL, missing {tsv}")
            print(f"timing: reading {tsv}", file=sys.stderr)
            for side, value, endpoint, startpoint in read_slacks(tsv):
                key = (mode, corner, side, endpoint_class(endpoint, startpoint))
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, endpoint, startpoint)

    print("Worst slack by endpoint class (ps)")
    print()
    for side, title in (("max", "Setup"), ("min", "Hold")):
        print(f"{title}:")
        print()
        print(f"  {'mode':6} {'corner':6} " + " ".join(f"{name:>21}" for name in CLASSES))
        for mode in MODES:
            for corner in CORNERS:
                cells = []
                for name in CLASSES:
                    entry = worst.get((mode, corner, side, name))
                    cells.append(f"{entry[0]:21.1f}" if entry else f"{'no path':>21}")
                print(f"  {mode:6} {corner:6} " + " ".join(cells))
        print()

    # Worst port slack of each interface
    ports = {}
    for mode in MODES:
        for corner in CORNERS:
            for side, value, endpoint, startpoint in read_slacks(timing / mode / corner / "sta.tsv"):
                name = interface(endpoint, startpoint)
                if name is None:
                    continue
                key = (name, mode, corner, side)
                if key not in ports or value < ports[key]:
                    ports[key] = value
    print("Worst port slack by interface (ps), setup / hold")
    print()
    names = sorted({key[0] for key in ports})
    print(f"  {'ports':12} " + " ".join(f"{mode + ' ' + corner:>16}" for mode in MODES for corner in CORNERS))
    for name in names:
        cells = []
        for mode in MODES:
            for corner in CORNERS:
                setup = ports.get((name, mode, corner, "max"))
                hold = ports.get((name, mode, corner, "min"))
                text = " / ".join("-" if value is None else f"{value:.1f}" for value in (setup, hold))
                cells.append(f"{text:>16}")
        print(f"  {name:12} " + " ".join(cells))
    print()

    # Binding corner and class of each side
    for side, title in (("max", "setup"), ("min", "hold")):
        key = min((key for key in worst if key[2] == side), key=lambda key: worst[key][0])
        value, endpoint, startpoint = worst[key]
        print(f"Worst {title}: {value:.1f} ps, {key[0]} at {key[1]}, {key[3]}, "
              f"{startpoint} to {endpoint}")
    print()

    # Worst five paths of each side from the path reports
    for report, title in (("setup.rpt", "setup"), ("hold.rpt", "hold")):
        paths = []
        for mode in MODES:
            for corner in CORNERS:
                rpt = timing / mode / corner / report
                if not rpt.is_file():
                    sys.exit(f"timing: FAIL, missing {rpt}")
                for slack, start, end, pins in read_paths(rpt):
                    paths.append((slack, mode, corner, start, end, pins))
        paths.sort(key=lambda path: path[0])
        print(f"Worst five {title} paths:")
        print()
        for slack, mode, corner, start, end, pins in paths[:5]:
            print(f"  {slack:7.1f} ps  {mode}/{corner}  {start} -> {end}")
            print(f"             {len([pin for pin in pins[1:-1] if not pin.startswith(start)])} cells on the data path, endpoint pin {pins[-1] if pins else end}")
        print()


if __name__ == "__main__":
    main()
