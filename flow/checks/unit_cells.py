#!/usr/bin/env python3
"""Per-unit cell counts from the Yosys statistics of the hierarchical netlist."""
import re
import sys


def unit_name(name):
    """Drop the parameter decoration that Yosys adds to a module name."""
    match = re.match(r"^\\?\$paramod\\+([A-Za-z0-9_]+)", name)
    if match:
        return match.group(1)
    return name.lstrip("\\").split("$")[0]


def main(path):
    cells, area, copies = {}, {}, {}
    module = None
    hierarchy = False
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^=== (.+) ===$", line.strip())
            if heading:
                module = unit_name(heading.group(1))
                hierarchy = module == "design hierarchy"
                continue
            total = re.match(r"^\s*(\d+)\s+(\S+)\s+cells$", line)
            if total and module and not hierarchy:
                cells[module] = cells.get(module, 0) + int(total.group(1))
                copies[module] = copies.get(module, 0) + 1
                continue
            chip = re.match(r"^\s*Chip area for module '\\?(.+)': ([\d.]+)", line)
            if chip:
                key = unit_name(chip.group(1))
                area[key] = area.get(key, 0.0) + float(chip.group(2))
    if not cells:
        sys.exit(f"unit_cells: no module statistics in {path}")
    print(f"{'unit':<22} {'copies':>6} {'cells':>8} {'area_um2':>10}")
    total_cells = 0
    total_area = 0.0
    for name in sorted(cells, key=lambda n: -cells[n]):
        total_cells += cells[name]
        total_area += area.get(name, 0.0)
        print(f"{name:<22} {copies[name]:>6} {cells[name]:>8} {area.get(name, 0.0):>10.1f}")
    print(f"{'total':<22} {'':>6} {total_cells:>8} {total_area:>10.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
