import json
import sys

usage = "usage: eco_design.py ROOT [--period-ns NS --out FILE --sdc FILE] [RUN=ARGUMENTS ...]"
arguments = sys.argv[1:]
if not arguments:
    sys.exit(usage)
root = arguments.pop(0)
# a speed grade: clk at its own period, in every run of the bench too, in a file of its own
period = None
sdc = None
output = f"{root}/design.json"
while arguments and arguments[0].startswith("--"):
    if len(arguments) < 2 or arguments[0] not in ("--period-ns", "--out", "--sdc"):
        sys.exit(usage)
    option, value = arguments.pop(0), arguments.pop(0)
    if option == "--period-ns":
        period = value
        float(period)
    elif option == "--sdc":
        sdc = value
    else:
        output = value
added = dict(item.split("=", 1) for item in arguments)

# the patched copy's sources, and the runs of release 1.0 with the copy's own arguments added
design = json.load(open("design.json"))
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
runs = []
for run in design["bench"]["plusargs"]:
    name = run.split()[0].removeprefix("+test=")
    runs.append(f"{run} {added.pop(name)}" if name in added else run)
if added:
    sys.exit(f"eco_design.py: no run {', '.join(sorted(added))} in design.json")
if period is not None:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("eco_design.py: design.json has no single clk")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    runs = [f"{run} +period_ns={period}" for run in runs]
design["bench"]["plusargs"] = runs
# a release with constraints of its own
if sdc is not None:
    design["flow"]["sdc"] = [sdc]

with open(output, "w") as out:
    out.write(json.dumps(design, indent=2) + "\n")
