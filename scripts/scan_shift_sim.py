#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py
# Scan chain trace and shift simulation of a netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOP = "sapodilla_aqm"
CHAINS = 8
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300

KIT_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
KIT_FLAVOURS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_256x34"]

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} ended with status {result.returncode} (see {log})")


def apply_edit(source, edit, target):
    if not edit.is_file():
        raise CheckError(f"{edit} missing")
    with open(target, "w") as handle:
        result = subprocess.run(["sed", "-f", str(edit), str(source)], stdout=handle)
    if result.returncode != 0:
        raise CheckError(f"sed -f {edit} failed on {source}")
    if target.read_bytes() == source.read_bytes():
        raise CheckError(f"{edit} changes nothing in {source}")
    print(f"edited copy of {source.name} by {edit}")
    return target


# =============================================================================
# Cell models
# =============================================================================
def build_models(build, clock_gates):
    libraries = []
    for family in KIT_FAMILIES:
        for flavour in KIT_FLAVOURS:
            found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty for {family} {flavour} in {KIT}/lib/NLDM")
            libraries.append(found[-1])
    macros = []
    for macro in MACROS:
        macro_lib = KIT / "lib" / "NLDM" / f"{macro}.lib"
        if not macro_lib.is_file():
            raise CheckError(f"{macro_lib} missing")
        macros.append(macro_lib)

    # read_liberty skips the clock gates, whose state is a statetable. Their
    # models are written by hand and read here as boxes for pin directions.
    cells = build / "cells.v"
    shells = build / "macro_shells.v"
    boxes = build / "boxes.v"
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script.append(f"write_verilog -noattr {cells}")
    script += [f"read_liberty -lib {lib}" for lib in macros]
    script.append(f"write_verilog -noattr -blackboxes {shells}")
    script.append(f"read_verilog -sv -lib {clock_gates}")
    script.append(f"write_verilog -noattr -blackboxes {boxes}")
    (build / "models.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(build / "models.ys")], build / "models.log", 300)
    return [cells, shells], [cells, boxes]


def read_directions(interfaces):
    directions = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+);")
    lines = [line for path in interfaces for line in path.read_text().splitlines()]
    for line in lines:
        if line.startswith("module "):
            module = line.split()[1].split("(")[0]
            directions[module] = {}
        elif module:
            match = declaration.match(line)
            if match:
                directions[module][match.group(2)] = match.group(1)
    return directions


# =============================================================================
# Netlist
# =============================================================================
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse(path.read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, literal, number, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif name is not None:
                tokens.append(("id", name))
            elif literal is not None:
                tokens.append(("const", literal))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", other))

        modules = tokens.count(("id", "module"))
        if modules != 1:
            raise CheckError(f"{self.path}: {modules} modules, one flat module expected")

        statement = []
        for token in tokens:
            if token == ("sym", ";"):
                self.statement(statement)
                statement = []
            elif token == ("id", "endmodule"):
                if statement:
                    raise CheckError(f"{self.path}: statement left open before endmodule")
                return
            else:
                statement.append(token)
        raise CheckError(f"{self.path}: no complete module")

    def statement(self, tokens):
        keyword = tokens[0][1]
        if keyword == "module":
            self.module = tokens[1][1]
        elif keyword in ("input", "output", "inout", "wire"):
            position = 1
            bits = None
            if tokens[position] == ("sym", "["):
                msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                step = -1 if msb >= lsb else 1
                bits = list(range(msb, lsb + step, step))
                position += 5
            for kind, name in tokens[position:]:
                if kind != "id":
                    continue
                if bits is not None:
                    self.widths[name] = bits
                if keyword != "wire":
                    for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        self.ports[bit] = keyword
        elif keyword == "assign":
            equals = tokens.index(("sym", "="))
            left, _ = self.expression(tokens, 1)
            right, _ = self.expression(tokens, equals + 1)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of unequal widths at {left[0]}")
            self.assigns.extend(zip(left, right))
        else:
            self.instance(tokens)

    def instance(self, tokens):
        if len(tokens) < 3 or tokens[0][0] != "id" or tokens[1][0] != "id" or tokens[2] != ("sym", "("):
            raise CheckError(f"{self.path}: unparsed statement {' '.join(value for _, value in tokens[:6])}")
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while tokens[position] != ("sym", ")"):
            if tokens[position] == ("sym", ","):
                position += 1
                continue
            if tokens[position] != ("sym", ".") or tokens[position + 2] != ("sym", "("):
                raise CheckError(f"{self.path}: instance {name} has a connection that is not by name")
            pin = tokens[position + 1][1]
            if tokens[position + 3] == ("sym", ")"):
                pins[pin] = []
                position += 4
                continue
            pins[pin], position = self.expression(tokens, position + 3)
            if tokens[position] != ("sym", ")"):
                raise CheckError(f"{self.path}: instance {name} pin {pin} not closed")
            position += 1
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} defined twice")
        self.instances[name] = (cell, pins)

    def expression(self, tokens, position):
        kind, value = tokens[position]
        if (kind, value) == ("sym", "{"):
            bits = []
            position += 1
            while tokens[position] != ("sym", "}"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if kind == "const":
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()])
            return [f"const:{(number >> index) & 1}" for index in reversed(range(int(width)))], position + 1
        if kind != "id":
            raise CheckError(f"{self.path}: unexpected '{value}' in a connection")
        if position + 1 < len(tokens) and tokens[position + 1] == ("sym", "["):
            if tokens[position + 3] == ("sym", ":"):
                msb, lsb = int(tokens[position + 2][1]), int(tokens[position + 4][1])
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)], position + 6
            return [f"{value}[{tokens[position + 2][1]}]"], position + 4
        if value in self.widths:
            return [f"{value}[{index}]" for index in self.widths[value]], position + 1
        return [value], position + 1


# =============================================================================
# Chain list
# =============================================================================
def read_chain_list(path):
    chains = {chain: [] for chain in range(CHAINS)}
    entry = re.compile(r"^(\d+) (\S+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = entry.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain = int(match.group(1))
        if chain not in chains:
            raise CheckError(f"{path}:{number}: chain {chain} out of range 0 to {CHAINS - 1}")
        # Instance names come from ODB, which escapes brackets with a backslash.
        chains[chain].append(match.group(2).replace("\\", ""))
    for chain, members in chains.items():
        if not members:
            raise CheckError(f"{path}: chain {chain} has no entry")
    return chains


def check_coverage(chains, scan_flops):
    problems = []
    seen = {}
    for chain, members in chains.items():
        for name in members:
            seen.setdefault(name, []).append(chain)
    twice = sorted(name for name, where in seen.items() if len(where) > 1)
    unknown = sorted(name for name in seen if name not in scan_flops)
    missing = sorted(name for name in scan_flops if name not in seen)
    for label, names in (("listed more than once", twice), ("listed but not a scan flop", unknown),
                         ("scan flop not listed", missing)):
        if names:
            shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            problems.append(f"{len(names)} {label}: {shown}")
    return problems


# =============================================================================
# Structural trace
# =============================================================================
class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(bit, []).append(("port", bit, None))
        for left, right in netlist.assigns:
            self.drivers.setdefault(left, []).append(("assign", right, None))
        for name, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "output":
                    for net in nets:
                        self.drivers.setdefault(net, []).append(("cell", name, pin))
        self.cache = {}

    def single(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Follows a net back through buffers and inverters to a flop output or a
    # port, and returns (kind, name, inverters) or ("error", text, 0).
    def source(self, net):
        if net in self.cache:
            return self.cache[net]
        start = net
        inverters = 0
        for _ in range(64):
            if net.startswith("const:"):
                result = ("error", f"{start} is tied to {net[6:]}", 0)
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = ("error", f"net {net} has {len(drivers)} drivers", 0)
                break
            kind, name, pin = drivers[0]
            if kind == "port":
                result = ("port", name, inverters)
                break
            if kind == "assign":
                net = name
                continue
            cell = self.netlist.instances[name][0]
            if pin == "QN" and "SI" in self.directions[cell]:
                result = ("flop", name, inverters)
                break
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                result = ("error", f"net {net} is driven by {cell} {name}.{pin}", 0)
                break
            if INVERTER.match(cell):
                inverters += 1
            net = self.single(name, "A")
            if net is None:
                result = ("error", f"{cell} {name} has no input net", 0)
                break
        else:
            result = ("error", f"no flop or port within 64 cells of {start}", 0)
        self.cache[start] = result
        return result

    # Walks one chain from scan_out back to scan_in. Every link may hold
    # buffers and inverter pairs but no odd number of inverters.
    def chain(self, chain):
        order = []
        problems = []
        enable_broken = []
        kind, name, inverters = self.source(f"scan_out[{chain}]")
        link = f"scan_out[{chain}]"
        while kind == "flop":
            if inverters % 2:
                problems.append(f"odd number of inverters between {name} and {link}")
            if name in order:
                problems.append(f"loop through {name}")
                break
            order.append(name)
            enable = self.single(name, "SE")
            enable_kind, enable_name, enable_inverters = self.source(enable) if enable else ("open", "", 0)
            if (enable_kind, enable_name, enable_inverters % 2) != ("port", "scan_en", 0):
                enable_broken.append(name)
            serial = self.single(name, "SI")
            if serial is None:
                problems.append(f"SI of {name} unconnected")
                kind = "open"
                break
            link = name
            kind, name, inverters = self.source(serial)
        if kind == "port":
            if name != f"scan_in[{chain}]":
                problems.append(f"chain starts at port {name}")
            elif inverters % 2:
                problems.append(f"odd number of inverters between scan_in[{chain}] and {link}")
        elif kind == "error":
            problems.append(name)
        if enable_broken:
            problems.append(f"SE of {len(enable_broken)} flops does not follow scan_en, first {enable_broken[0]}")
        order.reverse()
        return order, problems


# =============================================================================
# Simulation
# =============================================================================
def simulate(build, netlist, models, lengths, bits, seed):
    tests = ROOT / "tests" / "scan"
    obj = build / "obj"
    if obj.exists():
        shutil.rmtree(obj)

    # The model is compiled at -O0, which takes a third of the time of the
    # default -Os on this netlist and still shifts in about a second.
    command = [
        "verilator", "--binary", "--timing", "-j", "2",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_shift_tb", "--Mdir", str(obj), "-o", "scan_shift_sim",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        str(tests / "scan_shift_tb.sv"), str(tests / "asap7_icg_models.sv"),
    ] + [str(path) for path in models] + [str(netlist)]
    print(f"verilating {netlist.name} ...", flush=True)
    run(command, build / "verilator.log", BUILD_TIMEOUT)

    arguments = [f"+bits={bits}", f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    arguments += [f"+length{chain}={length}" for chain, length in lengths.items()]
    run([str(obj / "scan_shift_sim")] + arguments, build / "run.log", RUN_TIMEOUT)

    results = {}
    verdict = None
    line_format = re.compile(r"^result chain (\d+) length (\d+) compared (\d+) mismatches (\d+)$")
    for line in (build / "run.log").read_text().splitlines():
        match = line_format.match(line)
        if match:
            chain, length, compared, mismatches = (int(value) for value in match.groups())
            results[chain] = (length, compared, mismatches)
        elif line.startswith("chain "):
            print(line)
        elif line.startswith("scan_shift_tb "):
            verdict = line
    if verdict is None:
        raise CheckError(f"no verdict in {build / 'run.log'}")
    if verdict.startswith("scan_shift_tb FAIL:"):
        raise CheckError(verdict)
    for chain in range(CHAINS):
        if chain not in results:
            raise CheckError(f"no result for chain {chain} in {build / 'run.log'}")
    return results, verdict == "scan_shift_tb PASS"


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--netlist", default="build/flow/orfs/results/asap7/sapodilla_aqm/base/6_final.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--netlist-edit", default="", help="sed script applied to a copy of the netlist")
    parser.add_argument("--chains-edit", default="", help="sed script applied to a copy of the chain list")
    parser.add_argument("--bits", type=int, default=0, help="pattern length, default twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default="build/scan/sim")
    options = parser.parse_args()

    build = ROOT / options.build
    build.mkdir(parents=True, exist_ok=True)
    netlist_path = ROOT / options.netlist
    chains_path = ROOT / options.chains

    # inputs and tools
    for tool in ("yosys", "verilator", "make", "sed"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    for path in (netlist_path, chains_path):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{path} missing or empty")
    print(f"netlist {netlist_path}")
    print(f"chains  {chains_path}")
    if options.netlist_edit:
        netlist_path = apply_edit(netlist_path, ROOT / options.netlist_edit, build / "netlist_edited.v")
    if options.chains_edit:
        chains_path = apply_edit(chains_path, ROOT / options.chains_edit, build / "chains_edited.txt")

    # models and parsing
    models, interfaces = build_models(build, ROOT / "tests" / "scan" / "asap7_icg_models.sv")
    directions = read_directions(interfaces)
    netlist = Netlist(netlist_path)
    if netlist.module != TOP:
        raise CheckError(f"{netlist_path} holds module {netlist.module}, not {TOP}")
    unmodelled = sorted({cell for cell, _ in netlist.instances.values() if cell not in directions})
    if unmodelled:
        raise CheckError(f"no model for {', '.join(unmodelled)}")
    for port in ["scan_en"] + [f"scan_{side}[{chain}]" for side in ("in", "out") for chain in range(CHAINS)]:
        if port not in netlist.ports:
            raise CheckError(f"{netlist_path} has no port {port}")
    chains = read_chain_list(chains_path)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if "SI" in directions[cell]}
    print(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{sum(len(members) for members in chains.values())} listed")

    failures = check_coverage(chains, scan_flops)

    # trace against the list
    tracer = Tracer(netlist, directions)
    trace_notes = {}
    traced_lengths = {}
    for chain in range(CHAINS):
        order, problems = tracer.chain(chain)
        traced_lengths[chain] = len(order)
        listed = chains[chain]
        if problems:
            trace_notes[chain] = "broken"
        elif order != listed:
            position = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b),
                            min(len(order), len(listed)))
            problems.append(f"list and netlist differ at position {position} "
                            f"(list {listed[position] if position < len(listed) else 'end'}, "
                            f"netlist {order[position] if position < len(order) else 'end'})")
            trace_notes[chain] = "differs"
        else:
            trace_notes[chain] = "same"
        failures += [f"chain {chain}: {problem}" for problem in problems]

    # shift
    lengths = {chain: len(members) for chain, members in chains.items()}
    bits = options.bits or 2 * max(lengths.values())
    if bits <= max(lengths.values()):
        raise CheckError(f"{bits} bits do not exceed the longest chain of {max(lengths.values())}")
    results, passed = simulate(build, netlist_path, models, lengths, bits, options.seed)
    if not passed:
        failures.append("shift mismatches")

    # report
    print()
    print(f"{'chain':<7}{'listed':>8}{'traced':>8}  {'trace':<9}{'compared':>9}{'mismatches':>12}")
    for chain in range(CHAINS):
        length, compared, mismatches = results[chain]
        if length != lengths[chain] or compared != bits:
            failures.append(f"chain {chain}: simulated {length} flops and {compared} bits")
        print(f"{chain:<7}{lengths[chain]:>8}{traced_lengths[chain]:>8}  {trace_notes[chain]:<9}"
              f"{compared:>9}{mismatches:>12}")
    print()
    for failure in failures:
        print(failure)
    if failures:
        print(f"scan_shift_sim FAIL: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}")
        return 1
    print(f"scan_shift_sim PASS: {bits} bits through {CHAINS} chains, seed {options.seed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift_sim FAIL: {error}")
    except (IndexError, ValueError, KeyError, OSError) as error:
        print(f"scan_shift_sim FAIL: {type(error).__name__}: {error}")
    sys.exit(1)
