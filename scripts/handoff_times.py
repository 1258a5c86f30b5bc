#!/usr/bin/env python3
"""Times each step of the hand-off read's flat timing of one mode at one corner.

Usage: handoff_times.py VIEWS WORK MODE CORNER LIMIT_S

Runs the same read as handoff_check.py (scripts/handoff_read.tcl, HANDOFF_READ=timing) on the views,
with the kit's files from the environment as handoff_check.py takes them, and prints the wall time of
each step that the read logs. A step still running at the limit is printed as unfinished and the
script exits 1; it exits 0 only when the read ran to its end.
"""

import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_check  # noqa: E402


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    views, work, mode, corner, limit = sys.argv[1:]
    limit = float(limit)
    os.makedirs(work, exist_ok=True)
    ports = handoff_check.netlist_ports(os.path.join(views, "txeq.v"))
    exceptions = handoff_check.exception_ports(ports)
    references = set()
    for each in handoff_check.MODES:
        with open(os.path.join(views, f"txeq_{each}.sdc")) as file:
            delays = handoff_check.port_delays(file.read(), exceptions)
        references |= {delay["reference"] for delay in delays if delay["reference"]}
    name = f"times_{mode}_{corner}"
    log = os.path.join(work, f"{name}.log")
    env = dict(os.environ, TECH_LEF=os.environ["TECH_LEF"], KIT_LEF_FILES=os.environ["KIT_LEF_FILES"],
               HANDOFF_VIEWS=views, HANDOFF_READ="timing", HANDOFF_MODE=mode,
               KIT_LIB_FILES=os.environ[f"{corner.upper()}_LIB_FILES"],
               HANDOFF_EXCEPTION_PORTS=" ".join(exceptions), HANDOFF_REFERENCE_PINS=" ".join(sorted(references)),
               HANDOFF_OUT=os.path.join(work, f"{name}.tsv"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_read.tcl")
    start = time.monotonic()
    with open(log, "w") as file:
        process = subprocess.Popen([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-exit", script],
                                   stdout=file, stderr=subprocess.STDOUT, env=env)
        try:
            status = process.wait(timeout=limit)
            finished = status == 0
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status, finished = None, False
    total = time.monotonic() - start
    with open(log) as file:
        text = file.read()
    steps = re.findall(r"^handoff: time (\S+) s (.*)$", text, re.M)
    print(f"views {views}, mode {mode}, corner {corner}, limit {limit:.0f} s")
    for seconds, label in steps:
        print(f"  {float(seconds):9.1f} s  {label}")
    if not finished:
        state = "killed at the limit" if status is None else f"exit {status}"
        print(f"  unfinished: {state} after {total:.1f} s, the step after the last one above did not end")
        return 1
    print(f"  {total:9.1f} s  whole read, with the LEF files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
