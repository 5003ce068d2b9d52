# Bond pad layout and abstract

import os
import re
import subprocess
import sys

import klayout.db as db

OUT = os.environ["FLOW_OUT"]
KIT_KLAYOUT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
NAME = "bondpad_70x70"
SIDE = 70.0

# The neck leaves the pad opening on every metal of the pad and runs over
# the I/O cell's 3 um pad pin strip. The kit's deck asks for a metal exit
# of 7 um from the pad (Pad.fR), and the pin strip alone gives 3 um, with
# the I/O cell's supply rails 4 um past it. The neck is 8 um long, so the
# exit is 8 um and the pad lies 5 um clear of the I/O cell.
NECK = 8.0


def routing_layers():
    """Return the drawing layer and datatype of each metal, from the kit's layer map."""
    layers = {}
    with open(os.path.join(KIT_KLAYOUT, "tech", "sg13g2.map")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and re.fullmatch(r"(Top)?Metal\d", fields[0]) and "NET" in fields[1].split(","):
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if len(layers) != 7:
        sys.exit(f"bondpad_lef: expected 7 metals in the layer map, found {sorted(layers)}")
    return layers


def main():
    folder = os.path.join(OUT, "lef")
    os.makedirs(folder, exist_ok=True)

    # Draw the pad with the kit's generator
    kit_gds = os.path.join(folder, f"{NAME}_kit.gds")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KIT_KLAYOUT)
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(KIT_KLAYOUT, "tech", "scripts", "bondpad.py"),
                    "-rd", f"diameter={SIDE}", "-rd", "shape=square", "-rd", f"output={kit_gds}"],
                   env=environment, check=True)
    kit = db.Layout()
    kit.read(kit_gds)

    # Centre the kit's pad in the lower 70 um square of the cell
    # The kit draws the pad around its origin, and the cell's origin is its
    # lower left corner.
    layout = db.Layout()
    layout.dbu = kit.dbu
    side = round(SIDE / layout.dbu)
    pad = layout.create_cell(f"{NAME}_kit")
    pad.copy_tree(kit.top_cell())
    if pad.bbox() != db.Box(-side // 2, -side // 2, side // 2, side // 2):
        sys.exit(f"bondpad_lef: the kit's pad spans {pad.bbox()}, not {SIDE} um square")
    cell = layout.create_cell(NAME)
    cell.insert(db.CellInstArray(pad.cell_index(), db.Trans(side // 2, side // 2)))

    # Add the neck on every metal that the pad draws
    neck = db.Box(0, side, side, side + round(NECK / layout.dbu))
    metals = []
    for name, (layer, datatype) in routing_layers().items():
        index = layout.find_layer(layer, datatype)
        if index is not None and not db.Region(cell.begin_shapes_rec(index)).is_empty():
            cell.shapes(index).insert(neck)
            metals.append((name, index))
    if not metals:
        sys.exit("bondpad_lef: the kit's pad draws no metal")

    gds = os.path.join(folder, f"{NAME}.gds")
    layout.write(gds)
    print(f"bondpad_lef: wrote {gds}, {len(metals)} metals with an {NECK} um neck", flush=True)

    # Take each metal as a pin shape
    # Every metal of the cell is on the pad's net, so nothing is left for an
    # obstruction, and a metal that the cell does not draw gets no shape.
    lines = ["VERSION 5.8 ;", "", f"MACRO {NAME}", "  CLASS COVER ;", "  ORIGIN 0 0 ;",
             f"  FOREIGN {NAME} 0 0 ;", f"  SIZE {SIDE:.3f} BY {SIDE + NECK:.3f} ;", "  SYMMETRY X Y R90 ;",
             "  PIN pad", "    DIRECTION INOUT ;", "    USE SIGNAL ;", "    PORT"]
    for name, index in metals:
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        pieces = [shape.simple_polygon for shape in region.decompose_trapezoids(db.Polygon.TD_simple).each()]
        if not all(piece.is_box() for piece in pieces):
            sys.exit(f"bondpad_lef: {name} of the bond pad is not made of rectangles")
        lines.append(f"      LAYER {name} ;")
        for box in sorted(piece.bbox() for piece in pieces):
            lines.append("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(
                box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        print(f"bondpad_lef: {name} pin of {len(pieces)} rectangles, {region.area() * layout.dbu ** 2:.1f} um2", flush=True)
    lines += ["    END", "  END pad", f"END {NAME}", "", "END LIBRARY", ""]

    lef = os.path.join(folder, f"{NAME}.lef")
    with open(lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bondpad_lef: wrote {lef}", flush=True)


if __name__ == "__main__":
    main()
