"""Writes a miniature block GDS for the fill step's self-tests where no
layout is built: a die boundary, one SRAM cell with metal inside it, and a
few wires of the block's own on each planned layer; and, if asked, a fill
list in the form of flow/density_fill.tcl's for it."""

import argparse

import klayout.db as db

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DIE_BOUNDARY = (189, 4)
FILL_LIST_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
WIRE_LAYERS = [(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--fill-list", help="also write a fill list for the block")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cheju_mc")
    sram = layout.create_cell(SRAM)

    def um(*values):
        return [int(round(value * 1000)) for value in values]

    top.shapes(layout.layer(*DIE_BOUNDARY)).insert(db.Box(*um(0, 0, 160, 120)))
    for layer in (10, 30, 50):
        sram.shapes(layout.layer(layer, 0)).insert(db.Box(*um(0, 0, 60, 30)))
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(*um(10, 80)))))

    # Wires of the block's own, with room for fill between them
    for index, (layer, datatype) in enumerate(WIRE_LAYERS):
        shapes = top.shapes(layout.layer(layer, datatype))
        for row in range(3):
            y = 10 + 20 * row + index
            shapes.insert(db.Box(*um(10, y, 150, y + 1)))

    layout.write(args.out)
    print(f"block fixture in {args.out}")

    # Fill list: two squares on each metal layer between the wires, and one
    # over the SRAM, which the merge step leaves out
    if args.fill_list:
        with open(args.fill_list, "w") as fill_list:
            fill_list.write("# dbu 1000\n")
            for index, layer in enumerate(FILL_LIST_LAYERS):
                for x in (20 + 10 * index, 100 + 5 * index):
                    fill_list.write(f"{layer} {' '.join(str(v) for v in um(x, 14, x + 2, 16))}\n")
                fill_list.write(f"{layer} {' '.join(str(v) for v in um(30, 90, 32, 92))}\n")
        print(f"fill list in {args.fill_list}")


if __name__ == "__main__":
    main()
