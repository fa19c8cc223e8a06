"""Stream the routed DEF to GDS with the layouts of the kit's cells and SRAM."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.cells:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files and layer map relative to the DEF's
    # folder, so a DEF read from elsewhere loses its vias with only a
    # warning. All paths are therefore given whole.
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    if not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)

    # Each cell takes its drawn layout from the kit, not its LEF abstract.
    libraries = []
    drawn = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Every instance must have a drawn layout, and the routing must have its
    # vias. The kit's map writes pins on the drawing datatype too, so the
    # decks see them as metal.
    missing = set()
    vias = 0
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name.startswith("VIA_"):
            vias += 1
        elif name not in drawn:
            missing.add(name)
    if missing:
        sys.exit(f"gds: no drawn layout for {' '.join(sorted(missing))}")
    if not vias:
        sys.exit("gds: the routing has no vias")

    layout.write(args.out)
    print(f"gds: {args.out}, {top.child_instances()} instances, {vias} via cells")


if __name__ == "__main__":
    main()
