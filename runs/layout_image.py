"""Placed layout picture for the run records.

Usage: $PYTHON_EXE runs/layout_image.py DESIGN.odb PICTURE.png [WIDTH HEIGHT]

OpenROAD's save_image writes nothing on this machine (GUI-0078), so OpenROAD
lists the placed boxes and KLayout draws them: macros grey, standard cells
coloured by their top-level unit, repair buffers and taps dark, clock
buffers and gates yellow, signal pins white and the clock pin as a yellow
square. No wiring is drawn, so the power mesh hides nothing.

With IMAGE_PATH_CELLS naming a file of instance names, one a line in path
order (runs/worst_path.tcl writes one), those cells are joined by a white
line from the first to the last and marked with white squares; the launch
clock's buffers and gates are left out.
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
clock = 0xFFE119

dump = r"""
read_db $::env(IMAGE_ODB)
set out [open $::env(IMAGE_BOXES) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set output [$inst getFirstOutput]
  if {$kind eq "cell" && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    set kind clock
  }
  set loads {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [join [lrange $loads 0 7] " "]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set kind [expr {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk" ? "clockpin" : "pin"}]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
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


def draw(rows, png_path, width, height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    colours = {name: colour for name, colour in units.items()}
    colours.update(other=other, macro=macro, pin=pin, clock=clock, die=0x202020, path=0xFFFFFF)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}

    # Give each unnamed gate the unit of the cells it drives
    # Flat synthesis keeps the hierarchy only in register names, so a gate
    # takes the unit that most of its loads have, a few levels back from the
    # registers.
    unit_of = {}
    for row in rows:
        if row[0] in ("cell", "clock") and row[5].split(".")[0] in units:
            unit_of[row[5]] = row[5].split(".")[0]
    drives = {row[5]: row[6:] for row in rows if row[0] == "cell"}
    for _ in range(6):
        for name, loads in drives.items():
            if name in unit_of:
                continue
            found = [unit_of[load] for load in loads if load in unit_of]
            if found:
                unit_of[name] = max(set(found), key=found.count)

    for kind, x0, y0, x1, y1, *rest in rows:
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "cell":
            kind = unit_of.get(rest[0], "other")
        elif kind == "clockpin":
            # Mark the clock pin with a 5 um square, since the pin itself is a fraction of a pixel
            centre = box.center()
            box = db.Box(centre.x - 2500, centre.y - 2500, centre.x + 2500, centre.y + 2500)
            kind = "clock"
        top.shapes(layers[kind]).insert(box)

    # The path's cells, joined in order
    if os.environ.get("IMAGE_PATH_CELLS"):
        # The database keeps the netlist's escapes in its names, and timing
        # reports drop them
        centres = {row[5].replace("\\", ""): db.Box(int(row[1]), int(row[2]), int(row[3]), int(row[4])).center()
                   for row in rows if row[0] in ("cell", "clock", "macro")}
        with open(os.environ["IMAGE_PATH_CELLS"]) as handle:
            names = [line.strip().replace("\\", "") for line in handle if line.strip()]
        missing = [name for name in names if name not in centres]
        if missing or not names:
            raise SystemExit(f"layout_image: path cells not in the layout: {missing[:5]}")
        # Clock buffers and gates at the head of a path are the launch clock's
        clock_cells = {row[5].replace("\\", "") for row in rows if row[0] == "clock"}
        points = [centres[name] for name in names if name not in clock_cells]
        top.shapes(layers["path"]).insert(db.Path(points, 400))
        for point in points:
            top.shapes(layers["path"]).insert(db.Box(point.x - 1200, point.y - 1200, point.x + 1200, point.y + 1200))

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
    view.save_image(png_path, width, height)
    print(f"layout_image: {png_path} written, {os.path.getsize(png_path)} bytes")


def main():
    odb_path, png_path = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (900, 600)
    with tempfile.TemporaryDirectory() as folder:
        draw(list_boxes(odb_path, folder), png_path, width, height)


main()
