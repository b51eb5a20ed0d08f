# Gate netlist reader and scan chain tracer

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "netlist")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "RM_IHPSG13_2P_256x32_c2_bm_bist.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "unit", "demod_dsp", "sg13g2_slgcp_1.sv")
RESULTS = os.path.join(ROOT, "build", "flow", "{level}", "results", "ihp-sg13g2", "{level}", "{variant}")

# Flow variants in order of preference: the ECO layout where a level has one,
# or only the variant that NETLIST_VARIANT names, such as a functional ECO's
VARIANTS = {"cdm_demod": ["eco", "base"], "cdm_top": ["eco", "base"]}
if os.environ.get("NETLIST_VARIANT"):
    VARIANTS = {level: [os.environ["NETLIST_VARIANT"]] for level in VARIANTS}

# Flow results in order of preference, latest stage first
STAGES = ["6_final.v", "6_final.odb", "5_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb"]

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|dlyb\w*)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def tokens(text):
    """Split Verilog text into identifiers, numbers and punctuation."""
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped:
            yield ("id", escaped)
        elif name:
            yield ("id", name)
        elif number:
            yield ("num", number)
        elif mark:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse(text):
    """Read the modules of a structural Verilog file."""
    stream = list(tokens(text))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            fail(f"netlist parse: expected '{expected}', found '{token[1]}' at token {position}")
        position += 1
        return token

    def expression(module):
        """Bits of one connection expression, most significant first."""
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "num":
            take()
            match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", value)
            if not match:
                return [f"const:{int(value) & 1}"]
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            number = int(digits, base)
            return [f"const:{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        if kind != "id":
            fail(f"netlist parse: unexpected '{value}' in a connection")
        take()
        if peek()[1] == "[" and not value.startswith("\\"):
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def declaration_range():
        if peek()[1] != "[":
            return None
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return (high, low)

    while peek()[0] != "eof":
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module

        # Read the header, plain or with ANSI port declarations
        if peek()[1] == "#":
            fail(f"netlist parse: parameters in module {module.name}")
        take("(")
        direction = None
        port_range = None
        while peek()[1] != ")":
            kind, value = take()
            if value in ("input", "output", "inout"):
                direction = value
                port_range = None
            elif value in ("wire", "logic", "reg"):
                pass
            elif value == "[":
                position -= 1
                port_range = declaration_range()
            elif kind == "id":
                module.ports.append(value)
                if direction:
                    module.direction[value] = direction
                    if port_range:
                        module.ranges[value] = port_range
        take(")")
        take(";")

        # Read the body up to endmodule
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1"):
                if peek()[1] in ("wire", "logic", "reg"):
                    take()
                declared = declaration_range()
                while True:
                    name = take()[1]
                    if value in ("input", "output", "inout"):
                        module.direction[name] = value
                    if declared:
                        module.ranges[name] = declared
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                continue
            if value == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail(f"netlist parse: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
                continue
            if kind == "id" and peek()[0] == "id":
                cell = value
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
                continue
            # Skip anything else to its semicolon
            while peek()[1] != ";" and peek()[0] != "eof":
                take()
            take(";")
    return modules


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return parse(handle.read())


class Design:
    """One netlist with its cell pin directions and the module beneath it."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            fail(f"module {top} is not in the netlist")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.index = {}

    def direction(self, cell, pin):
        module = self.cells.get(cell) or self.modules.get(cell)
        if module is None:
            return None
        return module.direction.get(pin)

    def loads(self, module_name):
        """Map each net of a module to the instance pins that read it."""
        if module_name in self.index:
            return self.index[module_name]
        module = self.modules[module_name]
        loads = {}
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if direction == "output":
                        drivers.setdefault(bit, []).append((name, pin_bit))
                    else:
                        loads.setdefault(bit, []).append((name, pin_bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left))
            drivers.setdefault(left, []).append(("assign", right))
        self.index[module_name] = (loads, drivers)
        return loads, drivers

    def pin_net(self, module_name, instance, pin_bit):
        cell, pins = self.modules[module_name].instances[instance]
        match = re.match(r"(.+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return bits[0] if len(bits) == 1 else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return None

    def follow(self, module_name, net, inverted, seen=None):
        """Scan inputs reached from a net through buffers and inverters."""
        module = self.modules[module_name]
        loads, _ = self.loads(module_name)
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        reached = []
        if net.startswith("scan_out[") and module.direction.get(net.split("[")[0]) == "output":
            reached.append(("port", net, inverted))
        for instance, pin in loads.get(net, []):
            if instance == "assign":
                reached += self.follow(module_name, pin, inverted, seen)
                continue
            cell = module.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                reached.append(("flop", instance, inverted))
            elif cell in self.modules and pin.startswith("scan_in["):
                reached.append(("block", (instance, pin), inverted))
            elif BUFFER.match(cell) and pin == "A":
                reached += self.follow(module_name, self.pin_net(module_name, instance, "X"), inverted, seen)
            elif INVERTER.match(cell) and pin == "A":
                reached += self.follow(module_name, self.pin_net(module_name, instance, "Y"), not inverted, seen)
        return reached

    def source(self, module_name, net):
        """The port that drives a net through buffers, or None."""
        module = self.modules[module_name]
        _, drivers = self.loads(module_name)
        for _ in range(64):
            if module.direction.get(net.split("[")[0]) == "input":
                return net
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            instance, pin = driver[0]
            if instance == "assign":
                net = pin
                continue
            cell = module.instances[instance][0]
            if not BUFFER.match(cell):
                return None
            net = self.pin_net(module_name, instance, "A")
        return None

    def chains(self, module_name=None):
        """Trace every chain from its scan_in bit to its scan_out bit.

        Returns a list of chains, each a dict with the flops in shift order,
        the total length including the chains of blocks it passes through,
        and whether it inverts. Problems are listed in errors."""
        module_name = module_name or self.top
        module = self.modules[module_name]
        errors = []
        chains = []
        flops_seen = set()
        if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
            fail(f"{module_name} has no scan_in and scan_out vectors")
        inputs = list(reversed(module.bits("scan_in")))
        outputs = set(module.bits("scan_out"))
        sub_chains = {}
        for chain, scan_in in enumerate(inputs):
            members = []
            length = 0
            inverted = False
            net = scan_in
            end = None
            while True:
                reached = self.follow(module_name, net, inverted)
                if net != scan_in:
                    flop = members[-1] if members and members[-1][0] == "flop" else None
                    if flop:
                        q_n = self.pin_net(module_name, flop[1], "Q_N")
                        if q_n:
                            reached += self.follow(module_name, q_n, not inverted)
                if len(reached) != 1:
                    where = members[-1][1] if members else scan_in
                    names = ", ".join(str(item[1]) for item in reached) or "nothing"
                    errors.append(f"chain {chain}: after {where} the chain reaches {names}")
                    break
                kind, item, inverted = reached[0]
                if kind == "port":
                    end = item
                    break
                if kind == "flop":
                    if item in flops_seen:
                        errors.append(f"chain {chain}: flop {item} is on a chain twice")
                        break
                    flops_seen.add(item)
                    members.append(("flop", item))
                    length += 1
                    scan_enable = self.source(module_name, self.pin_net(module_name, item, "SCE"))
                    if scan_enable != "scan_en":
                        errors.append(f"chain {chain}: flop {item} takes SCE from {scan_enable or 'logic'}, not scan_en")
                    net = self.pin_net(module_name, item, "Q")
                    continue
                instance, pin = item
                block = module.instances[instance][0]
                if block not in sub_chains:
                    sub_chains[block] = self.chains(block)
                inner = sub_chains[block]
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                if inner["errors"] or index >= len(inner["chains"]):
                    errors.append(f"chain {chain}: block {instance} chain {index} does not trace")
                    break
                members.append(("block", f"{instance}/{index}"))
                length += inner["chains"][index]["length"]
                inverted ^= inner["chains"][index]["inverted"]
                net = self.pin_net(module_name, instance, f"scan_out[{index}]")
                if net is None:
                    errors.append(f"chain {chain}: {instance} scan_out[{index}] is open")
                    break
            if end is not None and end != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: scan_in[{chain}] comes out on {end}")
            chains.append({"scan_in": scan_in, "scan_out": end, "members": members,
                           "length": length, "inverted": inverted})
            if end not in outputs and end is not None:
                errors.append(f"chain {chain}: ends on {end}")

        # List scan flops that no chain reaches
        for name, (cell, _) in module.instances.items():
            if SCAN_FLOP.match(cell) and name not in flops_seen:
                errors.append(f"scan flop {name} ({cell}) is on no chain")
        return {"chains": chains, "errors": errors}


def cell_models(used, path):
    """Write Verilog models of the used kit cells from the Liberty."""
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    if not os.path.isfile(LIBERTY):
        fail(f"missing Liberty {LIBERTY}")
    everything = os.path.join(os.path.dirname(path), "liberty_cells.v")
    if not os.path.isfile(everything):
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {everything}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail("yosys read_liberty failed: " + result.stderr[-2000:])
    with open(everything) as handle:
        text = handle.read()
    blocks = {match.group(1): match.group(0) for match in re.finditer(r"module (\w+)\(.*?endmodule\n", text, re.S)}
    written = []
    with open(path, "w") as handle:
        handle.write("// Generated by tests/netlist/netlist_reader.py from the kit's Liberty with yosys read_liberty\n")
        for cell in sorted(used):
            if cell in ("sg13g2_slgcp_1", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
                continue
            if cell not in blocks:
                fail(f"no Liberty model for cell {cell}")
            handle.write(blocks[cell])
            written.append(cell)
    return written


def used_cells(modules):
    cells = set()
    for module in modules.values():
        for cell, _ in module.instances.values():
            if cell not in modules:
                cells.add(cell)
    return cells


def cell_directions(models_path):
    """Pin directions of the kit cells, read from the port declarations of their models."""
    cells = {}
    for path in (models_path, CLOCK_GATE_MODEL, SRAM_MODEL):
        if not os.path.isfile(path):
            fail(f"missing model {path}")
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"module\s+(\w+)(.*?)endmodule", text, re.S):
            module = Module(block.group(1))
            for line in block.group(2).splitlines():
                match = re.match(r"\s*(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[[^\]]*\])?\s*([\w\s,]*)", line)
                if match:
                    for name in re.findall(r"\w+", match.group(2)):
                        module.direction[name] = match.group(1)
            cells[module.name] = module
    return cells


def find_netlist(level):
    """The latest flow result of a level: a Verilog netlist or a database."""
    for variant in VARIANTS[level]:
        folder = RESULTS.format(level=level, variant=variant)
        for stage in STAGES:
            path = os.path.join(folder, stage)
            if os.path.isfile(path):
                return path
    fail(f"no final or placed result for {level} under {RESULTS.format(level=level, variant='*')}")


def fetch_netlist(source, level):
    """Copy a level's netlist into build/netlist, writing it from a database if needed."""
    target = os.path.join(BUILD, level)
    os.makedirs(target, exist_ok=True)
    stage = os.path.splitext(os.path.basename(source))[0]
    netlist = os.path.join(target, f"{stage}.v")
    if source.endswith(".v"):
        shutil.copyfile(source, netlist)
        return netlist
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    database = os.path.join(target, os.path.basename(source))
    shutil.copyfile(source, database)
    script = os.path.join(target, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail("openroad write_verilog failed: " + (result.stdout + result.stderr)[-2000:])
    return netlist


def progress(text):
    print(text, flush=True)


def finish(passed, failed):
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)
