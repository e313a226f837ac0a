import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="dmr_node")
    parser.add_argument("--black-box", action="append", default=[],
                        help="master that has no layout and stays an empty cell")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology count from the DEF's folder, so they are
    # given here in full to keep the vias of a DEF read from anywhere.
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(platform, "lef", "fakeram_256x64.lef")]
    config.read_lef_with_def = False
    config.macro_layout_files = sorted(
        path for path in glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))
        if "SRAM" not in path)
    # cells come from their layouts only, never from LEF abstracts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # every placed master needs a layout unless it is a black box
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    unexpected = sorted(name for name in empty if name not in args.black_box)
    if unexpected:
        sys.exit("gds: cells without a layout: " + ", ".join(unexpected))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(args.gds_file, writer)
    print(f"gds: {args.gds_file}, {len(list(top.each_inst()))} instances in {args.top}, "
          f"black boxes {', '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
