# GDS check: every instance of the LVS netlist placed, nothing outside the LEF's outline
# GDS, NETLIST and LEF name the views. CASE, if set, names a Python file run on the layout first.
import os
import re
import sys

import klayout.db as db

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def check():
    for name in ("GDS", "NETLIST", "LEF"):
        if not os.path.isfile(os.environ.get(name, "")):
            raise ValueError(f"{name} does not name a file")

    with open(os.environ["NETLIST"]) as source:
        netlist = source.read()
    expected = {}
    for cell in INSTANCE.findall(netlist):
        if cell != "module":
            expected[cell] = expected.get(cell, 0) + 1
    if not expected:
        raise ValueError(f"{os.environ['NETLIST']} has no instances")

    with open(os.environ["LEF"]) as source:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", source.read(), re.M)
    if not size:
        raise ValueError(f"{os.environ['LEF']} gives no SIZE")
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

    layout = db.Layout()
    layout.read(os.environ["GDS"])
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "komarom_bank":
        raise ValueError(f"the GDS has the top cells {[cell.name for cell in tops]}, komarom_bank expected")
    top = tops[0]
    if os.environ.get("CASE"):
        with open(os.environ["CASE"]) as source:
            exec(source.read(), {"db": db, "layout": layout, "top": top})

    placed = {}
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
    misses = []

    # instances, by cell
    for cell, count in sorted(expected.items()):
        if placed.get(cell, 0) != count:
            misses.append(f"{cell}: {count} in the netlist, {placed.get(cell, 0)} in the GDS")
    # Anything else placed in the top must be one of the router's via cells.
    others = sorted(cell for cell in placed if cell not in expected and not cell.startswith("VIA"))
    if others:
        misses.append(f"{len(others)} cells in the GDS that the netlist does not name ({', '.join(others[:5])})")
    empty = sorted(cell for cell in expected if layout.cell(cell) is not None and layout.cell(cell).bbox().empty())
    if empty:
        misses.append(f"{len(empty)} cells with no layout ({', '.join(empty[:5])})")
    outline_only = []
    boundary = layout.find_layer(100, 0)
    for cell in sorted(expected):
        if layout.cell(cell) is None:
            continue
        layers = [index for index in layout.layer_indexes() if not layout.cell(cell).bbox_per_layer(index).empty()]
        if layers == [boundary]:
            outline_only.append(cell)
    print(f"{sum(expected.values())} instances of {len(expected)} cells in the netlist, "
          f"{sum(placed.get(cell, 0) for cell in expected)} of them placed in the GDS")
    print(f"cells with an outline and no other layout: {', '.join(outline_only) or 'none'}")

    # outline
    outside = []
    limit = outline.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty() and not (limit.contains(box.p1) and limit.contains(box.p2)):
            outside.append(f"{layout.get_info(index)} reaches {box.to_dtype(layout.dbu)}")
    print(f"outline {outline}: {len(outside)} layers reach outside it")
    if outside:
        misses.append(f"shapes outside the outline on {len(outside)} layers ({'; '.join(outside[:3])})")
    return misses


try:
    misses = check()
except (OSError, RuntimeError, ValueError) as error:
    misses = [str(error)]
if misses:
    print("FAIL handoff_gds: " + "; ".join(misses))
    sys.exit(1)
print("PASS handoff_gds")
