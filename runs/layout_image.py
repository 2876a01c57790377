"""Placed layout picture for the run records.

Usage: $PYTHON_EXE runs/layout_image.py DESIGN.odb PICTURE.png

OpenROAD's save_image writes nothing on this machine (GUI-0078), so OpenROAD
lists the placed boxes and KLayout draws them: macros grey, standard cells
coloured by their top-level unit, repair buffers and taps dark, signal pins
white.
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

units = {
    "u_sel": 0xE6194B, "u_ingress": 0x3CB44B, "u_tracker": 0x4363D8, "u_defer": 0xF58231,
    "u_bank0": 0x911EB4, "u_bank1": 0x46F0F0, "u_decide": 0xF032E6, "u_snoop_seq": 0xBCF60C,
    "u_rsp": 0xFABEBE, "u_egress": 0x008080, "u_ring": 0xE6BEFF, "u_cfg": 0x9A6324,
}
other = 0x505050
macro = 0xB0B0B0
pin = 0xFFFFFF

dump = r"""
read_db $::env(IMAGE_ODB)
set out [open $::env(IMAGE_BOXES) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
  }
}
close $out
"""


def list_boxes(odb_path, folder):
    print(f"layout_image: reading {odb_path}")
    script = os.path.join(folder, "dump.tcl")
    boxes = os.path.join(folder, "boxes.txt")
    with open(script, "w") as handle:
        handle.write(dump)
    environment = dict(os.environ, IMAGE_ODB=odb_path, IMAGE_BOXES=boxes)
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, env=environment, stdout=subprocess.DEVNULL)
    with open(boxes) as handle:
        return [line.split() for line in handle]


def draw(rows, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    colours = {name: colour for name, colour in units.items()}
    colours.update(other=other, macro=macro, pin=pin, die=0x202020)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}

    for kind, x0, y0, x1, y1, *rest in rows:
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "cell":
            unit = rest[0].split(".")[0]
            kind = unit if unit in units else "other"
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    for name, colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[name]}/0@1"
        properties.source_layer_index = layers[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 600)
    print(f"layout_image: {png_path} written, {os.path.getsize(png_path)} bytes")


def main():
    odb_path, png_path = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    with tempfile.TemporaryDirectory() as folder:
        draw(list_boxes(odb_path, folder), png_path)


main()
