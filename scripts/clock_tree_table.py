# ============================================================================
# clock_tree_table.py : clock tree report from the figures of each session
# ============================================================================

import re
import sys

CORNERS = ["ss", "tt", "ff"]


def fail(message):
    print(f"clock-tree-report: {message}")
    sys.exit(1)


def read_figures(path):
    points = {}
    domains = {}
    header = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split("\t")
            if line.startswith("# "):
                header = line[2:]
            elif fields[0] == "point" and len(fields) == 5:
                points[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "domain" and len(fields) == 7:
                domains[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), fields[5], fields[6])
            else:
                fail(f"unparsed line in {path}: {line}")
    if not points or not domains:
        fail(f"{path} holds no figures")
    return header, points, domains


def main():
    output = sys.argv[1]
    sessions = {}
    for path in sys.argv[2:]:
        match = re.search(r"(func|shift)_(ss|tt|ff)\.txt$", path)
        if not match:
            fail(f"cannot tell the mode and corner of {path}")
        sessions[(match.group(1), match.group(2))] = read_figures(path)

    lines = [
        "Clock latencies of bf_top, both levels' final netlists and SPEF timed flat,",
        "one session for each mode and corner. Nominal delays without the OCV",
        "derates, in ps from the clock's source edge at its port.",
        "",
    ]
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            if (mode, corner) not in sessions:
                fail(f"no figures of {mode} mode at {corner}")
            lines.append(f"{mode}_{corner}: {sessions[(mode, corner)][0].split(': ', 1)[-1]}")
    lines.append("")

    spread = 0.0
    for mode, title in [("func", "Functional mode, latest rising arrival"),
                        ("shift", "Shift mode, latest rising arrival")]:
        lines.append(title)
        lines.append(f"{'Point':<28} {'Clock':<10}" + "".join(f"{corner:>9}" for corner in CORNERS))
        names = list(sessions[(mode, CORNERS[0])][1])
        for name in names:
            row = []
            clock = sessions[(mode, CORNERS[0])][1][name][0]
            for corner in CORNERS:
                points = sessions[(mode, corner)][1]
                if name not in points or points[name][0] != clock:
                    fail(f"{name} has no {clock} figure in {mode} mode at {corner}")
                row.append(points[name][2])
                spread = max(spread, points[name][2] - points[name][1])
            lines.append(f"{name:<28} {clock:<10}" + "".join(f"{value:9.1f}" for value in row))
        lines.append("")

    lines.append("Domains, latest arrival at every register and SRAM clock pin; the rows")
    lines.append("marked @sram hold the SRAM clock pins alone, whose load is the SRAM's")
    lines.append("typical view at every corner")
    lines.append(f"{'Clock':<14} {'Corner':<7}{'Sinks':>7}{'Min':>9}{'Insertion':>11}{'Skew':>8}  Earliest, latest")
    for mode in ["func", "shift"]:
        for clock in sessions[(mode, CORNERS[0])][2]:
            for corner in CORNERS:
                domains = sessions[(mode, corner)][2]
                if clock not in domains:
                    fail(f"no {clock} domain figures at {corner}")
                count, earliest, latest, earliest_pin, latest_pin = domains[clock]
                lines.append(f"{clock:<14} {corner:<7}{count:>7}{earliest:9.1f}{latest:11.1f}"
                             f"{latest - earliest:8.1f}  {earliest_pin}, {latest_pin}")
    lines.append("")
    lines.append(f"The earliest arrival at each point lies at most {spread:.1f} ps before the latest.")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
