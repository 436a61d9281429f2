#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the platform's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="vxc")
parser.add_argument("--macro-lef", action="append", default=[], help="abstract of each SRAM, as the layout was made with")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["R", "L", "SL"]
macros = ["fakeram_256x64", "fakeram7_2048x39"]

# layer map and reader settings from the platform's technology file
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning, so every LEF is given
# here by its full path.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += arguments.macro_lef
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# replace the abstracts by the drawn cells; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# keep only what the top cell uses, so that the other library cells drop out
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(arguments.top).copy_tree(top)

# the platform ships no layout for the SRAMs, which stay empty black boxes
errors = 0
black_box = re.compile("|".join(macros))
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != arguments.top:
        if black_box.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1

streamed.write(arguments.gds_file)
cells = sum(1 for _ in streamed.each_cell())
print(f"gds: wrote {arguments.gds_file}, {cells} cells")
sys.exit(1 if errors else 0)
