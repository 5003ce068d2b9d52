# Metal fill of kankan_corr

import argparse
import time

import klayout.db as db

TOP = "kankan_corr"
# Layer and the cell of the open-area grid in nm
METALS = {"Metal1": (8, 3500), "Metal2": (10, 3500), "Metal3": (30, 3500), "Metal4": (50, 3000), "Metal5": (67, 3000)}
DRAWING, PIN, FILL, NO_FILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
SRAM = (25, 0)

# Fill rules of the kit (Metal(n):filler), in nm
MIN_WIDTH = 1000
TO_METAL = 420
TO_TRANS = 1000

# Fill grid in nm
# Every fill piece is cut from the free area inside one cell of a 5 um
# grid, so the pieces stay below the 5 um maximum and the gaps between
# cells keep them apart. Narrow channels between wires get cells of 4.5 um
# and wide open areas 3.5 or 3 um, which holds open areas near 49% or 36%,
# so that the maximum densities still pass. Metal4 and Metal5 get the
# smaller cell because their open core area is large.
PITCH = 5000
DENSE_CELL = 4500
OPEN_WIDTH = 8000
TILE = 200000
BORDER = 10000


def read_region(layout, top, layer, datatype):
    """Return the flat, merged shapes of one layer."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def grid(frame, cell):
    """Return one square of the given size centred in every grid cell of the frame."""
    inset = (PITCH - cell) // 2
    squares = db.Region()
    for x in range(frame.left // PITCH * PITCH, frame.right, PITCH):
        for y in range(frame.bottom // PITCH * PITCH, frame.top, PITCH):
            squares.insert(db.Box(x + inset, y + inset, x + inset + cell, y + inset + cell))
    return squares


def fill_layer(layout, top, layer, blockage, inside, dense, sparse, threads):
    """Return the fill of one metal layer, computed tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = top.dbbox()
    processor.tile_origin(0, 0)
    processor.tile_size(TILE * layout.dbu, TILE * layout.dbu)
    processor.tile_border(BORDER * layout.dbu, BORDER * layout.dbu)
    processor.input("drawn", layout, top.cell_index(), layout.layer(layer, DRAWING))
    processor.input("pin", layout, top.cell_index(), layout.layer(layer, PIN))
    processor.input("blockage", blockage)
    processor.input("inside", inside)
    processor.input("dense", dense)
    processor.input("sparse", sparse)
    processor.var("to_metal", TO_METAL)
    processor.var("half_width", MIN_WIDTH // 2)
    processor.var("half_open", OPEN_WIDTH // 2)
    result = db.Region()
    processor.output("fill", result)

    # Cut the free area into grid cells and keep pieces of full width
    # Opening a piece squares off the corners that face a 45 degree wire (in
    # the pad ring's corner cells), so it is clipped to the cut again. Pieces
    # with such a slanted edge are dropped, because its corners fall off the
    # 5 nm grid, and so are pieces that still break width or spacing. The
    # free area is snapped to that grid too, since some I/O cell metal is off
    # it, and keeps 5 nm more than the rule from the metal to allow for that.
    processor.queue("""
        var window = _tile.sized(half_open * 2);
        var metal = (drawn + pin).merged;
        var free = ((inside & window) - metal.sized(to_metal + 5) - blockage).snapped(5, 5);
        var open = free.sized(-half_open).sized(half_open);
        var cut = ((free - open.sized(to_metal)) & dense) + (open & sparse);
        var pieces = (cut.sized(-half_width).sized(half_width) & cut).rectilinear;
        pieces = pieces - pieces.interacting(pieces.width_check(half_width * 2).polygons(1));
        pieces = pieces - pieces.interacting(pieces.space_check(to_metal).polygons(1));
        _output(fill, pieces & _tile);
    """)
    processor.execute(f"fill {layer}")
    return result


def fill_metals(input_gds, output_gds, keepout=None, threads=3):
    """Fill Metal1 to Metal5 of the chip inside its seal ring."""
    start = time.time()
    layout = db.Layout()
    layout.read(input_gds)
    top = layout.cell(TOP)
    frame = top.bbox()
    print(f"fill: read {input_gds} in {time.time() - start:.0f} s", flush=True)

    # Collect keep-outs shared by all layers
    inside = read_region(layout, top, *EDGE_SEAL).holes()
    shared = read_region(layout, top, *TRANS).sized(TO_TRANS) + read_region(layout, top, *NO_METAL_FILL)
    if keepout is not None:
        shared.insert(keepout)
    sram = read_region(layout, top, *SRAM)
    dense = grid(frame, DENSE_CELL)

    fill_cell = layout.create_cell(f"{TOP}_metal_fill")
    for name, (layer, sparse_cell) in METALS.items():
        begin = time.time()
        blockage = shared + read_region(layout, top, layer, NO_FILL) + read_region(layout, top, layer, SLIT)
        # Leave the macros' own wiring layers alone
        if name != "Metal5":
            blockage += sram
        blockage.merge()
        sparse = grid(frame, sparse_cell)
        pieces = fill_layer(layout, top, layer, blockage, inside, dense, sparse, threads)
        fill_cell.shapes(layout.layer(layer, FILL)).insert(pieces)
        print(f"fill: {name} {pieces.count()} shapes, {pieces.area() * 1e-6:.0f} um2 in {time.time() - begin:.0f} s",
              flush=True)

    top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
    layout.write(output_gds)
    print(f"fill: wrote {output_gds} after {time.time() - start:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Metal fill of Metal1 to Metal5")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--keepout", help="file with the reserved corner as x1 y1 x2 y2 in um")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    keepout = None
    if arguments.keepout:
        with open(arguments.keepout) as handle:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in handle.read().split())
        keepout = db.Box(x1, y1, x2, y2)
    fill_metals(arguments.input, arguments.output, keepout, arguments.threads)


if __name__ == "__main__":
    main()
