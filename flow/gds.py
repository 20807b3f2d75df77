import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = "llx_port"
flavours = ("R", "L", "SL")
memories = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


# The script runner takes SystemExit for success, so faults leave through
# sys.exit with a code.
def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


# LAYOUT FROM DEF
# The platform's technology gives the layer map. Every LEF is named by its
# full path, since the technology's own paths count from the DEF's folder and
# a DEF read from elsewhere would lose its vias.
technology_file = f"{platform}/KLayout/asap7.lyt"
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours] + \
    [f"{platform}/lef/{memory}.lef" for memory in memories]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} has no cell {top_name}")

# CELL VIEWS
# Each standard cell's abstract gives way to its drawn view. The memories
# have no drawn view in the kit and keep their abstracts: outline and pins.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavour in flavours:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds", merge)
for cell in layout.top_cells():
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)

# PIN SHAPES
# The block's pins come on the pin datatype alone: they are copied to the
# drawn datatype of their metal, so that the wires reach metal.
config = ElementTree.parse(technology_file).getroot().find("reader-options/lefdef")
pin_datatype = int(config.findtext("pins-datatype"))
drawn_datatype = int(config.findtext("routing-datatype"))
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
if copied == 0:
    fail("no pin shape found in the top cell")

# CHECKS
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    fail(f"the merged layout has top cells {top_cells}, not {top_name} alone")
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()
                and layout.cell(instance.cell_index).name not in memories})
if empty:
    fail(f"cells without a drawn view: {', '.join(empty[:10])}")
# Signal vias from V2 up, which no standard cell holds, come only from the
# technology LEF's via definitions.
via_layers = [layout.find_layer(int(number), int(datatype)) for number, datatype in
              re.findall(r"'V[2-7] : (\d+)/(\d+)'", config.findtext("layer-map"))]
vias = 0
for index in via_layers:
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        vias += 1
        shapes.next()
if vias == 0:
    fail("the layout has no via from V2 up: the technology LEF was not applied")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances, {copied} pin shapes copied, {vias} vias")
