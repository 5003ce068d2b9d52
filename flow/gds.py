# GDS of kankan_corr

import os
import re
import subprocess
import sys

import klayout.db as db

# KLayout reads a relative LEF path from the DEF's folder, and a macro it
# cannot find is placed without its size, so flipped cells land off their
# sites. Every path here is therefore absolute.
OUT = os.path.abspath(os.environ["FLOW_OUT"])
PLATFORM = os.environ["PLATFORM_DIR"]
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
KIT_KLAYOUT = os.path.join(KIT, "libs.tech", "klayout")
KIT_SCRIPTS = os.path.join(KIT_KLAYOUT, "tech", "scripts")
WORK = os.path.join(OUT, "gds")
TOP = "kankan_corr"
# No-fill markers of Activ, GatPoly, Metal1 to Metal5 and TopMetal1
NO_FILL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23)]

# Cells that the SRAM abstract names but whose layout is empty by design
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def run_kit_script(script, arguments, inputs=()):
    """Run one of the kit's KLayout scripts in place, with its technology loaded."""
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=os.environ["PDK_ROOT"], KLAYOUT_PATH=KIT_KLAYOUT)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(KIT_SCRIPTS, script)]
    for name, value in arguments:
        command += ["-rd", name if value is None else f"{name}={value}"]
    command += list(inputs)
    print("gds: running", " ".join(command), flush=True)
    subprocess.run(command, env=environment, check=True)


def read_keepout():
    """Return the reserved corner in database units, as the finishing stage wrote it."""
    with open(os.path.join(OUT, "6_final.keepout")) as handle:
        x1, y1, x2, y2 = (float(value) for value in handle.read().split())
    return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


def stream(bondpad_gds, merged_gds, keepout):
    """Stream the DEF over the kit's cell layouts."""
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(KIT_KLAYOUT, "tech", "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(PLATFORM, "lef", name) for name in (
        "sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
    lefdef.lef_files += [os.path.join(OUT, "lef", "bondpad_70x70.lef")]
    lefdef.dbu = 0.001
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_blockages = False
    lefdef.produce_obstructions = False
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True

    layout = db.Layout()
    layout.read(os.path.join(OUT, "6_final.def"), options)
    top = layout.cell(TOP)

    # Drop the abstracts' shapes so that only the kit's layouts remain
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    for path in (os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                 os.path.join(KIT, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
                 os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds")):
        print("gds: reading", path, flush=True)
        layout.read(path)

    # Fill the bond pad with the layout that its abstract was made from
    pads = db.Layout()
    pads.read(bondpad_gds)
    layout.cell("bondpad_70x70").copy_tree(pads.cell("bondpad_70x70"))

    # Mark the reserved corner so that the kit's fill leaves it empty
    for layer, datatype in NO_FILL:
        top.shapes(layout.layer(layer, datatype)).insert(keepout)

    # Keep only the design's tree
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(TOP)
    final_top.copy_tree(top)
    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"gds: cell {cell.name} has no layout", flush=True)
            errors += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}", flush=True)
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells missing or orphaned")
    final.write(merged_gds)
    return final_top.bbox()


def clear_markers(filled_gds, output_gds):
    """Remove the no-fill markers over the reserved corner once fill is in."""
    layout = db.Layout()
    layout.read(filled_gds)
    top = layout.cell(TOP)
    for layer, datatype in NO_FILL:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            top.shapes(index).clear()
    layout.write(output_gds)


def main():
    os.makedirs(WORK, exist_ok=True)
    keepout = read_keepout()

    # Take the bond pad that the floorplan's abstract was made from
    bondpad_gds = os.path.join(OUT, "lef", "bondpad_70x70.gds")

    merged_gds = os.path.join(WORK, "merged.gds")
    die = stream(bondpad_gds, merged_gds, keepout)
    print(f"gds: die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um", flush=True)

    # Add the seal ring around the die
    sealed_gds = os.path.join(WORK, "sealed.gds")
    run_kit_script("sealring.py", [("width", die.width() / 1000), ("height", die.height() / 1000),
                                   ("input", merged_gds), ("output", sealed_gds)])

    # Fill Metal1 to Metal5 in tiles
    # The kit's metal fill leaves Metal2 to Metal5 under the minimum density
    # in the logic, where its 1 um squares on a fixed grid rarely fit between
    # the wires.
    metal_gds = os.path.join(WORK, "metal_fill.gds")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill.py"),
                    sealed_gds, metal_gds, "--keepout", os.path.join(OUT, "6_final.keepout")], check=True)

    # Fill TopMetal1 and TopMetal2 with the kit's filler
    # The kit's Activ and poly fill does not end in reasonable time on a die
    # this size, so it is left out here.
    filled_gds = os.path.join(WORK, "filled.gds")
    run_kit_script("filler.py", [("output_file", filled_gds), ("no_activ", None), ("no_metal", None)], [metal_gds])

    final_gds = os.path.join(OUT, "6_final.gds")
    clear_markers(filled_gds, final_gds)
    print("gds: wrote", final_gds, flush=True)


if __name__ == "__main__":
    main()
