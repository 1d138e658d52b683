#!/usr/bin/env python3
# =============================================================================
# signoff_all.py  Whole build and sign-off, scheduled on the cores
# =============================================================================
import argparse
import csv
import datetime
import os
import subprocess
import sys
import time

# Steps
# Each step runs when the steps it needs have passed and the steps it
# follows have ended, and when its cores are free. The list is in order of
# priority: the chain from the L1 through the top to the final top's
# sign-off is the longest, so its steps come first. A flow step's cores are
# the thread count that its level pins; a sign-off step's are its -j.
SIGNOFF = "signoff run signoff/{0}.toml -j {1} --out build/signoff/{0}"
RELEASE = "signoff run signoff/{0}.toml -j {1} --release --out build/signoff_release/{0}"
MAKE = "make --no-print-directory {0}"


def step(name, cores, command, needs=(), follows=()):
    return {"name": name, "cores": cores, "command": command,
            "needs": list(needs), "follows": list(follows)}


STEPS = [
    step("final-src", 1, MAKE.format("final-src")),
    step("views-l1_cache", 8, MAKE.format("views-l1_cache")),
    step("views-quadrant", 4, MAKE.format("views-quadrant")),
    step("gds-kalisz", 8, MAKE.format("gds-kalisz"),
         needs=["views-l1_cache", "views-quadrant"]),
    step("gds-kalisz_final", 8, MAKE.format("gds-kalisz_final"),
         needs=["gds-kalisz", "views-quadrant_final"]),
    step("signoff-kalisz_final", 7, SIGNOFF.format("kalisz_final", 7),
         needs=["gds-kalisz_final"], follows=["signoff-quadrant_final", "signoff-l1_cache"]),
    step("signoff-kalisz", 7, SIGNOFF.format("kalisz", 7),
         needs=["gds-kalisz"], follows=["signoff-quadrant", "signoff-l1_cache"]),
    step("views-quadrant_final", 4, MAKE.format("views-quadrant_final"),
         needs=["final-src", "views-quadrant"]),
    step("signoff-quadrant", 3, SIGNOFF.format("quadrant", 3), needs=["views-quadrant"]),
    step("signoff-l1_cache", 3, SIGNOFF.format("l1_cache", 3), needs=["views-l1_cache"]),
    step("signoff-quadrant_final", 4, SIGNOFF.format("quadrant_final", 4),
         needs=["views-quadrant_final"]),
    step("scan-shift-quadrant", 1, MAKE.format("scan-shift-quadrant"), needs=["views-quadrant"]),
    step("scan-shift-l1_cache", 1, MAKE.format("scan-shift-l1_cache"), needs=["views-l1_cache"]),
    step("scan-shift-quadrant_final", 1, MAKE.format("scan-shift-quadrant_final"),
         needs=["views-quadrant_final"]),
    step("scan-shift-kalisz", 1, MAKE.format("scan-shift-kalisz"), needs=["gds-kalisz"]),
    step("scan-shift-kalisz_final", 1, MAKE.format("scan-shift-kalisz_final"),
         needs=["gds-kalisz_final"]),
    step("check-select", 1, MAKE.format("check-select"),
         follows=["signoff-quadrant", "signoff-quadrant_final"]),
    step("check-flat", 2, MAKE.format("check-flat"),
         follows=["signoff-kalisz", "signoff-quadrant", "signoff-l1_cache"]),
    step("check-flat-final", 2, MAKE.format("check-flat-final"),
         follows=["signoff-kalisz_final", "signoff-quadrant_final", "signoff-l1_cache"]),
    step("check-targets", 2, MAKE.format("check-targets"),
         follows=["signoff-kalisz", "signoff-quadrant", "signoff-l1_cache"]),
    step("check-targets-final", 2, MAKE.format("check-targets-final"),
         follows=["signoff-kalisz_final", "signoff-quadrant_final", "signoff-l1_cache"]),
    step("measure-inputs", 2, MAKE.format("measure-inputs"),
         follows=["signoff-kalisz", "signoff-quadrant", "signoff-l1_cache"]),
    step("measure-inputs-final", 2, MAKE.format("measure-inputs-final"),
         follows=["signoff-kalisz_final", "signoff-quadrant_final", "signoff-l1_cache"]),
    # The partitions under the release bars, once their own runs have ended
    step("release-quadrant", 3, RELEASE.format("quadrant", 3), follows=["signoff-quadrant"]),
    step("release-l1_cache", 3, RELEASE.format("l1_cache", 3), follows=["signoff-l1_cache"]),
    step("release-quadrant_final", 4, RELEASE.format("quadrant_final", 4),
         follows=["signoff-quadrant_final"]),
]


def stamp():
    return datetime.datetime.now().strftime("%Y-%m-%d %H:%M:%S")


def result_line(log_path):
    """Last verdict or result line of a step's log."""
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip() for line in log if line.strip()]
    except OSError:
        return "no log"
    for line in reversed(lines):
        if line.startswith("SIGNOFF "):
            return line
    return lines[-1][:160] if lines else "empty log"


def check_plan(steps):
    names = [entry["name"] for entry in steps]
    for entry in steps:
        for other in entry["needs"] + entry["follows"]:
            if other not in names or other == entry["name"]:
                sys.exit(f"signoff_all: step {entry['name']} names {other}, which is no other step")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, default=os.cpu_count())
    parser.add_argument("--out", default="build/signoff_all")
    parser.add_argument("--plan", action="store_true", help="print the steps and run nothing")
    arguments = parser.parse_args()

    check_plan(STEPS)
    if arguments.plan:
        for entry in STEPS:
            print(f"{entry['name']:26} {entry['cores']:2}  needs {','.join(entry['needs']) or '-'}"
                  f"  follows {','.join(entry['follows']) or '-'}")
        return 0

    logs = os.path.join(arguments.out, "logs")
    os.makedirs(logs, exist_ok=True)
    table_path = os.path.join(arguments.out, "steps.csv")
    with open(table_path, "w", newline="") as table:
        csv.writer(table).writerow(["step", "cores", "start", "end", "minutes", "exit", "result"])

    pending = list(STEPS)
    running = {}
    ended = {}
    free = arguments.cores
    print(f"signoff_all: {len(STEPS)} steps on {arguments.cores} cores, started {stamp()}", flush=True)

    while pending or running:
        # Steps whose needed steps failed are not run
        for entry in list(pending):
            failed = [other for other in entry["needs"] if other in ended and ended[other] != 0]
            if failed:
                pending.remove(entry)
                ended[entry["name"]] = None
                with open(table_path, "a", newline="") as table:
                    csv.writer(table).writerow([entry["name"], entry["cores"], "", "", "", "not run",
                                                f"needs {', '.join(failed)}"])
                print(f"{stamp()}  not run  {entry['name']} (needs {', '.join(failed)})", flush=True)

        # Start ready steps in order of priority
        for entry in list(pending):
            ready = all(ended.get(other) == 0 for other in entry["needs"]) and \
                    all(other in ended for other in entry["follows"])
            cores = min(entry["cores"], arguments.cores)
            if ready and cores <= free:
                pending.remove(entry)
                free -= cores
                log = open(os.path.join(logs, entry["name"] + ".log"), "w")
                process = subprocess.Popen(entry["command"], shell=True, stdout=log,
                                           stderr=subprocess.STDOUT)
                running[entry["name"]] = (entry, process, log, time.time(), stamp(), cores)
                print(f"{stamp()}  start    {entry['name']} on {cores} cores: {entry['command']}",
                      flush=True)

        if not running:
            if pending:
                sys.exit("signoff_all: steps wait on each other: "
                         + ", ".join(entry["name"] for entry in pending))
            break

        time.sleep(5)
        for name, (entry, process, log, started, start_stamp, cores) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            free += cores
            ended[name] = process.returncode
            minutes = (time.time() - started) / 60
            result = result_line(os.path.join(logs, name + ".log"))
            with open(table_path, "a", newline="") as table:
                csv.writer(table).writerow([name, cores, start_stamp, stamp(), f"{minutes:.1f}",
                                            process.returncode, result])
            print(f"{stamp()}  end      {name} exit {process.returncode} after {minutes:.1f} min: "
                  f"{result}", flush=True)

    print(f"signoff_all: ended {stamp()}; steps in {table_path}", flush=True)
    failed = [name for name, status in ended.items() if status != 0]
    if failed:
        print("signoff_all: failed or not run: " + ", ".join(failed), flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
