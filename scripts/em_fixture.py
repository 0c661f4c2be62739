#!/usr/bin/env python3
"""Writes a miniature supply grid with its currents, for the current-density
check's self-tests where no routed layout is built.

The grid has the block's forms: Metal1 rails, via stacks to a TopMetal1 strap
that is also the block's supply pin, and a Metal5 strap with Via4 arrays on
one SRAM's Metal4 pins. The currents add up as the drop analysis writes them.
"""

import argparse
import os

SUPPLY = 1.32
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_ORIGIN = (0.0, 150.0)
SRAM_MA = 4.6
CELL_MA = 0.4
RAILS = [22.68 + 3.78 * row for row in range(8)]
NETS = {
    "VDD": {"strap": 71.56, "metal5": 170.0, "feed": 100.0, "pins": [692.265 + 2.21, 674.585 + 2.21], "rails": RAILS[1::2]},
    "VSS": {"strap": 147.16, "metal5": 180.0, "feed": 100.0, "pins": [683.425 + 2.21, 665.745 + 2.21], "rails": RAILS[0::2]},
}
STACK = ["via1_2_3000_440_1_7_410_410", "via2_3_3000_440_1_7_410_410", "via3_4_3000_440_1_7_410_410",
         "via4_5_3000_440_1_7_410_410", "via5_6_3000_440_1_3_840_840"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

VIAS = """VIAS 7 ;
    - via1_2_3000_440_1_7_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 7  ;
    - via2_3_3000_440_1_7_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 7  ;
    - via3_4_3000_440_1_7_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 7  ;
    - via4_5_3000_440_1_7_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 7  ;
    - via5_6_3000_440_1_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 450 420  + ROWCOL 1 3  ;
    - via4_5_4420_2000_4_9_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 195 185 50 185  + ROWCOL 4 9  ;
    - via5_6_3000_5000_5_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 610 450 420  + ROWCOL 5 3  ;
END VIAS
"""


def dbu(value):
    return int(round(value * 1000))


def point(x, y):
    return f"( {dbu(x)} {dbu(y)} )"


def write_def(path):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cheju_mc ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 800000 300000 ) ;", VIAS.rstrip()]
    lines += ["COMPONENTS 1 ;",
              f"    - u_sram {SRAM} + FIXED {point(*SRAM_ORIGIN)} N ;", "END COMPONENTS"]
    lines.append("PINS 2 ;")
    for net, plan in NETS.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}",
                  "      + PORT",
                  "        + LAYER TopMetal1 ( -1500 -145000 ) ( 1500 145000 )",
                  f"        + FIXED {point(plan['strap'], 150.0)} N ;"]
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for net, plan in NETS.items():
        pins = "( * VDD! ) ( * VDDARRAY! )" if net == "VDD" else "( * VSS! )"
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) {pins} + USE {use}")
        strap = plan["strap"]
        lines.append(f"      + ROUTED TopMetal1 3000 + SHAPE STRIPE {point(strap, 5.0)} {point(strap, 295.0)}")
        lines.append(f"      NEW Metal5 2000 + SHAPE STRIPE {point(20.0, plan['metal5'])} {point(780.0, plan['metal5'])}")
        for y in plan["rails"]:
            lines.append(f"      NEW Metal1 440 + SHAPE FOLLOWPIN {point(20.0, y)} {point(780.0, y)}")
        for y in plan["rails"]:
            for layer, via in zip(LAYERS, STACK):
                lines.append(f"      NEW {layer} 0 + SHAPE STRIPE {point(strap, y)} {via}")
        lines.append(f"      NEW Metal5 0 + SHAPE STRIPE {point(strap, plan['metal5'])} via5_6_3000_5000_5_3_840_840")
        for x in plan["pins"]:
            lines.append(f"      NEW Metal4 0 + SHAPE STRIPE {point(x, plan['metal5'])} via4_5_4420_2000_4_9_480_480")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_currents(folder, net, plan):
    strap, feed, high = plan["strap"], plan["feed"], plan["metal5"]
    rails = plan["rails"]
    rail_ma = CELL_MA / len(rails)
    rows = []

    def row(layer0, x0, y0, layer1, x1, y1, milliamps):
        rows.append(f"{layer0},{x0:.4f},{y0:.4f},{layer1},{x1:.4f},{y1:.4f},{milliamps / 1000:.4e}")

    # Rails and their via stacks
    for y in rails:
        row("Metal1", strap, y, "Metal1", strap + 40.0, y, rail_ma / 2)
        row("Metal1", strap - 40.0, y, "Metal1", strap, y, rail_ma / 2)
        for lower, upper in zip(LAYERS, LAYERS[1:]):
            row(lower, strap, y, upper, strap, y, rail_ma)
    for lower, upper in zip(rails, rails[1:]):
        row("TopMetal1", strap, lower, "TopMetal1", strap, upper, rail_ma * rails.index(lower) + rail_ma)
    row("TopMetal1", strap, rails[-1], "TopMetal1", strap, feed, CELL_MA)

    # Strap to the SRAM
    row("TopMetal1", strap, feed, "TopMetal1", strap, high, SRAM_MA)
    row("Metal5", strap, high, "TopMetal1", strap, high, SRAM_MA)
    share = SRAM_MA / len(plan["pins"])
    for x in plan["pins"]:
        row("Metal5", strap, high, "Metal5", x, high, share)
        row("Metal4", x, high, "Metal5", x, high, share)
        row("Metal4", x, SRAM_ORIGIN[1] + 10.0, "Metal4", x, high, share)

    with open(os.path.join(folder, f"{net}.current.csv"), "w") as handle:
        handle.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n")
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, f"{net}.tcl"), "w") as handle:
        box = [dbu(strap - 1.5), dbu(feed - 1.5), dbu(strap + 1.5), dbu(feed + 1.5)]
        handle.write(f"set ::so::volts \"{SUPPLY}\"\n")
        handle.write("set ::so::sources [list [list \"TopMetal1\" [list " + " ".join(f'"{value}"' for value in box) + "]]]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(os.path.join(args.out, "ir"), exist_ok=True)
    write_def(os.path.join(args.out, "6_final.def"))
    for net, plan in NETS.items():
        write_currents(os.path.join(args.out, "ir"), net, plan)
    with open(os.path.join(args.out, "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        handle.write(f"u_sram\t{SRAM}\t0.0\t0.0\t0.0\t{SRAM_MA * SUPPLY / 1000:.6e}\n")
        handle.write(f"cells\tsg13g2_inv_1\t0.0\t0.0\t0.0\t{CELL_MA * SUPPLY / 1000:.6e}\n")
    print(f"supply grid fixture in {args.out}")


if __name__ == "__main__":
    main()
