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
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeregfile")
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
    def __init__(self, path, functions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.read(path)
        self.functions = functions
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

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeregfile"):
            return pin.startswith("rdata")
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def anchor(self, net):
        """Where a cone stops: a port, a register or macro output, or a tie."""
        source = self.driver.get(net)
        if source is None:
            return ("UNDRIVEN", net)
        name, pin = source
        if name == "PORT":
            return ("PORT", pin)
        master = self.cells[name][0]
        if is_sequential(master):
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
            if is_sequential(master):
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
            if is_sequential(master):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--report", help="changed endpoints, one a line")
    parser.add_argument("--work", default=".", help="folder for the miter and its proof")
    args = parser.parse_args()

    functions = read_functions(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    print("netlist_diff: reading the netlists", flush=True)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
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
