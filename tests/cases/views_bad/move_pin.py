import sys
from pathlib import Path

# a copy of an abstract with every shape of one pin shifted by x and y in um
abstract, name, shift_x, shift_y, copy = sys.argv[1:6]
shift = (float(shift_x), float(shift_y))
inside = False
moved = 0
lines = []
for line in Path(abstract).read_text().splitlines():
    words = line.split()
    if words[:2] == ["PIN", name]:
        inside = True
    elif words[:2] == ["END", name]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        values = [float(value) + shift[index % 2] for index, value in enumerate(words[1:5])]
        line = line[:line.index("RECT")] + "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + " ;"
        moved += 1
    lines.append(line)
if not moved:
    sys.exit(f"{abstract}: pin {name} has no shape")
Path(copy).write_text("\n".join(lines) + "\n")
