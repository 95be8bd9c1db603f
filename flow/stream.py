# GDS stream of a routed partition or of the top

import json
import os
import re
import sys

import klayout.db as db


def main():
    def_file, settings_file, out_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    with open(settings_file) as handle:
        settings = json.load(handle)

    # Read the DEF with the platform's layer map and every LEF by absolute path
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macros"]]
    partitions = settings.get("partitions", {})
    lefs += [os.path.abspath(views["lef"]) for views in partitions.values()]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"stream: read {def_file}, top cell {top.name}")

    # Empty every cell but the top and the vias, then take the cells' layout from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Take each partition's layout from its own stream, by the partition's cell name
    # A partition's stream holds the kit cells too, so the kit's layout is read after it and
    # replaces those cells whole rather than adding a second copy of their shapes.
    build = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for name in partitions:
        stream = os.path.join(build, name, "6_final.gds")
        if not os.path.exists(stream):
            print(f"stream: no layout of {name} at {stream}")
            continue
        source = db.Layout()
        source.read(stream)
        if source.cell(name) is None:
            sys.exit(f"stream: {stream} holds no cell {name}")
        if source.dbu != layout.dbu:
            sys.exit(f"stream: {stream} has a database unit of {source.dbu} um, the top {layout.dbu} um")
        layout.read(stream, replace)
        print(f"stream: merged {name} from {stream}")
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), replace)
        print(f"stream: merged the {vt} cells")

    # Keep the top's tree alone
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(top.name).copy_tree(top)

    # The kit ships no layout for the fakeram macros, which stay empty black boxes
    macros = re.compile("|".join(re.escape(name) for name in settings["macros"]))
    missing = [cell.name for cell in final.each_cell() if cell.is_empty() and not macros.fullmatch(cell.name)]
    if missing:
        sys.exit(f"stream: no layout for {', '.join(sorted(missing))}")
    orphans = [cell.name for cell in final.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"stream: orphan cells {', '.join(sorted(orphans))}")

    final.write(out_file)
    print(f"stream: wrote {out_file} with {final.cells()} cells")


main()
