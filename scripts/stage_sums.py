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

LEVELS = ("bf_partition", "bf_top")

# Stage databases in flow order
DATABASES = ("2_1_floorplan", "2_floorplan", "3_1_place_gp", "3_2_place_repair", "3_place",
             "4_1_cts", "4_cts", "5_1_grt", "5_2_route", "5_3_ports", "5_3_eco", "5_4_eco",
             "6_final")

# Text results, with the stage they follow
TEXT_FILES = (("1_synth", "1_synth.v"), ("6_final", "6_final.v"), ("6_final", "6_final.spef"))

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


def def_sum(database, dump_dir):
    name = os.path.splitext(os.path.basename(database))[0]
    level = os.path.basename(os.path.dirname(database))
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
    for level in LEVELS:
        level_dir = os.path.join(build, level)
        for stage, name in TEXT_FILES[:1]:
            entries.append((level, stage, name, "text", os.path.join(level_dir, name)))
        for stage in DATABASES:
            entries.append((level, stage, "def", "def", os.path.join(level_dir, stage + ".odb")))
        for stage, name in TEXT_FILES[1:]:
            entries.append((level, stage, name, "text", os.path.join(level_dir, name)))
        entries.append((level, "6_gds", "6_final.gds", "gds", os.path.join(level_dir, "6_final.gds")))
        views = os.path.join(level_dir, "views")
        if os.path.isdir(views):
            for name in sorted(os.listdir(views)):
                kind = "gds" if name.endswith(".gds") else "text"
                entries.append((level, "views", name, kind, os.path.join(views, name)))
        elif level == "bf_partition":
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
                futures[pool.submit(def_sum, path, dump_dir)] = index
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
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rows.append(tuple(fields))
    return rows


def compare(first_path, second_path):
    first = read_rows(first_path)
    second = read_rows(second_path)
    second_index = {(level, stage, name): total for level, stage, name, total in second}
    status = 0
    for level in LEVELS:
        compared = 0
        differing = []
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
                differing.append(f"{stage} {name}")
        if compared == 0:
            print(f"FAIL {level}: nothing compared")
            status = 1
        elif differing:
            print(f"FAIL {level}: {len(differing)} of {compared} results differ, first {differing[0]}")
            for entry in differing:
                print(f"  differs: {entry}")
            status = 1
        else:
            print(f"PASS {level}: {compared} results equal")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="build folder to sum")
    parser.add_argument("--dumps", help="folder for the DEF dumps")
    parser.add_argument("--output", help="checksum file to write")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--compare", nargs=2, metavar=("FIRST", "SECOND"),
                        help="compare two checksum files")
    arguments = parser.parse_args()
    if arguments.compare:
        return compare(*arguments.compare)
    rows = collect(arguments.build, arguments.dumps, arguments.jobs)
    with open(arguments.output, "w") as handle:
        for row in rows:
            handle.write(" ".join(row) + "\n")
    missing = [f"{level} {name}" for level, stage, name, total in rows if total == "missing"]
    print(f"stage-sums: {len(rows) - len(missing)} results summed, {len(missing)} missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
