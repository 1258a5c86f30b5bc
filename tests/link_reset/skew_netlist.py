#!/usr/bin/env python3
import argparse
import random
import re
import sys

# data pins of each sequential cell, by cell name without the threshold suffix
# clock, set and reset pins are never delayed
CELL_PINS = [
    (re.compile(r"^DFF[HL]QNx\d+$"), ("D",), "CLK"),
    (re.compile(r"^DFFASRHQNx\d+$"), ("D",), "CLK"),
    (re.compile(r"^SDF[HL]x\d+$"), ("D", "SI", "SE"), "CLK"),
    (re.compile(r"^ASYNC_DFFHx\d+$"), ("D",), "CLK"),
    (re.compile(r"^D[HL]Lx\d+$"), ("D",), "CLK"),
    (re.compile(r"^ICGx\d+(?:DC)?$"), ("ENA", "SE"), "CLK"),
]
ASYNC_CELLS = re.compile(r"^(DFFASRHQN|ASYNC_DFFH)x\d+$")
GATE_CELLS = re.compile(r"^ICGx\d+(?:DC)?$")
SEQUENTIAL_NAME = re.compile(r"DFF|SDF|DHL|DLL|ICG|LATCH|ASYNC")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# macros: data pins by the clock that samples them, and outputs by the clock that launches them
MACRO_PINS = {
    "fakeregfile_128x64": {"wclk": ("wen_in", "waddr_in", "wdata_in", "wmask_in"),
                           "rclk": ("ren_in", "raddr_in")},
    "fakeram7_128x64": {"clk": ("we_in", "ce_in", "addr_in", "wd_in")},
}
MACRO_OUTPUTS = {
    "fakeregfile_128x64": {"rdata_out": "rclk"},
    "fakeram7_128x64": {"rd_out": "clk"},
}

CLOCK_PORTS = ("tx_clk", "fb_clk", "hclk", "scan_clk")
RESET_PORTS = ("tx_rst_n", "fb_rst_n", "hresetn")

CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
INSTANCE = re.compile(r"^  (\S+) (\\\S+|[A-Za-z_]\w*)\s*\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"^(\s*)\.(\w+)\((.*)\)(,?)\s*$")
MODEL = re.compile(r"^module\s+(\w+)\s*\((.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"\b(input|output)\b\s*(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)(?=[;)]|\binput\b|\boutput\b|$)",
                       re.M)


def read_models(files):
    outputs = {}
    for name in files:
        for match in MODEL.finditer(open(name).read()):
            pins = set()
            for direction in DIRECTION.finditer(match.group(2)):
                if direction.group(1) == "output":
                    pins.update(item.strip() for item in direction.group(2).split(",") if item.strip())
            outputs[match.group(1)] = pins
    return outputs


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise SystemExit(f"skew_netlist: unparsed concatenation {expression}")
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def port_of(net):
    return net.split("[")[0] if not net.startswith("\\") else net


def cell_kind(cell):
    if cell in MACRO_PINS:
        return "macro", None
    base = CELL_SUFFIX.sub("", cell)
    if base == cell:
        return None, None
    for pattern, pins, clock in CELL_PINS:
        if pattern.match(base):
            return "register", (pins, clock, base)
    if SEQUENTIAL_NAME.search(base):
        raise SystemExit(f"skew_netlist: sequential cell {cell} has no entry in the pin table")
    return "logic", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--fraction", type=float, default=0.45)
    parser.add_argument("--changing-only", action="store_true",
                        help="delay only the data pins that can see a change away from their own clock's edges")
    parser.add_argument("--models", nargs="+", help="cell and macro models, for pin directions (--changing-only)")
    parser.add_argument("--table", help="write instance, pin, bit, delay in ps and reason to this file")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if text.count("\nendmodule") != 1:
        raise SystemExit("skew_netlist: the netlist must hold exactly one module")
    if args.changing_only and not args.models:
        raise SystemExit("skew_netlist: --changing-only needs --models")
    outputs = read_models(args.models or [])

    # instances and their pin connections
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        kind, info = cell_kind(cell)
        if kind is None:
            raise SystemExit(f"skew_netlist: cell {cell} of {name} is of no known kind")
        if args.changing_only and cell not in outputs:
            raise SystemExit(f"skew_netlist: no model gives the pins of {cell}")
        pins = []
        for line in body.split("\n"):
            pin = PIN.match(line)
            if not pin:
                raise SystemExit(f"skew_netlist: unparsed pin line in {name}: {line}")
            pins.append((pin.group(2), split_bits(pin.group(3))))
        instances.append((match, cell, name, kind, info, pins))

    # drivers of every net
    driver = {}
    for index, (_, cell, name, kind, info, pins) in enumerate(instances):
        for pin_name, bits in pins:
            if pin_name in outputs.get(cell, ()):
                for bit in bits:
                    driver[bit] = (index, pin_name)

    # clock of each sequential pin: the clock ports that reach it through logic and clock gates
    clock_memo = {}

    def clock_of(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        if depth > 200:
            raise SystemExit(f"skew_netlist: clock path of {net} too deep")
        found = set()
        if port_of(net) in CLOCK_PORTS:
            found.add(port_of(net))
        elif net in driver:
            index, _ = driver[net]
            _, cell, _, kind, info, pins = instances[index]
            for pin_name, bits in pins:
                if pin_name in outputs[cell]:
                    continue
                if kind == "register" and not (GATE_CELLS.match(info[2]) and pin_name == "CLK"):
                    continue
                if kind == "macro":
                    continue
                for bit in bits:
                    found |= clock_of(bit, depth + 1)
        clock_memo[net] = frozenset(found)
        return clock_memo[net]

    def pin_net(pins, wanted):
        for pin_name, bits in pins:
            if pin_name == wanted:
                return bits[0]
        raise SystemExit(f"skew_netlist: no pin {wanted}")

    # sources that reach a net through logic: the clock of each launching register or macro port,
    # and "async" for a reset port or a register with an asynchronous set or reset
    source_memo = {}

    def sources_of(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in source_memo and not expanded:
                continue
            if CONSTANT.match(current):
                source_memo[current] = frozenset()
                continue
            if port_of(current) in RESET_PORTS:
                source_memo[current] = frozenset(["async"])
                continue
            if current not in driver:
                source_memo[current] = frozenset()
                continue
            index, out_pin = driver[current]
            _, cell, _, kind, info, pins = instances[index]
            if kind == "register":
                clock = clock_of(pin_net(pins, info[1]))
                tokens = {"clock:" + "+".join(sorted(clock))}
                if ASYNC_CELLS.match(info[2]):
                    tokens.add("async")
                source_memo[current] = frozenset(tokens)
                continue
            if kind == "macro":
                clock = clock_of(pin_net(pins, MACRO_OUTPUTS[cell][out_pin]))
                source_memo[current] = frozenset(["clock:" + "+".join(sorted(clock))])
                continue
            inputs = [bit for pin_name, bits in pins if pin_name not in outputs[cell] for bit in bits]
            if expanded:
                merged = set()
                for bit in inputs:
                    merged |= source_memo[bit]
                source_memo[current] = frozenset(merged)
                continue
            stack.append((current, True))
            for bit in inputs:
                if bit not in source_memo:
                    stack.append((bit, False))
        return source_memo[net]

    # choose and draw the delays
    draw = random.Random(args.seed)
    longest = int(args.fraction * args.period_ps)
    wires = []
    table = []
    counts = {}
    kept = 0
    constants = 0
    replacements = []
    for match, cell, name, kind, info, pins in instances:
        if kind == "register":
            pin_clocks = {pin_name: info[1] for pin_name in info[0]}
        elif kind == "macro":
            pin_clocks = {pin_name: clock for clock, names in MACRO_PINS[cell].items() for pin_name in names}
        else:
            continue
        counts[cell] = counts.get(cell, 0) + 1
        body = match.group(3).split("\n")
        changed = False
        for line_index, line in enumerate(body):
            pin = PIN.match(line)
            indent, pin_name, expression, comma = pin.groups()
            if pin_name not in pin_clocks:
                continue
            if args.changing_only:
                own = "clock:" + "+".join(sorted(clock_of(pin_net(pins, pin_clocks[pin_name]))))
            bits = split_bits(expression)
            delayed = []
            for index, bit in enumerate(bits):
                position = len(bits) - 1 - index
                if CONSTANT.match(bit):
                    constants += 1
                    delayed.append(bit)
                    continue
                delay = draw.randint(0, longest)
                foreign = []
                if args.changing_only:
                    foreign = sorted(token for token in sources_of(bit) if token != own)
                if args.changing_only and not foreign:
                    kept += 1
                    delayed.append(bit)
                    table.append((name, pin_name, position, 0, "own clock only"))
                    continue
                wire = f"skew_{len(wires)}"
                wires.append((wire, delay, bit))
                table.append((name, pin_name, position, delay, " ".join(foreign)))
                delayed.append(wire)
                changed = True
            if expression.strip().startswith("{"):
                joined = "{ " + ", ".join(delayed) + " }"
            else:
                joined = delayed[0]
            body[line_index] = f"{indent}.{pin_name}({joined}){comma}"
        if changed:
            replacements.append((match.start(3), match.end(3), "\n".join(body)))
    if not wires:
        raise SystemExit("skew_netlist: no sequential data pin found to delay")

    # each delayed pin gets a wire of its own, behind an inertial delay, so that every register
    # samples at its own moment
    pieces = []
    last = 0
    for start, end, body in replacements:
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    skewed = "".join(pieces)
    head, tail = skewed.rsplit("\nendmodule", 1)
    with open(args.output, "w") as output:
        output.write(head + "\n")
        output.writelines(f"  wire {wire};\n" for wire, _, _ in wires)
        output.writelines(f"  assign #{delay}ps {wire} = {bit} ;\n" for wire, delay, bit in wires)
        output.write("endmodule" + tail)

    if args.table:
        with open(args.table, "w") as output:
            output.write("instance,pin,bit,delay_ps,sources\n")
            for name, pin_name, bit, delay, reason in table:
                output.write(f"{name.lstrip(chr(92))},{pin_name},{bit},{delay},{reason}\n")

    delays = [delay for _, delay, _ in wires]
    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
    undelayed = f"{kept} that see only their own clock's edges and " if args.changing_only else ""
    print(f"skew: seed {args.seed}, {len(wires)} data pins delayed by 0 to {longest} ps "
          f"(mean {sum(delays) / len(delays):.0f} ps), {undelayed}{constants} constant pins left as they are")
    print(f"skew: sequential cells {summary}")


if __name__ == "__main__":
    sys.exit(main())
