import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
KIT_LEF_FILES = [
    os.path.join(PLATFORM, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]
CELL_GDS = [
    os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    for vt in ("R", "L", "SL")
]
PARTITION = "rach_part"
# The SRAMs have no layout in the kit and stay black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram_.*")


def main(def_file, gds_file, partition_lef=None, partition_gds=None):
    technology = db.Technology()
    technology.load(TECHNOLOGY)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute LEF paths, since the technology's own are relative to the DEF's folder and a miss only warns
    config.lef_files = KIT_LEF_FILES + ([os.path.abspath(partition_lef)] if partition_lef else [])
    config.read_lef_with_def = False
    # Cells and partitions come from GDS alone, never from LEF shapes
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cells of the same name are filled from the cell libraries
    for gds in CELL_GDS:
        layout.read(gds)

    # The partition's GDS holds its own copies of the kit's cells. Those already read are kept, and only the
    # partition's empty cell is filled.
    allowed = EMPTY_ALLOWED
    if partition_gds:
        partition_options = db.LoadLayoutOptions()
        partition_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(partition_gds, partition_options)
    elif partition_lef:
        allowed = re.compile(f"{EMPTY_ALLOWED.pattern}|{PARTITION}")
        print(f"stream_gds: no partition GDS, {PARTITION} stays an empty cell")

    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # Only the design's own hierarchy is written, not the unused library cells
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top.name)
    output_top.copy_tree(top)
    output.write(gds_file)

    partitions = sum(1 for instance in output_top.each_inst() if instance.cell.name == PARTITION)
    cells = sum(1 for _ in output_top.each_inst())
    print(f"stream_gds: {gds_file}: top {top.name}, {cells} instances, {partitions} partitions, {output.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: stream_gds.py DEF GDS [PARTITION_LEF [PARTITION_GDS]]")
    main(*sys.argv[1:])
