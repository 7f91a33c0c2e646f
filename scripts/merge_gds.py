#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# GDS of a routed DEF with the cells' own layout
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_TECH = os.path.join(PLATFORM, "KLayout", "asap7.lyt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-only", nargs="*", default=["fakeram*"],
                        help="patterns of cells that the kit ships without layout")
    args = parser.parse_args()

    # Layer map and DEF options from the kit's layer technology
    tech = db.Technology()
    tech.load(LAYER_TECH)
    options = tech.load_layout_options
    config = options.lefdef_config
    # LEF paths are given in full, because the technology's own are relative
    # to a folder that does not exist here, and a via whose LEF is missing is
    # dropped with a warning only.
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells drawn in the GDS files replace their LEF views
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    instantiated = {layout.cell(index).name for index in top.each_child_cell()}
    for name in sorted(instantiated & drawn):
        layout.cell(name).clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, gds_options)

    # The SRAMs ship without layout and keep their LEF view. Any other cell
    # without shapes would leave a hole in the GDS.
    missing = [name for name in sorted(instantiated - drawn)
               if not any(fnmatch.fnmatch(name, pattern) for pattern in args.lef_only)
               and layout.cell(name).bbox().empty()]
    if missing:
        sys.exit("cells without layout: " + " ".join(missing[:20]))

    # Library cells that the design does not use
    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.is_top() and cell.cell_index() != top.cell_index()]
    for index in unused:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)

    # No time stamps, so that the same layout always gives the same bytes and
    # the sign-off command's record of its inputs stays valid.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"wrote {args.out}: top {top.name}, {len(instantiated)} cell types, "
          f"{len(instantiated & drawn)} from GDS")


if __name__ == "__main__":
    main()
