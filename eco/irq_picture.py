# ============================================================================
# irq_picture.py : where the ECO's new cells went
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, action="append")
parser.add_argument("--summary", required=True)
parser.add_argument("--output-dir", required=True)
args = parser.parse_args()

# Cell sizes from the LEF
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

# New cells from the table of the change's summary
cells = []
in_table = False
for line in open(args.summary):
    if re.match(r"^cell\s+master\s+x\s+y", line):
        in_table = True
        continue
    match = re.match(r"^(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$", line.strip())
    if in_table and match:
        name, master, x, y = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        cells.append((name, db.DBox(x, y, x + width, y + height)))
if not cells:
    raise SystemExit(f"no new cell in {args.summary}")

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()


def mark(box):
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0xFF2020
    marker.frame_color = 0xFFFFFF
    marker.line_width = 2
    marker.dither_pattern = 0
    return marker


# The whole die, each new cell drawn 30 um wide to be seen
die = view.cellview(0).cell.dbbox()
markers = [mark(box.enlarged(15, 15)) for _, box in cells]
view.zoom_box(die)
view.save_image(f"{args.output_dir}/irq_cells_die.png", 1000, round(1000 * die.height() / die.width()))
markers = []

# A closer picture of each group of three or more, a group ending where
# the next cell stands over 200 um further east
groups = []
for name, box in sorted(cells, key=lambda cell: cell[1].left):
    if groups and box.left - groups[-1][-1][1].right <= 200:
        groups[-1].append((name, box))
    else:
        groups.append([(name, box)])

index = 0
for group in groups:
    if len(group) < 3:
        continue
    index += 1
    area = db.DBox()
    for _, box in group:
        area += box
    area = area.enlarged(30, 30)
    markers = [mark(box) for _, box in group]
    view.zoom_box(area)
    view.save_image(f"{args.output_dir}/irq_cells_{index}.png", 900, round(900 * area.height() / area.width()))
    print(f"picture {index}: {len(group)} cells in {area}")
