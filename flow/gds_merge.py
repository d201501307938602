#!/usr/bin/env python3
"""GDS merge of the final layout"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF out with the kit's cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--allow-empty", default="^fake(ram|regfile)",
                        help="cells that may have no layout: the kit's memory stand-ins have LEF only")
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, and the LEFs by full path
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds merge: {args.def_file} read, top {top.name}, {top.child_instances()} instances")

    # Take each cell's drawn layout from the kit
    cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if not cell_gds:
        sys.exit("gds merge: no cell layouts in the kit")
    used = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in cell_gds:
        layout.read(name, merge)
        print(f"gds merge: cells from {os.path.basename(name)}")

    # Drop the kit's cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # Every used cell needs a layout, unless it is allowed to stay empty
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    allowed = [name for name in empty if re.search(args.allow_empty, name)]
    missing = [name for name in empty if name not in allowed]
    print(f"gds merge: {len(used)} cells used, {len(allowed)} left empty as allowed: {' '.join(allowed)}")
    if missing:
        sys.exit(f"gds merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    layout.write(args.gds_file)
    print(f"gds merge: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
