"""Streams a routed DEF to GDS with KLayout and fills each cell from the kit's or a block's GDS.

klayout -zz -r scripts/stream_gds.py -rd layout=DEF -rd out=GDS -rd lefs="LEF ..." -rd gds="GDS ..." -rd empty="REGEX ..."
"""
import os
import re
import sys

import pya

PLATFORM = "/opt/orfs/flow/platforms/asap7"


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so the status is given as a number.
    print(message, file=sys.stderr)
    sys.exit(1)


def stream(layout_file, out_file, lefs, gds_files, allowed_empty):
    tech = pya.Technology()
    tech.load(f"{PLATFORM}/KLayout/asap7.lyt")
    options = tech.load_layout_options
    config = options.lefdef_config
    # KLayout takes relative LEF paths from the DEF's folder, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    # Masters become empty cells under their LEF names, which the GDS files fill.
    config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(layout_file, options)
    top = layout.top_cell()

    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in gds_files:
        layout.read(gds, merge)

    used = set(top.called_cells())
    empty = [layout.cell(i).name for i in used if layout.cell(i).is_empty() or layout.cell(i).is_ghost_cell()]
    missing = [name for name in empty if not any(p.fullmatch(name) for p in allowed_empty)]
    if missing:
        fail(f"stream: {len(missing)} cells have no layout, such as {sorted(missing)[:5]}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())
    layout.write(out_file)
    print(f"stream: {out_file}, top cell {top.name}, {len(used)} cells, empty by leave: {sorted(empty)}")


arguments = globals()
if not arguments.get("layout") or not arguments.get("out"):
    fail("stream: layout and out are required")
stream(arguments["layout"], arguments["out"], arguments.get("lefs", "").split(),
       arguments.get("gds", "").split(), [re.compile(p) for p in arguments.get("empty", "").split()])
