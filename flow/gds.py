# ============================================================================
# gds.py  Final GDS from the DEF and the kit's layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech")

    # The cells and SRAMs are read in place into one library layout
    library = db.Layout()
    for path in args.gds:
        library.read(path)

    # The LEF paths are absolute, because the reader otherwise looks for
    # them beside the DEF and streams the wires without their vias. Macros
    # come in as empty cells and are filled from the library below, since
    # the SRAM LEFs name no FOREIGN cell for the reader to find.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(kit, "sky130A.map")
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.top_cell()

    missing = []
    for cell in list(design.each_cell()):
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.copy_tree(source)
    if missing:
        print("gds.py: no layout for " + ", ".join(sorted(missing)[:10]), file=sys.stderr)
        return 1

    # The block's pins are drawn on the pin datatype only, and a wire at the
    # chip level can stop short of such a shape, so each is copied to the
    # drawing datatype.
    copied = 0
    for layer_number in METALS.values():
        source = design.find_layer(layer_number, PIN_DATATYPE)
        if source is None:
            continue
        target = design.layer(layer_number, DRAWN_DATATYPE)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    design.write(args.out)
    print(f"gds.py: {top.name} with {design.cells() - 1} cells, {copied} pin shapes copied, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
