# ============================================================================
# stage_sums.py : checksums of every stage of a build, and their comparison
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

# Stage databases in flow order
DATABASES = ("2_1_floorplan", "2_floorplan", "3_1_place_gp", "3_2_place_repair", "3_place",
             "4_1_cts", "4_cts", "5_1_grt", "5_2_route", "5_3_ports", "5_3_eco", "5_4_eco",
             "6_final")

# Text results, with the stage they follow
TEXT_FILES = (("1_synth", "1_synth.v"), ("6_final", "6_final.v"), ("6_final", "6_final.spef"))

# ECO 1 on the released partition, and the top that takes its GDS
ECO1_DATABASES = ("7_1_edit", "7_2_route", "7_3_repair", "7_final")
ECO1_TEXT_FILES = (("1_synth", "1_synth.v"), ("eco1_patch", "eco1_edits.txt"),
                   ("7_final", "7_final.v"), ("7_final", "7_final.spef"))

# Each level: its name in the sums, its folder, databases and text files
LEVEL_TABLE = (
    ("bf_partition", "bf_partition", DATABASES, TEXT_FILES),
    ("bf_top", "bf_top", DATABASES, TEXT_FILES),
    ("eco1.bf_partition", "eco1/bf_partition", ECO1_DATABASES, ECO1_TEXT_FILES),
    ("eco1.bf_top", "eco1/bf_top", (), TEXT_FILES[:1]),
)
LEVELS = tuple(row[0] for row in LEVEL_TABLE)
RELEASE_LEVELS = ("bf_partition", "bf_top")

# Lines that carry the time of writing
DATE_LINE = re.compile(rb"^\*DATE |^\s*date\s*:|^# Generated |^#.*\d\d:\d\d:\d\d")

# GDS records whose payload is a time stamp: BGNLIB and BGNSTR
GDS_TIME_RECORDS = (0x0102, 0x0502)


def text_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not DATE_LINE.match(line):
                digest.update(line)
    return digest.hexdigest()


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4:
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in GDS_TIME_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def def_sum(database, dump_dir, level):
    name = os.path.splitext(os.path.basename(database))[0]
    def_file = os.path.join(dump_dir, f"{level}.{name}.def")
    log_file = os.path.join(dump_dir, f"{level}.{name}.log")
    environment = dict(os.environ, DB=database, DEF=def_file)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_dump.tcl")
    with open(log_file, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(def_file):
        raise RuntimeError(f"{database}: DEF not written, see {log_file}")
    return text_sum(def_file)


def collect(build, dump_dir, jobs):
    """Rows of (level, stage, kind, checksum), in flow order."""
    os.makedirs(dump_dir, exist_ok=True)
    entries = []
    for level, folder, databases, texts in LEVEL_TABLE:
        level_dir = os.path.join(build, folder)
        if level not in RELEASE_LEVELS and not os.path.isdir(level_dir):
            continue
        first = [entry for entry in texts if entry[0] in ("1_synth", "eco1_patch")]
        for stage, name in first:
            entries.append((level, stage, name, "text", os.path.join(level_dir, name)))
        for stage in databases:
            entries.append((level, stage, "def", "def", os.path.join(level_dir, stage + ".odb")))
        for stage, name in texts:
            if (stage, name) not in first:
                entries.append((level, stage, name, "text", os.path.join(level_dir, name)))
        entries.append((level, "6_gds", "6_final.gds", "gds", os.path.join(level_dir, "6_final.gds")))
        views = os.path.join(level_dir, "views")
        if os.path.isdir(views):
            for name in sorted(os.listdir(views)):
                kind = "gds" if name.endswith(".gds") else "text"
                entries.append((level, "views", name, kind, os.path.join(views, name)))
        elif level.endswith("bf_partition"):
            for name in ("bf_partition.lef", "bf_partition_ss.lib", "bf_partition_ff.lib",
                         "bf_partition_tt.lib"):
                entries.append((level, "views", name, "text", os.path.join(views, name)))
    rows = [None] * len(entries)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for index, (level, stage, name, kind, path) in enumerate(entries):
            if not os.path.exists(path):
                rows[index] = (level, stage, name, "missing")
            elif kind == "def":
                futures[pool.submit(def_sum, path, dump_dir, level)] = index
            elif kind == "gds":
                futures[pool.submit(gds_sum, path)] = index
            else:
                futures[pool.submit(text_sum, path)] = index
        for future in concurrent.futures.as_completed(futures):
            index = futures[future]
            level, stage, name, kind, path = entries[index]
            rows[index] = (level, stage, name, future.result())
    return rows


def read_rows(path):
    """Rows of a checksum file. Lines that start with # are comments, such
    as the first line of a committed release's sums, and are skipped."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rows.append(tuple(fields))
    return rows


def compare(first_path, second_path, known=(), levels=LEVELS):
    """Compare two checksum files, at the given levels. Each entry of known,
    LEVEL/STAGE/NAME, names a result that may differ: it is reported as a
    known difference and fails nothing. Any other difference fails its
    level."""
    first = read_rows(first_path)
    second = read_rows(second_path)
    second_index = {(level, stage, name): total for level, stage, name, total in second}
    first_keys = {(level, stage, name) for level, stage, name, total in first}
    known_keys = set()
    for entry in known:
        parts = entry.split("/")
        if len(parts) != 3 or parts[0] not in LEVELS:
            raise ValueError(f"known difference {entry}: not LEVEL/STAGE/NAME")
        known_keys.add(tuple(parts))
    unlisted = sorted(known_keys - first_keys)
    if unlisted:
        print(f"FAIL known differences not in {first_path}: " + ", ".join("/".join(key) for key in unlisted))
        return 1
    status = 0
    for level in levels:
        if level not in LEVELS:
            print(f"FAIL {level}: not a level of the build")
            status = 1
            continue
        compared = 0
        differing = []
        expected = []
        for row_level, stage, name, total in first:
            if row_level != level:
                continue
            other = second_index.get((level, stage, name))
            if total == "missing" or other is None or other == "missing":
                print(f"FAIL {level} {stage} {name}: not in both builds")
                status = 1
                continue
            compared += 1
            if total != other:
                if (level, stage, name) in known_keys:
                    expected.append(f"{stage} {name}")
                else:
                    differing.append(f"{stage} {name}")
        for row_level, stage, name, total in second:
            if row_level == level and (level, stage, name) not in first_keys:
                print(f"FAIL {level} {stage} {name}: not in both builds")
                status = 1
        if compared == 0:
            print(f"FAIL {level}: nothing compared")
            status = 1
        elif differing:
            print(f"FAIL {level}: {len(differing)} of {compared} results differ, first {differing[0]}")
            for entry in differing:
                print(f"  differs: {entry}")
            status = 1
        else:
            print(f"PASS {level}: {compared - len(expected)} results equal"
                  + (f", {len(expected)} known to differ" if expected else ""))
        for entry in expected:
            print(f"  known difference: {entry}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="build folder to sum")
    parser.add_argument("--dumps", help="folder for the DEF dumps")
    parser.add_argument("--output", help="checksum file to write")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--compare", nargs=2, metavar=("FIRST", "SECOND"),
                        help="compare two checksum files")
    parser.add_argument("--known", action="append", default=[], metavar="LEVEL/STAGE/NAME",
                        help="a result that may differ in the comparison, reported as known")
    parser.add_argument("--levels", default=",".join(LEVELS),
                        help="levels to compare, separated by commas (default: all)")
    arguments = parser.parse_args()
    if arguments.compare:
        return compare(*arguments.compare, known=arguments.known, levels=arguments.levels.split(","))
    rows = collect(arguments.build, arguments.dumps, arguments.jobs)
    with open(arguments.output, "w") as handle:
        for row in rows:
            handle.write(" ".join(row) + "\n")
    missing = [f"{level} {name}" for level, stage, name, total in rows if total == "missing"]
    print(f"stage-sums: {len(rows) - len(missing)} results summed, {len(missing)} missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
