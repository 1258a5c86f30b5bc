#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
FIELDS = ("mode", "corner", "name", "kind", "domain", "instance", "pin", "check", "slack", "start", "launch",
          "clock", "verdict", "note")
VERDICTS = ("met", "VIOLATED", "FAIL", "tied")
WORST_COUNT = 10

failures = []


def report(text):
    print(f"gate enables: {text}", flush=True)


def fail(text):
    failures.append(text)
    report(f"FAIL {text}")


def read_gates(path):
    with open(path) as file:
        listed = json.load(file)
    gates = {}
    for key, kind in (("groups", "group"), ("macros", "macro")):
        for entry in listed[key]:
            if entry["name"] in gates:
                raise ValueError(f"{entry['name']} listed twice")
            gates[entry["name"]] = {"kind": kind, "domain": entry["domain"], "instance": entry["gate"]}
    return gates


def run_session(args, mode, corner):
    name = f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "LIB_FILES": os.environ[f"{corner}_LIB_FILES"],
        "LAYOUT": args.def_file,
        "SPEF": args.spef,
        "SDC": os.path.join(args.constraints, f"txeq_{mode}.sdc"),
        "CORNER": corner,
        "GATES": args.gates,
        "OUT": os.path.join(args.out, f"{name}.tsv"),
    })
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-threads", "1", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_enables.tcl")]
    start = time.monotonic()
    with open(os.path.join(args.out, f"{name}.log"), "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return mode, corner, code, time.monotonic() - start


def parse_session(args, mode, corner, gates):
    name = f"{mode}_{corner}"
    path = os.path.join(args.out, f"{name}.tsv")
    if not os.path.isfile(path):
        fail(f"{name}: no output {path}")
        return []
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(FIELDS, fields))
            valid = (len(fields) == len(FIELDS) and row["mode"] == mode and row["corner"] == corner
                     and row["name"] in gates and row["verdict"] in VERDICTS)
            if valid and row["verdict"] in ("met", "VIOLATED"):
                try:
                    row["slack"] = float(row["slack"])
                except ValueError:
                    valid = False
            if not valid:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                continue
            if row["verdict"] == "FAIL":
                fail(f"{name}: {row['name']} ({row['instance']}) {row['pin']} {row['check']}: {row['note']}")
            rows.append(row)

    # every gate needs its enable's setup and hold, and a group gate its test enable's in shift
    found = {(row["name"], row["pin"], row["check"]) for row in rows}
    tied = {(row["name"], row["pin"]) for row in rows if row["verdict"] == "tied"}
    failed = {row["name"] for row in rows if row["verdict"] == "FAIL"}
    for gate in gates:
        if gate in failed:
            continue
        for pin in ("ENA", "SE") if mode == "shift" else ("ENA",):
            if (gate, pin) in tied:
                continue
            for check in ("setup", "hold"):
                if (gate, pin, check) not in found:
                    fail(f"{name}: no {pin} {check} line for {gate}")
    return rows


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def worst(rows, pin, check):
    timed = [row for row in rows if row["pin"] == pin and row["check"] == check
             and row["verdict"] in ("met", "VIOLATED")]
    return sorted(timed, key=lambda row: row["slack"])


def slack_text(row):
    return f"{row['slack']:+.1f}"


def write_table(args, results, gates):
    groups = sum(1 for gate in gates.values() if gate["kind"] == "group")
    lines = ["Clock gate enable timing", "========================", "",
             f"The layout is ``{args.def_file}`` with ``{args.spef}``, timed with the constraints in "
             f"``{args.constraints}`` after the clock tree, on propagated clocks. The gate list "
             f"``{args.gates}`` holds {len(gates)} gates ({groups} register-group gates and "
             f"{len(gates) - groups} macro gates). Slack is in ps.", "",
             "Worst slack by mode and corner", "------------------------------", "",
             "Each figure is the least slack over the gates of the setup or hold check at the enable pin "
             "(ENA) and, in shift, at the group gates' test enable pin (SE). The macro gates' test enable "
             "is tied low.", ""]
    header = ("mode", "corner", "ENA setup", "gate", "ENA hold", "gate", "SE setup", "gate", "SE hold", "gate")
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            cells = [mode, corner]
            for pin, check in (("ENA", "setup"), ("ENA", "hold"), ("SE", "setup"), ("SE", "hold")):
                ordered = worst(results.get((mode, corner), []), pin, check)
                if ordered:
                    cells += [slack_text(ordered[0]), ordered[0]["name"]]
                else:
                    cells += ["", ""]
            rows.append(cells)
    lines += simple_table(header, rows)

    for mode in ("func", "capture"):
        if mode not in args.modes or "SS" not in args.corners:
            continue
        title = f"Least enable setup slack at SS in {mode}"
        lines += ["", title, "-" * len(title), "",
                  "The clock is the gate's domain, and the timed clock is the one that the check names at the "
                  "gate's clock pin.", ""]
        header = ("gate", "kind", "clock", "timed clock", "enable start point", "launch clock", "slack")
        rows = [(row["name"], row["kind"], row["domain"], row["clock"], row["start"], row["launch"],
                 slack_text(row)) for row in worst(results.get((mode, "SS"), []), "ENA", "setup")[:WORST_COUNT]]
        lines += simple_table(header, rows)

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Enable timing of the clock gates on a routed layout.")
    parser.add_argument("layout", help="layout folder with final.def and views/txeq.spef")
    parser.add_argument("out", help="folder for the sessions' logs and lines")
    parser.add_argument("--gates", default="lp/clock_gates.json")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--table", help="reST table, by default table.rst in the output folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds a session may take")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 6))
    args.table = args.table or os.path.join(args.out, "table.rst")
    args.def_file = os.path.join(args.layout, "final.def")
    args.spef = os.path.join(args.layout, "views", "txeq.spef")

    needed = ["PLATFORM_DIR", "LEF_FILES"] + [f"{corner}_LIB_FILES" for corner in args.corners]
    missing = [name for name in needed if not os.environ.get(name)]
    files = [args.def_file, args.spef, args.gates] + [os.path.join(args.constraints, f"txeq_{mode}.sdc")
                                                      for mode in args.modes]
    missing += [path for path in files if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))
        return 1
    try:
        gates = read_gates(args.gates)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.gates}: unparsed gate list ({error!r})")
        return 1

    os.makedirs(args.out, exist_ok=True)
    for mode in args.modes:
        for corner in args.corners:
            for suffix in ("tsv", "log"):
                path = os.path.join(args.out, f"{mode}_{corner}.{suffix}")
                if os.path.exists(path):
                    os.remove(path)

    start = time.monotonic()
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda session: run_session(args, *session), sessions))
    for mode, corner, code, seconds in done:
        report(f"{mode} {corner}: session exit {code} after {seconds:.0f} s, log "
               f"{os.path.join(args.out, f'{mode}_{corner}.log')}")
        if code != 0:
            fail(f"{mode} {corner}: session exit {code}")
            with open(os.path.join(args.out, f"{mode}_{corner}.log")) as log:
                for line in log:
                    if line.startswith("gate enables: FAIL") or "[ERROR" in line:
                        print(line.rstrip())
    report(f"{len(sessions)} sessions, {args.jobs} at once, {time.monotonic() - start:.0f} s wall time")

    results = {(mode, corner): parse_session(args, mode, corner, gates) for mode, corner in sessions}
    write_table(args, results, gates)
    report(f"table {args.table}")

    violated = [row for rows in results.values() for row in rows if row["verdict"] == "VIOLATED"]
    for row in violated:
        report(f"VIOLATED {row['mode']} {row['corner']} {row['name']} {row['pin']} {row['check']} "
               f"{slack_text(row)} ps from {row['start']}")
    checks = sum(1 for rows in results.values() for row in rows if row["verdict"] in ("met", "VIOLATED"))
    report(f"{len(gates)} gates, {checks} checks, {len(violated)} violated, {len(failures)} failed")
    return 1 if failures or violated else 0


if __name__ == "__main__":
    sys.exit(main())
