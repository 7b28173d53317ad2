"""Worst and total negative slack of each clock, mode and corner, from a sign-off run's timing.

usage: python3 flow/slack_table.py SIGNOFF_OUT [--label TEXT]

Reads SIGNOFF_OUT/timing/MODE/CORNER/sta.tsv, the sign-off timer's table of every endpoint's slack,
and gives each endpoint the clock that captures it:
- a register pin: the clock at the register's clock pin (the table's sink rows);
- an SRAM pin: the clock of the port that the pin belongs to (A_ or B_), which is the clock of
  the port's chain registers, read from the sink rows of the registers that the netlist names
  after it (port B of the rate-buffer banks is on link_clk, every other port on clk);
- an output port: the clock of its set_output_delay;
- a clock gate's enable: the clock at its clock pin, in the sink rows when the gate is a sink,
  else clk, the only clock that the design gates;
- any other pin of a cell: "bounded", the end of a path that only a set_max_delay times (the
  reset inputs' bound ends at the reset bypass multiplexers).
Recovery and removal are reported apart, as asynchronous. A port without an output delay, a
row that does not parse, or a mode or corner without a table stops the script.
Prints a reStructuredText list-table: mode, corner, check, clock, worst slack, TNS, endpoints.
"""
import argparse
import os
import re
import sys


def fail(message):
    raise SystemExit(f"slack_table: {message}")


def endpoint_clock(pin, sinks, port_clocks):
    if "/" not in pin:
        if pin in port_clocks:
            return port_clocks[pin]
        fail(f"port {pin} has no output delay")
    instance, name = pin.rsplit("/", 1)
    if instance in sinks:
        return sinks[instance]
    if instance.endswith("u_macro"):
        if re.match(r"u_buffer\.g_bank\[\d\]\.u_bank\.u_macro$", instance) and name.startswith("B_"):
            return "link_clk"
        if name.startswith(("A_", "B_")):
            return "clk"
    if name == "GATE":
        return "clk"
    return "bounded"


def read_corner(path):
    sinks, port_clocks, rows = {}, {}, []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sink":
                if len(fields) != 4 or not fields[2].endswith("/CLK"):
                    fail(f"{path}:{number}: sink row does not parse")
                sinks[fields[2][:-4]] = fields[1]
            elif kind == "sdc" and fields[1] == "set_output_delay":
                clock = fields[fields.index("-clock") + 1].replace("clocks:", "")
                port_clocks[fields[-1].replace("ports:", "")] = clock
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: slack row does not parse")
                try:
                    value = float(fields[4])
                except ValueError:
                    fail(f"{path}:{number}: slack {fields[4]} is no number")
                rows.append((fields[1], fields[2], value, fields[5]))
    if not rows:
        fail(f"{path}: no slack rows")
    return sinks, port_clocks, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    timing = os.path.join(args.out, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} is missing")
    results = []
    for mode in sorted(os.listdir(timing)):
        corners = sorted(os.listdir(os.path.join(timing, mode)))
        if not corners:
            fail(f"mode {mode} has no corner")
        for corner in corners:
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            sinks, port_clocks, rows = read_corner(path)
            groups = {}
            for side, check, value, pin in rows:
                if check in ("recovery", "removal"):
                    clock = "asynchronous"
                else:
                    clock = endpoint_clock(pin, sinks, port_clocks)
                key = ("setup" if side == "max" else "hold", clock)
                groups.setdefault(key, []).append(value)
            for (check, clock), values in sorted(groups.items()):
                tns = sum(value for value in values if value < 0)
                results.append((mode, corner, check, clock, min(values), tns, len(values)))
    print(".. list-table::" + (f" {args.label}" if args.label else ""))
    print("   :header-rows: 1\n")
    for header in ("Mode", "Corner", "Check", "Clock", "Worst (ns)", "TNS (ns)", "Endpoints"):
        print(("   * - " if header == "Mode" else "     - ") + header)
    for mode, corner, check, clock, worst, tns, count in results:
        cells = [mode, corner, check, clock, f"{worst:+.3f}", f"{tns:.3f}", str(count)]
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print("     - " + cell)


if __name__ == "__main__":
    main()
