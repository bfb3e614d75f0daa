"""Net dump of a routed database"""
import os
import odb

database = os.environ["DUMP_DB"]
output = os.environ["DUMP_OUT"]

# Read the database
db = odb.dbDatabase.create()
db = odb.read_db(db, database)
block = db.getChip().getBlock()

# Write the DEF
odb.write_def(block, f"{output}.def")
print(f"dump: {database} DEF written", flush=True)

# Write the wire length of every routed net
total = 0
with open(f"{output}.lengths", "w") as table:
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            table.write(f"{net.getName()} none\n")
            continue
        length = wire.getLength()
        total += length
        table.write(f"{net.getName()} {length}\n")
print(f"dump: {database} signal wire {total / 1000:.3f} um", flush=True)
