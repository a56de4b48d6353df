import argparse
import pathlib

import klayout.db as db


def cell_files(platform, sram):
    lefs = [
        platform / "lef" / "sg13g2_tech.lef",
        platform / "lef" / "sg13g2_stdcell.lef",
        platform / "lef" / "sg13g2_io.lef",
        platform / "lef" / "bondpad_70x70.lef",
        sram / "lef" / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
        sram / "lef" / "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    ]
    layouts = [
        platform / "gds" / "sg13g2_stdcell.gds",
        platform / "gds" / "sg13g2_io.gds",
        platform / "gds" / "bondpad_70x70.gds",
        sram / "gds" / "RM_IHPSG13_1P_512x32_c2_bm_bist.gds",
        sram / "gds" / "RM_IHPSG13_1P_64x64_c2_bm_bist.gds",
    ]
    for path in lefs + layouts:
        if not path.is_file():
            raise SystemExit(f"missing {path}")
    return lefs, layouts


def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF with the cells' own layouts and the seal ring.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    lefs, layouts = cell_files(platform, pathlib.Path(args.sram))

    # The DEF brings wires, vias and pins; the cells stay empty (ghost cells) until their GDS is read.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(platform / "sg13g2.map")
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_fills = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design_cells = {cell.name for cell in layout.each_cell()}

    # cells' layouts
    for path in layouts:
        layout.read(str(path))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if empty:
        raise SystemExit(f"cells without a layout: {' '.join(empty[:10])}")
    unused = design_cells - {cell.name for cell in layout.each_cell()}
    if unused:
        raise SystemExit(f"cells lost in the merge: {' '.join(sorted(unused)[:10])}")

    # The seal ring goes into the design's own top cell, at the origin of the die.
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    if seal_top is None:
        raise SystemExit(f"{args.seal} has no top cell")
    top.copy_tree(seal_top)

    layout.write(args.out)
    print(f"gds_merge: {top.name}, {layout.cells()} cells, seal ring {seal_top.name}, written to {args.out}")


if __name__ == "__main__":
    main()
