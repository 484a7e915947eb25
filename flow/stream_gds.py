"""Stream a level's DEF to GDS, with the layouts of its cells merged in.

usage: stream_gds.py DEF OUT.gds LAYER_MAP LEF ... -- GDS ...

Cells of the DEF come in as empty placeholders, which the GDS files then
fill, in the order given. A cell that a later file holds again keeps its
first layout, so a group's GDS with its own copy of the standard cells
adds nothing twice. A cell left without a layout, or an instance outside
the die, is an error.
"""

import os
import re
import sys
import tempfile

import klayout.db as db


def with_origin(lef_path, folder):
    """KLayout places a mirrored macro by its ORIGIN, and one without it
    lands a whole height off. write_abstract_lef leaves ORIGIN out, so a
    run-time copy gets ORIGIN 0 0 wherever a macro has none."""
    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    out = []
    macro = None
    changed = False
    for line in lines:
        out.append(line)
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            start = len(out)
            continue
        if macro and re.match(rf"\s*END\s+{re.escape(macro)}\s*$", line):
            body = out[start:]
            if not any(re.match(r"\s*ORIGIN\b", item) for item in body):
                out.insert(start, "  ORIGIN 0 0 ;")
                changed = True
            macro = None
    if not changed:
        return lef_path
    copy = os.path.join(folder, os.path.basename(lef_path))
    with open(copy, "w") as handle:
        handle.write("\n".join(out))
    return copy


def main(argv):
    if "--" not in argv or len(argv) < 6:
        raise SystemExit(__doc__)
    split = argv.index("--")
    def_path, out_path, layer_map = argv[1:4]
    lefs = argv[4:split]
    gds_files = argv[split + 1:]

    layout = db.Layout()
    with tempfile.TemporaryDirectory(prefix="stream_gds_") as folder:
        options = db.LoadLayoutOptions()
        lefdef = options.lefdef_config
        lefdef.map_file = layer_map
        lefdef.lef_files = [with_origin(lef, folder) for lef in lefs]
        lefdef.macro_resolution_mode = 2
        lefdef.read_lef_with_def = False
        layout.read(def_path, options)
    top = layout.top_cell()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in gds_files:
        layout.read(gds, merge)

    # cells of the merged files that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            cell.prune_cell()

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if missing:
        raise SystemExit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # every macro and block must stand inside the die
    die = die_box(def_path, layout.dbu)
    outside = []
    for inst in top.each_inst():
        box = inst.bbox()
        if not box.empty() and not box.inside(die):
            outside.append(f"{inst.cell.name} at {inst.trans}")
    if outside:
        raise SystemExit(f"stream_gds: {len(outside)} instances outside the die: {'; '.join(outside[:5])}")

    # No time stamps, so that a stage run again on the same layout writes
    # the same bytes, which sign-off compares to the GDS it judged.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out_path, save)
    print(f"stream_gds: {out_path}: top cell {top.name}, {layout.cells()} cells from {len(gds_files)} files")


def die_box(def_path, dbu):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units / dbu for value in match.groups())
                return db.Box(int(x0), int(y0), int(x1), int(y1))
    raise SystemExit(f"stream_gds: {def_path} has no DIEAREA")


if __name__ == "__main__":
    main(sys.argv)
