# ============================================================================
# pads_misplaced.py  Pad ring with planted order, supply and cell faults
# ============================================================================

# Generates a bad input for scripts/check_pads.py from a database with its
# pad ring placed. Run with openroad -python: IN.odb OUT.odb.

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
database = block.getDataBase()


def pad(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"pads_misplaced: {name} not found")
    return inst


def swap_places(first, second):
    first_location = first.getLocation()
    first_orient = first.getOrient()
    second_location = second.getLocation()
    second_orient = second.getOrient()
    for inst, (x, y), orient in ((first, second_location, second_orient), (second, first_location, first_orient)):
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")


# Two ring outputs exchanged on the east side
swap_places(pad("u_pad_rout_data_0"), pad("u_pad_rout_data_1"))

# The west core VDD pad moved to the south side
swap_places(pad("u_pad_vdd_west"), pad("u_pad_lb_ad_0"))

# An I/O ground pad built as an I/O supply pad
pad("u_pad_iovss_east").swapMaster(database.findMaster("sg13g2_IOPadIOVdd"))

# A ring output pad at the weakest drive
pad("u_pad_rout_flag").swapMaster(database.findMaster("sg13g2_IOPadOut4mA"))

odb.write_db(block.getDataBase(), sys.argv[2])
