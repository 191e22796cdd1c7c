import os
import re
import sys

import klayout.db as db

# INPUTS
# klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd out=GDS, or $PYTHON_EXE scripts/merge_gds.py DEF GDS
if "def" in globals():
    def_file, out_file = globals()["def"], globals()["out"]
else:
    def_file, out_file = sys.argv[1], sys.argv[2]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
with open(def_file) as handle:
    text = handle.read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]
for path in lef_files + gds_files:
    if not os.path.exists(path):
        sys.exit("merge_gds: missing " + path)

# DEF
# Wires, vias and pins go to the kit's layers through its stream map, and the cells come in as
# outlines from their LEF. Pin shapes land on the drawing and the pin datatypes, with their labels.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places is emptied and filled from the kit's GDS. Cells of the GDS files that
# the design does not use are left out.
library = db.Layout()
for path in gds_files:
    library.read(path)
if library.dbu != layout.dbu:
    sys.exit("merge_gds: database units differ, %g against %g" % (library.dbu, layout.dbu))

missing = []
for name in sorted(masters):
    source = library.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        missing.append(name)
        continue
    target.clear()
    target.copy_tree(source)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(missing))

layout.write(out_file)
print("merge_gds: %s, %d cell layouts from %d GDS files, %d of them SRAMs" % (out_file, len(masters), len(gds_files), len(srams)))
