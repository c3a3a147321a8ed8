import re
import shutil
import sys
from pathlib import Path

import klayout.db

# a set of views that agrees with the pin table of the integration notes, around a given abstract
document, abstract, folder = sys.argv[1:4]
folder = Path(folder)
folder.mkdir(parents=True, exist_ok=True)
shutil.copy(abstract, folder / "fpn_merge.lef")

rows = re.findall(r"^(west|east|south|north|area) +(M\d) +(input|output|supply) +(.*?) {2,}(\S+) +(\d+)$",
                  Path(document).read_text(), re.M)
ports = []
for edge, layer, direction, names, timing, count in rows:
    if direction == "supply":
        continue
    for name in re.findall(r"``([^`]+)``", names):
        match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", name)
        if match:
            stem, first, last = match.group(1), int(match.group(2)), int(match.group(3) or match.group(2))
            for index in range(min(first, last), max(first, last) + 1):
                ports.append((stem, index, direction, timing.strip("`")))
        else:
            ports.append((name, None, direction, timing.strip("`")))
buses = {}
for stem, index, direction, timing in ports:
    if index is not None:
        buses.setdefault(stem, [direction, []])[1].append(index)

# netlist: ports, one scan flop a chain and one memory without layout
lines = ["module fpn_merge (" + ", ".join(dict.fromkeys(stem for stem, *_ in ports)) + ");"]
for stem in dict.fromkeys(stem for stem, *_ in ports):
    if stem in buses:
        lines.append(f" {buses[stem][0]} [{max(buses[stem][1])}:0] {stem};")
    else:
        lines.append(f" {next(direction for name, _, direction, _ in ports if name == stem)} {stem};")
chains = len(buses["scan_in"][1])
clocks = {index: timing for stem, index, _, timing in ports if stem == "scan_in"}
for chain in range(chains):
    lines.append(f" SDFHx1_ASAP7_75t_R chain_{chain} (.CLK({clocks[chain]}), .D(test_mode), .SE(scan_en),"
                 f" .SI(scan_in[{chain}]), .QN(scan_out[{chain}]));")
lines.append(" fakeram_256x64 u_memory (.clk(clk));")
lines.append("endmodule")
(folder / "fpn_merge.v").write_text("\n".join(lines) + "\n")

with open(folder / "fpn_merge_scan_chains.txt", "w") as description:
    for chain in range(chains):
        description.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] 1 inverted\n")
        description.write(f"  chain_{chain} SDFHx1_ASAP7_75t_R {clocks[chain]} inverting\n")


# models: every arc 100 ps at SS and 50 ps at FF
def arc(related, kind, table, value):
    related_line = f'related_pin : "{related}"; ' if related else ""
    return f'timing () {{ {related_line}timing_type : {kind}; {table} (scalar) {{ values ("{value}"); }} }}'


for corner, value in (("ss", 100), ("ff", 50)):
    groups = []
    for stem, index, direction, timing in ports:
        name = stem if index is None else f"{stem}[{index}]"
        arcs = []
        if timing == "clock":
            arcs = [arc("", "min_clock_tree_path", "cell_rise", value), arc("", "max_clock_tree_path", "cell_rise", 2 * value)]
        elif timing == "reset":
            arcs = [arc("clk", "setup_rising", "rise_constraint", value)]
        elif timing not in ("static", "unread") and direction == "input":
            arcs = [arc(timing, "setup_rising", "rise_constraint", value), arc(timing, "hold_rising", "rise_constraint", value / 10)]
        elif timing not in ("static", "unread"):
            arcs = [arc(timing, "rising_edge", "cell_rise", value)]
        clock = " clock : true;" if timing == "clock" else ""
        groups.append((stem, f'    pin ("{name}") {{ direction : {direction};{clock} {" ".join(arcs)} }}'))
    text = [f"library (fpn_merge_{corner}) {{", "  time_unit : \"1ps\";"]
    for stem, (_, indices) in buses.items():
        text.append(f'  type ("{stem}") {{ base_type : array; data_type : bit; bit_width : {len(indices)};'
                    f' bit_from : {max(indices)}; bit_to : 0; downto : true; }}')
    text.append('  cell ("fpn_merge") {')
    done = set()
    for stem, group in groups:
        if stem not in buses:
            text.append(group)
        elif stem not in done:
            done.add(stem)
            text.append(f'    bus ("{stem}") {{ bus_type : "{stem}"; direction : {buses[stem][0]};')
            text.extend(member for name, member in groups if name == stem)
            text.append("    }")
    text.append("  }")
    text.append("}")
    (folder / f"fpn_merge_{corner}.lib").write_text("\n".join(text) + "\n")

with open(folder / "fpn_merge.spef", "w") as spef:
    spef.write('*SPEF "ieee 1481-1999"\n*DESIGN "fpn_merge"\n*BUS_DELIMITER []\n\n*PORTS\n')
    for stem, index, direction, _ in ports:
        spef.write(f"{stem if index is None else f'{stem}[{index}]'} {'I' if direction == 'input' else 'O'}\n")

for mode, periods in (("func", (889, 4000)), ("shift", (10000, 10000))):
    (folder / f"fpn_merge_{mode}.sdc").write_text(
        f"create_clock -name clk -period {periods[0]} [get_ports clk]\n"
        f"create_clock -name cfg_clk -period {periods[1]} [get_ports cfg_clk]\n")

# layout: the outline of the abstract and one empty memory cell
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", Path(abstract).read_text()).groups())
layout = klayout.db.Layout()
top = layout.create_cell("fpn_merge")
memory = layout.create_cell("fakeram_256x64")
top.shapes(layout.layer(235, 0)).insert(klayout.db.DBox(0, 0, width, height))
top.insert(klayout.db.DCellInstArray(memory.cell_index(), klayout.db.DTrans(10, 10)))
layout.write(str(folder / "fpn_merge.gds"))
