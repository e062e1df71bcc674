#!/usr/bin/env python3
# ======================================================================
# engine_power.py               Idle against workload power of the engine
# ======================================================================
import json
import math
import re
import sys
from pathlib import Path

NAME = "idle_power mib_engine"
LIMIT_PCT = 15.0
BANKS = 4
WINDOWS = ("idle", "workload")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACROS = {"mib_bank": 4, "fakeregfile_64x64": 4}
GROUPS = {
    "clock":           "clock nets",
    "status_path":     "status data paths",
    "status_register": "their registers",
    "register":        "other registers",
    "logic":           "other logic",
}


def stop(reason):
    print(f"FAIL  {NAME:<34} {reason}")
    sys.exit(1)


def note(label, text):
    print(f"NOTE  {label:<34} {text}")


# ----------------------------------------------------------------------
# Sign-off power runs
# ----------------------------------------------------------------------
def printed_figures(log):
    if not log.is_file():
        stop(f"missing {log}")
    found = {}
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def power_run(folder, window):
    report = folder / "report.json"
    if not report.is_file():
        stop(f"missing {report}")
    try:
        power = json.loads(report.read_text())["checks"]["power"]
        status = power["status"]
        length = power["figures"]["workload_ns"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        stop(f"{report} holds no power check ({error!r})")
    if status != "pass":
        stop(f"the power check of {folder} says {status}")

    printed = printed_figures(folder / "activity" / "run.log")
    start = printed.get(f"{window}_start_ns")
    end = printed.get(f"{window}_end_ns")
    if start is None or end is None:
        stop(f"the run in {folder} printed no {window} window")

    # The check reports the length that it averaged over, which shows
    # that the variant's window was applied.
    if abs(length - (end - start)) > 1.0:
        stop(f"{folder} averaged over {length} ns, not the {window} window of {end - start} ns")
    return start, end, read_instances(folder / "power" / "instances.tsv")


def read_instances(table):
    if not table.is_file():
        stop(f"missing {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        stop(f"{table} does not start with the columns {' '.join(HEADER)}")

    cells = {}
    macros = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            stop(f"{table} line {number} has {len(fields)} fields: {line[:80]}")
        instance, master = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            stop(f"{table} line {number} has a value that is not a number: {line[:80]}")
        if not all(math.isfinite(value) and value >= 0.0 for value in (internal, switching, leakage, total)):
            stop(f"{table} line {number} has a negative or undefined power: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            stop(f"{table} line {number} does not add up: {line[:80]}")
        if instance in cells or instance in macros:
            stop(f"{table} line {number} repeats {instance}")

        if master in MACROS:
            macros[instance] = master
        elif STANDARD_CELL.search(master):
            cells[instance] = total
        else:
            stop(f"{table} line {number} has a cell of no known kind: {master}")

    for master, count in MACROS.items():
        found = sum(1 for name in macros.values() if name == master)
        if found != count:
            stop(f"{table} holds {found} instances of {master}, not {count}")
    return cells


# ----------------------------------------------------------------------
# Cell groups and bank measurement
# ----------------------------------------------------------------------
def read_groups(listing, cells):
    if not listing.is_file():
        stop(f"missing {listing}")
    groups = {}
    for number, line in enumerate(listing.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in GROUPS:
            stop(f"{listing} line {number} is not a group and a cell: {line[:80]}")
        if fields[1] not in cells:
            stop(f"{listing} line {number} names a cell that is not in the power table: {fields[1]}")
        groups[fields[1]] = fields[0]
    if "clock" not in groups.values():
        stop(f"{listing} lists no cell on a clock net")
    return groups


# The bank's own check prints one power line for each window, with the
# clock group apart.
def bank_windows(log):
    if not log.is_file():
        stop(f"missing {log}")
    pattern = re.compile(r"NOTE  (workload|idle) (\d+)-(\d+) ns power +([\d.]+) mW standard cells "
                         r"\(sequential [\d.]+, combinational [\d.]+, clock ([\d.]+)\)")
    windows = {}
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            if match.group(1) in windows:
                stop(f"{log} gives the {match.group(1)} window twice")
            windows[match.group(1)] = {"start": int(match.group(2)), "end": int(match.group(3)),
                                       "cells_mw": float(match.group(4)), "clock_mw": float(match.group(5))}
    for window in WINDOWS:
        if window not in windows:
            stop(f"{log} gives no power of the {window} window")
    return windows


# ----------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------
def main():
    if len(sys.argv) != 5:
        stop("usage: engine_power.py IDLE_RUN WORKLOAD_RUN GROUP_LIST BANK_LOG")
    idle_run, workload_run, group_list, bank_log = (Path(argument) for argument in sys.argv[1:])

    runs = {}
    for window, folder in zip(WINDOWS, (idle_run, workload_run)):
        runs[window] = power_run(folder, window)
    if runs["idle"][2].keys() != runs["workload"][2].keys():
        stop("the two runs list different instances")
    groups = read_groups(group_list, runs["idle"][2])

    bank = bank_windows(bank_log)
    for window in WINDOWS:
        if (bank[window]["start"], bank[window]["end"]) != runs[window][:2]:
            stop(f"the bank was measured over another {window} window than the top")

    top = {}
    split = {}
    for window in WINDOWS:
        split[window] = dict.fromkeys(GROUPS, 0.0)
        for instance, total in runs[window][2].items():
            split[window][groups.get(instance, "logic")] += 1e3 * total
        top[window] = {"cells_mw": sum(split[window].values()), "clock_mw": split[window]["clock"]}
    for label, part in (("top", top), ("bank", bank)):
        for window in WINDOWS:
            if part[window]["cells_mw"] <= 0.0:
                stop(f"no {window} power at the {label}")
    engine = {window: {key: top[window][key] + BANKS * bank[window][key] for key in ("cells_mw", "clock_mw")}
              for window in WINDOWS}

    note("windows", f"workload {runs['workload'][0]}-{runs['workload'][1]} ns, "
                    f"idle {runs['idle'][0]}-{runs['idle'][1]} ns")
    for window in WINDOWS:
        note(f"top {window}", f"{top[window]['cells_mw']:.3f} mW: " +
             ", ".join(f"{GROUPS[group]} {value:.3f}" for group, value in split[window].items()))
    for label, part in (("top", top), ("bank, each of 4", bank), ("engine, top and 4 banks", engine)):
        ratio = 100.0 * part["idle"]["cells_mw"] / part["workload"]["cells_mw"]
        share = 100.0 * part["idle"]["clock_mw"] / part["idle"]["cells_mw"]
        note(label, f"idle {part['idle']['cells_mw']:.3f} mW (clock nets {part['idle']['clock_mw']:.3f}, {share:.0f}%), "
                    f"workload {part['workload']['cells_mw']:.3f} mW (clock nets {part['workload']['clock_mw']:.3f}), "
                    f"{ratio:.1f}%")

    failed = False
    for label, part in (("idle_power mib_engine top", top), ("idle_power mib_engine", engine)):
        ratio = 100.0 * part["idle"]["cells_mw"] / part["workload"]["cells_mw"]
        verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict}  {label:<34} {ratio:.1f}% (idle {part['idle']['cells_mw']:.3f} mW, "
              f"workload {part['workload']['cells_mw']:.3f} mW, TT, routed parasitics), target at most {LIMIT_PCT:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
