"""Revision B change budget."""

import sys

import odb

MAX_ADDED_PCT = 3.0
MAX_MOVED_PCT = 2.0


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("sg13g2_fill"):
            continue
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), area, master.isBlock())
    return found


# Compare the start and the revised database
if len(sys.argv) != 3:
    sys.exit("usage: check_revb.py START.odb REVISED.odb")
start = cells(sys.argv[1])
revised = cells(sys.argv[2])
print(f"check_revb: {len(start)} cells at the start, {len(revised)} after")

start_area = sum(area for master, place, area, block in start.values() if not block)
added = [name for name in revised if name not in start]
removed = [name for name in start if name not in revised]
added_area = sum(revised[name][2] for name in added)
resized = [name for name in revised if name in start and revised[name][0] != start[name][0]]
moved = [name for name in revised if name in start and revised[name][1] != start[name][1]]
added_pct = 100.0 * added_area / start_area
moved_pct = 100.0 * len(moved) / len(start)

print(f"check_revb: {len(added)} cells added, {added_area:.0f} um2, {added_pct:.2f}% of {start_area:.0f} um2 "
      f"(at most {MAX_ADDED_PCT}%)")
print(f"check_revb: {len(moved)} cells moved, {moved_pct:.2f}% of the start's cells (at most {MAX_MOVED_PCT}%)")
print(f"check_revb: {len(resized)} cells resized, {len(removed)} removed")
for name in removed[:10]:
    print(f"  removed {name}")

# Judge the budget
failed = False
if added_pct >= MAX_ADDED_PCT:
    print("check_revb: added cell area over budget FAILED")
    failed = True
if moved_pct >= MAX_MOVED_PCT:
    print("check_revb: moved cells over budget FAILED")
    failed = True
if failed:
    sys.exit(1)
print("check_revb: PASS")
