#!/usr/bin/env python3
# Scan shift simulation

# usage: scripts/scan_shift.py [--out DIR] [--simulator verilator|icarus] run_reader NETLIST
#        scripts/scan_shift.py [--out DIR] [--simulator verilator|icarus] nancy_cmu NETLIST PARTITION_NETLIST

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODEL = os.path.join(REPOSITORY, "sim", "fakeram7_64x256.sv")
KIT_SUFFIX = "_ASAP7_75t_R"
LEVEL_CHAINS = {"run_reader": 4, "nancy_cmu": 9}
PARTITION = "run_reader"

# Verilator has no user-defined primitives, so the kit's flop and latch
# tables are replaced in its copy by these two-state equivalents. The error
# tables only add X on a clock that is X, which two states cannot show.
VERILATOR_PRIMITIVES = """\
module altos_dff_v (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_sr_0_v (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module altos_latch_v (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule

module altos_dff_err_v (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err_v (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
"""
VERILATOR_REPLACED = ("altos_dff", "altos_dff_sr_0", "altos_latch", "altos_dff_err", "altos_dff_sr_err")


def say(message):
    print(message, flush=True)


class CheckError(Exception):
    pass


# Cell models

def kit_modules():
    """Return the kit's cell models by name, with timing stripped, and its primitives."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = os.path.join(KIT_MODELS, name)
        if not os.path.isfile(path):
            raise CheckError("cell model file %s is missing" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = strip_timing(match.group(0))
    return modules, primitives


def strip_timing(text):
    # Drop the timing section and tie each delayed copy to its pin, which is
    # what the simulator does itself when it ignores the timing checks.
    text = re.sub(r"[ \t]*// Timing.*?endspecify\n", "", text, flags=re.S)
    text = re.sub(r"[ \t]*specify.*?endspecify\n", "", text, flags=re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", text)))
    delayed = [pin for pin in delayed if not pin.endswith("__bar")]
    if delayed:
        ties = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in delayed)
        text = re.sub(r"(\n[ \t]*// Function\n)", "\n" + ties.replace("\\", "\\\\") + r"\1", text, count=1)
    return text


def model_ports(text):
    """Return {pin: direction} of a model module."""
    ports = {}
    for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", text):
        names = re.sub(r"\[[^\]]*\]", "", names)
        names = re.sub(r"\b(reg|wire|logic)\b", "", names)
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = direction
    return ports


def sram_model():
    if not os.path.isfile(SRAM_MODEL):
        raise CheckError("SRAM model %s is missing" % SRAM_MODEL)
    with open(SRAM_MODEL) as handle:
        text = handle.read()
    match = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    ports = {}
    direction = None
    for entry in match.group(2).split(","):
        words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", entry))
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
        ports[words[-1]] = direction
    return match.group(1), ports


def write_cell_models(cells, simulator, directory):
    """Write models of the given kit cells for a simulator and return their pin directions."""
    modules, primitives = kit_modules()
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, "cells_%s.v" % simulator)
    directions = {}
    missing = []
    chosen = []

    # Rename each cell's RVT model to the cell's own threshold voltage
    for cell in sorted(cells):
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        source = match and modules.get(match.group(1) + KIT_SUFFIX)
        if not source:
            missing.append(cell)
            continue
        text = re.sub(r"\b(\w+)%s\b" % KIT_SUFFIX, lambda m: m.group(1) + "_ASAP7_75t_" + match.group(2), source)
        directions[cell] = model_ports(text)
        chosen.append(text)
    if missing:
        raise CheckError("no kit model for %d cells: %s" % (len(missing), " ".join(missing)))

    # Write the primitives once, then the cells
    with open(path, "w") as handle:
        handle.write("// Zero-delay copies of the ASAP7 kit cell models\n`timescale 1ns/1ps\n\n")
        if simulator == "verilator":
            handle.write(VERILATOR_PRIMITIVES + "\n")
        else:
            for name in sorted(primitives):
                handle.write(primitives[name] + "\n\n")
        for text in chosen:
            if simulator == "verilator":
                text = verilator_text(text)
            else:
                text = delayed_outputs(text)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return path, directions


def delayed_outputs(text):
    # Delay flop outputs by 10 ps. With zero-delay cells a clock that passes
    # through buffers or a clock gate can arrive a few events after the data
    # that an earlier flop launched, and the later flop would take the new data.
    if not STORAGE.match(re.match(r"module\s+(\w+)", text).group(1)):
        return text
    return re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", text)


def verilator_text(text):
    # Name each primitive instance, which a module instance needs
    count = [0]

    def rename(match):
        count[0] += 1
        return "%s%s_v u_primitive%d (" % (match.group(1), match.group(2), count[0])
    pattern = r"^(\s*)(%s)\s*\(" % "|".join(sorted(VERILATOR_REPLACED, key=len, reverse=True))
    text = re.sub(pattern, rename, text, flags=re.M)
    return text.replace("reg notifier;", "wire notifier = 1'b0;")


# Netlist reading

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)
CONSTANT_BITS = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "z", "Z": "z", "?": "z"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._drivers = None

    def bits(self, name):
        """Return the bits of a whole net or port, most significant first."""
        width = self.ranges.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def drivers(self, pin_directions):
        """Map each net bit to what drives it."""
        if self._drivers is None:
            drivers = {}

            def drive(bit, driver):
                drivers[bit] = ("multiple", bit) if bit in drivers else driver

            for name in self.ports:
                if self.directions[name] == "input":
                    for bit in self.bits(name):
                        drive(bit, ("port", name))
            for number, (cell, _, pins) in enumerate(self.instances):
                directions = pin_directions(cell)
                for pin, bits in pins.items():
                    if directions.get(pin) == "output":
                        for position, bit in enumerate(bits):
                            if bit[0]:
                                drive(bit, ("cell", number, pin, position))
            for target, source in self.assigns:
                for position, bit in enumerate(target):
                    drive(bit, ("assign", source[position]))
            self._drivers = drivers
        return self._drivers


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            if not os.path.isfile(path):
                raise CheckError("netlist %s is missing" % path)
            say("reading %s" % path)
            with open(path) as handle:
                self.parse(handle.read(), path)

    def parse(self, text, path):
        # Drop comments and attributes, then split into tokens
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text + " "):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise CheckError("%s: cannot read %r" % (path, match.group(0)))
            tokens.append((kind, match.group(kind)))

        # Read the modules one by one
        self.tokens = tokens
        self.position = 0
        self.path = path
        while self.position < len(tokens):
            word = self.take()
            if word != "module":
                self.fail("expected module, found %r" % word)
            self.parse_module()
        del self.tokens

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[max(0, self.position - 8):self.position + 4])
        raise CheckError("%s: %s near '%s'" % (self.path, message, near))

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.fail("expected %r, found %r" % (expected, value))
        self.position += 1
        return value

    def parse_module(self):
        module = Module(self.take())
        if module.name in self.modules:
            self.fail("module %s is defined twice" % module.name)
        self.modules[module.name] = module
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.parse_declaration(module, word)
            elif word == "assign":
                self.parse_assign(module)
            else:
                self.parse_instance(module, word)
        for name in module.ports:
            if name not in module.directions:
                self.fail("port %s of %s has no direction" % (name, module.name))

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_declaration(self, module, kind):
        width = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            width = self.parse_range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width is not None:
                module.ranges[name] = width
            if kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("", "0" if kind == "supply0" else "1")]))
            word = self.take()
            if word == "=":
                self.fail("declarations with a value are not read")
            if word == ";":
                break

    def parse_assign(self, module):
        while True:
            target = self.parse_expression(module)
            self.take("=")
            source = self.parse_expression(module)
            if len(source) < len(target):
                source = [("", "0")] * (len(target) - len(source)) + source
            module.assigns.append((target, source[len(source) - len(target):]))
            if self.take() == ";":
                break

    def parse_instance(self, module, cell):
        if self.peek() == "#":
            self.fail("parameterized instances are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.fail("instance %s: connections by position are not read" % name)
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def parse_expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.parse_expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.parse_expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    self.fail("expected , or } in a concatenation")
        kind = self.tokens[self.position - 1][0]
        if kind == "number":
            return constant_bits(word)
        if kind not in ("name", "escaped"):
            self.fail("unexpected %r in an expression" % word)
        if self.peek() == "[" and kind == "name" or self.peek() == "[" and word in module.ranges:
            msb, lsb = self.parse_select()
            step = -1 if msb >= lsb else 1
            return [(word, index) for index in range(msb, lsb + step, step)]
        return module.bits(word)

    def parse_select(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb


def constant_bits(text):
    if "'" not in text:
        return [("", bit) for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in CONSTANT_BITS and digit not in "01":
                bits.extend([CONSTANT_BITS[digit]] * per_digit)
            else:
                bits.extend(format(int(digit, 16), "0%db" % per_digit))
    width = int(size) if size else 32
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return [("", bit) for bit in bits[len(bits) - width:]]


# Design view over the netlist and the cell models

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SYNCHRONIZER_FLOP = re.compile(r"^DFFASRHQN")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Design:
    def __init__(self, netlist, top, simulator, directory, extra_cells=()):
        if top not in netlist.modules:
            raise CheckError("the netlists hold no module %s" % top)
        self.netlist = netlist
        self.top = netlist.modules[top]
        self.sram_name, sram_ports = sram_model()
        used = set()
        for module in netlist.modules.values():
            for cell, _, _ in module.instances:
                if cell not in netlist.modules and cell != self.sram_name:
                    used.add(cell)
        used.update(("ICGx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L") + tuple(extra_cells))
        self.model_path, self.cell_pins = write_cell_models(used, simulator, directory)
        self.cell_pins[self.sram_name] = sram_ports
        say("cell models: %d cell types written to %s, ICGx1 and DFFASRHQNx1 included"
            % (len(used), self.model_path))

    def pin_directions(self, cell):
        module = self.netlist.modules.get(cell)
        if module is not None:
            return module.directions
        return self.cell_pins[cell]

    def drivers(self, module):
        return module.drivers(self.pin_directions)

    def walk(self, module, stack, bit):
        """Follow a net bit back through assigns, buffers, inverters and hierarchy.

        Return (module, stack, driver, inversions), where driver is ("port", bit)
        for a port of the top, ("cell", instance, pin) or ("const", value).
        """
        inversions = 0
        for _ in range(100000):
            driver = self.drivers(module).get(bit)
            if driver is None or driver[0] == "multiple":
                return module, stack, (driver[0] if driver else "undriven", bit), inversions
            if driver[0] == "assign":
                bit = driver[1]
                if bit[0] == "":
                    return module, stack, ("const", bit[1]), inversions
                continue
            if driver[0] == "port":
                if not stack:
                    return module, stack, ("port", bit), inversions
                parent, instance = stack[-1]
                position = module.bits(driver[1]).index(bit)
                connection = instance[2].get(driver[1], [])
                if position >= len(connection):
                    return parent, stack[:-1], ("undriven", (instance[1], driver[1])), inversions
                module, stack, bit = parent, stack[:-1], connection[position]
                if bit[0] == "":
                    return module, stack, ("const", bit[1]), inversions
                continue
            instance = module.instances[driver[1]]
            cell, name, pins = instance
            child = self.netlist.modules.get(cell)
            if child is not None:
                stack = stack + [(module, instance)]
                bit = child.bits(driver[2])[driver[3]]
                module = child
                continue
            if BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions ^= 1
                bit = pins["A"][0]
                if bit[0] == "":
                    return module, stack, ("const", bit[1]), inversions
                continue
            return module, stack, ("cell", instance, driver[2]), inversions
        raise CheckError("a loop of buffers near %s" % (bit,))

    def describe(self, stack, driver):
        path = "/".join(instance[1] for _, instance in stack)
        prefix = path + "/" if path else ""
        if driver[0] == "cell":
            return "%s%s (%s) pin %s" % (prefix, driver[1][1], driver[1][0], driver[2])
        if driver[0] == "const":
            return "a constant %s" % driver[1]
        if driver[0] == "multiple":
            return "%s%s with several drivers" % (prefix, net_name(driver[1]))
        return "%s%s with no driver" % (prefix, net_name(driver[1]))

    def trace_chain(self, out_bit):
        """Follow a scan_out bit back to its scan_in bit through the scan flops."""
        module, stack = self.top, []
        bit = out_bit
        flops = []
        visited = set()
        inversions = 0
        while True:
            module, stack, driver, inverted = self.walk(module, stack, bit)
            inversions ^= inverted
            if driver[0] == "port":
                flops.reverse()
                return driver[1], flops, inversions
            if driver[0] != "cell" or not SCAN_FLOP.match(driver[1][0]) or driver[2] != "QN":
                raise CheckError("the chain reaches %s" % self.describe(stack, driver))
            flop = tuple(instance[1] for _, instance in stack) + (driver[1][1],)
            if flop in visited:
                raise CheckError("the chain closes a loop at %s" % "/".join(flop))
            visited.add(flop)
            flops.append(flop)
            inversions ^= 1
            bit = driver[1][2].get("SI", [None])[0]
            if bit is None:
                raise CheckError("SI of %s is not connected" % "/".join(flops[-1]))
            if bit[0] == "":
                raise CheckError("SI of %s is tied to %s" % ("/".join(flops[-1]), bit[1]))

    def cells(self):
        """Yield (path, instance, module, stack) of every cell below the top."""
        pending = [(self.top, [])]
        while pending:
            module, stack = pending.pop()
            for instance in module.instances:
                child = self.netlist.modules.get(instance[0])
                if child is not None:
                    pending.append((child, stack + [(module, instance)]))
                else:
                    yield tuple(i[1] for _, i in stack) + (instance[1],), instance, module, stack

    def storage(self):
        """Yield (path, cell, pins) of every flop and latch of the design."""
        for path, (cell, _, pins), _, _ in self.cells():
            if STORAGE.match(cell):
                yield path, cell, pins

    def enable_sources(self, cells):
        """Count, for each cell type pattern, which top port drives its SE pin."""
        sources = {}
        pending = [(self.top, [])]
        while pending:
            module, stack = pending.pop()
            for instance in module.instances:
                cell, name, pins = instance
                child = self.netlist.modules.get(cell)
                if child is not None:
                    pending.append((child, stack + [(module, instance)]))
                elif cells.match(cell):
                    bit = pins.get("SE", [None])[0]
                    if bit is None:
                        source = "nothing"
                    elif bit[0] == "":
                        source = "a constant %s" % bit[1]
                    else:
                        _, where, driver, inverted = self.walk(module, stack, bit)
                        source = net_name(driver[1]) if driver[0] == "port" else self.describe(where, driver)
                        if inverted:
                            source = "inverted " + source
                    sources.setdefault(source, []).append("/".join([i[1] for _, i in stack] + [name]))
        return sources


def net_name(bit):
    if isinstance(bit, tuple) and len(bit) == 2 and (bit[1] is None or isinstance(bit[1], int)):
        return bit[0] if bit[1] is None else "%s[%d]" % bit
    return str(bit)


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def hierarchical(path):
    return ".".join(escape(name) for name in path)


# Simulation

def run_logged(command, log, timeout, cwd=None):
    """Run a tool with its output in a log and fail on a bad status or a time-out."""
    say("  $ %s" % " ".join(command if len(command) < 12 else command[:11] + ["..."]))
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("%s is not installed" % command[0])
        except subprocess.TimeoutExpired:
            raise CheckError("%s did not finish within %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            say("    " + line)
        raise CheckError("%s ended with status %d, see %s" % (command[0], result.returncode, log))
    say("  done in %.0f s" % (time.time() - start))
    with open(log) as handle:
        return handle.read()


def build_simulation(simulator, top, sources, defines, directory, timeout):
    """Compile a bench and return the command that runs it."""
    os.makedirs(directory, exist_ok=True)
    if shutil.which("verilator" if simulator == "verilator" else "iverilog") is None:
        raise CheckError("%s is not on PATH" % simulator)
    if simulator == "verilator":
        objects = os.path.join(directory, "obj")
        command = ["verilator", "--binary", "--timing", "-j", "3", "--top-module", top, "-Mdir", objects,
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "-CFLAGS", "-O1"]
        command += ["-D%s" % define for define in defines] + sources
        run_logged(command, os.path.join(directory, "build.log"), timeout)
        return [os.path.join(objects, "V" + top)]
    program = os.path.join(directory, "bench.vvp")
    command = ["iverilog", "-g2012", "-s", top, "-o", program] + ["-D%s" % define for define in defines] + sources
    run_logged(command, os.path.join(directory, "build.log"), timeout)
    return ["vvp", "-n", program]


def rewrite_pin(text, cell, name, pin, connection):
    """Return netlist text with one pin of one instance connected anew, and the old connection."""
    match = re.search(r"\b%s\s+%s\s*\(" % (re.escape(cell), re.escape(escape(name).rstrip())), text)
    if match is None:
        raise CheckError("cannot find %s (%s) in the netlist" % (name, cell))
    end = text.index(";", match.end())
    found = re.compile(r"\.%s\s*\(([^()]*)\)" % pin).search(text, match.end(), end)
    if found is None:
        raise CheckError("%s (%s) has no pin %s in the netlist" % (name, cell, pin))
    return text[:found.start()] + ".%s(%s)" % (pin, connection) + text[found.end():], found.group(1).strip()


def break_chain(path, flop, cell, copy):
    """Write a copy of a netlist with the SI pin of one flop left open."""
    with open(path) as handle:
        text, old = rewrite_pin(handle.read(), cell, flop[-1], "SI", "")
    with open(copy, "w") as handle:
        handle.write(text)
    say("test mode: SI of %s (was %s) left open in %s" % ("/".join(flop), old, copy))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("level", choices=sorted(LEVEL_CHAINS))
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then the partition netlist for nancy_cmu")
    parser.add_argument("--out", help="build folder, build/checks/scan_shift/LEVEL by default")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--break-chain", type=int, metavar="K",
                        help="test mode: trace the netlist, then simulate a copy with one SI of chain K left open")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run in seconds")
    arguments = parser.parse_args()
    directory = os.path.abspath(arguments.out or os.path.join(REPOSITORY, "build", "checks", "scan_shift",
                                                               arguments.level))
    if arguments.level == "nancy_cmu" and len(arguments.netlists) != 2:
        parser.error("nancy_cmu needs its netlist and the partition netlist")
    if arguments.level == "run_reader" and len(arguments.netlists) != 1:
        parser.error("run_reader needs one netlist")
    start = time.time()
    try:
        passed = check(arguments, directory)
    except CheckError as error:
        say("FAIL: %s" % error)
        passed = False
    say("scan shift: %s after %.0f s" % ("PASS" if passed else "FAIL", time.time() - start))
    return 0 if passed else 1


def check(arguments, directory):
    chains = LEVEL_CHAINS[arguments.level]
    os.makedirs(directory, exist_ok=True)
    netlists = [os.path.abspath(path) for path in arguments.netlists]
    netlist = Netlist(netlists)
    design = Design(netlist, arguments.level, arguments.simulator, directory)
    failures = 0

    # Trace each chain from its output
    say("tracing %d chains of %s" % (chains, arguments.level))
    lengths, inversions, members = {}, {}, {}
    top_cells = {name: cell for cell, name, _ in design.top.instances}
    for k in range(chains):
        try:
            source, flops, inverted = design.trace_chain(("scan_out", k))
        except CheckError as error:
            say("chain %d: broken, %s" % (k, error))
            failures += 1
            continue
        if source != ("scan_in", k):
            say("chain %d: starts at %s, not scan_in[%d]" % (k, net_name(source), k))
            failures += 1
            continue
        if not flops:
            say("chain %d: no flops between scan_in[%d] and scan_out[%d]" % (k, k, k))
            failures += 1
            continue
        segments = []
        for flop in flops:
            owner = flop[0] if len(flop) > 1 and top_cells.get(flop[0]) == PARTITION else arguments.level
            if segments and segments[-1][0] == owner:
                segments[-1][1] += 1
            else:
                segments.append([owner, 1])
        lengths[k], inversions[k], members[k] = len(flops), inverted, flops
        say("chain %d: %d flops, inversion %d, %s" % (k, len(flops), inverted,
                                                     " + ".join("%s %d" % tuple(segment) for segment in segments)))

    # Every flop but the reset synchronizers must be on exactly one chain
    seen = {}
    for k, flops in members.items():
        for flop in flops:
            if flop in seen:
                say("FAIL: %s is on chains %d and %d" % ("/".join(flop), seen[flop], k))
                failures += 1
            seen[flop] = k
    scan_flops, synchronizers, others = [], [], []
    for path, cell, _ in design.storage():
        if SCAN_FLOP.match(cell):
            scan_flops.append(path)
        elif SYNCHRONIZER_FLOP.match(cell):
            synchronizers.append(path)
        else:
            others.append((path, cell))
    loose = [path for path in scan_flops if path not in seen]
    say("flops: %d scan flops, %d on the chains, %d reset synchronizer flops, %d other flops or latches"
        % (len(scan_flops), len(seen), len(synchronizers), len(others)))
    if others:
        failures += 1
        say("FAIL: %d flops or latches without scan, such as %s (%s)" % (len(others), "/".join(others[0][0]),
                                                                        others[0][1]))
    if loose and len(members) == chains:
        failures += 1
        say("FAIL: %d scan flops are on no chain, such as %s" % (len(loose), "/".join(loose[0])))

    # Scan flops and clock gates must take scan_en as their SE
    for label, pattern in (("scan flops", SCAN_FLOP), ("clock gates", re.compile(r"^ICG"))):
        for source, users in sorted(design.enable_sources(pattern).items()):
            if source == "scan_en":
                say("%s: %d take SE from scan_en" % (label, len(users)))
            else:
                failures += 1
                say("FAIL: %d %s take SE from %s, such as %s" % (len(users), label, source, users[0]))
    if failures:
        say("FAIL: %d structural faults, no simulation run" % failures)
        return False

    # Simulate a copy with one chain cut, in test mode
    sources = [os.path.join(REPOSITORY, "tb", "scan_shift_tb.sv"), design.model_path, SRAM_MODEL] + netlists
    if arguments.break_chain is not None:
        k = arguments.break_chain
        if k not in members:
            raise CheckError("no chain %d to break" % k)
        own = [flop for flop in members[k] if len(flop) == 1] or members[k]
        flop = own[len(own) // 2]
        owner = netlists[0] if len(flop) == 1 else netlists[-1]
        cell = next(cell for path, cell, _ in design.storage() if path == flop)
        copy = os.path.join(directory, "broken_" + os.path.basename(owner))
        break_chain(owner, flop, cell, copy)
        sources[sources.index(owner)] = copy

    cycles = max(lengths.values()) + 200
    say("simulating %d shift cycles with %s" % (cycles, arguments.simulator))
    defines = ["NANCY_CMU"] if arguments.level == "nancy_cmu" else []
    command = build_simulation(arguments.simulator, "scan_shift_tb", sources, defines,
                               os.path.join(directory, arguments.simulator), arguments.timeout)
    command += ["+cycles=%d" % cycles]
    for k in range(chains):
        command += ["+length%d=%d" % (k, lengths[k]), "+invert%d=%d" % (k, inversions[k])]
    output = run_logged(command, os.path.join(directory, "shift.log"), arguments.timeout)

    # Read the verdict of each chain
    results = {}
    for line in output.splitlines():
        if line.startswith("scan: chain"):
            say("  " + line)
        match = re.match(r"CHAIN (\d+) length (\d+) invert (\d) (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    say("chain  length  inversion  result")
    for k in range(chains):
        length, inverted, verdict = results.get(k, (lengths[k], inversions[k], "no result"))
        if (length, inverted) != (lengths[k], inversions[k]):
            verdict = "bench read %d/%d" % (length, inverted)
        say("%5d  %6d  %9d  %s" % (k, lengths[k], inversions[k], verdict))
        if verdict != "PASS":
            failures += 1
    if "SCAN PASS" not in output.splitlines() and failures == 0:
        failures += 1
        say("FAIL: the bench gave no SCAN PASS")
    return failures == 0


if __name__ == "__main__":
    sys.exit(main())
