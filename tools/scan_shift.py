#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py          Shift simulation through every scan chain
# ------------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS       = ("galeras_part", "galeras")
PART_CHAINS  = 12
TOP_CHAINS   = 58
PARTITIONS   = ("u_part0", "u_part1", "u_part2", "u_part3")
EXTRA_CYCLES = 300

# Build folder of each level and revision, and the chain report it is held
# to. The ECO top is a copy of the base top, and the metal-only ECO keeps
# every cell and scan link of the base top (a spare flop that it takes keeps
# driving the next scan input), so neither writes a chain report of its own
# and both are held to the base top's. Their partitions are the ECO and the
# base partition.
BUILDS = {
    "base":  {"galeras_part": "build/galeras_part", "galeras": "build/galeras"},
    "eco":   {"galeras_part": "build/eco/galeras_part", "galeras": "build/eco/galeras"},
    "metal": {"galeras_part": "build/galeras_part", "galeras": "build/metal/galeras"},
}
CHAIN_REPORTS = {
    "base":  {"galeras_part": "build/galeras_part/reports/scan_chains.txt",
              "galeras": "build/galeras/reports/scan_chains.txt"},
    "eco":   {"galeras_part": "build/eco/galeras_part/reports/scan_chains.txt",
              "galeras": "build/galeras/reports/scan_chains.txt"},
    "metal": {"galeras_part": "build/galeras_part/reports/scan_chains.txt",
              "galeras": "build/galeras/reports/scan_chains.txt"},
}

# The ECO partition's report is traced from its own layout after the ECO
# placement, so its flop count is also held to the base partition's report
# plus the first-update flags that the ECO adds.
BASE_PART_REPORT = "build/galeras_part/reports/scan_chains.txt"
ADDED_FLOPS      = {"eco": 21}

# Both clocks shift at 10 ns, test controls high, resets inactive
CLOCK_PORTS  = ("clk", "hclk")
HIGH_PORTS   = ("scan_en", "test_mode", "rst_n", "hresetn")

# Liberty groups of each flavour, typical corner. Only the cell functions are
# read, so one corner serves every simulation.
LIBERTY_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib")
FLAVOURS = ("LVT", "SLVT", "RVT")

MEMORY_MODELS    = ("models/sram2p_128x64_bm.v", "models/fakeram_256x128.v", "models/fakeram_256x64.v")
CLOCK_GATE_MODEL = "models/ICGx1_ASAP7_75t_R.v"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise CheckError("%s exited with %d (log %s):\n  %s" % (command[0], result.returncode, log,
                                                                 "\n  ".join(tail)))


# ------------------------------------------------------------------------------
# Netlists and cell models
# ------------------------------------------------------------------------------
def write_netlist(database, netlist, work, timeout):
    if not os.path.isfile(database):
        raise CheckError("no database %s" % database)
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(database), os.path.abspath(netlist)))
    run(["openroad", "-no_init", "-no_splash", "-exit", script], netlist + ".log", timeout)
    if not os.path.isfile(netlist):
        raise CheckError("openroad wrote no netlist from %s" % database)


def write_cell_models(path, timeout):
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    commands = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            liberty = os.path.join(library, "asap7sc7p5t_" + group.format(vt=flavour))
            if not os.path.isfile(liberty):
                raise CheckError("no Liberty file %s" % liberty)
            commands.append('read_liberty -ignore_miss_func "%s"' % liberty)
    commands.append('write_verilog -noattr "%s"' % path)
    run(["yosys", "-q", "-p", "; ".join(commands)], path + ".log", timeout)


def defined_modules(path):
    with open(path) as text:
        return set(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))


def netlist_ports(path, module):
    # Port declarations of one module: name -> (direction, width)
    ports = {}
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(r"\s*module\s+%s\b" % module, line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                    ports[match.group(4)] = (match.group(1), width)
    if not ports:
        raise CheckError("no module %s with ports in %s" % (module, path))
    return ports


def instances(path):
    # Master name and whether the instance has any connection
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", line)
            if not match or match.group(1) in KEYWORDS:
                continue
            empty = match.group(3).strip().startswith(")")
            master = match.group(1)
            found.setdefault(master, [0, True])
            found[master][0] += 1
            found[master][1] = found[master][1] and empty
    return found


def stub_physical_cells(netlists, known, path):
    # Taps, fill and decap have no Liberty function. They get empty modules, as
    # long as no instance of them connects to anything.
    stubs = []
    for netlist in netlists:
        for master, (count, empty) in instances(netlist).items():
            if master in known or master in stubs:
                continue
            if not empty:
                raise CheckError("no simulation model for %s (%d instances in %s)" % (master, count, netlist))
            stubs.append(master)
    with open(path, "w") as out:
        out.write("// Generated by tools/scan_shift.py: empty modules of physical-only cells\n")
        for master in sorted(stubs):
            out.write("module %s;\nendmodule\n" % master)
    return stubs


def port_connections(netlist, name, bits):
    # Pins and assigns on each bit of a port. Write_verilog names a net after
    # the port it meets, so a stray net that kept a port's name shows here.
    with open(netlist) as text:
        body = text.read()
    counts = {}
    for bit in range(bits):
        port = re.escape("%s[%d]" % (name, bit))
        counts[bit] = len(re.findall(r"\.\w+\(%s\)" % port, body)) + \
            len(re.findall(r"^\s*assign\s+%s\s*=" % port, body, re.M))
    return counts


def scan_flop_count(netlist):
    return sum(count for master, (count, _) in instances(netlist).items() if master.startswith("SDF"))


# ------------------------------------------------------------------------------
# Chain reports of the flow
# ------------------------------------------------------------------------------
def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError("no scan chain report %s" % path)
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\w+)\s+(\d+)\s+(\d+)\s+[\d.]+\s", line)
            if match:
                lengths[int(match.group(2))] = (match.group(1), int(match.group(3)))
    if not lengths:
        raise CheckError("no chain lines in %s" % path)
    return lengths


def expected_chains(level, report, part_report):
    if level == "galeras_part":
        chains = read_chain_report(report)
        missing = sorted(set(range(PART_CHAINS)) - set(chains))
        if missing:
            raise CheckError("%s lists no chain %s" % (report, ", ".join(map(str, missing))))
        return {bit: chains[bit] for bit in range(PART_CHAINS)}
    part = read_chain_report(part_report)
    top = read_chain_report(report)
    expected = {}
    for index, instance in enumerate(PARTITIONS):
        for bit in range(PART_CHAINS):
            if bit not in part:
                raise CheckError("%s lists no chain %d" % (part_report, bit))
            expected[PART_CHAINS * index + bit] = ("%s/%s" % (instance, part[bit][0]), part[bit][1])
    for bit in range(PART_CHAINS * len(PARTITIONS), TOP_CHAINS):
        if bit not in top:
            raise CheckError("%s lists no chain %d" % (report, bit))
        expected[bit] = top[bit]
    return expected


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def write_testbench(path, module, ports, chains, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            connections.append(".%s()" % name)
        elif name in CLOCK_PORTS:
            connections.append(".%s(clock)" % name)
        elif name in HIGH_PORTS:
            connections.append(".%s(1'b1)" % name)
        else:
            connections.append(".%s(%d'b0)" % (name, width))
    if ports.get("scan_in", (None, 0))[1] != chains or ports.get("scan_out", (None, 0))[1] != chains:
        raise CheckError("%s has no %d-bit scan_in and scan_out" % (module, chains))
    text = """`timescale 1ns / 1ps
// Generated by tools/scan_shift.py
module scan_shift_tb;

  reg              clock = 1'b0;
  reg  [{top}:0] scan_in = {chains}'b0;
  wire [{top}:0] scan_out;
  reg  [{top}:0] pattern [0:{last}];
  integer          cycle;
  integer          response;

  {module} dut (
    {connections}
  );

  // Both clocks at 10 ns, rising at 5 ns
  always #5 clock = ~clock;

  // Drive 1 ns and sample 2 ns after each falling edge
  initial begin
    $readmemb("pattern.txt", pattern);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #1 $fdisplay(response, "%b", scan_out);
      #8;
    end
    $fclose(response);
    $finish;
  end

endmodule
""".format(top=chains - 1, chains=chains, last=cycles - 1, module=module,
           connections=",\n    ".join(connections))
    with open(path, "w") as out:
        out.write(text)


# ------------------------------------------------------------------------------
# Response
# ------------------------------------------------------------------------------
def chain_delay(sent, seen):
    # First cycle with a known output gives the length, and every later cycle
    # must repeat the input of that many cycles earlier, inverted or not.
    known = [index for index, bit in enumerate(seen) if bit in "01"]
    if not known:
        return None, None, "scan_out never leaves X"
    length = known[0]
    if length == 0:
        return None, None, "scan_out is known before the first edge"
    polarity = int(seen[length]) ^ sent[0]
    for cycle in range(length, len(seen)):
        if seen[cycle] not in "01":
            return length, polarity, "scan_out is %s in cycle %d, after %d known cycles" % (
                seen[cycle], cycle, cycle - length)
        if int(seen[cycle]) != sent[cycle - length] ^ polarity:
            return length, polarity, "cycle %d does not repeat the input of cycle %d" % (cycle, cycle - length)
    return length, polarity, None


def analyse(pattern, responses, expected, flop_total):
    chains = len(expected)
    failures = []
    rows = []
    measured_total = 0
    for bit in range(chains):
        position = chains - 1 - bit
        sent = [int(word[position]) for word in pattern]
        seen = "".join(word[position] for word in responses)
        clock, length_expected = expected[bit]
        length, polarity, problem = chain_delay(sent, seen)
        parity = length_expected % 2
        if problem is None and length != length_expected:
            problem = "%d flops, the flow's report gives %d" % (length, length_expected)
        if problem is None and polarity != parity:
            problem = "comes out %s, %d SDFHx1 stages should give %s" % (
                "inverted" if polarity else "true", length, "inverted" if parity else "true")
        if length is not None and problem is None:
            measured_total += length
        rows.append("%-14s %4d %6d %6s %9s   %s" % (
            clock, bit, length_expected, "-" if length is None else str(length),
            "-" if polarity is None else ("inverted" if polarity else "true"),
            "pass" if problem is None else "FAIL: " + problem))
        if problem is not None:
            failures.append("chain %d: %s" % (bit, problem))
    if not failures and measured_total != flop_total:
        failures.append("the chains hold %d flops, the netlist has %d scan flops" % (measured_total, flop_total))
    return rows, failures, measured_total


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--revision", choices=sorted(BUILDS), default="base")
    parser.add_argument("--database", help="database of the level (default final.odb of the revision's build folder)")
    parser.add_argument("--part-database", help="partition database, for the top")
    parser.add_argument("--netlist", help="netlist of the level, in place of writing one from the database")
    parser.add_argument("--part-netlist", help="partition netlist, for the top")
    parser.add_argument("--report", help="the flow's chain report (default the revision's, see CHAIN_REPORTS)")
    parser.add_argument("--part-report", help="the partition's chain report, for the top")
    parser.add_argument("--base-part-report", default=BASE_PART_REPORT,
                        help="base partition's chain report, for a revision that adds flops")
    parser.add_argument("--added-flops", type=int, help="flops that the revision adds to the partition's chains")
    parser.add_argument("--work", help="work folder (default build/checks/scan/LEVEL, REVISION_LEVEL for a revision)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    level = arguments.level
    revision = arguments.revision
    scope = "" if revision == "base" else ", %s revision" % revision
    added_flops = arguments.added_flops if arguments.added_flops is not None else ADDED_FLOPS.get(revision)
    default_work = level if revision == "base" else "%s_%s" % (revision, level)
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build/checks/scan", default_work))
    print("scan shift of the %s revision at %s" % (revision, level))
    try:
        if os.path.isdir(work):
            shutil.rmtree(work)
        os.makedirs(work)

        # Netlists
        netlists = []
        levels = [("galeras_part", arguments.part_netlist, arguments.part_database)] if level == "galeras" else []
        levels.append((level, arguments.netlist, arguments.database))
        for name, netlist, database in levels:
            if netlist is None:
                database = database or os.path.join(ROOT, BUILDS[revision][name], "final.odb")
                netlist = os.path.join(work, name + ".v")
                write_netlist(database, netlist, work, arguments.timeout)
                print("netlist %s from %s" % (os.path.relpath(netlist, ROOT), os.path.relpath(database, ROOT)))
            elif not os.path.isfile(netlist):
                raise CheckError("no netlist %s" % netlist)
            netlists.append(os.path.abspath(netlist))

        report = arguments.report or os.path.join(ROOT, CHAIN_REPORTS[revision][level])
        part_report = arguments.part_report or os.path.join(ROOT, CHAIN_REPORTS[revision]["galeras_part"])
        expected = expected_chains(level, report, part_report)
        print("chain report %s%s" % (os.path.relpath(report, ROOT), ", partition's %s" % os.path.relpath(
            part_report, ROOT) if level == "galeras" else ""))

        # Flops added to the partition's chains
        count_problem = None
        if added_flops is not None:
            own_report = part_report if level == "galeras" else report
            base_flops = sum(length for _, length in read_chain_report(arguments.base_part_report).values())
            own_flops = sum(length for _, length in read_chain_report(own_report).values())
            print("partition chains: %d flops in %s, %d in %s, %d added by the revision" % (
                own_flops, os.path.relpath(own_report, ROOT), base_flops,
                os.path.relpath(arguments.base_part_report, ROOT), added_flops))
            if own_flops != base_flops + added_flops:
                count_problem = "%s holds %d flops, the base partition's %d and %d added give %d" % (
                    os.path.relpath(own_report, ROOT), own_flops, base_flops, added_flops, base_flops + added_flops)

        flop_total = scan_flop_count(netlists[-1])
        if level == "galeras":
            flop_total += len(PARTITIONS) * scan_flop_count(netlists[0])
        if flop_total == 0:
            raise CheckError("no scan flops in %s" % netlists[-1])

        # Cell models
        cells = os.path.join(work, "cells.v")
        write_cell_models(cells, arguments.timeout)
        models = [os.path.join(ROOT, path) for path in MEMORY_MODELS + (CLOCK_GATE_MODEL,)]
        for path in models:
            if not os.path.isfile(path):
                raise CheckError("no model %s" % path)
        known = set()
        for path in [cells] + models + netlists:
            known |= defined_modules(path)
        stubs = os.path.join(work, "physical_cells.v")
        stub_physical_cells(netlists, known, stubs)

        # Pattern and testbench
        chains = len(expected)
        cycles = max(length for _, length in expected.values()) + EXTRA_CYCLES
        generator = random.Random(arguments.seed)
        pattern = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
        with open(os.path.join(work, "pattern.txt"), "w") as out:
            out.write("\n".join(pattern) + "\n")
        bench = os.path.join(work, "scan_shift_tb.v")
        write_testbench(bench, level, netlist_ports(netlists[-1], level), chains, cycles)

        # Simulation
        image = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + netlists + [cells, stubs] + models,
            os.path.join(work, "compile.log"), arguments.timeout)
        run(["vvp", "-n", image], os.path.join(work, "simulate.log"), arguments.timeout, cwd=work)
        response_path = os.path.join(work, "response.txt")
        if not os.path.isfile(response_path):
            raise CheckError("the simulation wrote no response")
        with open(response_path) as text:
            responses = [line.strip().lower().replace("z", "x") for line in text if line.strip()]
        if len(responses) != cycles or any(len(word) != chains for word in responses):
            raise CheckError("the response has %d lines, expected %d of %d bits" % (len(responses), cycles, chains))
    except CheckError as error:
        print("FAIL: scan shift at %s%s could not run: %s" % (level, scope, error))
        return 1

    rows, failures, measured_total = analyse(pattern, responses, expected, flop_total)
    if count_problem:
        failures.append(count_problem)
    if failures:
        for bit, count in sorted(port_connections(netlists[-1], "scan_out", len(expected)).items()):
            if count > 1:
                failures.append("scan_out[%d] is driven from %d places in %s" % (
                    bit, count, os.path.relpath(netlists[-1], ROOT)))
    print("%-14s %4s %6s %6s %9s   %s" % ("clock", "bit", "report", "seen", "polarity", "result"))
    print("\n".join(rows))
    print("%d chains, %d flops in chains, %d scan flops in the netlist, %d shift cycles at 10 ns" % (
        len(expected), measured_total, flop_total, cycles))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("FAIL: scan shift at %s%s, %d faults" % (level, scope, len(failures)))
        return 1
    print("PASS: scan shift at %s%s" % (level, scope))
    return 0


if __name__ == "__main__":
    sys.exit(main())
