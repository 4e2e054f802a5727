#!/usr/bin/env python3
# ============================================================================
# spares_bad.py  Placed design with planted spare-cell faults
# ============================================================================

# Writes spares_bad.def and spares_bad_map.txt into the given folder, a bad
# input for scripts/check_spares.py read with the kit's LEFs. Planted faults:
# three free spares among 320 logic cells (under 1%), a spare input left
# open, an unplaced spare, a logic cell 900 um from every group, and a map
# entry whose location differs from the database.

import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
dbu = 1000

components = []
nets = []


def place(name, master, x_um, y_um):
    components.append(f"- {name} {master} + PLACED ( {int(x_um * dbu)} {int(y_um * dbu)} ) N ;")


# Logic cluster and one far cell
for index in range(320):
    place(f"u_logic_{index}", "sg13g2_inv_1", 100 + 2.4 * (index % 40), 100 + 3.78 * (index // 40))
place("u_far", "sg13g2_inv_1", 900.0, 900.0)

# Group 0: the NAND's B input is left open
place("spare_0_tie_0", "sg13g2_tielo", 140.0, 160.0)
place("spare_0_inv_2", "sg13g2_inv_2", 145.0, 160.0)
place("spare_0_nand2_1", "sg13g2_nand2_1", 150.0, 160.0)
nets.append("- spare_0_tie_0 ( spare_0_tie_0 L_LO ) ( spare_0_inv_2 A ) ( spare_0_nand2_1 A ) ;")

# Group 1: its NOR drives logic, so it is in use and no longer spare
place("spare_1_tie_0", "sg13g2_tielo", 140.0, 170.0)
place("spare_1_nor2_1", "sg13g2_nor2_1", 145.0, 170.0)
nets.append("- spare_1_tie_0 ( spare_1_tie_0 L_LO ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ;")
nets.append("- eco_fix ( spare_1_nor2_1 Y ) ( u_logic_0 A ) ;")

# Group 2: never placed
components.append("- spare_2_buf_2 sg13g2_buf_2 + UNPLACED ;")
place("spare_2_tie_0", "sg13g2_tielo", 140.0, 180.0)
nets.append("- spare_2_tie_0 ( spare_2_tie_0 L_LO ) ( spare_2_buf_2 A ) ;")

with open(os.path.join(folder, "spares_bad.def"), "w") as out:
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tringa_chip ;\n")
    out.write(f"UNITS DISTANCE MICRONS {dbu} ;\nDIEAREA ( 0 0 ) ( {1000 * dbu} {1000 * dbu} ) ;\n\n")
    out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n\n")
    out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n\nEND DESIGN\n")

with open(os.path.join(folder, "spares_bad_map.txt"), "w") as out:
    out.write("group    instance                 master                   x_um       y_um\n")
    out.write("spare_0  spare_0_tie_0            sg13g2_tielo           140.00     160.00\n")
    out.write("spare_0  spare_0_inv_2            sg13g2_inv_2           145.00     160.00\n")
    out.write("spare_0  spare_0_nand2_1          sg13g2_nand2_1         250.00     160.00\n")
