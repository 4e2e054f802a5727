#!/usr/bin/env python3
# ============================================================================
# spares_used_bad.py  Spare groups after an ECO, with a bad used list
# ============================================================================

# Writes spares_used.def, spares_used_good.txt and spares_used_bad.txt into
# the given folder, read by scripts/check_spares.py with the kit's LEFs and
# --used. The layout passes with the good list: two spares of group 1 are
# rewired into the logic, every other spare stays on its tie cells. The bad
# list also names u_logic_7, a logic cell and not a spare.

import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
dbu = 1000

SPARE_MASTERS = {
    "inv_2": ["A"],
    "buf_2": ["A"],
    "nand2_1": ["A", "B"],
    "nor2_1": ["A", "B"],
    "a21oi_1": ["A1", "A2", "B1"],
    "o21ai_1": ["A1", "A2", "B1"],
    "mux2_1": ["A0", "A1", "S"],
    "dfrbpq_1": ["D", "CLK", "RESET_B"],
}
WIDTHS = {"inv_2": 1.92, "buf_2": 2.4, "nand2_1": 1.92, "nor2_1": 1.92, "a21oi_1": 2.4,
          "o21ai_1": 2.4, "mux2_1": 4.8, "dfrbpq_1": 12.96}
USED = {"spare_1_nand2_1": ("A", "B", "Y"), "spare_1_dfrbpq_1": ("D", "RESET_B", "Q")}

components = []
nets = []


def place(name, master, x_um, y_um):
    components.append(f"- {name} {master} + PLACED ( {int(round(x_um * dbu))} {int(round(y_um * dbu))} ) N ;")


# Logic rows between the groups
for index in range(300):
    place(f"u_logic_{index}", "sg13g2_inv_1", 100 + 2.4 * (index % 100), 100 + 3.78 * 10 * (index // 100))

# Three groups, each input on a tie cell of at most eight loads
logic_net = 0
for group, (x_um, y_um) in enumerate(((120.0, 140.0), (220.0, 140.0), (320.0, 140.0))):
    loads = []
    offset = 0.0
    for cell, pins in SPARE_MASTERS.items():
        name = f"spare_{group}_{cell}"
        place(name, f"sg13g2_{cell}", x_um + offset, y_um)
        offset += WIDTHS[cell] + 0.96
        if name in USED:
            *inputs, output = USED[name]
            for pin in inputs:
                nets.append(f"- eco_in_{logic_net} ( u_logic_{logic_net} Y ) ( {name} {pin} ) ;")
                logic_net += 1
            nets.append(f"- eco_out_{name} ( {name} {output} ) ( u_logic_{100 + logic_net} A ) ;")
            # The flop's clock stays on its tie cell: a clock leaf is outside this case.
            loads += [(name, pin) for pin in pins if pin not in inputs]
        else:
            loads += [(name, pin) for pin in pins]
    for tie in range((len(loads) + 7) // 8):
        tie_name = f"spare_{group}_tie_{tie}"
        place(tie_name, "sg13g2_tielo", x_um - 3.0 * (tie + 1), y_um)
        pins = " ".join(f"( {name} {pin} )" for name, pin in loads[8 * tie:8 * tie + 8])
        nets.append(f"- spare_{group}_low_{tie} ( {tie_name} L_LO ) {pins} ;")

with open(os.path.join(folder, "spares_used.def"), "w") as out:
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tringa_chip ;\n")
    out.write(f"UNITS DISTANCE MICRONS {dbu} ;\nDIEAREA ( 0 0 ) ( {500 * dbu} {500 * dbu} ) ;\n\n")
    out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n\n")
    out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n\nEND DESIGN\n")

listing = "# spares taken by the ECO\n" + "".join(f"{name}\n" for name in USED)
with open(os.path.join(folder, "spares_used_good.txt"), "w") as out:
    out.write(listing)
with open(os.path.join(folder, "spares_used_bad.txt"), "w") as out:
    out.write(listing + "u_logic_7    # a logic cell\n")
