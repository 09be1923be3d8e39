# ============================================================================
# check_view_gds.py : a level's GDS read back against its LEF
# ============================================================================

import re
import sys

import klayout.db as db

# Macros that each level's stream must place, and how often
PLACED = {
    "bf_top": {"bf_partition": 4, "fakeram_256x64": 8},
    "bf_partition": {},
}


def main():
    level, gds_file, lef_file, report_file = sys.argv[1:5]
    results = []

    def verdict(rule, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'} {rule:<26} {detail}"
        results.append(line)
        print(line)

    def finish():
        with open(report_file, "w") as handle:
            handle.write("\n".join(results) + "\n")
        sys.exit(0 if all(line.startswith("PASS") for line in results) else 1)

    try:
        with open(lef_file) as handle:
            size = re.search(rf"MACRO {level}\n(?:.*\n)*?\s+SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read())
    except OSError as error:
        verdict("inputs", False, f"cannot read {lef_file}: {error}")
        finish()
    if not size:
        verdict("inputs", False, f"{lef_file} gives no SIZE for {level}")
        finish()
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        verdict("inputs", False, f"cannot read {gds_file}: {error}")
        finish()

    tops = [cell.name for cell in layout.top_cells()]
    verdict("top_cell", tops == [level], f"top cells {', '.join(tops) or 'none'}, {level} wanted")
    if tops != [level]:
        finish()

    # The stream's extent lies inside the outline and reaches its edges
    # within 0.1 um, where the pins are.
    box = layout.top_cell().dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
    reaches = box.left <= 0.1 and box.bottom <= 0.1 and box.right >= width - 0.1 and box.top >= height - 0.1
    verdict("extent", inside and reaches,
            f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um against the LEF's {width:.3f} x {height:.3f} um")

    counts = {}
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    placed = {name: counts.get(name, 0) for name in PLACED[level]}
    verdict("macros", placed == PLACED[level],
            ", ".join(f"{name} {count} of {PLACED[level][name]}" for name, count in placed.items())
            or f"{len(counts)} cells placed, no macro wanted")
    finish()


if __name__ == "__main__":
    main()
