#!/usr/bin/env python3

import argparse
import glob
import json
import re
import sys

CHAINS = 8
PREFIX = "00110101"
TAIL = 8
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# clock roots by instance prefix, as the RTL names the controllers and the hclk test mux
CLOCK_ROOTS = {"u_tx_occ.": "tx_clk", "u_fb_occ.": "fb_clk", "u_h_mux.": "hclk"}


# a fixed prefix, the chain's number, a walking one and a walking zero, then zeros
def pattern(chain):
    return PREFIX + format(0xC0 | chain, "08b") + "10000000" + "01111111"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


class Netlist:
    def __init__(self, path, top="txeq"):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        tokens = TOKEN.findall(strip_comments(open(path).read()))
        self.parse(tokens, top)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    # bit nets of one expression, most significant first, with None for a constant
    @staticmethod
    def expression(tokens, index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = Netlist.expression(tokens, index)
                bits += part
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if token == ")":
            return [], index
        if "'" in token or token.isdigit():
            return [None], index + 1
        name = net_name(token)
        index += 1
        if tokens[index] == "[":
            name = f"{name}[{tokens[index + 1]}]"
            index += 3
        return [name], index

    def parse(self, tokens, top):
        index = 0
        inside = False
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                inside = tokens[index + 1] == top
                index = tokens.index(";", index) + 1
                continue
            if token == "endmodule":
                inside = False
                index += 1
                continue
            end = tokens.index(";", index)
            if not inside:
                index = end + 1
                continue
            if token in ("input", "output", "inout", "wire"):
                body = tokens[index + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                if token != "wire":
                    for name in body:
                        if name == ",":
                            continue
                        name = net_name(name)
                        if width:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
            elif token == "assign":
                left, position = self.expression(tokens, index + 1)
                right, position = self.expression(tokens, position + 1)
                for first, second in zip(left, right):
                    if first and second:
                        self.join(first, second)
            else:
                master = token
                position = index + 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = net_name(tokens[position])
                self.masters[instance] = master
                connections = {}
                position += 2
                while position < end and tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = self.expression(tokens, position + 3)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                self.pins[instance] = connections
            index = end + 1


def cell_directions(model_files):
    directions = {}
    for path in model_files:
        module = None
        for statement in strip_comments(open(path).read()).split(";"):
            words = statement.split()
            if not words:
                continue
            if "module" in words:
                module = words[words.index("module") + 1].split("(")[0]
                directions[module] = {}
            elif "primitive" in words:
                module = None
            elif words[0] in ("input", "output") and module:
                for name in " ".join(words[1:]).replace(",", " ").split():
                    if not name.startswith("["):
                        directions[module][name] = words[0]
    return directions


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        for instance, connections in netlist.pins.items():
            pins = directions.get(re.sub(r"\[\d+\]$", "", netlist.masters[instance]), {})
            for pin, net in connections.items():
                if net is None:
                    continue
                net = netlist.find(net)
                if pins.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.outputs = {}
        self.inputs = {}
        for port, direction in netlist.ports.items():
            if direction == "output" and port.startswith("scan_out["):
                self.outputs.setdefault(netlist.find(port), []).append(port)
            elif direction == "input":
                self.inputs[netlist.find(port)] = port

    def net_at(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        return self.netlist.find(net) if net else None

    # scan inputs and scan outputs reached through buffers and inverters, which repair may add
    def next_elements(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.net_at(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.net_at(instance, "Y"), inversions + 1))
        return found

    def clock_root(self, net):
        for _ in range(100):
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.driver:
                return "undriven"
            source, _pin = self.driver[net]
            for prefix, clock in CLOCK_ROOTS.items():
                if source.lstrip("\\").startswith(prefix):
                    return clock
            master = self.netlist.masters[source]
            # a group's clock gate keeps its flops in the domain of the clock at its own input
            if CLOCK_GATE.match(master):
                net = self.net_at(source, "CLK")
                continue
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return source
            net = self.net_at(source, "A")
        return "loop"


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    directions = cell_directions(sorted(glob.glob(f"{arguments.cells}/*.v")))
    graph = Graph(netlist, directions)
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    clock_cache = {}

    def clock(instance):
        net = graph.net_at(instance, "CLK")
        if net not in clock_cache:
            clock_cache[net] = graph.clock_root(net)
        return clock_cache[net]

    visited = set()
    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        faults = []
        end = None
        net = netlist.find(f"scan_in[{chain}]")
        while True:
            found = graph.next_elements(net)
            if not found:
                faults.append(f"dead end after {flops[-1] if flops else f'scan_in[{chain}]'}")
                break
            if len(found) > 1:
                faults.append(f"fork after {flops[-1] if flops else f'scan_in[{chain}]'} to "
                              + ", ".join(name for _kind, name, _inv in found[:4]))
                break
            kind, name, through = found[0]
            inversions += through
            if kind == "port":
                end = name
                if name != f"scan_out[{chain}]":
                    faults.append(f"ends at {name}")
                break
            if name in visited:
                faults.append(f"reaches {name} a second time")
                break
            visited.add(name)
            flops.append(name)
            inversions += 1
            net = graph.net_at(name, "QN")
        clocks = sorted({clock(flop) for flop in flops})
        if len(clocks) > 1:
            faults.append("mixes clocks " + " ".join(clocks))
        chains.append({"chain": chain, "flops": flops, "length": len(flops), "end": end,
                       "inverting": inversions % 2 == 1, "clocks": clocks, "faults": faults})

    expected = read_expected(arguments.chains) if arguments.chains else {}
    for entry in chains:
        want = expected.get(entry["chain"], {})
        if "length" in want and want["length"] != entry["length"]:
            entry["faults"].append(f"{want['length']} flops in {arguments.chains}")
        if "clock" in want and [want["clock"]] != entry["clocks"]:
            entry["faults"].append(f"on {want['clock']} in {arguments.chains}")
        if "flops" in want and want["flops"] != entry["flops"]:
            entry["faults"].append(f"flop order differs from {arguments.chains}")
    if arguments.chains and not expected:
        chains[0]["faults"].append(f"no chain found in {arguments.chains}")

    # every path from a scan input to a scan output is one that the trace followed
    unchained = sorted(scan_flops - visited)
    cycles = max(entry["length"] for entry in chains) + len(pattern(0)) + TAIL
    streams = [stream(chain, cycles) for chain in reversed(range(CHAINS))]
    with open(f"{arguments.out}/stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(bits[cycle] for bits in streams) + "\n")
    summary = {"netlist": arguments.netlist, "scan_flops": len(scan_flops), "unchained": unchained[:20],
               "unchained_count": len(unchained), "cycles": cycles, "chains": chains}
    json.dump(summary, open(f"{arguments.out}/chains.json", "w"), indent=1)
    print(f"{len(scan_flops)} scan flops, {len(netlist.masters)} instances, {cycles} shift cycles")
    return 0


def stream(chain, cycles):
    bits = pattern(chain)
    return bits + "0" * (cycles - len(bits))


def read_expected(path):
    expected = {}
    for line in open(path):
        match = re.search(r"chain (\d+) on (\S+), (\d+) flops", line)
        if match:
            entry = expected.setdefault(int(match.group(1)), {})
            entry["clock"] = match.group(2)
            entry["length"] = int(match.group(3))
            continue
        match = re.match(r"\s*chain (\d+):\s*(.*)", line)
        if match:
            flops = [net_name(name) for name in match.group(2).split()]
            expected.setdefault(int(match.group(1)), {})["flops"] = flops
    return expected


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(arguments):
    summary = json.load(open(arguments.summary))
    cycles = summary["cycles"]
    observed = [""] * CHAINS
    for line in open(arguments.log):
        match = re.match(r"shift (\d+) ([01xzXZ]{8})$", line.strip())
        if match:
            bits = match.group(2).lower()
            for chain in range(CHAINS):
                observed[chain] += bits[CHAINS - 1 - chain]
    passed = failed = 0
    if any(len(bits) != cycles for bits in observed):
        print(f"FAIL: the simulation showed {len(observed[0])} of {cycles} shift cycles")
        failed += 1
    span = len(pattern(0))
    for entry in summary["chains"]:
        chain = entry["chain"]
        arrivals = []
        bits = observed[chain]
        for source in range(CHAINS):
            sent = stream(source, cycles)
            for delay in range(1, cycles - span + 1):
                window = bits[delay:]
                if window == sent[:cycles - delay]:
                    arrivals.append((source, delay, False))
                elif window == invert(sent[:cycles - delay]):
                    arrivals.append((source, delay, True))
        length = entry["length"]
        polarity = "inverted" if entry["inverting"] else "true"
        wanted = (chain, length, entry["inverting"])
        faults = list(entry["faults"])
        if arrivals != [wanted]:
            if not arrivals:
                faults.append("the pattern never arrives")
            for source, delay, inverted in arrivals:
                if (source, delay, inverted) != wanted:
                    faults.append(f"scan_in[{source}] arrives after {delay} cycles"
                                  f" {'inverted' if inverted else 'true'}")
        clocks = ",".join(entry["clocks"]) or "none"
        text = f"chain {chain}: {length} flops on {clocks}, {polarity}"
        if faults:
            failed += 1
            print(f"FAIL: {text}; " + "; ".join(faults))
        else:
            passed += 1
            print(f"pass: {text}, pattern arrives after {length} cycles")
    if summary["unchained_count"]:
        failed += 1
        print(f"FAIL: {summary['unchained_count']} scan flops on no chain, such as "
              + " ".join(summary["unchained"][:3]))
    total = sum(entry["length"] for entry in summary["chains"])
    print(f"{total} of {summary['scan_flops']} scan flops on the chains")
    print(f"{passed} passed, {failed} failed")
    if failed == 0 and passed == CHAINS:
        print("SCAN PASS")
        return 0
    print("SCAN FAIL")
    return 1


def statement_span(text, instance):
    escaped = instance + " " if instance.startswith("\\") else instance
    match = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {instance} not found")
    return match.start(), text.index(";", match.end())


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    body = text[start:end]
    changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()]*)\)" % pin, f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def pin_net(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()]*)\)" % pin, text[start:end])
    return match.group(1).strip() + (" " if match.group(1).startswith("\\") else "")


def break_netlist(arguments):
    summary = json.load(open(arguments.summary))
    chains = [entry for entry in summary["chains"] if entry["length"] > 20]
    text = open(arguments.netlist).read()
    if arguments.fault == "swap":
        first = chains[0]["flops"][10]
        second = chains[-1]["flops"][10]
        first_net = pin_net(text, first, "SI")
        second_net = pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"swapped the scan inputs of {first} (chain {chains[0]['chain']}) "
              f"and {second} (chain {chains[-1]['chain']})")
    else:
        flop = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        text = set_pin(text, flop, "SI", "1'b0")
        print(f"cut chain {chains[0]['chain']} at {flop}, whose scan input is tied low")
    open(arguments.output, "w").write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chains of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("--cells", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--chains")
    command = commands.add_parser("judge")
    command.add_argument("summary")
    command.add_argument("log")
    command = commands.add_parser("break")
    command.add_argument("summary")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("fault", choices=["swap", "cut"])
    arguments = parser.parse_args()
    return {"trace": trace, "judge": judge, "break": break_netlist}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
