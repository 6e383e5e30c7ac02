import sys

import pya


def fail(message):
    print(f"FAIL views_read_gds: {message}")
    sys.exit(1)


# outline from the abstract, in microns
size = None
with open(lef) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 5 and words[0] == "SIZE" and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
            break
if size is None:
    fail(f"{lef} gives no SIZE")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["karaj_cce"]:
    fail(f"top cells {tops}, not karaj_cce alone")
top = layout.top_cell()
box = top.dbbox()
print(f"GDS {gds}: top cell {top.name}, {layout.cells()} cells, {layout.layers()} layers, "
      f"database unit {layout.dbu} um")
print(f"top cell box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print("layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))

# the outline of the abstract must hold every shape
if box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
    fail(f"shapes reach outside the abstract's {size[0]} by {size[1]} um")

# cells without a shape, which only the macros' kit views may be
allowed = set(empty_allowed.split())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_instances() == 0)
print(f"cells without shapes: {' '.join(empty) if empty else 'none'}")
unexpected = [name for name in empty if name not in allowed]
if unexpected:
    fail(f"cells without shapes: {' '.join(unexpected)}")
print("GDS read: passed")
