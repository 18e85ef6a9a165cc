# ============================================================================
# check_gds.py - the hand-off GDS of both levels read back in KLayout
# ============================================================================

import re
import sys
from pathlib import Path

import klayout.db as db

handoff = Path(sys.argv[1])
faults = []
lines = []


def lef_size(level):
    text = (handoff / "lef" / f"{level}.lef").read_text()
    match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not match:
        raise SystemExit(f"check_gds: no SIZE in {level}.lef")
    return float(match.group(1)), float(match.group(2))


def placed_cells(cell):
    # Via cells are the DEF's own; every other reference is an instance
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if "VIA" in name:
            continue
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


layouts = {}
for level in ("channel", "cell_search"):
    layout = db.Layout()
    layout.read(str(handoff / "gds" / f"{level}.gds"))
    layouts[level] = layout
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"{level}.gds: top cells {tops}")
        continue
    top = layout.top_cell()

    # Outline as the abstract gives it
    width, height = lef_size(level)
    box = top.dbbox()
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or \
            abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
        faults.append(f"{level}.gds: outline {box}, LEF {width} x {height}")

    # One cell reference for each instance of the final database
    counts = placed_cells(top)
    expected = int((handoff / "work" / f"{level}_instances.txt").read_text().split()[0])
    placed = sum(counts.values())
    if placed != expected:
        faults.append(f"{level}.gds: {placed} instances, the final database has {expected}")
    lines.append(f"{level}.gds: top cell {level}, {box.width():.2f} x {box.height():.2f} um, "
                 f"{placed} instances as in the final database")

# The partition inside the top is the partition's own layout
top = layouts["cell_search"].top_cell()
partitions = placed_cells(top).get("channel", 0)
if partitions != 4:
    faults.append(f"cell_search.gds: {partitions} instances of channel")
inner = layouts["cell_search"].cell("channel")
alone = layouts["channel"].top_cell()
if inner is None or inner.child_instances() != alone.child_instances() or inner.dbbox() != alone.dbbox():
    faults.append("cell_search.gds: its channel cell differs from channel.gds")
else:
    lines.append(f"cell_search.gds: {partitions} channel instances, each with "
                 f"{inner.child_instances()} references as in channel.gds")

for fault in faults:
    lines.append(f"FAULT {fault}")
verdict = "FAIL" if faults else "PASS"
lines.append(f"check_gds: {verdict}, {len(faults)} faults")
(handoff / "readback").mkdir(exist_ok=True)
(handoff / "readback" / "gds.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
