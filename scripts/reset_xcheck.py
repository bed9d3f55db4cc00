#!/usr/bin/env python3
# Four-state reset simulation

# usage: scripts/reset_xcheck.py [--out DIR] [--open-gate PORT] NETLIST PARTITION_NETLIST

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import (REPOSITORY, SRAM_MODEL, CheckError, Design, Netlist, build_simulation, rewrite_pin, run_logged,
                        say)

OUTPUTS = ["fill_tready", "fill_credit", "out_tvalid", "out_tlast", "out_tkeep", "out_tuser", "ring_out_frame",
           "ring_out_data"]
# Release orders: reset edges of core_clk and of ring_clk before each release
# The ring leaves reset at about 20 ns, so core_rst_n goes first in the first
# order, and 24 ns and 424 ns after ring_rst_n in the other two.
ORDERS = [("core first", 5, 5), ("ring first", 40, 5), ("ring first, core held", 400, 5)]
GATED = {"fill_tready": "core_rst_n", "out_tvalid": "core_rst_n", "ring_out_frame": "ring_rst_n"}


def open_gate(design, path, port, copy):
    """Write a copy of the top netlist with the reset pin of a port's gate tied high."""
    reset = GATED.get(port, "core_rst_n" if port.startswith("fill_credit") else None)
    if reset is None:
        raise CheckError("%s has no reset gate" % port)
    bit = (port, None) if "[" not in port else (port.split("[")[0], int(port.split("[")[1].rstrip("]")))
    module, stack, driver, _ = design.walk(design.top, [], bit)
    if driver[0] != "cell" or stack:
        raise CheckError("%s is driven by %s, not by a gate of the top" % (port, design.describe(stack, driver)))
    cell, name, pins = driver[1]
    chosen = None
    for pin, bits in pins.items():
        if design.pin_directions(cell).get(pin) == "input" and bits:
            _, _, source, _ = design.walk(module, stack, bits[0])
            if source[0] == "port" and source[1] == (reset, None):
                chosen = pin
    if chosen is None:
        raise CheckError("no input of %s (%s) comes from %s" % (name, cell, reset))

    with open(path) as handle:
        text, _ = rewrite_pin(handle.read(), cell, name, chosen, "1'b1")
    with open(copy, "w") as handle:
        handle.write(text)
    say("test mode: %s of %s (%s), the %s gate of %s, tied high in %s" % (chosen, name, cell, reset, port, copy))


def main():
    parser = argparse.ArgumentParser(description="Check the outputs of nancy_cmu in and after reset, from unknown registers")
    parser.add_argument("netlist", help="netlist of nancy_cmu")
    parser.add_argument("partition", help="netlist of run_reader")
    parser.add_argument("--out", help="build folder, build/checks/reset_xcheck by default")
    parser.add_argument("--idle-cycles", type=int, default=400, help="core cycles without traffic after the reset")
    parser.add_argument("--open-gate", metavar="PORT", help="test mode: tie the reset input of this port's gate high")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run in seconds")
    arguments = parser.parse_args()
    directory = os.path.abspath(arguments.out or os.path.join(REPOSITORY, "build", "checks", "reset_xcheck"))
    start = time.time()
    try:
        passed = check(arguments, directory)
    except CheckError as error:
        say("FAIL: %s" % error)
        passed = False
    say("reset xcheck: %s after %.0f s" % ("PASS" if passed else "FAIL", time.time() - start))
    return 0 if passed else 1


def check(arguments, directory):
    os.makedirs(directory, exist_ok=True)
    netlists = [os.path.abspath(arguments.netlist), os.path.abspath(arguments.partition)]
    design = Design(Netlist(netlists), "nancy_cmu", "icarus", directory)
    if "run_reader" not in design.netlist.modules:
        raise CheckError("the partition netlist holds no run_reader")
    top_ports = set(design.top.ports)
    for port in OUTPUTS:
        if port not in top_ports:
            raise CheckError("nancy_cmu has no port %s" % port)

    if arguments.open_gate:
        copy = os.path.join(directory, "open_gate_" + os.path.basename(netlists[0]))
        open_gate(design, netlists[0], arguments.open_gate, copy)
        netlists[0] = copy

    # Build once, then run each release order with every register unknown at the start
    sources = [os.path.join(REPOSITORY, "tb", "reset_xcheck_tb.sv"), design.model_path, SRAM_MODEL] + netlists
    command = build_simulation("icarus", "reset_xcheck_tb", sources, [], os.path.join(directory, "icarus"),
                               arguments.timeout)
    failures = 0
    for number, (order, core_edges, ring_edges) in enumerate(ORDERS):
        say("simulating with icarus, %s: resets with the clocks stopped, core_rst_n released after %d core_clk edges "
            "and ring_rst_n after %d ring_clk edges, %d idle cycles, then every register read over the ring"
            % (order, core_edges, ring_edges, arguments.idle_cycles))
        run = command + ["+core_reset_edges=%d" % core_edges, "+ring_reset_edges=%d" % ring_edges,
                         "+idle_cycles=%d" % arguments.idle_cycles]
        output = run_logged(run, os.path.join(directory, "xcheck_%d.log" % number), arguments.timeout)
        failures += judge(output)
    return failures == 0


def judge(output):
    """Print one run's outputs and register reads and count what is not known."""
    values = {}
    for line in output.splitlines():
        if line.startswith(("xcheck:", "ERROR", "XCHECK")):
            say("  " + line)
        match = re.match(r"OUTPUT (\w+) (\S+) (.*)", line)
        if match:
            values[match.group(1)] = (match.group(2), match.group(3))
    say("output          value     after reset")
    failures = 0
    for port in OUTPUTS:
        value, state = values.get(port, ("none", "no result"))
        say("%-15s %-9s %s" % (port, value, state))
        if state != "known":
            failures += 1
    if "XCHECK PASS" not in output.splitlines():
        failures += 1
    return failures


if __name__ == "__main__":
    sys.exit(main())
