# GDS of the routed cckrx from its DEF and the kit's cell layouts, and a picture
#
# Run in KLayout: klayout -zz -r flow/gds.py -rd in_def=IN.def -rd out_gds=OUT.gds [-rd out_png=OUT.png]

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import pya

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "cckrx"
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def settings():
    """The kit's folders and LEF files as flow/settings.tcl gives them."""
    names = ["platform_dir", "tech_lef", "cell_lefs", "macro_lefs", "vt_flavours", "vt_suffix", "macro_masters"]
    script = "source flow/settings.tcl\n" + "".join(f'puts "{name}\\t${name}"\n' for name in names)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if run.returncode:
        sys.exit(f"gds: cannot read flow/settings.tcl: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


def layer_map(lyt):
    """The LEF and DEF layer map of the platform's KLayout technology."""
    text = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map")
    return pya.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", text)))


found = settings()
platform = found["platform_dir"][0]
suffix = dict(zip(found["vt_suffix"][0::2], found["vt_suffix"][1::2]))

# cell layouts of every flavour that the flow uses
cells = pya.Layout()
for flavour in found["vt_flavours"]:
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{suffix[flavour]}_220121a.gds"))

# The LEF files are named by full path, because the technology file's own
# paths count from the folder of the DEF and would lose the vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = found["tech_lef"] + found["cell_lefs"] + found["macro_lefs"]
config.layer_map = layer_map(os.path.join(platform, "KLayout", "asap7.lyt"))
config.read_all_layers = True
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = PIN_DATATYPE
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = True
config.cell_outline_layer = "BOUNDARY (100/0)"
config.macro_layouts = [cells]
config.macro_resolution_mode = 0

# The kit's GDS unit is 0.25 nm, finer than the DEF's 1 nm.
config.dbu = 0.00025

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"gds: {in_def} has no design {TOP}")

# Every standard cell must have come from the kit's layouts. The memories
# have none and stay empty, as black boxes.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in found["macro_masters"]:
        continue
    if "_ASAP7_75t_" in cell.name and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# The DRC deck reads metal on datatype 0, so the block's pins are drawn there
# too.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN_DATATYPE:
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(index))

layout.write(out_gds)
print(f"gds: wrote {out_gds} with {top.child_instances()} instances")

# Picture: signal metal on M3, M4, M6 and M7, drawn over each other in that
# order. M2 and M5 are left out, since their supply rails and straps would
# cover everything.
if "out_png" in globals():
    colors = {30: 0x3070FF, 40: 0x30C040, 60: 0xE04040, 70: 0xF0C020}
    view = pya.LayoutView()
    view.load_layout(out_gds, False)
    view.clear_layers()
    for number, color in colors.items():
        shown = pya.LayerPropertiesNode()
        shown.source = f"{number}/{DRAWN_DATATYPE}"
        shown.fill_color = color
        shown.frame_color = color
        shown.dither_pattern = 0
        view.insert_layer(view.end_layers(), shown)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_png, 900, 720)
    print(f"gds: wrote {out_png}")
