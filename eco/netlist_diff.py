#!/usr/bin/env python3
"""Changed registers between two synthesized netlists"""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

CELL_RE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
WIDTH = 4096
GROUPS = 4


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def read_functions(flow_home):
    """Output pin functions of the standard cells, from the SS Liberty files."""
    functions = {}
    pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib.gz")
    for path in sorted(glob.glob(pattern)):
        if "SRAM" in path:
            continue
        cell = pin = None
        with gzip.open(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    functions[(cell, pin)] = match.group(1)
    if not functions:
        raise SystemExit(f"netlist_diff: no Liberty functions under {pattern}")
    return functions


def read_macros(paths):
    """Output pins and buses of each macro, from its Liberty file."""
    macros = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    macros[cell] = set()
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1).split("[")[0]
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output\b", line):
                    macros[cell].add(pin)
        if cell is None:
            raise SystemExit(f"netlist_diff: no cell in {path}")
    for cell, outputs in macros.items():
        if not outputs:
            raise SystemExit(f"netlist_diff: the macro {cell} has no output pin")
    return macros


def compile_function(text):
    """A Liberty function of !, * and + as a Python expression over ints."""
    if re.search(r"[^\w\s!*+()]", text):
        raise SystemExit(f"netlist_diff: cannot read the function {text!r}")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    pins = sorted(set(re.findall(r"v\['(\w+)'\]", expression)))
    return pins, compile(f"({expression}) & MASK", text, "eval")


class Netlist:
    def __init__(self, path, functions, macros=None):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.read(path)
        self.functions = functions
        self.macros = macros or {}

        # Stop on a cell that is neither a standard cell nor a listed macro
        known = {cell for cell, _ in functions}
        for name, (master, _) in self.cells.items():
            if master not in known and master not in self.macros and not is_sequential(master):
                raise SystemExit(f"netlist_diff: {name} in {path} is a {master}, "
                                 "which is neither a standard cell nor a listed macro")

        # Index every net's driver and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        self.values = {}

    def read(self, path):
        text = open(path).read()
        module = text[text.index("module "):]
        for match in PORT_RE.finditer(module):
            direction, width, name = match.groups()
            if width:
                high, low = (int(x) for x in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{clean(name)}[{bit}]"] = direction
            else:
                self.ports[clean(name)] = direction
        for statement in module.split(";"):
            body = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            match = CELL_RE.match(body)
            if not match or match.group(1) in ("wire", "input", "output", "module", "assign", "endmodule"):
                continue
            pins = {}
            for pin, net in PIN_RE.findall(body):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[clean(match.group(2))] = (match.group(1), pins)

    def is_output(self, master, pin):
        if master in self.macros:
            return pin.split("[")[0] in self.macros[master]
        return pin in OUTPUTS

    def sequential(self, master):
        return master in self.macros or is_sequential(master)

    def anchor(self, net):
        """Where a cone stops: a port, a register or macro output, or a tie."""
        source = self.driver.get(net)
        if source is None:
            return ("UNDRIVEN", net)
        name, pin = source
        if name == "PORT":
            return ("PORT", pin)
        master = self.cells[name][0]
        if self.sequential(master):
            return ("REG", name, pin)
        if master.startswith("TIE"):
            return ("TIE", pin)
        return None

    def simulate(self, anchor_value):
        """Value of every net over the random patterns."""
        self.values = {}
        compiled = {}
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                if self.anchor(current) is None:
                    name, _ = self.driver[current]
                    master, pins = self.cells[name]
                    for pin, input_net in pins.items():
                        if not self.is_output(master, pin) and not state.get(input_net):
                            stack.append((input_net, False))
        mask = (1 << WIDTH) - 1
        for net in order:
            anchor = self.anchor(net)
            if anchor is not None:
                if anchor[0] == "TIE":
                    self.values[net] = mask if anchor[1] == "H" else 0
                else:
                    self.values[net] = anchor_value(anchor)
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            key = (master, pin)
            if key not in compiled:
                if key not in self.functions:
                    raise SystemExit(f"netlist_diff: no function for {master}/{pin}")
                compiled[key] = compile_function(self.functions[key])
            inputs, code = compiled[key]
            env = {p: self.values[pins[p]] for p in inputs}
            self.values[net] = eval(code, {"MASK": mask}, {"v": env})

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and output ports, with their nets."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.sequential(master):
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("PORT", port)] = port
        return result


class Patterns:
    """Random values for each anchor, the same in both netlists, in groups of different bias."""

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def __call__(self, anchor):
        if anchor not in self.cache:
            generator = random.Random(f"{self.seed}:{anchor}")
            size = WIDTH // GROUPS
            words = []
            for group in range(GROUPS):
                value = generator.getrandbits(size)
                if group == 2:
                    value |= generator.getrandbits(size) | generator.getrandbits(size)
                elif group == 3:
                    value &= generator.getrandbits(size) & generator.getrandbits(size)
                words.append(value)
            self.cache[anchor] = sum(word << (size * i) for i, word in enumerate(words))
        return self.cache[anchor]


def informative(value):
    """True when the value is neither constant in any bias group, so that a match is meaningful."""
    size = WIDTH // GROUPS
    full = (1 << size) - 1
    for group in range(GROUPS):
        word = (value >> (size * group)) & full
        if word == 0 or word == full:
            return False
    return True


def truth_rows(master, pin, functions):
    """Rows of a BLIF cover for one cell output."""
    inputs, code = compile_function(functions[(master, pin)])
    rows = []
    for minterm in range(1 << len(inputs)):
        env = {p: (minterm >> i) & 1 for i, p in enumerate(inputs)}
        if eval(code, {"MASK": 1}, {"v": env}) & 1:
            rows.append("".join(str(env[p]) for p in inputs))
    return inputs, rows


def write_miter(old, new, endpoints, path):
    """Both netlists over shared anchor inputs, with one output that is 1 where an endpoint differs."""
    names = {}
    anchors = {}

    def net_name(netlist, prefix, net):
        anchor = netlist.anchor(net)
        if anchor is not None and anchor[0] != "TIE":
            if anchor not in anchors:
                anchors[anchor] = f"a{len(anchors)}"
            return anchors[anchor]
        key = (prefix, net)
        if key not in names:
            names[key] = f"{prefix}{len(names)}"
        return names[key]

    lines = []
    outputs = []
    for prefix, netlist in (("o", old), ("n", new)):
        for name, (master, pins) in netlist.cells.items():
            if netlist.sequential(master):
                continue
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    continue
                if master.startswith("TIE"):
                    lines.append(f".names {net_name(netlist, prefix, net)}")
                    if pin == "H":
                        lines.append("1")
                    continue
                inputs, rows = truth_rows(master, pin, netlist.functions)
                signals = [net_name(netlist, prefix, pins[p]) for p in inputs]
                lines.append(f".names {' '.join(signals)} {net_name(netlist, prefix, net)}")
                lines.extend(f"{row} 1" for row in rows)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    for index, endpoint in enumerate(endpoints):
        left = net_name(old, "o", old_endpoints[endpoint])
        right = net_name(new, "n", new_endpoints[endpoint])
        outputs.append(f"x{index}")
        lines.append(f".names {left} {right} x{index}")
        lines.extend(["10 1", "01 1"])
    header = [".model miter", ".inputs " + " ".join(anchors.values()), ".outputs diff"]
    cover = []
    level = 0
    while len(outputs) > 1:
        grouped = []
        for start in range(0, len(outputs), 8):
            group = outputs[start:start + 8]
            name = f"or{level}_{start // 8}"
            cover.append(f".names {' '.join(group)} {name}")
            cover.extend("-" * i + "1" + "-" * (len(group) - i - 1) + " 1" for i in range(len(group)))
            grouped.append(name)
        outputs = grouped
        level += 1
    cover.append(f".names {outputs[0]} diff" if outputs else ".names diff")
    if outputs:
        cover.append("1 1")
    with open(path, "w") as handle:
        handle.write("\n".join(header + lines + cover + [".end", ""]))
    return {name: anchor for anchor, name in anchors.items()}


def prove(miter, inputs, work):
    """None when no endpoint can differ, else the anchor values of a counterexample."""
    import subprocess
    cex = os.path.abspath(os.path.join(work, "cex.txt"))
    if os.path.exists(cex):
        os.remove(cex)
    script = f"read_blif {miter}; strash; dprove; write_cex -n {cex}"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, cwd=work, timeout=1800)
    output = result.stdout + result.stderr
    if re.search(r"^UNSATISFIABLE", output, re.M):
        return None
    if not re.search(r"^SATISFIABLE", output, re.M) or not os.path.exists(cex):
        raise SystemExit(f"netlist_diff: the proof neither passed nor gave a counterexample:\n{output[-2000:]}")
    values = {}
    for line in open(cex):
        match = re.match(r"^(a\d+)=([01])$", line.strip())
        if match:
            values[inputs[match.group(1)]] = int(match.group(2))
    if not values:
        raise SystemExit(f"netlist_diff: the counterexample in {cex} names no input")
    return values


class Counterexample(Patterns):
    """Random patterns with bit 0 of each anchor taken from a counterexample."""

    def __init__(self, seed, values):
        super().__init__(seed)
        self.values = values

    def __call__(self, anchor):
        value = super().__call__(anchor) & ~1
        return value | self.values.get(anchor, 0)


def compare(old, new, work, seeds=2, rounds=20):
    """Endpoints of the new netlist whose function differs, or that the old one lacks."""
    changed = set()
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    def judge(patterns):
        old.simulate(patterns)
        new.simulate(patterns)
        for endpoint, net in new_endpoints.items():
            old_net = old_endpoints.get(endpoint)
            if old_net is None or old.values[old_net] != new.values[net]:
                changed.add(endpoint)

    for seed in range(seeds):
        judge(Patterns(seed))
    print(f"netlist_diff: {len(changed)} endpoints differ on random patterns", flush=True)

    # Prove the rest equal, and learn from each counterexample
    for round_index in range(rounds):
        same = sorted(e for e in new_endpoints if e not in changed)
        miter = os.path.abspath(os.path.join(work, "miter.blif"))
        inputs = write_miter(old, new, same, miter)
        values = prove(miter, inputs, work)
        if values is None:
            print(f"netlist_diff: the other {len(same)} endpoints are proved equal")
            return sorted(changed)
        before = len(changed)
        judge(Counterexample(round_index, values))
        print(f"netlist_diff: counterexample {round_index + 1} shows {len(changed) - before} more endpoints", flush=True)
        if len(changed) == before:
            raise SystemExit("netlist_diff: a counterexample that no simulation repeats")
    raise SystemExit(f"netlist_diff: endpoints still unproved after {rounds} counterexamples")


def planted_netlist(variant):
    """A small netlist of three registers and a memory, in one of the planted variants."""
    cell = "{}_ASAP7_75t_R"
    lines = ["module planted (clk, c, d, a, b, q_and, q_eq, q_mem);",
             "  input clk;", "  input c;", "  input d;", "  input [63:0] a;", "  input [63:0] b;",
             "  output q_and;", "  output q_eq;", "  output q_mem;"]

    def gate(master, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")

    def bus(name, width):
        return "{" + ", ".join(f"{name}[{bit}]" for bit in reversed(range(width))) + "}"

    # Registers and the memory
    for register in ("and", "eq", "mem"):
        gate("DFFHQNx1_ASAP7_75t_L", f"r_{register}", CLK="clk", D=f"n_{register}", QN=f"q_{register}")
    gate("fakeregfile_64x64", "u_mem", rclk="clk", wclk="clk", ren_in="d", wen_in="c",
         raddr_in=bus("a", 6), waddr_in=bus("b", 6), wdata_in=bus("a", 64), wmask_in=bus("b", 64),
         rdata_out=bus("mem_q", 64))
    gate(cell.format("XOR2xp5"), "g_mem", A="mem_q[0]", B="mem_q[63]", Y="n_mem")

    # The AND register's cone, as one gate, as two, or changed
    if variant == "equal":
        gate(cell.format("NAND2xp33"), "g_nand", A="c", B="d", Y="n_nand")
        gate(cell.format("INVx1"), "g_and", A="n_nand", Y="n_and")
    elif variant == "gate":
        gate(cell.format("OR2x2"), "g_and", A="c", B="d", Y="n_and")
    else:
        gate(cell.format("AND2x2"), "g_and", A="c", B="d", Y="n_and")

    # The compare register's cone, which differs only where a equals b
    if variant == "rare":
        terms = []
        for bit in range(64):
            gate(cell.format("XNOR2xp5"), f"g_same_{bit}", A=f"a[{bit}]", B=f"b[{bit}]", Y=f"same_{bit}")
            terms.append(f"same_{bit}")
        level = 0
        while len(terms) > 1:
            pairs = []
            for index in range(0, len(terms), 2):
                net = f"all_{level}_{index // 2}"
                gate(cell.format("AND2x2"), f"g_{net}", A=terms[index], B=terms[index + 1], Y=net)
                pairs.append(net)
            terms = pairs
            level += 1
        gate(cell.format("XOR2xp5"), "g_eq", A="c", B=terms[0], Y="n_eq")
    elif variant == "equal":
        gate(cell.format("INVx1"), "g_not_c", A="c", Y="n_not_c")
        gate(cell.format("INVx1"), "g_eq", A="n_not_c", Y="n_eq")
    else:
        gate(cell.format("BUFx2"), "g_eq", A="c", Y="n_eq")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def self_check(flow_home, work):
    """Planted netlist pairs, each against the endpoints that must come out changed."""
    os.makedirs(work, exist_ok=True)
    functions = read_functions(flow_home)
    macros = read_macros([os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_64x64.lib")])
    paths = {}
    for variant in ("base", "equal", "gate", "rare"):
        paths[variant] = os.path.join(work, f"{variant}.v")
        with open(paths[variant], "w") as handle:
            handle.write(planted_netlist(variant))
    base = Netlist(paths["base"], functions, macros)
    failures = 0

    # Check that the memory drives its read data
    if base.driver.get("mem_q[63]") != ("u_mem", "rdata_out[63]"):
        print(f"netlist_diff: FAIL memory, mem_q[63] is driven by {base.driver.get('mem_q[63]')}")
        failures += 1
    else:
        print("netlist_diff: pass memory, its read data comes from u_mem")

    # Compare each variant with the base netlist
    cases = [("equal", [], "the same function in other gates"),
             ("gate", [("r_and", "D")], "one gate changed from AND2 to OR2"),
             ("rare", [("r_eq", "D")], "a change seen only where a equals b, found by the proof")]
    for variant, expected, description in cases:
        print(f"netlist_diff: self-check, {description}", flush=True)
        other = Netlist(paths[variant], functions, macros)
        folder = os.path.join(work, variant)
        os.makedirs(folder, exist_ok=True)
        changed = compare(base, other, folder)
        if changed != expected:
            print(f"netlist_diff: FAIL {variant}, changed {changed}, expected {expected}")
            failures += 1
        else:
            print(f"netlist_diff: pass {variant}, changed {changed}")

    # Check that the rare change is out of reach of the random patterns
    other = Netlist(paths["rare"], functions, macros)
    for seed in range(2):
        base.simulate(Patterns(seed))
        other.simulate(Patterns(seed))
        if base.values["n_eq"] != other.values["n_eq"]:
            print(f"netlist_diff: FAIL rare, random patterns of seed {seed} already show the change")
            failures += 1

    # Refuse a netlist whose memory is not listed as a macro
    try:
        Netlist(paths["base"], functions)
        print("netlist_diff: FAIL unlisted macro, the netlist was read")
        failures += 1
    except SystemExit as error:
        print(f"netlist_diff: pass unlisted macro, refused ({error})")

    if failures:
        print(f"netlist_diff: self-check FAILED, {failures} cases wrong")
        return 1
    print("netlist_diff: self-check passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty file of a macro, once for each")
    parser.add_argument("--report", help="changed endpoints, one a line")
    parser.add_argument("--work", default=".", help="folder for the miter and its proof")
    parser.add_argument("--self-check", action="store_true", help="compare planted netlist pairs instead")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if args.self_check:
        return self_check(flow_home, args.work)
    if not args.old or not args.new:
        parser.error("--old and --new are needed unless --self-check is given")

    functions = read_functions(flow_home)
    macros = read_macros(args.macro_lib)
    print("netlist_diff: reading the netlists", flush=True)
    old = Netlist(args.old, functions, macros)
    new = Netlist(args.new, functions, macros)
    print(f"netlist_diff: {len(old.cells)} cells in the frozen netlist, {len(new.cells)} in the patched one")
    changed = compare(old, new, args.work)
    registers = sorted({name for name, _ in changed})
    print(f"netlist_diff: {len(changed)} endpoints on {len(registers)} cells or ports changed")
    if args.report:
        with open(args.report, "w") as handle:
            for name, pin in changed:
                handle.write(f"{name} {pin}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
