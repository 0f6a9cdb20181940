"""Macro legality check."""

import sys


def check(block):
    failures = []
    grid = block.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Check each macro on its own
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if not inst.isPlaced():
            failures.append(f"macro {name} is not placed")
            continue
        x, y = inst.getLocation()
        if x % grid or y % grid:
            failures.append(f"macro {name} is off the manufacturing grid at ({x}, {y})")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            failures.append(f"macro {name} lies outside the core")

    # Check every pair for overlap
    for index, first in enumerate(macros):
        one = first.getBBox()
        for second in macros[index + 1:]:
            other = second.getBBox()
            if one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax():
                failures.append(f"macros {first.getName()} and {second.getName()} overlap")
    return [f"check_macros: {failure}" for failure in failures]


if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    problems = check(design.getBlock())
    for problem in problems:
        print(problem)
    print(f"check_macros: {len(problems)} problems")
    sys.exit(1 if problems else 0)
