#!/usr/bin/env python3
"""Reads the hand-off views as a chip integrator's flow would, and fails on any disagreement.

Usage: handoff_check.py VIEWS WORK REPORT NOTES LINES
"""

import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

import klayout.db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_table  # noqa: E402

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "tt", "ff")
CLOCK_PORTS = ("tx_clk", "fb_clk", "hclk", "scan_clk")

# The sign-off command extracts the layout again with settings of its own, and picks the reference
# register of each port budget at each corner, where the hand-off has one SPEF and one reference
# register a budget. On release 1.1's layout the hand-off read 4.1 ps less setup slack at SS (none
# with sign-off's own SPEF) and at most 2.0 ps off elsewhere. On release 1.5.1's the worst capture path
# at SS is a 20-stage adder path, where the delivered SPEF's larger loads put 8 ps more on the data
# path, and the read gave 7.5 ps less. A gap of more than 10 ps means views that are not those of the
# signed-off layout, or constraints that differ from the signed-off ones.
SLACK_TOLERANCE_PS = 10.0

# shapes and outlines agree to the LEF's grid of 1 nm
GRID_UM = 0.001

# Pins whose paths the block's constraints bound with -through or -to exceptions, which the Liberty
# models drop. The chip read places the model as a channel's instance, with the chip's own names for
# the clocks at its pins. The clock drivers' delay is the only chip latency there, and it is enough to
# move a bound written without -ignore_clock_latency off its value.
EXCEPTION_INPUTS = ("tx_rst_n", "fb_rst_n", "hresetn", "test_tx_capture", "test_fb_capture", "test_mode", "scan_en")
EXCEPTION_OUTPUTS = ("scan_out",)
CHIP_TOP = "txeq_chip"
CHIP_INSTANCE = "u_channel/u_txeq"
CHIP_CLOCKS = {"tx_clk": "ch0_tx_clk", "fb_clk": "ch0_fb_clk", "hclk": "ch0_hclk", "scan_clk": "ch0_scan_clk"}
LINE_VARIABLES = {"tx_clk": "txeq_tx_clock", "fb_clk": "txeq_fb_clock", "hclk": "txeq_h_clock",
                  "scan_clk": "txeq_scan_clock"}
BOUND_TOLERANCE_PS = 0.01

PORT_DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+?)\}\]"
                        r"((?: -(?:clock_fall|min|max|add_delay))*)"
                        r"(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(.+?)\}\]$", re.M)

failures = []


def report(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    failures.append(text)
    print(f"handoff: FAIL {text}", flush=True)


def same_rect(first, second):
    return all(abs(a - b) <= GRID_UM / 2 for a, b in zip(first, second))


def rect_text(rect):
    return "(" + ", ".join(f"{value:.3f}" for value in rect) + ")"


def read_layer_map(lyt):
    """Layer names of the kit's stream map, such as M4.PIN, by (layer, datatype)."""
    with open(lyt) as file:
        text = file.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise ValueError(f"{lyt}: no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found.group(1)):
        names[(int(layer), int(datatype))] = name
    return names


def read_gds(path, layer_map):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    gds = {"tops": tops, "outline": None, "shapes": {}, "labels": []}
    if len(tops) != 1:
        return gds
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layer_map.get((info.layer, info.datatype), "")
        for shape in top.shapes(index).each():
            if name == "DIEAREA" and shape.is_box():
                box = shape.dbox
                gds["outline"] = (box.left, box.bottom, box.right, box.top)
            elif name.endswith(".PIN") and (shape.is_box() or shape.is_polygon()):
                box = shape.dbbox()
                gds["shapes"].setdefault(name[:-4], []).append((box.left, box.bottom, box.right, box.top))
            elif name.endswith(".LABEL") and shape.is_text():
                text = shape.dtext
                gds["labels"].append((text.string, name[:-6], text.x, text.y))
    if gds["outline"] is None:
        box = top.dbbox()
        gds["outline"] = (box.left, box.bottom, box.right, box.top)
    return gds


def run_openroad(work, name, environment):
    log = os.path.join(work, f"{name}.log")
    out = os.path.join(work, f"{name}.tsv")
    env = dict(os.environ, HANDOFF_OUT=out, **environment)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_read.tcl")
    with open(log, "w") as file:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-exit", script],
                                stdout=file, stderr=subprocess.STDOUT, env=env, timeout=1800)
    rows = []
    if os.path.exists(out):
        with open(out) as file:
            rows = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    with open(log) as file:
        text = file.read()
    return result.returncode, rows, text, log


def sdc_warnings(text):
    found = re.search(r"^handoff: sdc begin$(.*?)^handoff: sdc end$", text, re.S | re.M)
    if not found:
        return None
    return [line for line in found.group(1).splitlines() if "WARNING" in line or "ERROR" in line]


def sdc_clocks(path):
    """(name, master) of each clock that the SDC creates; the master is None for a primary clock."""
    with open(path) as file:
        text = file.read()
    clocks = [(name, None, port) for name, port in
              re.findall(r"^create_clock -name (\S+) .*\[get_ports \{?([^\s\}\]]+)\}?\]", text, re.M)]
    clocks += [(name, master, None) for name, master in
               re.findall(r"^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{?([^\s\}\]]+)\}?\]",
                          text, re.M)]
    return clocks


def marked_warnings(text, mark):
    found = re.search(rf"^handoff: {mark} begin$(.*?)^handoff: {mark} end$", text, re.S | re.M)
    if not found:
        return None
    return [line for line in found.group(1).splitlines() if "WARNING" in line or "ERROR" in line]


def netlist_ports(path):
    """(direction, range, name) of each port of the netlist's module txeq, in declaration order."""
    ports = []
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("module txeq "):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule)\b", line):
                break
            elif inside:
                found = re.match(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", line)
                if found:
                    ports.append(found.groups())
    return ports


def exception_ports(ports):
    """Names of the block's ports, bit by bit, whose paths the chip lines cover."""
    names = [name for _, _, name in ports if name in EXCEPTION_INPUTS]
    for _, bits, name in ports:
        if name in EXCEPTION_OUTPUTS and bits:
            msb, lsb = (int(value) for value in bits[1:-1].split(":"))
            names += [f"{name}[{bit}]" for bit in range(msb, lsb - 1, -1)]
        elif name in EXCEPTION_OUTPUTS:
            names.append(name)
    return names


def write_chip_netlist(ports, path):
    """A chip's channel holding one txeq, its ports wired straight to the block's pins."""
    names = [name for _, _, name in ports]
    declarations = [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    connections = ", ".join(f".{name}({name})" for name in names)
    lines = []
    for module, cell, instance in (("txeq_channel", "txeq", "u_txeq"), (CHIP_TOP, "txeq_channel", "u_channel")):
        lines += [f"module {module} ({', '.join(names)});", *declarations, f"  {cell} {instance} ({connections});",
                  "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def clock_pin(clock):
    """The block's clock port that a clock of its constraints comes from, by name."""
    return next((port for port in sorted(CLOCK_PORTS, key=len, reverse=True) if clock.startswith(port)), None)


def port_delays(sdc_text, names):
    """The port delays of the hand-off SDC at the named ports."""
    delays = []
    for kind, value, clock, options, reference, port in PORT_DELAY.findall(sdc_text):
        if port in names:
            delays.append({"kind": kind, "value": float(value), "clock": clock, "fall": "-clock_fall" in options,
                           "sides": [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"],
                           "reference": reference, "port": port})
    return delays


def write_chip_sdc(path, sdc_text, delays, references):
    """The chip's constraints around the block in one mode: its clocks at the block's pins, the drivers
    and loads the block assumes, the mode's pin values, and the block's budgets at the pins that the
    chip lines cover, counted from the pin clock plus the clock arrival at the budget's reference
    register. Returns the problems that keep it from being written."""
    periods = dict(re.findall(r"^create_clock -name (\S+) -period (\S+) ", sdc_text, re.M))
    lines = []
    for pin in CLOCK_PORTS:
        if pin not in periods:
            return [f"the hand-off SDC creates no clock on {pin}"]
        lines.append(f"create_clock -name {CHIP_CLOCKS[pin]} -period {periods[pin]} [get_ports {pin}]")
    lines.append("set_propagated_clock [all_clocks]")
    for check, value, clock in re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", sdc_text, re.M):
        if clock in CLOCK_PORTS:
            lines.append(f"set_clock_uncertainty -{check} {value} [get_clocks {CHIP_CLOCKS[clock]}]")
    lines += ["set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {" + " ".join(CLOCK_PORTS) + "}]",
              "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]",
              "set_load 5 [all_outputs]"]
    lines += re.findall(r"^set_case_analysis \d+ \[get_ports \{\S+\}\]$", sdc_text, re.M)
    problems = []
    for delay in delays:
        value = delay["value"]
        pin = clock_pin(delay["clock"])
        if pin is None:
            problems.append(f"the budget of {delay['port']} counts from {delay['clock']}, which no clock pin gives")
            continue
        for side in delay["sides"]:
            shift = 0.0
            if delay["reference"]:
                # an input counts from the launching register's arrival, late for setup, and an output from
                # the capturing one's, early for setup, which moves its required time the other way
                late = (side == "max") == (delay["kind"] == "input")
                arrival = references.get(delay["reference"], {}).get(("max" if late else "min", delay["fall"]))
                if arrival is None:
                    problems.append(f"no clock arrival at the reference pin {delay['reference']} of {delay['port']}")
                    continue
                edge = float(periods[pin]) / 2 if delay["fall"] else 0.0
                shift = arrival - edge if delay["kind"] == "input" else edge - arrival
            lines.append(f"set_{delay['kind']}_delay {value + shift:.3f} -clock [get_clocks {CHIP_CLOCKS[pin]}]"
                         f"{' -clock_fall' if delay['fall'] else ''} -{side} -add_delay "
                         f"[get_ports {{{delay['port']}}}]")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return problems


def read_references(rows):
    """{pin: {(side, fall): clock arrival in ps}} of the reference registers, late for max, early for min."""
    references = {}
    for row in rows:
        if row[0] == "reference":
            _, pin, max_rise, max_fall, min_rise, min_fall = row
            values = {}
            for key, text in ((("max", False), max_rise), (("max", True), max_fall),
                              (("min", False), min_rise), (("min", True), min_fall)):
                try:
                    value = float(text)
                except ValueError:
                    continue
                if abs(value) < 1e29:
                    values[key] = value
            references[pin] = values
    return references


def timing_and_chip(work, mode, corner, environment, chip):
    """The mode's netlist read at the corner, then the model in the chip with the lines and without."""
    results = {f"timing_{mode}_{corner}": run_openroad(work, f"timing_{mode}_{corner}", environment)}
    rows = results[f"timing_{mode}_{corner}"][1]
    sdc = os.path.join(work, f"chip_{mode}_{corner}.sdc")
    problems = write_chip_sdc(sdc, chip["sdc_text"][mode], chip["delays"][mode], read_references(rows))
    results[f"problems_{mode}_{corner}"] = problems
    session = dict(environment, HANDOFF_READ="chip", HANDOFF_CORNER=corner, HANDOFF_CHIP_SDC=sdc,
                   HANDOFF_CHIP_NETLIST=chip["netlist"], HANDOFF_CHIP_TOP=CHIP_TOP, HANDOFF_INSTANCE=CHIP_INSTANCE,
                   HANDOFF_CHIP_CLOCKS=" ".join(f"{LINE_VARIABLES[pin]} {CHIP_CLOCKS[pin]}" for pin in CLOCK_PORTS))
    results[f"chip_{mode}_{corner}"] = run_openroad(work, f"chip_{mode}_{corner}",
                                                    dict(session, HANDOFF_LINES=chip["lines"]))
    results[f"bare_{mode}_{corner}"] = run_openroad(work, f"bare_{mode}_{corner}", dict(session, HANDOFF_LINES=""))
    return results


def path_figures(rows, pin_of):
    """{(port, clock pin, side): (slack, kind, bound)} of the worst path of each clock pin."""
    figures = {}
    for row in rows:
        if row[0] != "path":
            continue
        _, port, clock, side, kind, bound, slack = row
        key = (port, pin_of(clock), side)
        entry = (float(slack), kind, float(bound) if bound else None)
        if key not in figures or entry[0] < figures[key][0]:
            figures[key] = entry
    return figures


def path_text(key):
    port, pin, side = key
    check = "setup" if side == "max" else "hold"
    if port.split("[")[0] in EXCEPTION_OUTPUTS:
        return f"{pin} to {port} ({check})"
    return f"{port} to {pin} ({check})"


def timing_text(entry):
    if entry is None:
        return "not timed"
    slack, kind, bound = entry
    if kind == "bound":
        return f"bound {bound:.3f} ps, slack {slack:+.1f} ps"
    return f"clock check, slack {slack:+.1f} ps"


def differences(block, read):
    """The paths that the read times otherwise than the block's own constraints do."""
    found = []
    for key in sorted(set(block) | set(read), key=lambda key: (pin_table.natural(key[0]), key[1], key[2])):
        ours, theirs = block.get(key), read.get(key)
        if ours is None or theirs is None or ours[1] != theirs[1]:
            found.append(key)
        elif ours[1] == "bound" and abs(ours[2] - theirs[2]) > BOUND_TOLERANCE_PS:
            found.append(key)
    return found


def compare_directions(what, pins, lef_signal):
    missing = sorted(set(lef_signal) - set(pins), key=pin_table.natural)
    extra = sorted(set(pins) - set(lef_signal), key=pin_table.natural)
    for name in missing:
        fail(f"pin {name} is in the LEF but not in {what}")
    for name in extra:
        fail(f"pin {name} is in {what} but not in the LEF")
    for name in sorted(set(pins) & set(lef_signal), key=pin_table.natural):
        if pins[name] != lef_signal[name]:
            fail(f"pin {name} is {pins[name]} in {what} and {lef_signal[name]} in the LEF")
    return not missing and not extra


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    views, work, report_path, notes, lines = sys.argv[1:]
    os.makedirs(work, exist_ok=True)

    # the views that the integrator receives
    expected = ["txeq.gds", "txeq.lef", "txeq.v", "txeq.spef"] + [f"txeq_{mode}.sdc" for mode in MODES] + \
               [f"txeq_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    absent = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
    for name in absent:
        fail(f"view {name} is missing from {views}")
    if absent:
        return finish()
    report(f"views in {views}: {', '.join(expected)}")

    # the chip around the model: a channel holding the block, and the block's budgets at the pins that
    # the integration notes' lines cover
    if not os.path.isfile(lines):
        fail(f"the integration notes' chip lines {lines} are missing")
        return finish()
    ports = netlist_ports(os.path.join(views, "txeq.v"))
    exceptions = exception_ports(ports)
    chip = {"netlist": os.path.join(work, "chip.v"), "lines": os.path.abspath(lines), "sdc_text": {}, "delays": {}}
    write_chip_netlist(ports, chip["netlist"])
    references = set()
    for mode in MODES:
        with open(os.path.join(views, f"txeq_{mode}.sdc")) as file:
            chip["sdc_text"][mode] = file.read()
        chip["delays"][mode] = port_delays(chip["sdc_text"][mode], exceptions)
        references |= {delay["reference"] for delay in chip["delays"][mode] if delay["reference"]}

    kit = {"TECH_LEF": os.environ["TECH_LEF"], "KIT_LEF_FILES": os.environ["KIT_LEF_FILES"], "HANDOFF_VIEWS": views}
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("HANDOFF_JOBS", "4"))) as pool:
        futures = [pool.submit(lambda: {"abstract": run_openroad(work, "abstract", dict(kit, HANDOFF_READ="abstract"))})]
        for mode in MODES:
            for corner in CORNERS:
                environment = dict(kit, HANDOFF_READ="timing", HANDOFF_MODE=mode,
                                   KIT_LIB_FILES=os.environ[f"{corner.upper()}_LIB_FILES"],
                                   HANDOFF_EXCEPTION_PORTS=" ".join(exceptions),
                                   HANDOFF_REFERENCE_PINS=" ".join(sorted(references)))
                futures.append(pool.submit(timing_and_chip, work, mode, corner, environment, chip))
        gds = read_gds(os.path.join(views, "txeq.gds"), read_layer_map(os.environ["LAYER_MAP"]))
        results = {}
        for future in futures:
            results.update(future.result())

    # LEF abstract on the kit's technology LEF
    status, rows, text, log = results["abstract"]
    if status != 0:
        fail(f"OpenROAD could not read the LEF or the Liberty models (exit {status}, {log})")
    macros = [row for row in rows if row[0] == "macro"]
    if not macros:
        fail(f"the LEF abstract holds no macro txeq ({log})")
        return finish()
    _, macro, kind, width, height = macros[0]
    width, height = float(width), float(height)
    lef_pins = {}
    for row in rows:
        if row[0] == "lef_pin":
            _, name, direction, use, layer, *rect = row
            pin = lef_pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, tuple(float(value) for value in rect)))
    lef_signal = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = sorted(name for name in lef_pins if name not in lef_signal)
    layers = sorted({layer for pin in lef_pins.values() for layer, _ in pin["shapes"]})
    report(f"LEF txeq.lef on {os.path.basename(kit['TECH_LEF'])}: macro {macro}, class {kind}, "
           f"{width:.3f} x {height:.3f} um, {len(lef_signal)} signal pins and {len(supply)} supply pins "
           f"({', '.join(supply)}), on {', '.join(layers)}")
    if macro != "txeq" or kind != "BLOCK":
        fail(f"the LEF macro is {macro} of class {kind}, not txeq of class BLOCK")

    # GDS against the LEF
    if gds["tops"] != ["txeq"]:
        fail(f"the GDS has the top cells {gds['tops']}, not txeq alone")
    else:
        outline = gds["outline"]
        report(f"GDS txeq.gds: one top cell txeq, outline {rect_text(outline)} um, "
               f"{sum(len(shapes) for shapes in gds['shapes'].values())} pin shapes and {len(gds['labels'])} pin labels")
        if not same_rect(outline, (0.0, 0.0, width, height)):
            fail(f"the GDS outline {rect_text(outline)} differs from the LEF's {width:.3f} x {height:.3f} um")
        used = {layer: [False] * len(shapes) for layer, shapes in gds["shapes"].items()}
        for name, pin in sorted(lef_pins.items()):
            for layer, rect in pin["shapes"]:
                matches = [index for index, shape in enumerate(gds["shapes"].get(layer, [])) if same_rect(shape, rect)]
                if not matches:
                    fail(f"pin {name}: the LEF's {layer} shape {rect_text(rect)} has no pin shape in the GDS")
                for index in matches:
                    used[layer][index] = True
        for layer, flags in sorted(used.items()):
            for index, flag in enumerate(flags):
                if not flag:
                    fail(f"the GDS pin shape {rect_text(gds['shapes'][layer][index])} on {layer} is no LEF pin's")
        labelled = set()
        for name, layer, x, y in gds["labels"]:
            pin = lef_pins.get(name)
            if pin is None:
                fail(f"pin {name} is labelled on {layer} in the GDS but is not in the LEF")
                continue
            inside = [rect for shape_layer, rect in pin["shapes"]
                      if shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if not inside:
                fail(f"pin {name}: its GDS label on {layer} at ({x:.3f}, {y:.3f}) lies on none of its LEF shapes")
            labelled.add(name)
        for name in sorted(set(lef_pins) - labelled, key=pin_table.natural):
            fail(f"pin {name} is in the LEF but has no label in the GDS")

    # Liberty models against the LEF
    models = {}
    for row in rows:
        if row[0] == "model":
            models[row[1]] = {"area": row[2], "pins": {}}
        elif row[0] == "model_pin":
            models[row[1]]["pins"][row[2]] = row[3]
    for mode in MODES:
        for corner in CORNERS:
            library = f"txeq_{mode}_{corner}"
            model = models.get(library)
            if model is None or model["area"] == "missing":
                fail(f"{library}.lib does not read as library {library} with a cell txeq")
                continue
            area = float(model["area"])
            agree = compare_directions(f"{library}.lib", model["pins"], lef_signal)
            report(f"Liberty {library}.lib: cell txeq, area {area:.4f} um2, {len(model['pins'])} pins"
                   f"{', each as in the LEF' if agree else ''}")
            if abs(area - width * height) > 0.01:
                fail(f"{library}.lib gives an area of {area:.4f} um2, the LEF's outline {width * height:.4f} um2")

    # netlist, SPEF and each mode's SDC at each corner
    figures = None
    if not os.path.isfile(report_path):
        fail(f"no sign-off report at {report_path}, so the slack has no figure to compare with")
    else:
        with open(report_path) as file:
            signoff = json.load(file)
        figures = signoff.get("figures", {})
        with open(os.path.join(views, "txeq.gds"), "rb") as file:
            digest = hashlib.file_digest(file, "sha256").hexdigest()
        # the report names the GDS by the path of its configuration: the release's or an ECO's
        signed_gds = [name for name in signoff.get("inputs", {}) if name.endswith("/final.gds")]
        signed = signoff["inputs"][signed_gds[0]] if len(signed_gds) == 1 else None
        if signed != digest:
            fail(f"the sign-off report {report_path} judged a GDS of sha256 {signed}, "
                 f"and the hand-off GDS is {digest}")
        else:
            report(f"sign-off report {report_path}: verdict {signoff.get('verdict')}, on this GDS (sha256 {digest[:12]})")
    netlist = None
    for mode in MODES:
        sdc = os.path.join(views, f"txeq_{mode}.sdc")
        clocks = sdc_clocks(sdc)
        for name, master, port in clocks:
            if master is None and name != port:
                fail(f"txeq_{mode}.sdc: clock {name} is on port {port}, not on a port of its name")
            if master is not None and not name.startswith(master):
                fail(f"txeq_{mode}.sdc: generated clock {name} does not carry the name of its master {master}")
            if master is None and name not in CLOCK_PORTS:
                fail(f"txeq_{mode}.sdc: clock {name} is none of the block's clock ports")
        for corner in CORNERS:
            status, rows, text, log = results[f"timing_{mode}_{corner}"]
            where = f"{mode} at {corner.upper()}"
            if status != 0:
                fail(f"{where}: OpenROAD stopped (exit {status}, {log})")
            ports = {row[1]: row[2] for row in rows if row[0] == "port"}
            if netlist is None and ports:
                netlist = ports
                instances = next((row[1] for row in rows if row[0] == "instances"), "?")
                agree = compare_directions("the netlist", ports, lef_signal)
                report(f"netlist txeq.v: module txeq, {len(ports)} ports, {instances} instances"
                       f"{', each port as in the LEF' if agree else ''}")
            elif ports and ports != netlist:
                fail(f"{where}: the netlist read differently from the first session")
            warnings = sdc_warnings(text)
            if warnings is None:
                fail(f"{where}: txeq_{mode}.sdc was never read ({log})")
            for line in warnings or []:
                fail(f"{where}: txeq_{mode}.sdc: {line.strip()}")
            for row in rows:
                if row[0] == "sdc_error":
                    fail(f"{where}: txeq_{mode}.sdc stops: {row[1]}")
            read_clocks = next((row[1:] for row in rows if row[0] == "clocks"), [])
            if sorted(read_clocks) != sorted(name for name, _, _ in clocks):
                fail(f"{where}: the timer holds the clocks {read_clocks}, the SDC creates {[c[0] for c in clocks]}")
            slacks = {row[1]: float(row[2]) for row in rows if row[0] == "slack"}
            line = []
            for side, check in (("max", "setup"), ("min", "hold")):
                key = f"{check}_slack_{mode}_{corner.upper()}_ns"
                if side not in slacks:
                    fail(f"{where}: no worst {check} slack ({log})")
                    continue
                read = slacks[side]
                if figures is None or key not in figures:
                    if figures is not None:
                        fail(f"{where}: the sign-off report has no figure {key}")
                    line.append(f"{check} {read:+.1f} ps (no sign-off figure)")
                    continue
                signed = figures[key] * 1000
                difference = read - signed
                line.append(f"{check} {read:+.1f} ps against sign-off's {signed:+.1f} ps ({difference:+.1f})")
                if abs(difference) > SLACK_TOLERANCE_PS:
                    fail(f"{where}: worst {check} slack {read:+.1f} ps differs from sign-off's {signed:+.1f} ps "
                         f"by more than {SLACK_TOLERANCE_PS:.0f} ps")
            report(f"{where}: txeq.v, txeq.spef and txeq_{mode}.sdc with {len(warnings or [])} warnings, "
                   f"clocks {' '.join(read_clocks)}; {', '.join(line)}")

            # the model in a chip, with the lines of the integration notes and without them
            block = path_figures(rows, lambda clock: clock_pin(clock) or clock)
            for problem in results[f"problems_{mode}_{corner}"]:
                fail(f"{where}: the chip's constraints: {problem}")
            chip_pins = {clock: pin for pin, clock in CHIP_CLOCKS.items()}
            reads = {}
            for read in ("chip", "bare"):
                status, chip_rows, chip_text, chip_log = results[f"{read}_{mode}_{corner}"]
                if status != 0:
                    fail(f"{where}: OpenROAD stopped in the chip read of txeq_{mode}_{corner}.lib "
                         f"(exit {status}, {chip_log})")
                reads[read] = path_figures(chip_rows, lambda clock: chip_pins.get(clock, clock))
            _, chip_rows, chip_text, chip_log = results[f"chip_{mode}_{corner}"]
            line_warnings = marked_warnings(chip_text, "lines")
            if line_warnings is None:
                fail(f"{where}: the chip lines {lines} were never read ({chip_log})")
            for warning in line_warnings or []:
                fail(f"{where}: {lines}: {warning.strip()}")
            for row in chip_rows:
                if row[0] == "lines_error":
                    fail(f"{where}: {lines} stops: {row[1]}")
            if not block:
                fail(f"{where}: the netlist read times no path through {', '.join(EXCEPTION_INPUTS)} or "
                     f"{', '.join(EXCEPTION_OUTPUTS)} ({log})")
            disagree = differences(block, reads["chip"])
            for key in disagree:
                fail(f"{where}: {path_text(key)}: the block's constraints give {timing_text(block.get(key))}, "
                     f"the model with the chip lines {timing_text(reads['chip'].get(key))}")
            bare = differences(block, reads["bare"])
            table = os.path.join(work, f"exceptions_{mode}_{corner}.txt")
            with open(table, "w") as file:
                file.write("path\tblock\twith the chip lines\twithout them\n")
                for key in sorted(set(block) | set(reads["chip"]) | set(reads["bare"]),
                                  key=lambda key: (pin_table.natural(key[0]), key[1], key[2])):
                    file.write("\t".join([path_text(key)] + [timing_text(figures.get(key))
                                                            for figures in (block, reads["chip"], reads["bare"])]) + "\n")
            bounds = sum(1 for entry in block.values() if entry[1] == "bound")
            report(f"{where}: txeq_{mode}_{corner}.lib in a chip with {os.path.basename(lines)}: "
                   f"{len(set(block) - set(disagree))} of {len(block)} paths through the reset, "
                   f"select and scan_out pins timed as the block's constraints time them ({bounds} by a bound); "
                   f"without the lines {len(bare)} differ ({table})")

    # the integration notes' pin table against the LEF
    generated = pin_table.render(os.path.join(views, "txeq.lef"), "txeq.lef")
    if not os.path.isfile(notes):
        fail(f"the pin table {notes} is missing")
    else:
        with open(notes) as file:
            committed = file.read()
        if committed != generated:
            fail(f"the pin table {notes} differs from the one that scripts/pin_table.py makes from this LEF")
        else:
            report(f"integration notes: {notes} is the table that scripts/pin_table.py makes from this LEF")
    return finish()


def finish():
    if failures:
        print(f"handoff-check: FAIL, {len(failures)} disagreements")
        return 1
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
