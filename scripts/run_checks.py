#!/usr/bin/env python3
"""Run a named list of project checks, each a command with the exit status it must give."""

import argparse
import os
import subprocess
import sys
import threading
import time

SIGNOFF = "signoff run"

# name, command, expected exit status
SUITES = {
    "ci": [
        ("model self-test", "python3 model/test_route_lookup_model.py", 0),
        ("floorplan check rejects its failing case", "make floorplan-selftest", 0),
        ("result-buffer bound and its failing case", "make formal formal-selftest", 0),
        ("node writes among lookups timed at the top's ports, and the fault that the timing catches",
         "make node-write-timing node-write-timing-selftest", 0),
        ("function of the bank", f"{SIGNOFF} signoff/lookup_bank.toml --only lock,design,bench "
         "-j $(JOBS) --out build/signoff/ci_lookup_bank", 0),
        ("function of the search-and-reorder partition", f"{SIGNOFF} signoff/search_reorder.toml "
         "--only lock,design,bench -j $(JOBS) --out build/signoff/ci_search_reorder", 0),
        ("power window of every level against a traced RTL run and two sign-off test reports, "
         "and its failing cases", "make power-window power-window-selftest POWER_WINDOW_REPORTS='"
         "tests/cases/power_window/window_report.json tests/cases/power_window/whole_run_report.json'", 0),
        ("bank through placement", "make flow-ci", 0),
        ("bank placed netlist against the RTL", "make flow-ci-equiv", 0),
        ("search-and-reorder through placement", "make search_reorder.check", 0),
        ("top through placement", "make route_lookup.place route_lookup.floorplan-check", 0),
        ("function of the top", f"{SIGNOFF} signoff/route_lookup.toml --only lock,design,bench,coverage,mutants "
         "-j $(JOBS) --out build/signoff/ci_route_lookup", 0),
        ("early sign-off of the bank", f"{SIGNOFF} signoff/lookup_bank.toml --early "
         "build/lookup_bank/place.def -j $(JOBS)", 0),
        ("early sign-off of the search-and-reorder partition", f"{SIGNOFF} signoff/search_reorder.toml "
         "--early build/search_reorder/place.def -j $(JOBS)", 0),
        ("early sign-off of the top", f"{SIGNOFF} signoff/route_lookup.toml --early "
         "build/route_lookup/place.def -j $(JOBS)", 0),
    ],
    # the square derivative's CI, beside the 2:1 block's
    "ci-square": [
        ("locked limits and design of the square's five levels, the ECO revision's on its patched copy",
         "make PRODUCT=square lookup_bank_eco.rtl && " + " && ".join(
            f"{SIGNOFF} signoff/{config}.toml --only lock,design -j $(JOBS) --out build/signoff/ci_{config}"
            for config in ("lookup_bank_square", "search_reorder_square", "route_lookup_square",
                           "lookup_bank_square_eco", "route_lookup_square_eco")), 0),
        ("square bank through placement with its floorplan check", "make PRODUCT=square lookup_bank.check", 0),
        ("early sign-off of the square bank", f"{SIGNOFF} signoff/lookup_bank_square.toml --early "
         "build/square/lookup_bank/place.def -j $(JOBS)", 0),
        ("early sign-off of the square's search-and-reorder partition and top on their netlists",
         f"make PRODUCT=square search_reorder.synth route_lookup.synth && "
         f"{SIGNOFF} signoff/search_reorder_square.toml --early build/square/search_reorder/synth.v -j $(JOBS) && "
         f"{SIGNOFF} signoff/route_lookup_square.toml --early build/square/route_lookup/synth.v -j $(JOBS)", 0),
    ],
    "signoff": [
        ("bank to GDS and views", "make lookup_bank.final lookup_bank.final-check", 0),
        ("search-and-reorder partition to GDS and views",
         "make search_reorder.final search_reorder.final-check", 0),
        ("top to GDS", "make route_lookup.final route_lookup.final-check", 0),
        ("fabric reset's fall at the AHB slave: the held data's clock gate after the request flop, "
         "and the check's failing case", "make route_lookup.reset-paths route_lookup.reset-paths-selftest", 0),
        ("the top's pins as release 2.2 placed them, and the check's failing case",
         "make route_lookup.pins-check route_lookup.pins-check-selftest", 0),
        ("sign-off of the bank", f"{SIGNOFF} signoff/lookup_bank.toml -j $(JOBS)", 0),
        ("sign-off of the search-and-reorder partition", f"{SIGNOFF} signoff/search_reorder.toml -j $(JOBS)", 0),
        ("sign-off of the top", f"{SIGNOFF} signoff/route_lookup.toml -j $(JOBS)", 0),
        ("ECO revision from the routed base bank: patch, layout, views, equivalence, shift",
         "make eco", 0),
        ("final DEF and GDS of both partitions of both revisions as release 2.2 built them",
         "make released-layouts", 0),
        ("the ECO's slack through the spares of every level against the flow's margins", "make eco-margins", 0),
        ("sign-off of the ECO bank", f"{SIGNOFF} signoff/lookup_bank_eco.toml -j $(JOBS) "
         "--out build/signoff/lookup_bank_eco", 0),
        ("sign-off of the ECO top", f"{SIGNOFF} signoff/route_lookup_eco.toml -j $(JOBS) "
         "--out build/signoff/route_lookup_eco", 0),
        ("clock-gating proofs against release 2.0, and their mutated enables",
         "make formal-gating formal-gating-selftest", 0),
        ("power window of every level against the RTL and the sign-off runs' time base",
         "make power-window", 0),
        ("flat timing across the hierarchy", "make flat", 0),
        ("flat timing with the ECO banks", "make eco-flat", 0),
        ("reference pins of the top's port budgets in every analysis", "make reference-table", 0),
        ("utilization, channels, SLVT share and IR-drop split", "make targets", 0),
        ("placed cells by cause, the top's buffers by bus and its hold buffers ahead of scan inputs",
         "make cell-causes repeater-table hold-buffers", 0),
        ("four-state check after reset on the final netlists", "make xcheck NETLIST=final", 0),
        ("four-state check after reset with the ECO banks", "make eco-xcheck", 0),
        ("clock polarity of the synthesized and routed netlists of both revisions", "make clock-polarity", 0),
        ("own checks on their failing cases", "make check-selftests flat-selftest handoff-selftest handoff-sdc-selftest lookup_bank.spare-map-selftest "
         "clock-polarity-selftest released-layouts-selftest reference-table-selftest reference-gap-selftest route_lookup.key-inputs-selftest "
         "lookup_bank.chain-check-selftest search_reorder.chain-check-selftest route_lookup.chain-check-selftest", 0),
        ("hand-off views of both revisions", "make handoff HANDOFF_REVISIONS='base eco'", 0),
    ],
    # the square derivative in its own build folder; its RTL, bench and proofs are the 2:1 block's
    "signoff-square": [
        ("square bank to GDS and views", "make PRODUCT=square lookup_bank.final lookup_bank.final-check", 0),
        ("square search-and-reorder partition to GDS and views",
         "make PRODUCT=square search_reorder.final search_reorder.final-check", 0),
        ("square top to GDS", "make PRODUCT=square route_lookup.final route_lookup.final-check", 0),
        ("fabric reset's fall at the square's AHB slave, and the check's failing case",
         "make PRODUCT=square route_lookup.reset-paths route_lookup.reset-paths-selftest", 0),
        ("the square top's pins as release 2.3 placed them, and the check's failing case",
         "make PRODUCT=square route_lookup.pins-check route_lookup.pins-check-selftest", 0),
        ("sign-off of the square bank", f"{SIGNOFF} signoff/lookup_bank_square.toml -j $(JOBS) "
         "--out build/square/signoff/lookup_bank", 0),
        ("sign-off of the square search-and-reorder partition", f"{SIGNOFF} signoff/search_reorder_square.toml "
         "-j $(JOBS) --out build/square/signoff/search_reorder", 0),
        ("sign-off of the square top", f"{SIGNOFF} signoff/route_lookup_square.toml -j $(JOBS) "
         "--out build/square/signoff/route_lookup", 0),
        ("square ECO revision from the routed base bank", "make PRODUCT=square eco", 0),
        ("final DEF and GDS of the square's partitions of both revisions as release 2.3 built them",
         "make PRODUCT=square released-layouts", 0),
        ("the square ECO's slack through the spares of every level against the flow's margins",
         "make PRODUCT=square eco-margins", 0),
        ("sign-off of the square ECO bank", f"{SIGNOFF} signoff/lookup_bank_square_eco.toml -j $(JOBS) "
         "--out build/square/signoff/lookup_bank_eco", 0),
        ("sign-off of the square ECO top", f"{SIGNOFF} signoff/route_lookup_square_eco.toml -j $(JOBS) "
         "--out build/square/signoff/route_lookup_eco", 0),
        ("power window of every square level", "make PRODUCT=square power-window", 0),
        ("flat timing across the square's hierarchy", "make PRODUCT=square flat", 0),
        ("flat timing of the square with the ECO banks", "make PRODUCT=square eco-flat", 0),
        ("reference pins of the square top's port budgets", "make PRODUCT=square reference-table", 0),
        ("square die, utilization, channels, SLVT share and IR-drop split", "make PRODUCT=square targets", 0),
        ("the square's placed cells by cause, bus buffers, hold buffers by class and ahead of scan inputs",
         "make PRODUCT=square cell-causes repeater-table hold-buffers hold-classes POWER_RUN=", 0),
        ("four-state check after reset on the square's final netlists", "make PRODUCT=square xcheck NETLIST=final", 0),
        ("four-state check after reset with the square's ECO banks", "make PRODUCT=square eco-xcheck", 0),
        ("clock polarity of the square's routed netlists of both revisions", "make PRODUCT=square clock-polarity", 0),
        ("the square's own checks on their failing cases", "make PRODUCT=square check-selftests "
         "eco-margins-selftest lookup_bank.spare-map-selftest route_lookup.key-inputs-selftest "
         "lookup_bank.chain-check-selftest search_reorder.chain-check-selftest route_lookup.chain-check-selftest", 0),
        ("square hand-off views of both revisions, renamed, and the rename check's failing cases",
         "make PRODUCT=square handoff handoff-names-selftest HANDOFF_REVISIONS='base eco'", 0),
    ],
    # after both products
    "products": [
        ("one content for every cell name that the hand-off of both products holds, and the check's "
         "failing case", "make handoff-products handoff-products-selftest", 0),
    ],
}


def run_suite(suite, jobs, release, keep_going, log):
    passed = failed = 0
    for name, command, expected in SUITES[suite]:
        command = command.replace("$(JOBS)", jobs)
        if release and command.startswith(SIGNOFF) and "--only" not in command \
                and "--early" not in command:
            command += " --release"
        print(f"=== {name}: {command}", file=log, flush=True)
        start = time.time()
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        if status == expected:
            passed += 1
            verdict = f"PASS {name} ({seconds:.0f} s)"
        else:
            failed += 1
            verdict = f"FAIL {name}: exit {status}, expected {expected} ({seconds:.0f} s)"
        print(verdict, file=log, flush=True)
        if log is not sys.stdout:
            print(f"[{suite}] {verdict}", flush=True)
        if failed and not keep_going and suite.startswith("ci"):
            break
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suites", nargs="+", choices=sorted(SUITES))
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("--release", action="store_true", help="sign-off runs with the release bars")
    parser.add_argument("--side-by-side", action="store_true",
                        help="run the suites at once, each with its own log in build/logs")
    arguments = parser.parse_args()

    results = {}
    if arguments.side_by_side:
        os.makedirs("build/logs", exist_ok=True)
        logs = {suite: open(f"build/logs/{suite}.log", "w") for suite in arguments.suites}
        threads = [threading.Thread(target=lambda suite=suite: results.__setitem__(suite, run_suite(
            suite, arguments.jobs, arguments.release, arguments.keep_going, logs[suite])))
            for suite in arguments.suites]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        for log in logs.values():
            log.close()
        for suite in arguments.suites:
            if results[suite][1]:
                print(f"--- last lines of build/logs/{suite}.log")
                with open(f"build/logs/{suite}.log") as log:
                    print("".join(log.readlines()[-60:]), end="")
    else:
        for suite in arguments.suites:
            results[suite] = run_suite(suite, arguments.jobs, arguments.release, arguments.keep_going,
                                       sys.stdout)

    passed = sum(result[0] for result in results.values())
    failed = sum(result[1] for result in results.values())
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
