import json
import sys

if len(sys.argv) < 2:
    sys.exit("usage: eco_design.py ROOT [RUN=ARGUMENTS ...]")
root = sys.argv[1]
added = dict(item.split("=", 1) for item in sys.argv[2:])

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
design["bench"]["plusargs"] = runs

with open(f"{root}/design.json", "w") as out:
    out.write(json.dumps(design, indent=2) + "\n")
