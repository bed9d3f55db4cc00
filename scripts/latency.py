#!/usr/bin/env python3
# Fill and output latency in netlist simulation

# usage: scripts/latency.py [--out DIR] [--extra-stages N] NETLIST PARTITION_NETLIST

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import (REPOSITORY, SRAM_MODEL, CheckError, Design, Netlist, build_simulation, escape, hierarchical,
                        run_logged, say)

FILL_LIMIT = 6
OUTPUT_LIMIT = 4
RUNS = 6
BENCH_FILES = ["latency_tb.sv", "fill_sender.sv", "stream_sink.sv", "ring_master.sv"]
STAGE_CELLS = ("DFFHQNx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L")
BUILDER_REGISTER = r"u_block_builder[/.]packer[/.]out_%s(\[(\d+)\])?\$"


def find_probes(design):
    """Return the Verilog lines that tie the bench probes to the netlist."""
    lines = []

    # SRAM macro pins of each partition
    macros = {}
    for path, instance, _, _ in design.cells():
        if instance[0] != design.sram_name:
            continue
        match = re.match(r"u_run(\d)$", path[0]) if len(path) > 1 else None
        number = re.search(r"g_macro\[(\d)\]", "/".join(path))
        if match is None or number is None:
            raise CheckError("SRAM %s is not a macro of a partition" % "/".join(path))
        macros[(int(match.group(1)), int(number.group(1)))] = path
    for run in range(RUNS):
        for macro in range(4):
            if (run, macro) not in macros:
                raise CheckError("no SRAM macro %d in u_run%d" % (macro, run))
            where = "dut." + hierarchical(macros[(run, macro)])
            for probe, pin in (("sram_enable", "ce_in"), ("sram_write", "we_in"), ("sram_address", "addr_in"),
                               ("sram_data", "wd_in")):
                lines.append("  assign %s[%d][%d] = %s.%s;" % (probe, run, macro, where, pin))
    say("probes: %d SRAM macros, such as %s" % (len(macros), "/".join(macros[(5, 0)])))

    # Flops of the builder's output register and the clock gate of its data
    valid, data = None, {}
    for path, instance, module, stack in design.cells():
        joined = "/".join(path)
        if re.search(BUILDER_REGISTER % "valid", joined):
            valid = (path, instance, module, stack)
        match = re.search(BUILDER_REGISTER % "data", joined)
        if match and match.group(2) is not None:
            data[int(match.group(2))] = (path, instance, module, stack)
    if valid is None:
        raise CheckError("no flop for out_valid of the block builder")
    missing = [bit for bit in range(256) if bit not in data]
    if missing:
        raise CheckError("no flop for out_data[%d] of the block builder" % missing[0])
    for path, instance, _, _ in [valid] + list(data.values()):
        if "QN" not in instance[2]:
            raise CheckError("%s (%s) has no QN pin" % ("/".join(path), instance[0]))
    lines.append("  assign builder_valid = !dut.%s.QN;" % hierarchical(valid[0]))
    for bit in range(256):
        lines.append("  assign builder_data[%d] = !dut.%s.QN;" % (bit, hierarchical(data[bit][0])))

    path, instance, module, stack = data[0]
    _, gate_stack, driver, _ = design.walk(module, stack, instance[2]["CLK"][0])
    if driver[0] != "cell" or not driver[1][0].startswith("ICG"):
        raise CheckError("the clock of %s comes from %s, not a clock gate" % ("/".join(path),
                                                                            design.describe(gate_stack, driver)))
    gate = tuple(i[1] for _, i in gate_stack) + (driver[1][1],)
    lines.append("  assign builder_load = dut.%s.ENA;" % hierarchical(gate))
    say("probes: builder output register %s and its clock gate %s" % ("/".join(valid[0]), "/".join(gate)))
    return lines


def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise CheckError("unbalanced parentheses in the netlist")


def add_stages(design, path, stages, copy):
    """Write a copy of the top netlist with register stages in front of u_run5's fill pins."""
    instance = next((i for i in design.top.instances if i[1] == "u_run5"), None)
    if instance is None:
        raise CheckError("no u_run5 in %s" % path)
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\brun_reader\s+u_run5\s*\(", text)
    if start is None:
        raise CheckError("cannot find u_run5 in %s" % path)
    end = matching_paren(text, start.end() - 1)
    body = text[start.end():end]
    cells, wires = [], []
    for pin in ("fill_data", "fill_last", "fill_valid"):
        bits = instance[2][pin]
        names = []
        for position, bit in enumerate(bits):
            source = "%s%s" % (escape(bit[0]), "" if bit[1] is None else "[%d]" % bit[1]) if bit[0] else "1'b" + bit[1]
            for stage in range(stages):
                name = "latency_stage%d_%s_%d" % (stage, pin, position)
                wires += ["  wire %s_n;" % name, "  wire %s;" % name]
                cells.append("  %s %s_reg (.CLK(core_clk), .D(%s), .QN(%s_n));" % (STAGE_CELLS[0], name, source, name))
                cells.append("  %s %s_inv (.A(%s_n), .Y(%s));" % (STAGE_CELLS[1], name, name, name))
                source = name
            names.append(source)
        connection = re.search(r"\.%s\s*\(" % pin, body)
        close = matching_paren(body, connection.end() - 1)
        body = body[:connection.end()] + "{ " + ", ".join(names) + " }" + body[close:]
    text = text[:start.start()] + "\n".join(wires + cells) + "\n  " + text[start.start():start.end()] + body + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    say("test mode: %d register stages added in front of the fill pins of u_run5 in %s" % (stages, copy))


def main():
    parser = argparse.ArgumentParser(description="Measure the fill and output latencies of nancy_cmu in netlist simulation")
    parser.add_argument("netlist", help="netlist of nancy_cmu")
    parser.add_argument("partition", help="netlist of run_reader")
    parser.add_argument("--out", help="build folder, build/checks/latency by default")
    parser.add_argument("--case", default=os.path.join(REPOSITORY, "tests", "cases", "small"),
                        help="bench case of one job, as a path without .fill.hex")
    parser.add_argument("--extra-stages", type=int, default=0, metavar="N",
                        help="test mode: add N register stages in front of the fill pins of u_run5")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run in seconds")
    arguments = parser.parse_args()
    directory = os.path.abspath(arguments.out or os.path.join(REPOSITORY, "build", "checks", "latency"))
    start = time.time()
    try:
        passed = check(arguments, directory)
    except CheckError as error:
        say("FAIL: %s" % error)
        passed = False
    say("latency: %s after %.0f s" % ("PASS" if passed else "FAIL", time.time() - start))
    return 0 if passed else 1


def check(arguments, directory):
    os.makedirs(directory, exist_ok=True)
    netlists = [os.path.abspath(arguments.netlist), os.path.abspath(arguments.partition)]
    case = os.path.abspath(arguments.case)
    for suffix in (".fill.hex", ".out.hex", ".jobs.hex"):
        if not os.path.isfile(case + suffix):
            raise CheckError("case file %s%s is missing" % (case, suffix))
    extra = STAGE_CELLS if arguments.extra_stages else ()
    design = Design(Netlist(netlists), "nancy_cmu", "verilator", directory, extra)
    probes = find_probes(design)
    with open(os.path.join(directory, "latency_probes.svh"), "w") as handle:
        handle.write("// Probes of this netlist\n" + "\n".join(probes) + "\n")
    if arguments.extra_stages:
        copy = os.path.join(directory, "stages_" + os.path.basename(netlists[0]))
        add_stages(design, netlists[0], arguments.extra_stages, copy)
        netlists[0] = copy

    # Icarus cannot compile the bench's sender and sink, so the bench runs on Verilator alone
    say("simulating case %s with verilator" % os.path.basename(case))
    sources = ["-I" + directory] + [os.path.join(REPOSITORY, "tb", name) for name in BENCH_FILES]
    sources += [design.model_path, SRAM_MODEL] + netlists
    command = build_simulation("verilator", "latency_tb", sources, [], os.path.join(directory, "verilator"),
                               arguments.timeout)
    output = run_logged(command + ["+case=" + case], os.path.join(directory, "latency.log"), arguments.timeout)

    # Hold each figure to its limit
    failures = 0
    figures = {}
    for line in output.splitlines():
        if line.startswith(("latency:", "ERROR", "LATENCY")):
            say("  " + line)
        match = re.match(r"FILL run (\d) beats (\d+) lowest (\d+) highest (\d+)", line)
        if match:
            figures["run %s" % match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
        match = re.match(r"OUTPUT beats (\d+) lowest (\d+) highest (\d+)", line)
        if match:
            figures["output"] = tuple(int(value) for value in match.group(1, 2, 3))
    say("path     beats  lowest  highest  limit  result")
    rows = ["path\tbeats\tlowest\thighest\tlimit\tresult"]
    for name, limit in [("run %d" % run, FILL_LIMIT) for run in range(RUNS)] + [("output", OUTPUT_LIMIT)]:
        if name not in figures:
            say("%-7s  no figure" % name)
            rows.append("%s\t-\t-\t-\t%d\tno figure" % (name, limit))
            failures += 1
            continue
        beats, lowest, highest = figures[name]
        verdict = "PASS" if beats > 0 and highest <= limit else "FAIL"
        failures += verdict != "PASS"
        say("%-7s  %5d  %6d  %7d  %5d  %s" % (name, beats, lowest, highest, limit, verdict))
        rows.append("%s\t%d\t%d\t%d\t%d\t%s" % (name, beats, lowest, highest, limit, verdict))

    # Write the figures for the bus plan
    with open(os.path.join(directory, "latency.tsv"), "w") as handle:
        handle.write("# netlists: %s\n" % " ".join(netlists))
        handle.write("\n".join(rows) + "\n")
    if "LATENCY BENCH PASS" not in output.splitlines():
        failures += 1
    return failures == 0


if __name__ == "__main__":
    sys.exit(main())
