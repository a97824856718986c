"""Bad copies of the globally placed database, one fault each, for the gate's failing cases
(run as: openroad -python gate_cases.py DB.odb FOLDER)."""
import os
import sys

import odb


def fresh():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    return db, db.getChip().getBlock()


def save(db, name):
    odb.write_db(db, os.path.join(sys.argv[2], name + ".odb"))
    odb.dbDatabase.destroy(db)
    print("case %s written" % name)


def first_register(block):
    names = sorted(inst.getName() for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("sg13g2_sdf"))
    return block.findInst(names[0])


# Output port without an output delay
db, block = fresh()
port = odb.dbBTerm.create(first_register(block).findITerm("Q").getNet(), "spare_out")
port.setIoType("OUTPUT")
save(db, "unconstrained_output")

# Request synchronizer renamed, so the constraint on its first stage matches nothing
db, block = fresh()
renamed = [inst for inst in block.getInsts() if inst.getName().startswith("u_cdc.u_sync_req.meta_q")]
if not renamed:
    sys.exit("no instance u_cdc.u_sync_req.meta_q* to rename")
for inst in renamed:
    inst.rename(inst.getName().replace("meta_q", "first_q"))
save(db, "renamed_synchronizer")

# One of two patterns of the response bundle left without a match
db, block = fresh()
renamed = [inst for inst in block.getInsts() if inst.getName().startswith("u_cdc.rsp_error_q")]
if not renamed:
    sys.exit("no instance u_cdc.rsp_error_q* to rename")
for inst in renamed:
    inst.rename(inst.getName().replace("rsp_error_q", "rsp_fault_q"))
save(db, "partly_matched_bundle")

# Gain macro pushed past the north edge of the core
db, block = fresh()
macro = block.findInst("u_gn0.u_macro")
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x, y + 50 * block.getDbUnitsPerMicron())
macro.setPlacementStatus("FIRM")
save(db, "macro_off_core")

# One cell's supply pin taken off VDD
db, block = fresh()
for iterm in first_register(block).getITerms():
    if iterm.getMTerm().getSigType() == "POWER":
        iterm.disconnect()
save(db, "unconnected_supply")
