import re
import sys

# chains as stitched, with masters from the final netlist and each chain's polarity
stitched_path, netlist_path = sys.argv[1:3]

netlist = open(netlist_path).read()
body = netlist[netlist.index(");") + 2:]
cells = {}
drivers = {}
for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
    if master in ("input", "output", "wire"):
        continue
    name = name.lstrip("\\")
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
    cells[name] = (master, pins)
    for pin in ("Y", "Q", "QN"):
        if pin in pins:
            drivers[pins[pin]] = (name, pin)


# walk back through buffers and inverters to the cell or port that drives a net
def source(net):
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            return name, pin, inversions
        if "INV" in master:
            inversions += 1
        net = pins["A"]
    return net.lstrip("\\").strip(), None, inversions


chains = []
for line in open(stitched_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        chains.append((words[1:5], []))
    else:
        chains[-1][1].append(words)

failed = False
for (index, scan_in, scan_out, length), members in chains:
    previous = (scan_in, None)
    inverted = False
    lines = []
    for name, _, domain, kind in members:
        name = name.replace("\\", "")
        if name not in cells:
            print(f"chain {index}: {name} is not in {netlist_path}", file=sys.stderr)
            failed = True
            break
        master, pins = cells[name]
        driver, pin, inversions = source(pins["SI" if kind == "inverting" else "D"])
        if (driver, pin) != previous:
            print(f"chain {index}: {name} is fed from {driver}, not from {previous[0]}", file=sys.stderr)
            failed = True
        inverted ^= bool(inversions % 2) ^ (kind == "inverting")
        previous = (name, "QN" if kind == "inverting" else "Q")
        lines.append(f"  {name} {master} {domain} {kind}")
    driver, pin, inversions = source(scan_out)
    if (driver, pin) != previous:
        print(f"chain {index}: {scan_out} is fed from {driver}, not from {previous[0]}", file=sys.stderr)
        failed = True
    inverted ^= bool(inversions % 2)
    print(f"chain {index} {scan_in} {scan_out} {length} {'inverted' if inverted else 'true'}")
    print("\n".join(lines))

sys.exit(1 if failed or not chains else 0)
