#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce")
PASS_THROUGH = ("$buf", "$pos", "$not", "$_BUF_", "$_NOT_")
KIT_LIBS = ("asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
            "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz")
HASH_WIDTH = 1024


def sources(design_json, folder):
    with open(design_json) as handle:
        design = json.load(handle)
    mapped = []
    for path in design["files"]:
        mapped.append(os.path.join(folder, path.split("/src/", 1)[1] if "/src/" in path else path))
    return design, mapped


def elaborate(name, files, folder, out):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    script = os.path.join(out, name + ".ys")
    netlist = os.path.join(out, name + ".json")
    with open(script, "w") as handle:
        for lib in KIT_LIBS:
            handle.write(f"read_liberty -lib {kit}/{lib}\n")
        macros = sorted(os.path.join(folder, "macros", f) for f in os.listdir(os.path.join(folder, "macros")))
        handle.write("read_verilog -lib " + " ".join(macros) + "\n")
        handle.write("read_slang " + " ".join(files) + " --top txeq\n")
        # unused registers stay, since their gates are in the manifest too
        handle.write("hierarchy -top txeq\nproc\nflatten\nsetattr -set keep 1 t:ICG* t:$*dff* t:$dffsr* t:$memwr*\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(out, name + ".yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"elaboration of {folder} failed (log {log})")
    with open(netlist) as handle:
        return Netlist(json.load(handle)["modules"]["txeq"])


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = {}
        self.bits = {}
        for name, net in module["netnames"].items():
            self.bits[name] = net["bits"]
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                output = directions.get(port) == "output" or port in ("Q", "Y", "GCLK", "RD_DATA")
                for bit in bits:
                    if output and isinstance(bit, int):
                        self.driver[bit] = (name, port)

    def is_gate(self, name):
        return self.cells[name]["type"].startswith("ICG")

    def source(self, bit):
        # follows buffers and inverters back to a clock gate or to the root net
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            name, port = self.driver[bit]
            cell = self.cells[name]
            if self.is_gate(name) and port == "GCLK":
                return ("gate", name)
            if cell["type"] in PASS_THROUGH or re.match(r"(BUF|INV|CKINV|HB\d)x", cell["type"]):
                inputs = [p for p in cell["connections"] if p not in ("Y", "Q")]
                bit = cell["connections"][inputs[0]][0]
                continue
            break
        return ("root", bit)

    def net_name(self, bit):
        names = self.names.get(bit, [])
        top = sorted(n for n in names if "." not in n)
        if top:
            return top[0]
        return min(names, key=len) if names else f"bit{bit}"

    def clocked(self):
        # every clocked element: (cell, clock bit, stored bits or memory name)
        result = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            links = cell["connections"]
            if kind in FLOPS:
                result.append((name, links["CLK"][0], ("bits", links["Q"])))
            elif kind in ("$memwr_v2", "$memwr"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                result.append((name, links["CLK"][0], ("memory", memory)))
            elif kind.startswith("fake"):
                for port in ("clk", "wclk", "rclk"):
                    if port in links:
                        result.append((name, links[port][0], ("macro", f"{name}.{port}")))
        return result

    def memory(self, path):
        shape = self.module.get("memories", {}).get(path)
        return (shape["width"], shape["start_offset"], shape["size"]) if shape else None

    def register_bits(self, path):
        if path in self.bits:
            return self.bits[path]
        return None


def load_manifest(path):
    with open(path) as handle:
        manifest = json.load(handle)
    gates = []
    for kind in ("groups", "macros"):
        for entry in manifest.get(kind, []):
            entry = dict(entry)
            entry["kind"] = kind[:-1]
            gates.append(entry)
    return gates


def structure(args):
    os.makedirs(args.out, exist_ok=True)
    problems = []
    _, ref_files = sources(args.ref_json, args.ref)
    _, lp_files = sources(args.lp_json, args.lp)
    ref = elaborate("release_1_2", ref_files, args.ref, args.out)
    low = elaborate("release_1_5", lp_files, args.lp, args.out)
    gates = load_manifest(args.manifest)

    # manifest gates against the gated netlist
    names = [gate["name"] for gate in gates]
    for name in sorted(set(n for n in names if names.count(n) > 1)):
        problems.append(f"manifest: gate name {name} given twice")
    icgs = {name for name in low.cells if low.is_gate(name)}
    claimed = {}
    for gate in gates:
        found = sorted(c for c in icgs if c == gate["gate"] or c.startswith(gate["gate"] + "."))
        if len(found) != 1:
            problems.append(f"{gate['name']}: gate {gate['gate']} holds {len(found)} clock gate cells in release 1.5")
            continue
        cell = low.cells[found[0]]
        claimed[found[0]] = gate
        gate["cell"] = found[0]
        gclk = cell["connections"]["GCLK"][0]
        clock = low.register_bits(gate["clock"])
        if clock is None or clock[0] != gclk:
            problems.append(f"{gate['name']}: {gate['clock']} is not the output of {found[0]}")
        kind, root = low.source(cell["connections"]["CLK"][0])
        if kind != "root":
            problems.append(f"{gate['name']}: {found[0]} is clocked behind another gate ({root})")
            continue
        gate["root"] = low.net_name(root)
        if "." in gate["root"] or gate["root"] not in ref.bits:
            problems.append(f"{gate['name']}: root clock {gate['root']} is not a net of the top in both releases")
        if gate["kind"] == "macro":
            for release, netlist in (("1.2", ref), ("1.5", low)):
                bits = netlist.register_bits(gate["enable"])
                if bits is None or len(bits) != 1:
                    problems.append(f"{gate['name']}: port enable {gate['enable']} is not a one-bit net of release {release}")

    # what each gated clock drives in release 1.5
    gated = {}
    for name, clock, stored in low.clocked():
        kind, where = low.source(clock)
        if kind == "gate":
            gated.setdefault(where, []).append((name, stored))
    for cell, elements in sorted(gated.items()):
        if cell not in claimed:
            first = elements[0][1]
            what = deepest(low, first[1][0]).split("[")[0] if first[0] == "bits" else first[1]
            problems.append(f"clock gate {cell} is in no manifest entry (it clocks {what} and {len(elements) - 1} more)")

    for cell, gate in claimed.items():
        elements = gated.get(cell, [])
        if gate["kind"] == "macro":
            pins = [stored[1] for _, stored in elements if stored[0] == "macro"]
            flops = [name for name, stored in elements if stored[0] != "macro"]
            if not pins:
                problems.append(f"{gate['name']}: {cell} drives no macro clock pin")
            if flops:
                problems.append(f"{gate['name']}: macro gate {cell} also clocks registers ({flops[0]})")
            gate["pins"] = pins
            continue

        # every gated bit and memory is a listed register of this group
        listed = {}
        listed_memories = set()
        gate["widths"] = []
        gate["memories"] = {}
        for register in gate.get("registers", []):
            shape = low.memory(register)
            if shape:
                if ref.memory(register) != shape:
                    problems.append(f"{gate['name']}: memory {register} is not in release 1.2 with the same shape")
                listed_memories.add(register)
                gate["memories"][register] = shape
                old_clocks = [clock for _, clock, stored in ref.clocked() if stored == ("memory", register)]
            else:
                bits = low.register_bits(register)
                if bits is None:
                    problems.append(f"{gate['name']}: register {register} is not in release 1.5")
                    continue
                for bit in bits:
                    listed[bit] = register
                gate["widths"].append(len(bits))
                old = ref.register_bits(register)
                if old is None or len(old) != len(bits):
                    problems.append(f"{gate['name']}: register {register} is not in release 1.2 with {len(bits)} bits")
                    continue
                old_clocks = [clock for _, clock, stored in ref.clocked() if stored[0] == "bits" and set(stored[1]) & set(old)]
            roots = {ref.net_name(ref.source(clock)[1]) for clock in old_clocks}
            if roots != {gate.get("root")}:
                problems.append(f"{gate['name']}: register {register} is clocked by {sorted(roots)} in release 1.2, "
                                f"the gate by {gate.get('root')}")
        stored_bits = {}
        stored_memories = set()
        for name, stored in elements:
            if stored[0] == "memory":
                stored_memories.add(stored[1])
            elif stored[0] == "macro":
                problems.append(f"{gate['name']}: group gate {cell} clocks macro pin {stored[1]}")
            else:
                for bit in stored[1]:
                    if isinstance(bit, int):
                        stored_bits[bit] = name
        missing = sorted({deepest(low, bit) for bit in stored_bits if bit not in listed} | (stored_memories - listed_memories))
        for register in missing:
            problems.append(f"{gate['name']}: {register} is clocked by {cell} but not listed")
        strays = sorted({listed[bit] for bit in listed if bit not in stored_bits} | (listed_memories - stored_memories))
        for register in strays:
            problems.append(f"{gate['name']}: listed register {register} is not clocked by {cell}")
        for register in listed_memories:
            for name, clock, stored in low.clocked():
                if stored == ("memory", register) and low.source(clock) != ("gate", cell):
                    problems.append(f"{gate['name']}: memory {register} is also written on another clock")
                    break

    ports = [(name, len(port["bits"]), port["direction"]) for name, port in low.module["ports"].items()]
    old_ports = [(name, len(port["bits"]), port["direction"]) for name, port in ref.module["ports"].items()]
    if ports != old_ports:
        problems.append("the top's ports differ between the releases")

    plan = {"gates": gates, "ports": ports, "problems": problems}
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    usable = [g for g in gates if "root" in g]
    write_probe(os.path.join(args.out, "probe_1_2.sv"), usable, ports, reference=True)
    write_probe(os.path.join(args.out, "probe_1_5.sv"), usable, ports, reference=False)

    print(f"manifest: {sum(g['kind'] == 'group' for g in gates)} groups, {sum(g['kind'] == 'macro' for g in gates)} macro gates; "
          f"release 1.5 has {len(icgs)} clock gate cells, {len(gated)} of them clocking registers or macros")
    for problem in problems:
        print(f"structure: {problem}")
    return 1 if problems else 0


def deepest(netlist, bit):
    names = netlist.names.get(bit, [f"bit{bit}"])
    name = max(names, key=lambda n: (n.count("."), -len(n)))
    index = netlist.bits[name].index(bit) if name in netlist.bits else 0
    return name if len(netlist.bits.get(name, [])) == 1 else f"{name}[{index}]"


BENCH = "txeq_tb"


def path(name):
    return f"{BENCH}.dut.{name}"


def write_probe(file_name, gates, ports, reference):
    roots = sorted({g["root"] for g in gates})
    inputs = [p for p in ports if p[2] == "input"]
    outputs = [p for p in ports if p[2] != "input"]
    lines = ["module txeq_edge_probe;", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             "  integer log;", "  longint unsigned samples;", "  bit [63:0] inputs_hash;", "  bit [63:0] outputs_hash;"]
    for index, root in enumerate(roots):
        lines += [f"  longint unsigned cycle_{index};", f"  realtime edge_time_{index};"]
    for number, gate in enumerate(gates):
        if reference and gate["kind"] == "group":
            if gate["widths"]:
                lines.append(f"  logic [{sum(gate['widths']) - 1}:0] state_{number};")
            for slot, (register, (width, offset, size)) in enumerate(sorted(gate["memories"].items())):
                lines.append(f"  logic [{width - 1}:0] memory_{number}_{slot} [{size}];")
    lines += ["", "  initial begin", "    string file_name;", '    if (!$value$plusargs("edge_log=%s", file_name))',
              '      file_name = "edges.log";', '    log = $fopen(file_name, "w");',
              f'    $fwrite(log, "release {"1.2" if reference else "1.5"}\\n");', "  end", ""]
    lines += ["  function automatic bit [63:0] mix(bit [63:0] hash, logic [%d:0] value);" % (HASH_WIDTH - 1),
              f"    bit [{HASH_WIDTH - 1}:0] level;", f"    bit [{HASH_WIDTH - 1}:0] known;",
              "    level = value;", "    known = value ~^ value;",
              f"    for (int i = 0; i < {HASH_WIDTH}; i += 64) begin",
              "      hash = (hash ^ level[i +: 64]) * 64'h0000_0100_0000_01b3;",
              "      hash = (hash ^ known[i +: 64]) * 64'h0000_0100_0000_01b3;", "    end", "    return hash;", "  endfunction", ""]

    # ports, a tick before each tx_clk rising edge as the bench samples them
    lines += [f"  always @(negedge {BENCH}.tx_clk) begin", f"    #(5 * {BENCH}.tick_ns);",
              "    inputs_hash = mix(inputs_hash, {" + ", ".join(path(p[0]) for p in inputs) + "});",
              "    outputs_hash = mix(outputs_hash, {" + ", ".join(path(p[0]) for p in outputs) + "});",
              "    samples++;", "    if (samples % 1024 == 0)",
              '      $fwrite(log, "ports %0d %h %h %0t\\n", samples, inputs_hash, outputs_hash, $time);', "  end", ""]

    for index, root in enumerate(roots):
        lines += [f"  always @(posedge {path(root)}) begin", f"    if ({path(root)} === 1'b1) begin",
                  f"      cycle_{index}++;", f"      edge_time_{index} = $realtime;"]
        for number, gate in enumerate(gates):
            if gate["kind"] != "macro" or gate["root"] != root:
                continue
            if reference:
                lines += [f"      if ({path(gate['enable'])} === 1'b1)",
                          f'        $fwrite(log, "enable {number} %0d\\n", cycle_{index});']
            else:
                lines += [f"      if ({path(gate['enable'])} !== 1'b1)",
                          f'        $fwrite(log, "low {number} %0d\\n", cycle_{index});']
        lines += ["    end", "  end", ""]

    for number, gate in enumerate(gates):
        index = roots.index(gate["root"])
        if reference and gate["kind"] == "group":
            root = path(gate["root"])
            packed = [path(r) for r in gate["registers"] if r not in gate["memories"]]
            compare = []
            keep = []
            if packed:
                concat = "{" + ", ".join(packed) + "}"
                compare.append(f"      if ({concat} !== state_{number}) moved = 1'b1;")
                keep.append(f"      state_{number} = {concat};")
            for slot, (register, (width, offset, size)) in enumerate(sorted(gate["memories"].items())):
                memory = f"memory_{number}_{slot}"
                compare.append(f"      for (int i = 0; i < {size}; i++) if ({path(register)}[{offset} + i] !== {memory}[i]) moved = 1'b1;")
                keep.append(f"      for (int i = 0; i < {size}; i++) {memory}[i] = {path(register)}[{offset} + i];")
            lines += [f"  always @(posedge {root}) begin", "    bit moved;", f"    if ({root} === 1'b1) begin",
                      "      moved = 1'b0;"] + compare + [
                      f"      if (moved && cycle_{index} > 1)",
                      f'        $fwrite(log, "between {number} %0d\\n", cycle_{index});'] + keep + [
                      "      #0.001;", "      moved = 1'b0;"] + compare + [
                      "      if (moved)",
                      f'        $fwrite(log, "change {number} %0d\\n", cycle_{index});'] + keep + ["    end", "  end", ""]
        if not reference:
            clock = path(gate["clock"])
            lines += [f"  always @(posedge {clock}) begin", f"    if ({clock} === 1'b1) begin",
                      f"      if ($realtime == edge_time_{index})",
                      f'        $fwrite(log, "edge {number} %0d\\n", cycle_{index});', "      else",
                      f'        $fwrite(log, "stray {number} %0d %0t\\n", cycle_{index}, $time);', "    end", "  end", ""]

    lines += ["  final begin",
              '    $fwrite(log, "ports %0d %h %h %0t\\n", samples, inputs_hash, outputs_hash, $time);']
    for index, root in enumerate(roots):
        lines.append(f'    $fwrite(log, "cycles {root} %0d\\n", cycle_{index});')
    lines += ['    $fwrite(log, "end %0t\\n", $time);', "    $fclose(log);", "  end", "", "endmodule"]
    with open(file_name, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_events(file_name):
    events = {"release": None, "ports": [], "cycles": {}, "end": False}
    sets = {}
    if not os.path.exists(file_name):
        return events, sets
    with open(file_name) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "release":
                events["release"] = words[1]
            elif words[0] == "ports":
                events["ports"].append((int(words[1]), words[2], words[3], words[4]))
            elif words[0] == "cycles":
                events["cycles"][words[1]] = int(words[2])
            elif words[0] == "end":
                events["end"] = True
            elif words[0] == "stray":
                sets.setdefault(("stray", int(words[1])), []).append((int(words[2]), words[3]))
            else:
                key = (words[0], int(words[1]))
                sets.setdefault(key, []).append(int(words[2]))
    return events, sets


def bench_lines(file_name):
    if not os.path.exists(file_name):
        return []
    with open(file_name, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle
                if not re.match(r"^\S+:\d+(:\d+)?: (warning|note)", line) and "warning:" not in line]


def bench_verdict(lines, status):
    if status != 0:
        return f"exit {status}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if not any(line.strip() == "BENCH PASS" for line in lines):
        return "no BENCH PASS"
    return None


def compare(args):
    with open(os.path.join(args.out, "plan.json")) as handle:
        plan = json.load(handle)
    gates = [g for g in plan["gates"] if "root" in g]
    failures = list(f"structure: {p}" for p in plan["problems"])
    totals = {number: {"cycles": 0, "loads": 0, "edges": 0, "misses": 0, "extra": 0, "between": 0} for number in range(len(gates))}
    tests = [t.split("|", 1) for t in args.tests]

    for label, _ in tests:
        folder = os.path.join(args.out, "runs", label)
        runs = {}
        for release in ("1_2", "1_5"):
            status_file = os.path.join(folder, f"{release}.status")
            status = int(open(status_file).read().strip() or 1) if os.path.exists(status_file) else 1
            lines = bench_lines(os.path.join(folder, f"{release}.log"))
            events, sets = read_events(os.path.join(folder, f"{release}.edges"))
            verdict = bench_verdict(lines, status)
            if verdict:
                failures.append(f"{label}: release {release.replace('_', '.')} run did not pass ({verdict}, log {folder}/{release}.log)")
            if not events["end"]:
                failures.append(f"{label}: release {release.replace('_', '.')} run left no complete edge record")
            runs[release] = (lines, events, sets)
        (old_lines, old, old_sets), (new_lines, new, new_sets) = runs["1_2"], runs["1_5"]

        # same stimulus and same ports in both runs
        if old_lines != new_lines:
            first = next((i for i, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b), min(len(old_lines), len(new_lines)))
            failures.append(f"{label}: bench output differs from line {first + 1}")
        for a, b in zip(old["ports"], new["ports"]):
            if a[1] != b[1]:
                failures.append(f"{label}: inputs differ by tx sample {a[0]} ({a[3]} ps), so the stimulus is not the same")
                break
            if a[2] != b[2]:
                failures.append(f"{label}: outputs differ by tx sample {a[0]} ({a[3]} ps)")
                break
        if len(old["ports"]) != len(new["ports"]) or (old["ports"] and old["ports"][-1][0] != new["ports"][-1][0]):
            failures.append(f"{label}: the runs sampled the ports a different number of times")
        for root, count in new["cycles"].items():
            if old["cycles"].get(root) != count:
                failures.append(f"{label}: {root} rose {old['cycles'].get(root)} times in release 1.2 and {count} in 1.5")

        for number, gate in enumerate(gates):
            cycles = new["cycles"].get(gate["root"], 0)
            edge_list = new_sets.get(("edge", number), [])
            edges = set(edge_list)
            if len(edge_list) != len(edges):
                failures.append(f"{label}: {gate['name']} ({gate['gate']}): {len(edge_list) - len(edges)} cycles with two edges")
            strays = new_sets.get(("stray", number), [])
            if strays:
                failures.append(f"{label}: {gate['name']} ({gate['gate']}): {len(strays)} edges away from a {gate['root']} edge, "
                                f"first at {strays[0][1]} ps")
            if gate["kind"] == "group":
                loads = set(old_sets.get(("change", number), []))
                extra = set()
            else:
                loads = set(old_sets.get(("enable", number), []))
                extra = edges & set(new_sets.get(("low", number), []))
            misses = sorted(loads - edges)
            if misses:
                shown = ", ".join(str(c) for c in misses[:5])
                reason = "changes" if gate["kind"] == "group" else "enables the port"
                failures.append(f"{label}: {gate['name']} ({gate['gate']}): no edge in {len(misses)} {gate['root']} cycles "
                                f"in which release 1.2 {reason} (cycles {shown})")
            if extra:
                shown = ", ".join(str(c) for c in sorted(extra)[:5])
                failures.append(f"{label}: {gate['name']} ({gate['gate']}): {len(extra)} edges with the port enable low "
                                f"(cycles {shown})")
            total = totals[number]
            total["cycles"] += cycles
            total["loads"] += len(loads)
            total["edges"] += len(edges)
            total["misses"] += len(misses)
            total["extra"] += len(extra)
            total["between"] += len(old_sets.get(("between", number), []))

    print(f"{'gate':<24} {'kind':<6} {'root':<8} {'cycles':>9} {'1.2 loads':>10} {'1.5 edges':>10} {'misses':>7} "
          f"{'low edges':>9} {'saving':>7}")
    for number, gate in enumerate(gates):
        total = totals[number]
        saving = 1.0 - total["edges"] / total["cycles"] if total["cycles"] else 0.0
        extra = str(total["extra"]) if gate["kind"] == "macro" else "-"
        print(f"{gate['name']:<24} {gate['kind']:<6} {gate['root']:<8} {total['cycles']:>9} {total['loads']:>10} "
              f"{total['edges']:>10} {total['misses']:>7} {extra:>9} {saving:>7.2%}")
    for number, gate in enumerate(gates):
        if totals[number]["between"]:
            print(f"note: {gate['name']} changed {totals[number]['between']} times between {gate['root']} edges in release 1.2 "
                  "(asynchronous reset), which needs no edge")
    with open(os.path.join(args.out, "counts.json"), "w") as handle:
        json.dump({gate["name"]: totals[number] for number, gate in enumerate(gates)}, handle, indent=1)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or not tests or not gates:
        print(f"edges fail ({len(failures)} findings over {len(tests)} runs)")
        return 1
    print(f"edges pass ({len(tests)} runs, {len(gates)} gates)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["structure", "compare"])
    parser.add_argument("--ref", help="release 1.2 sources")
    parser.add_argument("--lp", help="release 1.5 sources")
    parser.add_argument("--ref-json", default="eco/txeq_eco1.json")
    parser.add_argument("--lp-json", default="lp/txeq_lp.json")
    parser.add_argument("--manifest", default="lp/clock_gates.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="*", default=[])
    parser.add_argument("--bench-top", default="txeq_tb")
    args = parser.parse_args()
    global BENCH
    BENCH = args.bench_top
    try:
        return structure(args) if args.step == "structure" else compare(args)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        print("edges fail")
        return 1


if __name__ == "__main__":
    sys.exit(main())
