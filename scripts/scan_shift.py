#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

KIT_DIRECTORY = "platforms/asap7/verilog/stdcell"
KIT_FILES     = ["asap7sc7p5t_AO_RVT_TT_201020.v",
                 "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                 "empty.v"]
MACRO_MODELS  = ["rtl/common/fakeregfile_128x64.v"]
BENCH         = "tb/scan/llrc_scan_tb.sv"
KIT_SUFFIX    = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL   = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINVDC)")
TIE_CELL      = re.compile(r"^TIE")
SCAN_FLOP     = re.compile(r"^SDF")
CLOCK_PORTS   = ["clk", "hclk"]
MIN_COMPARED  = 256


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


# ============================================================================
# Netlist reading
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = {}
        self.assigns   = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, tokens):
        self.tokens   = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail("netlist ends inside a statement")
        if expected is not None and token != expected:
            fail(f"netlist has '{token}' where '{expected}' was expected")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_pair(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Net expression as bit names, most significant first
    def expression(self, ranges):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(ranges)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return bits_of(name, ranges)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    reader  = Reader(tokenize(text))
    modules = {}
    module  = None
    while reader.peek() is not None:
        token = reader.take()
        if token == "module":
            module = Module(reader.take())
            modules[module.name] = module
            reader.skip_statement()
        elif token == "endmodule":
            module = None
        elif module is None:
            fail(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout"):
            pair = reader.range_pair() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                module.direction[name] = token
                module.ports.append(name)
                if pair:
                    module.ranges[name] = pair
                if reader.take() == ";":
                    break
        elif token in ("wire", "reg", "tri"):
            pair = reader.range_pair() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                name = name[1:] if name.startswith("\\") else name
                if pair:
                    module.ranges[name] = pair
                if reader.take() == ";":
                    break
        elif token == "assign":
            target = reader.expression(module.ranges)
            reader.take("=")
            source = reader.expression(module.ranges)
            reader.take(";")
            if len(target) != len(source):
                fail(f"{path}: assign of unequal widths in {module.name}")
            module.assigns += list(zip(target, source))
        else:
            cell = token
            if reader.peek() == "#":
                fail(f"{path}: parameterised instance of {cell} in {module.name}")
            name = reader.take()
            name = name[1:] if name.startswith("\\") else name
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(module.ranges)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.instances[name] = (cell, pins)
    if not modules:
        fail(f"{path}: no module found")
    return modules


# Port directions of the kit's cells and of the macro models
def read_cell_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)",
                                           header + ";" + body):
                direction = declaration.group(1)
                for port in re.split(r"[\s,]+", declaration.group(5).strip()):
                    if port:
                        directions[port] = direction
            ports[name] = directions
    return ports


# ============================================================================
# Chain tracing
# ============================================================================
def base_cell(cell):
    return KIT_SUFFIX.sub("", cell)


class Tracer:
    """Follows scan data from pin to pin within one module."""

    def __init__(self, module, cell_ports, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.pins   = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in bits_of(port, module.ranges):
                    self.driver[bit] = ("port", bit)
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
        for name, (cell, pins) in module.instances.items():
            if cell in blocks:
                block = blocks[cell]
                directions = {port: block.direction[port] for port in block.ports}
                widths = {port: bits_of(port, block.ranges) for port in block.ports}
            else:
                directions = cell_ports.get(KIT_SUFFIX.sub("_ASAP7_75t_R", cell))
                if directions is None:
                    fail(f"{module.name}: no model for cell {cell} of {name}")
                widths = {}
            bit_pins = {}
            for pin, nets in pins.items():
                names = widths.get(pin, [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)])
                if len(names) != len(nets):
                    fail(f"{module.name}: pin {pin} of {name} has {len(nets)} bits, expected {len(names)}")
                for pin_bit, net in zip(names, nets):
                    bit_pins[pin_bit] = net
                    if directions.get(pin) == "output" and not net.startswith("1'b"):
                        if net in self.driver:
                            fail(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = ("cell", name, pin_bit)
            self.pins[name] = bit_pins

    # Source element of a net, and the inversions between them
    def source(self, net):
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            cell = self.module.instances[name][0]
            base = base_cell(cell)
            inputs = [value for key, value in self.pins[name].items() if key != pin]
            if cell in self.blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    return ("other", f"{cell} {name} pin {pin}"), inversions
                return ("block", name, int(match.group(1))), inversions
            if SCAN_FLOP.match(base) and pin in ("Q", "QN"):
                return ("flop", name), inversions
            if BUFFER_CELL.match(base) and len(inputs) == 1:
                net = inputs[0]
                continue
            if INVERTER_CELL.match(base) and len(inputs) == 1:
                inversions += 1
                net = inputs[0]
                continue
            if TIE_CELL.match(base):
                return ("constant", f"{cell} {name}"), inversions
            return ("other", f"{cell} {name}"), inversions

    def chains(self):
        """Chains scan_in[k] to scan_out[k] as lists of elements, with lengths and inversions."""
        module = self.module
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.direction:
                fail(f"{module.name} has no port {port}")
        count = len(bits_of("scan_in", module.ranges))
        if len(bits_of("scan_out", module.ranges)) != count:
            fail(f"{module.name}: scan_in and scan_out differ in width")

        # Elements with a scan input: flops, and chains of hardened blocks
        elements = {}
        for name, (cell, pins) in module.instances.items():
            base = base_cell(cell)
            if SCAN_FLOP.match(base):
                output = "QN" if "QN" in self.pins[name] else "Q"
                if "SI" not in self.pins[name]:
                    fail(f"{module.name}: scan flop {name} has no SI connection")
                elements[("flop", name)] = (self.pins[name]["SI"], 1, 1 if output == "QN" else 0)
            elif cell in self.blocks:
                for index, (length, inversions) in enumerate(self.blocks[cell].scan_chains):
                    net = self.pins[name].get(f"scan_in[{index}]")
                    if net is None:
                        fail(f"{module.name}: scan_in[{index}] of {name} is open")
                    elements[("block", name, index)] = (net, length, inversions)

        successor = {}
        problems  = []
        for element, (net, _, _) in elements.items():
            source, inversions = self.source(net)
            if source[0] not in ("port", "flop", "block"):
                problems.append(f"scan input of {' '.join(map(str, element[1:]))} comes from {source[0]} {' '.join(map(str, source[1:]))}")
                continue
            if source in successor:
                problems.append(f"{' '.join(map(str, source[1:]))} feeds two scan inputs")
                continue
            successor[source] = (element, inversions)
        if problems:
            fail(f"{module.name}: {len(problems)} broken links, first: {problems[0]}")

        result  = []
        visited = set()
        for index in range(count):
            current = ("port", f"scan_in[{index}]")
            length, inversions, members = 0, 0, 0
            while current in successor:
                element, link = successor[current]
                if element in visited:
                    fail(f"{module.name}: chain {index} meets {element} twice")
                visited.add(element)
                _, element_length, element_inversions = elements[element]
                length     += element_length
                inversions += link + element_inversions
                members    += 1
                current     = element
            end, link = self.source(f"scan_out[{index}]")
            if end != current:
                fail(f"{module.name}: chain {index} ends at {' '.join(map(str, current[1:]))} "
                     f"but scan_out[{index}] comes from {end[0]} {' '.join(map(str, end[1:]))}")
            result.append((length, (inversions + link) % 2))
        missing = [element for element in elements if element not in visited]
        if missing:
            fail(f"{module.name}: {len(missing)} scan elements on no chain, e.g. {' '.join(map(str, missing[0][1:]))}")
        return result


# ============================================================================
# Simulation sources
# ============================================================================
CELL_TYPE = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)(?=\s)", re.M)


def is_delayed(base):
    return SCAN_FLOP.match(base) or re.match(r"^(DFF|DHL|DLL)", base)


# Every flavour is simulated with the RVT model; sequential cells get a wrapper
def write_netlist_copy(path, target):
    sequential = set()

    def rename(match):
        base = match.group(2)
        if is_delayed(base):
            sequential.add(base)
            return f"{match.group(1)}scan_sim_{base}"
        return f"{match.group(1)}{base}_ASAP7_75t_R"

    text = CELL_TYPE.sub(rename, open(path).read())
    with open(target, "w") as copy:
        copy.write(f"// Generated by scripts/scan_shift.py from {path}: cells renamed for simulation\n")
        copy.write("`timescale 1ns/1ps\n")
        copy.write(text)
    return sequential


# Zero-delay clock trees race the data, so flop outputs change 10 ps after the edge
def write_wrappers(cells, cell_ports, target):
    with open(target, "w") as wrappers:
        wrappers.write("// Generated by scripts/scan_shift.py: kit flops with a clock-to-output delay\n")
        wrappers.write("`timescale 1ns/1ps\n")
        for base in sorted(cells):
            ports = cell_ports.get(f"{base}_ASAP7_75t_R")
            if ports is None:
                fail(f"no kit model for {base}")
            names = sorted(ports)
            wrappers.write(f"\nmodule scan_sim_{base} ({', '.join(names)});\n")
            for port in names:
                wrappers.write(f"    {ports[port]} {port};\n")
            outputs = [port for port in names if ports[port] == "output"]
            for port in outputs:
                wrappers.write(f"    wire {port}_state;\n")
            connections = ", ".join(f".{port}({port}_state)" if port in outputs else f".{port}({port})" for port in names)
            wrappers.write(f"    {base}_ASAP7_75t_R model ({connections});\n")
            for port in outputs:
                wrappers.write(f"    assign #0.01 {port} = {port}_state;\n")
            wrappers.write("endmodule\n")


# ============================================================================
# Shift result
# ============================================================================
def measured_length(pattern_in, pattern_out):
    """Smallest delay after which the output repeats the input, and whether inverted."""
    inverse = pattern_in.translate(str.maketrans("01", "10"))
    for delay in range(0, len(pattern_out) - MIN_COMPARED + 1):
        observed = pattern_out[delay:]
        if "x" in observed or "z" in observed:
            continue
        if observed == pattern_in[:len(observed)]:
            return delay, 0
        if observed == inverse[:len(observed)]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of the level, scan chains stitched")
    parser.add_argument("--top", help="module to test; default: the netlist's last module")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that the level instantiates")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    args = parser.parse_args()
    started = time.time()

    # Tools and kit
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_files = [os.path.join(flow_home, KIT_DIRECTORY, name) for name in KIT_FILES]
    for path in kit_files + MACRO_MODELS + [BENCH]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    cell_ports = read_cell_ports(kit_files + MACRO_MODELS)

    # Trace blocks first, then the level
    blocks = {}
    for path in args.block:
        for name, module in read_netlist(path).items():
            module.scan_chains = Tracer(module, cell_ports, blocks).chains()
            blocks[name] = module
            for index, (length, inversions) in enumerate(module.scan_chains):
                print(f"block {name} chain {index}: {length} flops, {'inverting' if inversions else 'not inverting'}")
    modules = read_netlist(args.netlist)
    top = args.top or list(modules)[-1]
    if top not in modules:
        fail(f"{args.netlist} has no module {top}")
    module = modules[top]
    chains = Tracer(module, cell_ports, blocks).chains()
    for name in modules:
        if name != top:
            fail(f"{args.netlist} holds a second module {name}; pass it with --block")

    # Sources
    os.makedirs(args.build, exist_ok=True)
    sequential = set()
    copies = []
    for path in args.block + [args.netlist]:
        copy = os.path.join(args.build, f"sim_{len(copies)}_{os.path.basename(path)}")
        sequential |= write_netlist_copy(path, copy)
        copies.append(copy)
    wrappers = os.path.join(args.build, "sim_flops.v")
    write_wrappers(sequential, cell_ports, wrappers)

    # Compile
    longest = max(length for length, _ in chains)
    cycles  = longest + MIN_COMPARED
    image   = os.path.join(args.build, "scan_shift.vvp")
    defines = [f"-DSCAN_DUT={top}"]
    for port in CLOCK_PORTS:
        if module.direction.get(port) == "input":
            defines.append(f"-DSCAN_{port.upper()}")
    if module.direction.get("test_mode") == "input":
        defines.append("-DSCAN_TEST_MODE")
    command = (["iverilog", "-g2012", "-gno-specify", "-s", "llrc_scan_tb", "-o", image]
               + defines
               + [f"-Pllrc_scan_tb.CHAINS={len(chains)}", f"-Pllrc_scan_tb.CYCLES={cycles}", f"-Pllrc_scan_tb.SEED={args.seed}"]
               + copies + [wrappers] + kit_files + MACRO_MODELS + [BENCH])
    compile_log = os.path.join(args.build, "compile.log")
    with open(os.path.join(args.build, "compile.cmd"), "w") as script:
        script.write(" ".join(command) + "\n")
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Shift
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    with open(os.path.join(args.build, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    samples = [line.split() for line in result.stdout.splitlines() if line.startswith("SHIFT ") and line != "SHIFT DONE"]
    if result.returncode != 0 or len(samples) != cycles or "SHIFT DONE" not in result.stdout:
        fail(f"simulation gave {len(samples)} of {cycles} cycles, exit {result.returncode}")

    # Compare
    failures = []
    for index, (length, inversions) in enumerate(chains):
        pattern_in  = "".join(sample[2][::-1][index] for sample in samples)
        pattern_out = "".join(sample[3][::-1][index] for sample in samples)
        delay, inverted = measured_length(pattern_in, pattern_out)
        expected = pattern_in if not inversions else pattern_in.translate(str.maketrans("01", "10"))
        observed = pattern_out[length:]
        unknown  = sum(1 for bit in observed if bit not in "01")
        wrong    = sum(1 for got, want in zip(observed, expected) if got != want)
        verdict  = "ok" if delay == length and inverted == inversions and unknown == 0 and wrong == 0 else "FAIL"
        print(f"chain {index:2d}: traced {length} flops {'inverting' if inversions else 'not inverting'}, "
              f"measured {delay if delay is not None else 'none'}"
              f"{'' if inverted is None else (' inverting' if inverted else ' not inverting')}, "
              f"{len(observed)} bits compared, {wrong} wrong, {unknown} unknown: {verdict}")
        if verdict != "ok":
            failures.append(f"chain {index}")
    print(f"{cycles} shift cycles at 10 ns, {time.time() - started:.0f} s")
    if failures:
        fail(f"{', '.join(failures)} did not shift")
    print("SCAN PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)
