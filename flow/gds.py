# GDS merge

import os
import sys

import klayout.db as db

project_dir = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
build_dir = os.path.join(project_dir, "build", os.environ.get("FLOW_OUTLINE", "standard"), "flow")
def_file = os.environ.get("GDS_DEF", os.path.join(build_dir, "final.def"))
gds_file = os.environ.get("GDS_OUT", os.path.join(build_dir, "final.gds"))
design_name = "spgemm_engine"

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
vt_tags = ["R", "L", "SL"]

# Find the macros among the DEF's components
# A master that is no standard cell and has an abstract of its own in the kit is a macro.
macro_masters = []
if os.path.isfile(def_file):
    with open(def_file) as stream:
        in_components = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if "_ASAP7_" not in master and master not in macro_masters and \
                        os.path.isfile(os.path.join(lef_dir, f"{master}.lef")):
                    macro_masters.append(master)
macro_masters.sort()
print(f"gds: macros {', '.join(macro_masters) or 'none'}", flush=True)
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
lef_files += [os.path.join(lef_dir, f"{master}.lef") for master in macro_masters]
cell_gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_tags]

# Check the inputs
for path in [def_file] + lef_files + cell_gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# Take the reader settings and layer map from the kit's technology
# The technology names its LEF relative to the flow's folder, so the LEF list is given here in full.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

# Read the routed DEF
# Each cell comes in as an empty cell of its name, which the cell GDS fills below.
layout = db.Layout()
layout.dbu = technology.dbu
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"gds: no cell {design_name} in {def_file}")

# Fill the cells from the kit's GDS
for path in cell_gds_files:
    print(f"gds: reading {path}", flush=True)
    layout.read(path)

# Check that only the macros stay empty
# The fakeram and fakeregfile macros have no layout, so they stay as black boxes with their name.
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell()
               or layout.cell(index).is_empty())
unexpected = [name for name in empty if name not in macro_masters]
print(f"gds: {len(used)} cells under {design_name}, empty: {', '.join(empty) or 'none'}")
if unexpected:
    sys.exit(f"gds: {len(unexpected)} cells have no layout: {', '.join(unexpected[:10])}")
for index in used:
    cell = layout.cell(index)
    if cell.name in macro_masters:
        cell.ghost_cell = False

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write
layout.write(gds_file)
print(f"gds: wrote {gds_file} ({os.path.getsize(gds_file) / 1e6:.1f} MB)")
