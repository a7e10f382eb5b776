#!/usr/bin/env python3
"""Scan flush simulation of the pianette gate-level netlist.

Usage: scan_flush.py [ODB] [--netlist FILE] [--work DIR] [--trace-only] [--list FILE]
Exit 0 when every chain passes, 1 otherwise. A missing tool, a tool error or a
time-out is a failure.
"""

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

DEFAULT_ODB = "build/flow/results/ihp-sg13g2/pianette/base/6_final.odb"
CHAINS = 6
CHAIN_BALANCE = 0.05
THREADS = 4
MARKER = "11110000"
SEED = 1

CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "scan_flush_tb.cpp")

# yosys makes no model from a Liberty statetable, so the two clock gates are
# written here. The enable latch is open while CLK is low.
CLOCK_GATES = """\
module sg13g2_slgcp_1(CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1(CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

# Fillers and decaps have no signal pin, and they are left out of the netlist
# because they more than double the instance count.
WRITE_NETLIST = """\
read_db {{{odb}}}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        incr signals
      }}
    }}
    if {{$signals == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
"""

FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Failure(Exception):
    pass


class Budget:
    def __init__(self, budget):
        self.start = time.monotonic()
        self.budget = budget
        self.steps = []

    def remaining(self, step):
        left = self.budget - (time.monotonic() - self.start)
        if left <= 0:
            raise Failure(f"time-out before {step}")
        return left

    def mark(self, step, since):
        self.steps.append((step, time.monotonic() - since))


def run(command, log, clock, step, cwd=None, env=None):
    if shutil.which(command[0]) is None and not os.path.isfile(command[0]):
        raise Failure(f"{step}: {command[0]} not found")
    # Each tool runs in a process group of its own, so that a time-out also
    # stops the compilers that the Verilator build starts.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=clock.remaining(step))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{step}: time-out, see {os.path.relpath(log)}")
    if status != 0:
        raise Failure(f"{step}: {command[0]} exit status {status}, see {os.path.relpath(log)}")


# Netlist

def net_name(escaped, simple):
    if escaped is not None:
        return escaped if SIMPLE.match(escaped) else "\\" + escaped
    return simple


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = [(m.lastindex, m.group(m.lastindex)) for m in TOKEN.finditer(text)]
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"netlist: {path} ends early")
        kind, value = tokens[position]
        if expected is not None and value != expected:
            raise Failure(f"netlist: expected '{expected}' but found '{value}' in {path}")
        position += 1
        return kind, value

    def name():
        kind, value = take()
        if kind == 1:
            return net_name(value, None)
        if kind == 2:
            return value
        raise Failure(f"netlist: expected a name but found '{value}' in {path}")

    def number():
        kind, value = take()
        if kind != 4:
            raise Failure(f"netlist: expected a number but found '{value}' in {path}")
        return int(value)

    def bits(base, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            found = []
            while peek() != "}":
                found += expression()
                if peek() == ",":
                    take(",")
            take("}")
            return found
        kind, value = tokens[position]
        if kind == 3:
            take()
            size, signed, radix, body = re.match(r"(\d+)'([sS]?)([bBoOdDhH])(.*)", value).groups()
            size = int(size)
            body = body.replace("_", "")
            if re.search(r"[xXzZ?]", body):
                return ["1'bx"] * size
            constant = int(body, {"b": 2, "o": 8, "d": 10, "h": 16}[radix.lower()])
            return [f"1'b{(constant >> (size - 1 - index)) & 1}" for index in range(size)]
        base = name()
        if peek() == "[":
            take("[")
            msb = number()
            if peek() == ":":
                take(":")
                lsb = number()
                take("]")
                return bits(base, msb, lsb)
            take("]")
            return [f"{base}[{msb}]"]
        if base in netlist.widths:
            msb, lsb = netlist.widths[base]
            return bits(base, msb, lsb)
        return [base]

    found_top = False
    while position < len(tokens):
        take("module")
        module = name()
        depth = 0
        while True:
            _, value = take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == ";" and depth == 0:
                break
        if module != top:
            while take()[1] != "endmodule":
                pass
            continue
        found_top = True
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                take()
                span = None
                if peek() == "[":
                    take("[")
                    msb = number()
                    take(":")
                    lsb = number()
                    take("]")
                    span = (msb, lsb)
                while True:
                    declared = name()
                    if span is not None:
                        netlist.widths[declared] = span
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[declared] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise Failure(f"netlist: assign of unequal widths in {path}")
                netlist.aliases += list(zip(left, right))
            else:
                master = name()
                instance = name()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = name()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances.append((master, instance, pins))
        take("endmodule")
    if not found_top:
        raise Failure(f"netlist: no module {top} in {path}")
    return netlist


def parse_models(paths):
    """Port directions of every cell model, bus ports expanded to bits."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(3)):
                direction, msb, lsb, names = declaration.groups()
                for port in (part.strip() for part in names.split(",")):
                    if msb is None:
                        ports[port] = direction
                    else:
                        high, low = int(msb), int(lsb)
                        step = -1 if high >= low else 1
                        for index in range(high, low + step, step):
                            ports[f"{port}[{index}]"] = direction
            models[match.group(1)] = ports
    return models


class Connectivity:
    """Drivers and loads of every net, with assign aliases merged."""

    def __init__(self, netlist, models):
        self.parent = {}
        for left, right in netlist.aliases:
            if not right.startswith("1'b"):
                self.union(left, right)
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.port_loads = {}
        missing = set()
        for master, instance, pins in netlist.instances:
            self.masters[instance] = master
            model = models.get(master)
            if model is None:
                missing.add(master)
                continue
            connections = {}
            for pin, nets in pins.items():
                names = [pin] if len(nets) == 1 and pin in model else [
                    f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(names, nets):
                    net = self.find(net)
                    connections[bit] = net
                    direction = model.get(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, bit))
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((instance, bit))
            self.pins[instance] = connections
        if missing:
            raise Failure(f"models: no cell model for {', '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            span = netlist.widths.get(port)
            bits = [port] if span is None else [
                f"{port}[{index}]" for index in range(min(span), max(span) + 1)]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.port_loads.setdefault(net, []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def output_net(self, instance, pin):
        return self.pins[instance].get(pin)

    def scan_loads(self, net, parity):
        """Scan inputs, latch inputs and scan_out ports that a net reaches through buffers and inverters,
        and the nets on the way that have more than one driver."""
        found = []
        contended = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(self.drivers.get(net, [])) > 1:
                contended.append(net)
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance]
                if FLOP.match(master) and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    flip = 1 if INVERTER.match(master) else 0
                    for out_pin in ("X", "Y"):
                        out = self.output_net(instance, out_pin)
                        if out is not None:
                            pending.append((out, parity ^ flip))
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
        return found, contended

    def source(self, net):
        """Port that drives a net through buffers and inverters, with the inversion count."""
        parity = 0
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity
            instance, pin = drivers[0]
            if instance == "port":
                return pin, parity
            master = self.masters[instance]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return instance, parity
            parity ^= 1 if INVERTER.match(master) else 0
            net = self.pins[instance].get("A")
        return None, parity


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.latches = 0
        self.parity = 0
        self.error = None


def trace(connectivity):
    chains = []
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        start = connectivity.find(f"scan_in[{index}]")
        if connectivity.drivers.get(start, []) != [("port", f"scan_in[{index}]")]:
            chain.error = f"scan_in[{index}] is not driven by its port alone"
            continue
        net, parity = start, 0
        visited = set()
        while True:
            loads, contended = connectivity.scan_loads(net, parity)
            where = chain.elements[-1] if chain.elements else f"scan_in[{index}]"
            if contended:
                chain.error = chain.error or f"{contended[0]} after {where} has more than one driver"
                break
            if len(loads) != 1:
                chain.error = chain.error or f"{len(loads) or 'no'} scan loads after {where}"
                break
            kind, element, parity = loads[0]
            if kind == "port":
                if element != f"scan_out[{index}]":
                    chain.error = chain.error or f"ends at {element}"
                chain.parity = parity
                break
            if element in visited:
                chain.error = chain.error or f"loops back to {element}"
                break
            visited.add(element)
            chain.elements.append(element)
            if kind == "latch":
                chain.latches += 1
            else:
                chain.flops += 1
                enable, inverted = connectivity.source(connectivity.pins[element].get("SCE"))
                if (enable != "scan_en" or inverted) and chain.error is None:
                    chain.error = f"SCE of {element} not driven by scan_en"
            outputs = [(pin, flip) for pin, flip in (("Q", 0), ("Q_N", 1))
                       if connectivity.output_net(element, pin) is not None]
            if len(outputs) != 1:
                chain.error = chain.error or f"{element} has {len(outputs)} connected outputs"
                break
            pin, flip = outputs[0]
            net, parity = connectivity.output_net(element, pin), parity ^ flip
    return chains


# Models and simulation

def write_models(work, flow_home, pdk_root, masters, clock):
    since = time.monotonic()
    cells = os.path.join(work, "cells.v")
    liberty = os.path.join(flow_home, CELL_LIBERTY)
    if not os.path.isfile(liberty):
        raise Failure(f"models: {liberty} is missing")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"), clock, "cell models")
    gates = os.path.join(work, "clock_gates.v")
    with open(gates, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py\n" + CLOCK_GATES)
    paths = [cells, gates]
    macros = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
    if macros:
        srams = os.path.join(work, "srams.v")
        libraries = []
        for macro in macros:
            path = os.path.join(pdk_root, SRAM_LIBERTY.format(macro))
            if not os.path.isfile(path):
                raise Failure(f"models: {path} is missing")
            libraries.append(path)
        run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(libraries)}; write_verilog -noattr -blackboxes {srams}"],
            os.path.join(work, "srams.log"), clock, "SRAM stubs")
        paths.append(srams)
    clock.mark("models", since)
    return paths


def build(work, netlist_path, models, clock):
    since = time.monotonic()
    objects = os.path.join(work, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    env["OMP_NUM_THREADS"] = str(THREADS)
    # The model is compiled without optimization, which cuts the C++ build
    # several times over and still shifts the chains in seconds.
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "--top-module", "pianette",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg", "--x-initial", "unique", "--x-assign", "unique",
               "-Mdir", objects, "-o", "scan_flush_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               netlist_path] + models + [TESTBENCH]
    run(command, os.path.join(work, "verilator.log"), clock, "Verilator build", env=env)
    binary = os.path.join(objects, "scan_flush_tb")
    if not os.path.isfile(binary):
        raise Failure(f"Verilator build: no {binary}")
    clock.mark("build", since)
    return binary


def patterns(length):
    """Per chain: marker, then pseudo-random bits, each chain its own sequence."""
    result = []
    for index in range(CHAINS):
        generator = random.Random(SEED * 100 + index)
        result.append(MARKER + "".join(generator.choice("01") for _ in range(length - len(MARKER))))
    return result


def simulate(work, binary, stimulus, cycles, clock):
    since = time.monotonic()
    stimulus_path = os.path.join(work, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        handle.write(f"{cycles}\n")
        for cycle in range(cycles):
            value = sum(int(stimulus[index][cycle]) << index for index in range(CHAINS))
            handle.write(f"{value:02x}\n")
    # Verilator is two-state, so an unknown shows as a difference between runs
    # from all-zero, all-one and random initial states.
    responses = []
    for initial, label in ((0, "zeros"), (1, "ones"), (2, "random")):
        response_path = os.path.join(work, f"response_{label}.txt")
        if os.path.exists(response_path):
            os.remove(response_path)
        run([binary, stimulus_path, response_path, str(initial), str(SEED)],
            os.path.join(work, f"simulation_{label}.log"), clock, f"simulation from {label}")
        with open(response_path) as handle:
            values = [int(line, 16) for line in handle.read().split()]
        if len(values) != cycles:
            raise Failure(f"simulation from {label}: {len(values)} of {cycles} cycles in {response_path}")
        responses.append(["".join(str((value >> index) & 1) for value in values) for index in range(CHAINS)])
    clock.mark("simulation", since)
    return responses


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(chain, pattern, responses):
    """Verdict on one chain's scan_out streams from the three initial states."""
    streams = [response[chain.index] for response in responses]
    if chain.error is None:
        length = chain.flops
        expected = invert(pattern) if chain.parity else pattern
        windows = [stream[length:length + len(pattern)] for stream in streams]
        if all(window == expected for window in windows):
            return None, f"flushed in {length} cycles"
        for cycle in range(length, length + len(pattern)):
            if len({stream[cycle] for stream in streams}) > 1:
                return "unknown", (f"scan_out[{chain.index}] depends on the initial state from cycle {cycle}, "
                                   f"{cycle - length} cycles after the flush")
    found = []
    for expected, label in ((pattern, "pattern"), (invert(pattern), "inverted pattern")):
        offset = streams[0].find(expected)
        if offset >= 0 and all(stream[offset:offset + len(pattern)] == expected for stream in streams):
            found.append((offset, label))
    seen = ", ".join(f"{label} seen after {offset} cycles" for offset, label in found) or "pattern not seen"
    if chain.error is not None:
        return "trace", seen
    if found:
        reason = "length" if any(offset != chain.flops for offset, _ in found) else "polarity"
        return reason, f"{seen}, traced {chain.flops}"
    expected = invert(pattern) if chain.parity else pattern
    first = next(cycle for cycle in range(chain.flops, chain.flops + len(pattern))
                 if streams[0][cycle] != expected[cycle - chain.flops])
    return "mismatch", f"{seen}, first difference at cycle {first}, {first - chain.flops} cycles after the flush"


def write_list(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain position element, scan_in first (generated by scripts/scan_flush.py)\n")
        for chain in chains:
            for position, element in enumerate(chain.elements):
                handle.write(f"{chain.index} {position} {element}\n")


def check(options, clock):
    """Failed items of one run, empty when the netlist passes."""
    failures = []
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise Failure("FLOW_HOME and PDK_ROOT must be set")
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # Netlist
    since = time.monotonic()
    if options.netlist:
        netlist_path = os.path.abspath(options.netlist)
        if not os.path.isfile(netlist_path):
            raise Failure(f"netlist: {options.netlist} is missing")
    else:
        odb_path = os.path.abspath(options.odb)
        if not os.path.isfile(odb_path):
            raise Failure(f"netlist: {options.odb} is missing")
        netlist_path = os.path.join(work, "pianette.v")
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(WRITE_NETLIST.format(odb=odb_path, netlist=netlist_path))
        run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", script],
            os.path.join(work, "write_netlist.log"), clock, "netlist")
        if not os.path.isfile(netlist_path):
            raise Failure("netlist: openroad wrote no netlist")
    print(f"netlist {os.path.relpath(netlist_path)}")
    netlist = parse_netlist(netlist_path, "pianette")
    clock.mark("netlist", since)

    # Models and trace
    masters = {master for master, _, _ in netlist.instances}
    models = write_models(work, flow_home, pdk_root, masters, clock)
    since = time.monotonic()
    connectivity = Connectivity(netlist, parse_models(models))
    chains = trace(connectivity)
    flops = {instance for master, instance, _ in netlist.instances if FLOP.match(master)}
    clock.mark("trace", since)
    if options.list:
        write_list(options.list, chains)
    for chain in chains:
        state = chain.error or f"scan_in[{chain.index}] to scan_out[{chain.index}]"
        print(f"trace chain {chain.index}: {chain.flops} flip-flops, {chain.latches} lockup latches, "
              f"{'inverted, ' if chain.parity else ''}{state}")

    # Coverage and balance
    on_chain = [element for chain in chains for element in chain.elements if element in flops]
    off_chain = sorted(flops - set(on_chain))
    if not flops:
        failures.append("coverage")
        print("coverage FAIL: no scan flip-flops in the netlist")
    elif off_chain or len(on_chain) != len(flops):
        failures.append("coverage")
        print(f"coverage FAIL: {len(off_chain)} of {len(flops)} scan flip-flops on no chain, "
              f"first {', '.join(off_chain[:3])}")
    else:
        print(f"coverage PASS: all {len(flops)} scan flip-flops on a chain")
    lengths = [chain.flops for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    if spread > CHAIN_BALANCE:
        failures.append("balance")
    print(f"balance {'PASS' if spread <= CHAIN_BALANCE else 'FAIL'}: {min(lengths)} to {max(lengths)} "
          f"flip-flops, spread {spread:.1%} (at most {CHAIN_BALANCE:.0%})")
    if options.trace_only:
        return failures + [f"chain {chain.index}" for chain in chains if chain.error]

    # Flush. Each pattern is longer than the longest chain, and the run goes
    # on long enough to find a chain up to 100 stages longer than traced.
    longest = max(lengths + [len(flops) // CHAINS])
    length = longest + 100
    cycles = length + longest + 100
    stimulus = patterns(cycles)
    binary = build(work, netlist_path, models, clock)
    responses = simulate(work, binary, stimulus, cycles, clock)
    for chain in chains:
        reason, detail = judge(chain, stimulus[chain.index][:length], responses)
        if reason is None:
            print(f"chain {chain.index}: PASS {chain.flops} flip-flops, {chain.latches} lockup latches, {detail}")
            continue
        failures.append(f"chain {chain.index}")
        if reason == "trace":
            print(f"chain {chain.index}: FAIL broken, {chain.flops} flip-flops traced, {chain.error}, {detail}")
        else:
            print(f"chain {chain.index}: FAIL {reason}, {chain.flops} flip-flops traced, {detail}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan flush simulation of the pianette netlist")
    parser.add_argument("odb", nargs="?", default=DEFAULT_ODB, help="OpenROAD database, default the final one")
    parser.add_argument("--netlist", help="simulate this Verilog netlist instead of writing one from the database")
    parser.add_argument("--work", default="build/scan", help="scratch folder")
    parser.add_argument("--list", help="write the traced chains to this file")
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    parser.add_argument("--timeout", type=float, default=900.0, help="budget for the whole run in seconds")
    options = parser.parse_args()

    clock = Budget(options.timeout)
    try:
        failures = check(options, clock)
    except Failure as error:
        failures = [str(error)]
        print(f"error: {error}")
    except Exception as error:
        failures = ["crash"]
        print(f"error: {type(error).__name__}: {error}")

    elapsed = time.monotonic() - clock.start
    steps = ", ".join(f"{step} {seconds:.0f} s" for step, seconds in clock.steps)
    print(f"run time {elapsed:.0f} s" + (f" ({steps})" if steps else ""))
    print("SCAN FLUSH FAIL" if failures else "SCAN FLUSH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
