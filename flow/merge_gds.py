"""Stream the routed DEF to GDS with the standard cells' layouts merged in (KLayout)."""

import argparse
import os
import sys

import klayout.db as db

# ASAP7 layer numbers of the routing metals, as the platform's layer map gives them
METALS = [19, 20] + [10 * n for n in range(3, 10)]
DRAWN, PIN = 0, 251


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    platform = os.environ["PLATFORM_DIR"]
    top_name = os.environ["DESIGN_NAME"]
    tags = [vt.replace("VT", "") for vt in os.environ["ASAP7_USE_VT"].split()]

    # Technology
    # The .lyt names its LEF files relative to the DEF's folder, so the list is replaced by absolute paths;
    # a LEF that is not found would cost the DEF its vias with no more than a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
    lef_files += os.environ["ADDITIONAL_LEFS"].split()
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no LEF {path}")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {top_name}")

    # Cell views
    # The DEF reader fills each cell with its LEF abstract. Those of the standard cells are emptied and
    # take their layout from the kit's GDS. The fakeram macros have no GDS in the kit and keep their
    # abstract (outline and pins), which sign-off treats as a black box.
    macros = set()
    for path in os.environ["ADDITIONAL_LEFS"].split():
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name in macros:
            continue
        cell.clear()
    for tag in tags:
        path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no GDS {path}")
        layout.read(path)

    # Block pins
    # Pins come out of the DEF on the pin datatype only; they are copied to the drawn datatype, so that
    # the rule deck and the trace see them as metal.
    for number in METALS:
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN)
        top.shapes(drawn).insert(top.shapes(pins))

    # Only the top cell's tree is kept, which drops the kit's unused cells.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in macros:
            print(f"merge_gds: ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"merge_gds: ERROR cell {cell.name} is placed nowhere")
            errors += 1
    placed = sum(1 for _ in result.cell(top_name).each_inst())
    print(f"merge_gds: {placed} instances, {result.cells()} cells, {errors} errors")
    if errors:
        sys.exit(1)
    result.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
