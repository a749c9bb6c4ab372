# Reads the merged GDS back with KLayout and lists its cell tree two levels
# down. Run as: klayout -zz -rd gds=FILE -r readback_gds.py
import sys

import pya as db

expected_copies = {"bin_slice": 4, "front_end": 1}
top_name = "uelzen_bin"
failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


gds = globals().get("gds")
try:
    layout = db.Layout()
    layout.read(gds)
except Exception as error:
    print(f"FAIL {gds}: KLayout could not read it: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells are {tops}, not [{top_name!r}]")
    sys.exit(1)

top = layout.cell(top_name)
dbu = layout.dbu
box = top.bbox()
print(f"INFO {top_name}: {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, {layout.cells()} cells in the file")

# children of the top and of each partition
copies = {}
for instance in top.each_inst():
    name = instance.cell.name
    copies[name] = copies.get(name, 0) + 1
for name, count in sorted(copies.items(), key=lambda item: -item[1])[:8]:
    print(f"INFO   {name} x{count}")
for name, count in expected_copies.items():
    if copies.get(name, 0) != count:
        fail(f"{name} is placed {copies.get(name, 0)} times under {top_name}, not {count}")
        continue
    cell = layout.cell(name)
    children = sum(1 for _ in cell.each_inst())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    area = cell.bbox().width() * dbu * cell.bbox().height() * dbu
    if children == 0 or cell.bbox().empty():
        fail(f"{name} holds no cell")
        continue
    print(f"PASS {name}: {count} copies, {children} instances and {shapes} shapes of its own, {area:.1f} um2")

if failures:
    print(f"FAIL readback gds: {len(failures)} problems")
    sys.exit(1)
print(f"PASS readback gds: {top_name} with {sum(expected_copies.values())} partition copies")
