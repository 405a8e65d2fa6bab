"""Stream a routed DEF to GDS with the kit's layer map, with each cell's layout merged from its GDS."""

import argparse
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may lack a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    libraries = []
    sources = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    # Only cells that stand for LEF macros take a layout; via cells stay as the reader made them.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    # A cell without a layout stays empty, a black box. The DEF reader fills it with its LEF abstract, and the
    # SRAM's abstract ends its M4 supply rails 24 nm short of the signal pins on the same rows, which the deck
    # would then judge as drawn metal (M4.S.2, 40 nm end to end).
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = sources.get(cell.name)
        if source is None:
            missing.append(cell.name)
            cell.clear()
            continue
        cell.clear()
        cell.copy_tree(source)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    unexplained = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if unexplained:
        raise SystemExit("no layout for: " + " ".join(sorted(unexplained)[:20]))

    layout.write(args.out)
    print(f"wrote {args.out}: {layout.cells()} cells, {len(missing)} without a layout")


if __name__ == "__main__":
    main()
