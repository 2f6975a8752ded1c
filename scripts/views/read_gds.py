# ==========================================================================
# read_gds.py
# Read-back of the GDS against the LEF abstract
# ==========================================================================

# Usage: $PYTHON_EXE read_gds.py GDS LEF
import re
import sys

import klayout.db


def stop(text):
    print(f"VIEWS FAIL gds: {text}")
    sys.exit(1)


gds_file, lef_file = sys.argv[1:3]

layout = klayout.db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(str(error).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != ["geoduck_res"]:
    stop(f"top cells {tops}, not geoduck_res alone")
top = layout.cell("geoduck_res")

# Outline against the abstract's SIZE
with open(lef_file) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.MULTILINE)
if not size:
    stop(f"no SIZE in {lef_file}")
box = top.dbbox()
if (box.left, box.bottom) != (0, 0) or abs(box.width() - float(size[1])) > 1e-3 \
        or abs(box.height() - float(size[2])) > 1e-3:
    stop(f"outline {box} against the abstract's {size[1]} x {size[2]} um")

# The kit's fakeram views have no layout, so only their cells may be empty
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    stop(f"empty cells {unexpected}")

print(f"VIEWS PASS gds: top geoduck_res {box.width():.3f} x {box.height():.3f} um as in the abstract, "
      f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, empty: {' '.join(empty) or 'none'}")
