import re
import tomllib

from report_tables import fail, number, read_table, report_arguments, table

arguments = report_arguments("tables", "limits", "rtl")
folder = arguments.tables


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# the check's own lines
log = read_text(f"{folder}/power.log")
header = re.search(r"^power: netlist (\S+), layout (\S+), parasitics (.+), TT 0.7 V 25 C$", log, re.MULTILINE)
ratio_line = re.search(r"^idle / full load = ([\d.]+) mW / ([\d.]+) mW = ([\d.]+)%, limit (\d+)%$", log, re.MULTILINE)
coverage = dict(re.findall(r"^(load|idle) +window .* activity on ([\d.]+)% of \d+ pins$", log, re.MULTILINE))
if not header or not ratio_line or set(coverage) != {"load", "idle"}:
    fail(f"{folder}/power.log: no header, ratio or activity lines")
netlist, layout, parasitics = header.groups()
extracted = re.fullmatch(r"extracted, (\S+)", parasitics)
parasitics = f"the parasitics extracted into ``{extracted.group(1)}``" if extracted else f"parasitics {parasitics}"
idle_cells, load_cells, ratio, limit = (float(value) for value in ratio_line.groups())
if re.search(r"^POWER RATIO PASS$", log, re.MULTILINE):
    verdict = "passes"
elif re.search(r"^power ratio: \d+ faults$", log, re.MULTILINE):
    verdict = "fails"
else:
    fail(f"{folder}/power.log: the power check has no verdict")

# the windows of the bench's workload run
figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", read_text(f"{folder}/rtl.figures"), re.MULTILINE))
for name in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
    if name not in figures:
        fail(f"{folder}/rtl.figures: no {name}")
windows = {"load": (int(figures["load_start_ns"]), int(figures["load_end_ns"])),
           "idle": (int(figures["idle_start_ns"]), int(figures["idle_end_ns"]))}

groups = {}
for row in read_table(f"{folder}/groups.txt", "window ns group internal_mw switching_mw leakage_mw total_mw".split()):
    groups[row["window"], row["group"]] = {key: number(row, key, f"{folder}/groups.txt")
                                           for key in ("ns", "internal_mw", "switching_mw", "leakage_mw", "total_mw")}
for window, (start, end) in windows.items():
    for group in ("total", "sequential", "combinational", "clock", "macro", "pad"):
        if (window, group) not in groups:
            fail(f"{folder}/groups.txt: no {group} row for the {window} window")
    # the activity files must cover the bench's window
    if abs(groups[window, "total"]["ns"] - (end - start)) > 5:
        fail(f"{folder}/groups.txt: the {window} window is {groups[window, 'total']['ns']:.0f} ns, "
             f"the bench's is {end - start} ns")


def cells(window, key="total_mw"):
    return sum(groups[window, group][key] for group in ("sequential", "combinational", "clock"))


# the report's total less the memories and the sum of its cell groups differ by a few uW
# (0.003 mW in the grade's load window), so they must agree within 0.05%
for window, judged in (("load", load_cells), ("idle", idle_cells)):
    if abs(cells(window) - judged) > max(0.002, 0.0005 * judged):
        fail(f"the groups of the {window} window add up to {cells(window):.3f} mW, the check judged {judged:.3f} mW")

branches = {row["branch"]: row for row in read_table(
    f"{folder}/branches.txt", "branch kind registers gates buffers other units".split())}
activity = {(row["branch"], row["window"]): row for row in read_table(
    f"{folder}/branch_activity.txt",
    "branch window clock_toggles clock_share enable_duty enable_toggles clock_mw register_mw".split())}
memories = read_table(f"{folder}/memories.txt", "instance master window pin duty toggles liberty_mw".split())

# every root gate of the RTL must be found in the layout
rtl_gates = re.findall(r"^\s*clock_gate\s+(u_cg_\w+)\s*\(", read_text(arguments.rtl), re.MULTILINE)
layout_gates = [name for name, row in branches.items() if row["kind"] == "root_gate"]
if not rtl_gates:
    fail(f"{arguments.rtl}: no root clock gate")
if sorted(rtl_gates) != sorted(layout_gates):
    fail(f"root gates of the RTL ({' '.join(sorted(rtl_gates))}) and of the layout ({' '.join(sorted(layout_gates))}) differ")
for name in branches:
    for window in windows:
        if (name, window) not in activity:
            fail(f"{folder}/branch_activity.txt: no {window} row for {name}")

# the specification's memory power
try:
    macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"{arguments.limits}: no [power.macro_mw] table ({error})")
instances = {}
for row in memories:
    instances.setdefault(row["instance"], row["master"])
for master in set(instances.values()):
    if master not in macro_mw:
        fail(f"{arguments.limits}: no specified power for {master}")
if not instances:
    fail(f"{folder}/memories.txt: no memory")
masters = sorted(set(instances.values()), key=lambda master: -macro_mw[master])
specified = sum(macro_mw[master] for master in instances.values())


def unit(instance):
    return instance.replace(".u_macro", "")


def mw(value):
    return f"{value:.3f}"


def megahertz(row, window):
    return number(row, "clock_toggles", "branch_activity.txt") / 2 / groups[window, "total"]["ns"] * 1e3


load = windows["load"]
idle = windows["idle"]
text = []
title = "Idle and full-load power"
text += [title, "=" * len(title), ""]
text.append(
    f"This report gives the power of the routed layout of {arguments.run} (commit ``{arguments.commit}``) at TT, "
    f"0.7 V, 25 C, from the activity of the testbench's workload run, at full load and at idle. It is generated "
    f"by ``{arguments.command}`` from the tables that the power check writes, and is not edited by hand.")
text.append("")
text.append(
    f"The workload run on the RTL sets the windows. The full-load window runs from the first smoothed word to the "
    f"last merged word of the level, {load[0]:,} to {load[1]:,} ns ({load[1] - load[0]:,} ns), with both arrays "
    f"and the merge running and the streams at full rate. The idle window follows the end of the level, "
    f"{idle[0]:,} to {idle[1]:,} ns ({idle[1] - idle[0]:,} ns), with the clocks running, no valid input and no "
    f"register access. The final netlist ``{netlist}`` runs the same workload in the simulator, which counts the "
    f"toggles of every net from a given time to the end of the run, so the full-load activity is the run from "
    f"the window's start less the run from its end. Each net's activity is set on all of its pins, "
    f"which covers {coverage['load']}% of the pins at full load and {coverage['idle']}% at idle, and the power is computed on "
    f"``{layout}`` with {parasitics} and the kit's typical libraries.")
text.append("")

section = "Groups"
text += [section, "-" * len(section), ""]
text.append(
    "The clock network holds the clock buffers, the root and inferred clock gates and the nets that they drive. "
    "The registers include their own clock pins. The logic is every other standard cell. The judged figure is the "
    "design's total less the SRAMs, as the power check computes it.")
text.append("")
rows = [
    ["clock network", mw(groups["load", "clock"]["total_mw"]), mw(groups["idle", "clock"]["total_mw"]),
     mw(groups["idle", "clock"]["leakage_mw"])],
    ["registers", mw(groups["load", "sequential"]["total_mw"]), mw(groups["idle", "sequential"]["total_mw"]),
     mw(groups["idle", "sequential"]["leakage_mw"])],
    ["logic", mw(groups["load", "combinational"]["total_mw"]), mw(groups["idle", "combinational"]["total_mw"]),
     mw(groups["idle", "combinational"]["leakage_mw"])],
    ["standard cells, judged", mw(load_cells), mw(idle_cells), mw(cells("idle", "leakage_mw"))],
    ["SRAMs, specification", mw(specified), "not specified", "-"],
]
text.append(table(["group", "full load (mW)", "idle (mW)", "idle leakage (mW)"], rows))
text.append("")
text.append(
    f"Idle standard-cell power is {idle_cells:.3f} mW against {load_cells:.3f} mW at full load, {ratio:.1f}% "
    f"against the specification's limit of {limit:.0f}%, so the check {verdict}. The ratio is of standard-cell "
    f"power alone, as the limit states: the SRAMs are left out of both windows. With the SRAMs at the "
    f"specification's figures the full load is {load_cells + specified:.1f} mW.")
text.append("")

section = "SRAMs"
text += [section, "-" * len(section), ""]
text.append(
    "The specification gives the SRAMs' power for the static IR drop, and these figures stand for them here as "
    "estimates. It gives no idle figure.")
text.append("")
text.append(table(["macro", "count", "each (mW)", "together (mW)"],
                  [[master, sum(1 for value in instances.values() if value == master), f"{macro_mw[master]:.1f}",
                    f"{macro_mw[master] * sum(1 for value in instances.values() if value == master):.1f}"]
                   for master in masters] + [["all", len(instances), "-", f"{specified:.1f}"]]))
text.append("")
liberty = {window: groups[window, "macro"]["total_mw"] for window in windows}
gated_memories = [name for name, row in branches.items() if row["kind"] == "root_gate" and row["other"] != "-"
                  and any(entry.split(":")[0] in macro_mw for entry in row["other"].split(","))]
clocking = ("Some SRAMs are clocked behind a root gate" if gated_memories
            else "No SRAM is clocked behind a root gate")
views = f"The kit's SRAM views give {liberty['load']:.3f} mW at full load and {liberty['idle']:.3f} mW at idle"
if abs(liberty["load"] - liberty["idle"]) < 0.01 * liberty["load"]:
    views += ", nearly the same, because they charge their energy at every clock edge whatever the access"
text.append(f"{views}. They do not model access power and are not used. {clocking}, so their enables show "
            f"whether they are accessed:")
text.append("")
rows = []
for row in memories:
    if row["window"] != "load":
        continue
    idle_row = next((other for other in memories if other["window"] == "idle" and other["instance"] == row["instance"]
                     and other["pin"] == row["pin"]), None)
    if idle_row is None:
        fail(f"{folder}/memories.txt: no idle row for {row['instance']} {row['pin']}")
    rows.append([f"``{unit(row['instance'])}``", row["master"], row["pin"],
                 f"{100 * number(row, 'duty', 'memories.txt'):.1f}%",
                 f"{100 * number(idle_row, 'duty', 'memories.txt'):.1f}%", idle_row["toggles"]])
text.append(table(["SRAM", "macro", "enable", "high at full load", "high at idle", "toggles at idle"], rows))
text.append("")

section = "Root clock gates at idle"
text += [section, "-" * len(section), ""]
text.append(
    "The table gives the registers that each root clock gate of the RTL clocks, found by following its output through the clock buffers and the inferred gates below it, the clock "
    "at its output and its enable in each window, and the power of its branch (clock network and registers) at "
    "idle. The last rows are what the clock ports clock without a root gate.")
text.append("")
rows = []
for name, branch in branches.items():
    load_row = activity[name, "load"]
    idle_row = activity[name, "idle"]
    idle_toggles = number(idle_row, "clock_toggles", "branch_activity.txt")
    if branch["kind"] == "root_gate":
        state = "off" if idle_toggles == 0 else f"on, {megahertz(idle_row, 'idle'):.0f} MHz"
        enable = "-" if idle_row["enable_duty"] == "-" else f"{100 * number(idle_row, 'enable_duty', 'branch_activity.txt'):.0f}%"
        label = f"``{name}``"
    else:
        state = f"running, {megahertz(idle_row, 'idle'):.0f} MHz"
        enable = "-"
        label = f"``{name}`` port"
    units = "-" if branch["units"] == "-" else ", ".join(
        f"``{entry.split(':')[0]}`` {entry.split(':')[1]}" for entry in branch["units"].split(","))
    idle_power = (number(idle_row, "clock_mw", "branch_activity.txt")
                  + number(idle_row, "register_mw", "branch_activity.txt")) * 1e3
    rows.append([label, units, branch["gates"], branch["buffers"], f"{megahertz(load_row, 'load'):.0f} MHz",
                 state, enable, f"{idle_power:.1f}"])
text.append(table(["branch", "registers", "inferred gates", "buffers", "clock at full load", "clock at idle",
                   "enable at idle", "idle (uW)"], rows))
text.append("")
for name, row in branches.items():
    if row["other"] == "-":
        continue
    entries = [entry.split(":") for entry in row["other"].split(",")]
    label = f"``{name}`` port's" if row["kind"] == "clock_port" else f"``{name}``"
    text.append(f"The {label} branch also reaches {sum(int(count) for _, count in entries)} clock pins of other "
                f"cells ({', '.join(f'{master} {count}' for master, count in entries)}).")
    text.append("")
closed = [name for name in layout_gates if number(activity[name, "idle"], "clock_toggles", "") == 0]
text.append(
    f"{f'All {len(closed)}' if len(closed) == len(layout_gates) else f'{len(closed)} of the {len(layout_gates)}'} "
    f"root gates pass no clock edge in the idle window. The idle "
    f"standard-cell power is then that of the clock network from the ports to the root gates, the registers "
    f"that the ports clock directly, and leakage ({cells('idle', 'leakage_mw'):.3f} mW of the {idle_cells:.3f} mW).")
open(arguments.output, "w").write("\n".join(text) + "\n")
print(f"power summary: {arguments.output}")
