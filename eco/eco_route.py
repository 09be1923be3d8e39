# ============================================================================
# eco_route.py : held routing of the touched nets, in rounds
# ============================================================================

# Each round holds every other net as special wiring, routes (eco1_route.tcl)
# and reads the router's violations. A held net in a violation is one whose
# wires the new routes cannot pass without moving, so the next round routes
# it as well. Every routed net starts without wires, because the global
# router gives no guide to a net that has them and the detailed router
# then leaves its new pins open (run r32, on r31's partition). Rounds stop
# when no held net is in a violation.

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_hold import HoldError, hold  # noqa: E402

SUPPLY = {"VDD", "VSS"}


def violation_nets(report):
    nets = set()
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                nets.update(re.findall(r"net:(\S+)", line))
    return nets - SUPPLY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--nets", required=True, help="the touched nets")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--routed-nets", required=True, help="every net routed, for the splice")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the router's command")
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    routable = set(touched)
    hold_def = os.path.join(args.build_dir, "7_2_hold.def")
    routed_def = os.path.join(args.build_dir, "7_2_routed.def")
    report = os.path.join(args.build_dir, "7_2_route_drc.rpt")
    freed = []
    for round_number in range(1, args.rounds + 1):
        held, kept = hold(args.def_in, routable, args.lef, hold_def)
        print(f"eco-route: round {round_number}, {kept} nets routed, {held} held")
        for path in (routed_def, report):
            if os.path.exists(path):
                os.remove(path)
        log = os.path.join(args.build_dir, "logs", f"7_2_route_round{round_number}.log")
        with open(log, "w") as handle:
            result = subprocess.run(args.command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(routed_def):
            raise HoldError(f"round {round_number}: the router stopped, see {log}")
        violations = violation_nets(report) if os.path.exists(report) else set()
        plain = {name.replace("\\", "") for name in routable}
        blocking = sorted(name for name in violations if name.replace("\\", "") not in plain)
        print(f"eco-route: round {round_number}, violations on {len(violations)} nets, "
              f"{len(blocking)} of them held")
        if not blocking:
            break
        if round_number == args.rounds:
            raise HoldError(f"{len(blocking)} held nets still in violations after {args.rounds} rounds, "
                            f"first {blocking[0]}")
        routable.update(blocking)
        freed.extend(blocking)
    with open(args.routed_nets, "w") as handle:
        for name in sorted(routable):
            handle.write(name + "\n")
    print(f"eco-route: {len(touched)} touched nets and {len(freed)} held ones freed for the router")
    for name in freed:
        print(f"eco-route: freed {name}")


try:
    main()
except HoldError as error:
    print(f"eco-route: FAIL {error}")
    sys.exit(1)
