# Hand-off GDS read-back

import os
import sys

import pya


def fail(detail):
    print("FAIL gds: " + detail)
    sys.exit(1)


path = gds_file
if not os.path.exists(path) or os.path.getsize(path) == 0:
    fail(path + " is missing or empty")
print("handoff check: reading %s, %d bytes" % (path, os.path.getsize(path)))

# Check a copy cut in half
if globals().get("fault", "") == "gds_truncated":
    os.makedirs(scratch_dir, exist_ok=True)
    copy = os.path.join(scratch_dir, os.path.basename(path))
    with open(path, "rb") as source, open(copy, "wb") as target:
        target.write(source.read(os.path.getsize(path) // 2))
    print("handoff check: fault put in, checking " + copy)
    path = copy

# Read the stream
layout = pya.Layout()
try:
    layout.read(path)
except Exception as error:
    fail("KLayout stopped reading %s: %s" % (path, error))

# Find the top cell and its contents
if not layout.has_cell(design):
    fail("no cell " + design)
top = layout.cell(design)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail("top cells %s, expected %s alone" % (", ".join(tops), design))
box = top.dbbox()
if top.is_empty() or box.empty() or box.width() == 0 or box.height() == 0:
    fail(design + " is empty")
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
instances = top.child_instances()

summary = "top cell %s, %.3f x %.3f um, %d instances, %d shapes of its own, %d cells, %d layers" % (
    design, box.width(), box.height(), instances, shapes, layout.cells(), len(layout.layer_indexes()))
print("PASS gds: " + summary)
if not globals().get("fault", ""):
    with open(report_file, "w") as report:
        report.write("gds: " + summary + "\n")
