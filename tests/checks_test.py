#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# checks_test.py         Project checks on good and damaged inputs
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build/checks/tests")
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]

results = []


def run(command, timeout=3600):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "timed out after %d s" % timeout
    return result.returncode, result.stdout


def expect(name, command, passes, pattern=None, timeout=3600):
    # A case holds when the exit code matches and, for a failing case, the
    # output names the expected fault.
    code, output = run(command, timeout)
    if code is None:
        held = False
        detail = output
    else:
        held = (code == 0) == passes and (pattern is None or re.search(pattern, output, re.M) is not None)
        lines = [line for line in output.splitlines() if line.startswith(("FAIL", "PASS", "check_targets"))]
        detail = "exit %d, %s" % (code, lines[-1] if lines else "no verdict")
    results.append(held)
    print("%s: %s (%s)" % ("ok  " if held else "BAD ", name, detail))
    if not held:
        with open(os.path.join(WORK, name + ".log"), "w") as log:
            log.write(output or "")


def odb_edit(source, target, code):
    script = os.path.join(WORK, os.path.basename(target) + ".py")
    with open(script, "w") as out:
        out.write("import odb\ndb = odb.dbDatabase.create()\nodb.read_db(db, %r)\n" % source)
        out.write("block = db.getChip().getBlock()\n")
        out.write(code)
        out.write("\nodb.write_db(db, %r)\n" % target)
    code, output = run(OPENROAD_PYTHON + [script], 600)
    if code != 0 or not os.path.isfile(target):
        results.append(False)
        errors = [line for line in (output or "").splitlines() if "ERROR" in line]
        print("BAD : odb edit for %s failed (%s)" % (os.path.basename(target), errors[0] if errors else code))


# ------------------------------------------------------------------------------
# Scan shift: a small stitched netlist in ASAP7 cells
# ------------------------------------------------------------------------------
def chain_lengths(count):
    return [3 + (index * 5) % 7 for index in range(count)]


def part_netlist(cut=None, invert=None, double=None):
    # Chain k runs through flops on the free and the gated clock, with a buffer
    # on every third link. Each D comes from a NAND of two data inputs.
    lines = ["module galeras_part (clk, scan_en, test_mode, rst_n, data, scan_in, scan_out);",
             " input clk;", " input scan_en;", " input test_mode;", " input rst_n;", " input [3:0] data;",
             " input [11:0] scan_in;", " output [11:0] scan_out;",
             " wire test_enable, gated_clk, enable_low, logic_d, tie;",
             " OR2x2_ASAP7_75t_L u_test (.A(scan_en), .B(test_mode), .Y(test_enable));",
             " TIELOx1_ASAP7_75t_L u_tie (.L(enable_low));",
             " ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable_low), .SE(test_enable), .GCLK(gated_clk));",
             " NAND2x1_ASAP7_75t_L u_data (.A(data[0]), .B(data[1]), .Y(logic_d));",
             " TAPCELL_ASAP7_75t_L u_tap ();"]
    for chain, length in enumerate(chain_lengths(12)):
        source = "scan_in[%d]" % chain
        for index in range(length):
            name = "c%d_f%d" % (chain, index)
            if index % 3 == 2:
                lines.append(" BUFx2_ASAP7_75t_L %s_buffer (.A(%s), .Y(%s_si));" % (name, source, name))
                source = "%s_si" % name
            if invert == (chain, index):
                lines.append(" INVx1_ASAP7_75t_L %s_invert (.A(%s), .Y(%s_inv));" % (name, source, name))
                source = "%s_inv" % name
            scan_input = "" if cut == (chain, index) else source
            clock = "gated_clk" if index % 2 else "clk"
            lines.append(" SDFHx1_ASAP7_75t_L %s (.CLK(%s), .D(logic_d), .SE(scan_en), .SI(%s), .QN(%s_q));" % (
                name, clock, scan_input, name))
            source = "%s_q" % name
        lines.append(" BUFx4_ASAP7_75t_L c%d_out (.A(%s), .Y(scan_out[%d]));" % (chain, source, chain))
        if double == chain:
            lines.append(" BUFx2_ASAP7_75t_L c%d_stray (.A(tie), .Y(scan_out[%d]));" % (chain, chain))
    if double is not None:
        lines.append(" TIELOx1_ASAP7_75t_L u_stray_tie (.L(tie));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist(swap=False):
    # Four partitions on bits 12p to 12p+11, and ten own chains of four flops
    lines = ["module galeras (clk, hclk, rst_n, hresetn, scan_en, test_mode, data, scan_in, scan_out);",
             " input clk;", " input hclk;", " input rst_n;", " input hresetn;", " input scan_en;",
             " input test_mode;", " input [3:0] data;", " input [57:0] scan_in;", " output [57:0] scan_out;"]
    for part in range(4):
        outputs = ["scan_out[%d]" % (12 * part + bit) for bit in range(12)]
        if swap and part == 2:
            outputs[3], outputs[4] = outputs[4], outputs[3]
        lines.append(" galeras_part u_part%d (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .rst_n(rst_n), "
                     ".data(data), .scan_in(scan_in[%d:%d]), .scan_out({%s}));" % (
                         part, 12 * part + 11, 12 * part, ", ".join(reversed(outputs))))
    for bit in range(48, 58):
        source = "scan_in[%d]" % bit
        clock = "hclk" if bit == 57 else "clk"
        for index in range(4):
            name = "t%d_f%d" % (bit, index)
            lines.append(" SDFHx1_ASAP7_75t_L %s (.CLK(%s), .D(data[2]), .SE(scan_en), .SI(%s), .QN(%s_q));" % (
                name, clock, source, name))
            source = "%s_q" % name
        lines.append(" BUFx4_ASAP7_75t_L t%d_out (.A(%s), .Y(scan_out[%d]));" % (bit, source, bit))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_report(lengths, first_bit=0, clocks=None, change=None):
    lines = ["clock  bit  flops    wire um   first ... last"]
    for index, length in enumerate(lengths):
        bit = first_bit + index
        if change == bit:
            length += 1
        clock = clocks[index] if clocks else "clk"
        lines.append("%-6s %3d %6d %10.1f   first ... last" % (clock, bit, length, 10.0))
    return "\n".join(lines) + "\n"


def test_scan():
    folder = os.path.join(WORK, "scan")
    os.makedirs(folder, exist_ok=True)

    def write(name, text):
        path = os.path.join(folder, name)
        with open(path, "w") as out:
            out.write(text)
        return path

    good = write("part_good.v", part_netlist())
    report = write("part_chains.txt", chain_report(chain_lengths(12)))
    top_report = write("top_chains.txt", chain_report([4] * 10, 48, ["clk"] * 9 + ["hclk"]))
    tool = [sys.executable, "tools/scan_shift.py"]

    def scan(name, netlist, passes, pattern=None, chains=report, level="galeras_part", extra=()):
        expect("scan " + name, tool + ["--level", level, "--netlist", netlist, "--report", chains,
                                       "--work", os.path.join(folder, name.replace(" ", "_"))] + list(extra),
               passes, pattern)

    scan("good partition", good, True, r"^PASS: scan shift at galeras_part")
    scan("link cut", write("part_cut.v", part_netlist(cut=(5, 2))), False, r"^FAIL: chain 5: ")
    scan("inverter in a chain", write("part_invert.v", part_netlist(invert=(2, 1))), False,
         r"^FAIL: chain 2: comes out")
    scan("report one flop longer", good, False, r"^FAIL: chain 7: .* the flow's report gives",
         chains=write("part_chains_long.txt", chain_report(chain_lengths(12), change=7)))
    scan("stray driver on scan_out", write("part_double.v", part_netlist(double=3)), False,
         r"^FAIL: scan_out\[3\] is driven from 2 places")
    expect("scan missing database", tool + ["--level", "galeras_part", "--database", "build/no_such.odb",
                                            "--report", report, "--work", os.path.join(folder, "missing")],
           False, r"could not run: no database")

    top_good = write("top_good.v", top_netlist())
    scan("good top", top_good, True, r"^PASS: scan shift at galeras", chains=top_report, level="galeras",
         extra=["--part-netlist", good, "--part-report", report])
    scan("top with crossed partition outputs", write("top_swap.v", top_netlist(swap=True)), False,
         r"^FAIL: chain 2[78]: ", chains=top_report, level="galeras",
         extra=["--part-netlist", good, "--part-report", report])

    # ECO revision: the partition's chains hold the base's flops and 21 more
    removed = [2] * 10 + [1, 0]
    base_report = write("base_part_chains.txt", chain_report(
        [length - count for length, count in zip(chain_lengths(12), removed)]))
    short_report = write("base_part_chains_short.txt", chain_report(
        [length - count for length, count in zip(chain_lengths(12), removed[:10] + [0, 0])]))
    scan("ECO partition, 21 flops added", good, True, r"^PASS: scan shift at galeras_part, eco revision",
         extra=["--revision", "eco", "--base-part-report", base_report])
    scan("ECO partition, 20 flops added", good, False,
         r"^FAIL: .* holds 72 flops, the base partition's 52 and 21 added give 73",
         extra=["--revision", "eco", "--base-part-report", short_report])
    scan("ECO partition, base report missing", good, False, r"could not run: no scan chain report .*no_such",
         extra=["--revision", "eco", "--base-part-report", os.path.join(folder, "no_such.txt")])
    scan("ECO top", top_good, True, r"^PASS: scan shift at galeras, eco revision", chains=top_report,
         level="galeras", extra=["--revision", "eco", "--part-netlist", good, "--part-report", report,
                                 "--base-part-report", base_report])
    scan("ECO top, partition chains short of the added flops", top_good, False,
         r"^FAIL: .* holds 72 flops, the base partition's 52 and 21 added give 73", chains=top_report,
         level="galeras", extra=["--revision", "eco", "--part-netlist", good, "--part-report", report,
                                 "--base-part-report", short_report])


# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------
def test_x():
    tool = [sys.executable, "tools/reset_x_sim.py"]
    folder = "build/checks/tests/xsim"
    expect("x good", tool + ["--work", folder + "/good"], True, r"^PASS: no control output X")
    expect("x reset skipped", tool + ["--work", folder + "/skip", "--plusarg", "skip_reset"], False,
           r"^XSIM ERROR .* is X$")
    expect("x tile data", tool + ["--work", folder + "/data", "--plusarg", "x_input=ld_data"], False,
           r"^XSIM ERROR .* partly X with")
    expect("x pixel flipped", tool + ["--work", folder + "/flip", "--plusarg", "flip_pixel"], False,
           r"^XSIM ERROR .*: beat 0 is [0-9a-f]{32}, expected ")
    expect("x lanes of kernel rows K and up", tool + ["--work", folder + "/rounded", "--define",
                                                      "XSIM_KERNEL_ROUNDED"], False,
           r"^XSIM ERROR .* drn_rdata x+ is partly X with drn_rvalid")
    expect("x missing file list", tool + ["--work", folder + "/missing", "--design", "designs/no_such.json"],
           False, r"could not run")

    # Revisions. Each bench variant on the base RTL must fail: without the
    # clear the base banks give X, and the base drops the RELU bit.
    expect("x eco revision", tool + ["--work", folder + "/eco", "--revision", "eco"], True,
           r"^PASS: .* \(2 tiles, eco revision\)")
    expect("x metal revision", tool + ["--work", folder + "/metal", "--revision", "metal"], True,
           r"^PASS: .* \(2 tiles, metal revision\)")
    expect("x eco bench on the base RTL", tool + ["--work", folder + "/eco_base", "--revision", "eco",
                                                  "--design", "designs/galeras.json"], False,
           r"^XSIM ERROR .* partly X with")
    expect("x metal bench on the base RTL", tool + ["--work", folder + "/metal_base", "--revision", "metal",
                                                    "--design", "designs/galeras.json"], False,
           r"^XSIM ERROR .*: beat \d+ is [0-9a-f]{32}, expected ")
    expect("x revision not taken by the bench", tool + ["--work", folder + "/not_taken", "--revision", "eco",
                                                        "--plusarg", "revision=base"], False,
           r"^FAIL: .* the bench did not take \+revision=eco")
    with open(os.path.join(ROOT, "designs/galeras_eco.json")) as text:
        design = json.load(text)
    design["files"] = [path.replace("build/eco/", folder + "/no_copy/") for path in design["files"]]
    os.makedirs(os.path.join(ROOT, folder), exist_ok=True)
    no_copy = os.path.join(folder, "no_copy.json")
    with open(os.path.join(ROOT, no_copy), "w") as out:
        json.dump(design, out)
    expect("x eco revision without its patched copy", tool + ["--work", folder + "/no_copy", "--revision", "eco",
                                                              "--design", no_copy], False,
           r"^FAIL: X simulation, eco revision could not run: missing .*no_copy/rtl/")


# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
def test_flat(stage):
    folder = "build/checks/tests/flat"
    os.makedirs(os.path.join(ROOT, folder), exist_ok=True)
    tool = [sys.executable, "tools/flat_timing.py", "--modes", "func", "--corners", "SS"]
    expect("flat good (placed, %s)" % stage, tool + ["--placed", stage, "--work", folder + "/good"], True,
           r"^PASS: flat timing")

    # Revisions: each reads its own pair of sign-off folders
    expect("flat eco revision without sign-off folders", tool + [
        "--revision", "eco", "--signoff-root", folder + "/no_signoff", "--work", folder + "/eco"], False,
        r"FLAT FAIL: missing file .*no_signoff/galeras_eco/layout/final\.v")
    metal_root = os.path.join(folder, "metal_signoff")
    os.makedirs(os.path.join(ROOT, metal_root, "galeras_metal/layout"), exist_ok=True)
    with open(os.path.join(ROOT, metal_root, "galeras_metal/layout/final.v"), "w") as out:
        out.write("module galeras;\nendmodule\n")
    expect("flat metal revision takes the base partition", tool + [
        "--revision", "metal", "--signoff-root", metal_root, "--work", folder + "/metal"], False,
        r"FLAT FAIL: missing file .*metal_signoff/galeras_part/layout/final\.v")
    expect("flat revision on placed netlists", tool + ["--revision", "metal", "--placed", stage,
                                                       "--work", folder + "/metal_placed"], False,
           r"^FAIL: flat timing, metal revision could not run: the revisions have sign-off netlists only")

    top = os.path.join(folder, "good/galeras_%s.v" % stage)
    part = os.path.join(folder, "good/galeras_part_%s.v" % stage)
    if not os.path.isfile(os.path.join(ROOT, part)):
        results.append(False)
        print("BAD : flat cases skipped, no placed netlists")
        return
    with open(os.path.join(ROOT, part)) as text:
        netlist = text.read()
    broken = os.path.join(folder, "part_unknown_cell.v")
    with open(os.path.join(ROOT, broken), "w") as out:
        out.write(netlist.replace("INVx1_ASAP7_75t_L ", "INVx1_ASAP7_75t_Q ", 1))
    empty = os.path.join(folder, "part_empty.v")
    with open(os.path.join(ROOT, empty), "w") as out:
        out.write("// no partition\n")

    expect("flat missing SPEF", tool + ["--top-netlist", top, "--part-netlist", part, "--work", folder + "/spef",
                                        "--top-spef", folder + "/no_such_{corner}.spef"], False,
           r"FLAT FAIL: missing file .*no_such_SS\.spef")
    expect("flat unlinked cell", tool + ["--top-netlist", top, "--part-netlist", broken, "--work", folder + "/cell"],
           False, r"FLAT FAIL: \d+ instances without a Liberty cell: .*INVx1_ASAP7_75t_Q")
    expect("flat partition not linked", tool + ["--top-netlist", top, "--part-netlist", empty,
                                                "--work", folder + "/part"], False,
           r"FLAT FAIL: \d+ instances without a Liberty cell: .*u_part\d \(galeras_part\)")

    # Sequential Liberty without the ICG clock condition
    plain = os.path.join(folder, "plain_flow")
    lib_dir = os.path.join(ROOT, plain, "platforms/asap7/lib/NLDM")
    os.makedirs(lib_dir, exist_ok=True)
    for flavour in ("LVT", "SLVT", "RVT"):
        with open(os.path.join(lib_dir, "asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % flavour), "w") as out:
            out.write("library (plain) {\n}\n")
    expect("flat ICG condition missing", ["env", "FLOW_HOME=" + os.path.join(ROOT, plain)] + tool
           + ["--top-netlist", top, "--part-netlist", part, "--work", folder + "/icg"], False,
           r"^FAIL: flat timing could not run: no ICG clock condition")


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
CLOCK_REPORT = """Clock {clock}
rise -> rise
    min     max
    0.0     0.0 source latency
{low:7.1f}         network latency a/CLK
        {high:7.1f} network latency b/CLK
---------------
{low:7.1f} {high:7.1f} latency
        {skew:7.1f} skew
"""


def clock_file(path, skew, insertion, clocks=("clk",)):
    # The register-pin figures as the flow writes them (the clock named where
    # the level has two), then an OpenSTA latency report whose figures, which
    # count clock-gate pins, are far off and must not be read.
    with open(path, "w") as out:
        for clock in clocks:
            name = " %s" % clock if len(clocks) > 1 else ""
            out.write("clock_skew_ps%s %.1f\n" % (name, skew))
            out.write("clock_insertion_ps%s %.1f\n" % (name, insertion))
        out.write("\n")
        for clock in clocks:
            out.write(CLOCK_REPORT.format(clock=clock, low=10.0, high=insertion + 400.0, skew=skew + 300.0))
    return path


def signoff_file(path, figures):
    with open(path, "w") as out:
        json.dump({"verdict": "SIGNOFF OPEN", "figures": figures}, out)
    return path


def test_targets(stage):
    folder = os.path.join(WORK, "targets")
    os.makedirs(folder, exist_ok=True)
    part = os.path.join(ROOT, "build/galeras_part/%s.odb" % stage)
    top = os.path.join(ROOT, "build/galeras/%s.odb" % stage)
    floorplan = os.path.join(ROOT, "build/galeras_part/2_floorplan.odb")
    for path in (part, top, floorplan):
        if not os.path.isfile(path):
            results.append(False)
            print("BAD : target cases skipped, no database %s" % path)
            return

    good = {
        "--part-database": part, "--top-database": top, "--floorplan-database": floorplan,
        "--part-clock-report": clock_file(os.path.join(folder, "part_clock.txt"), 22.0, 240.0),
        "--top-clock-report": clock_file(os.path.join(folder, "top_clock.txt"), 25.0, 260.0, ("clk", "hclk")),
        "--part-signoff": signoff_file(os.path.join(folder, "part.json"), {"ir_drop_pct": 1.2}),
        "--top-signoff": signoff_file(os.path.join(folder, "top.json"), {"ir_drop_pct": 1.4}),
    }

    def targets(name, changes, passes, pattern=None):
        options = dict(good)
        options.update(changes)
        missing = [path for path in changes.values() if path in damaged.values() and not os.path.isfile(path)]
        if missing:
            results.append(False)
            print("BAD : targets %s skipped, no %s" % (name, missing[0]))
            return
        command = OPENROAD_PYTHON + ["tools/check_targets.py"]
        for key, value in options.items():
            command += [key, value]
        expect("targets " + name, command, passes, pattern)

    # Damaged copies of the databases
    damaged = {name: os.path.join(folder, name + ".odb") for name in (
        "bank_rotated", "bank_facing", "part_port_north", "part_outline", "floorplan_full",
        "top_port_south", "channel_wide", "partition_unmirrored", "top_slvt",
        "part_hold", "top_hold")}
    targets("good (%s, made-up clock and IR figures)" % stage, {}, True, r"^check_targets: PASS")
    banks = """
banks = sorted((i for i in block.getInsts() if i.getMaster().getName() == 'sram2p_128x64_bm'),
               key=lambda i: i.getName())
x, y = banks[0].getBBox().xMin(), banks[0].getBBox().yMin()
banks[0].setPlacementStatus('PLACED')
"""
    odb_edit(part, damaged["bank_rotated"], banks + """
banks[0].setOrient('R90')
banks[0].setOrigin(x, y)
""")
    odb_edit(part, damaged["bank_facing"], banks + """
banks[0].setOrient('R0' if banks[0].getOrient() == 'MY' else 'MY')
banks[0].setOrigin(x, y)
""")
    odb_edit(part, damaged["part_port_north"], """
port = block.findBTerm('pix_valid')
box = port.getBPins()[0].getBoxes()[0]
layer, x0, x1 = box.getTechLayer(), box.xMin(), box.xMax()
odb.dbBPin.destroy(port.getBPins()[0])
pin = odb.dbBPin.create(port)
top = block.getDieArea().yMax()
odb.dbBox.create(pin, layer, x0, top - 100, x1, top)
pin.setPlacementStatus('FIRM')
""")
    odb_edit(part, damaged["part_outline"], """
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(die.dy() * 1.1)))
""")
    odb_edit(floorplan, damaged["floorplan_full"], """
master = db.findMaster('BUFx16f_ASAP7_75t_L')
for index in range(1500):
    odb.dbInst.create(block, master, 'filler_test_%d' % index)
""")
    odb_edit(top, damaged["top_port_south"], """
port = block.findBTerm('st_valid')
box = port.getBPins()[0].getBoxes()[0]
layer, x0, x1 = box.getTechLayer(), box.xMin(), box.xMax()
odb.dbBPin.destroy(port.getBPins()[0])
pin = odb.dbBPin.create(port)
bottom = block.getDieArea().yMin()
odb.dbBox.create(pin, layer, x0, bottom, x1, bottom + 100)
pin.setPlacementStatus('FIRM')
""")
    odb_edit(top, damaged["channel_wide"], """
part = block.findInst('u_part1')
part.setPlacementStatus('PLACED')
x, y = part.getLocation()
part.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
""")
    odb_edit(top, damaged["partition_unmirrored"], """
part = block.findInst('u_part2')
x, y = part.getBBox().xMin(), part.getBBox().yMin()
part.setPlacementStatus('PLACED')
part.setOrient('R0')
part.setOrigin(x, y)
""")
    odb_edit(top, damaged["top_slvt"], """
import os
odb.read_lef(db, os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                              'platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef'))
cells = [i for i in block.getInsts() if i.getMaster().getName().endswith('_L')
         and i.getMaster().getType() == 'CORE' and not i.getMaster().getName().startswith('TAPCELL')]
for inst in cells[:int(0.4 * len(cells))]:
    twin = db.findMaster(inst.getMaster().getName()[:-2] + '_SL')
    if twin is not None:
        inst.swapMaster(twin)
""")

    # Unplaced holdN buffers added to the good databases: one over the bound in
    # the top, exactly the bound in the partition (which passes).
    hold_edit = """
master = db.findMaster('BUFx2_ASAP7_75t_L')
start = 1 + max([int(i.getName()[4:]) for i in block.getInsts()
                 if i.getName().startswith('hold') and i.getName()[4:].isdigit()] + [0])
have = sum(1 for i in block.getInsts() if i.getName().startswith('hold') and i.getName()[4:].isdigit())
for index in range(%d - have):
    odb.dbInst.create(block, master, 'hold%%d' %% (start + index))
"""
    odb_edit(part, damaged["part_hold"], hold_edit % 1450)
    odb_edit(top, damaged["top_hold"], hold_edit % 2826)

    targets("bank rotated", {"--part-database": damaged["bank_rotated"]}, False,
            r"^FAIL  macro orientation, galeras_part .* is R90")
    targets("bank pins to the wall", {"--part-database": damaged["bank_facing"]}, False,
            r"^FAIL  macro orientation, galeras_part .* faces")
    targets("partition port north", {"--part-database": damaged["part_port_north"]}, False,
            r"^FAIL  pin sides, galeras_part .*pix_valid north")
    targets("partition outline", {"--part-database": damaged["part_outline"]}, False,
            r"^FAIL  partition aspect ratio")
    targets("floorplan overfilled", {"--floorplan-database": damaged["floorplan_full"]}, False,
            r"^FAIL  partition utilization at start")
    targets("top port south", {"--top-database": damaged["top_port_south"]}, False,
            r"^FAIL  pin sides, galeras .*st_valid south")
    targets("channel too wide", {"--top-database": damaged["channel_wide"]}, False,
            r"^FAIL  channels between partitions")
    targets("partition not mirrored", {"--top-database": damaged["partition_unmirrored"]}, False,
            r"^FAIL  macro orientation, galeras .*u_part2 faces")
    targets("SLVT share", {"--top-database": damaged["top_slvt"]}, False, r"^FAIL  SLVT share, galeras ")
    targets("hold buffers at the bound", {"--part-database": damaged["part_hold"]}, True,
            r"^PASS  hold buffers, galeras_part +1450 instances")
    targets("hold buffers over the bound", {"--top-database": damaged["top_hold"]}, False,
            r"^FAIL  hold buffers, galeras +2826 instances")
    targets("clock skew", {"--part-clock-report": clock_file(os.path.join(folder, "skew.txt"), 60.0, 240.0)},
            False, r"^FAIL  clock skew and insertion, galeras_part, clk")
    targets("clock insertion", {"--top-clock-report": clock_file(os.path.join(folder, "late.txt"), 20.0, 350.0,
                                                                  ("clk", "hclk"))},
            False, r"^FAIL  clock skew and insertion, galeras, clk")
    targets("clock missing from report", {"--top-clock-report": clock_file(os.path.join(folder, "one.txt"),
                                                                            20.0, 250.0)},
            False, r"^FAIL  clock skew and insertion, galeras, hclk +not measured")
    unparsed = os.path.join(folder, "unparsed.txt")
    with open(unparsed, "w") as out:
        out.write("clock_skew_ps 12.0\nclock_insertion_ps clk 250.0 ps\n")
    targets("clock line unparsed", {"--part-clock-report": unparsed}, False,
            r"^FAIL  clock skew and insertion, galeras_part .*not measured")
    targets("clock report missing", {"--top-clock-report": os.path.join(folder, "no_such.txt")}, False,
            r"^FAIL  clock skew and insertion, galeras .*not measured")
    targets("IR drop of both levels", {"--top-signoff": signoff_file(os.path.join(folder, "top_high.json"),
                                                                      {"ir_drop_pct": 1.9})}, False,
            r"^FAIL  static IR drop, both levels +3\.10%")
    targets("IR figure missing", {"--part-signoff": signoff_file(os.path.join(folder, "part_none.json"), {})},
            False, r"^FAIL  static IR drop, both levels +not measured")
    targets("databases missing", {"--part-database": os.path.join(folder, "no_such.odb")}, False,
            r"^FAIL  partition aspect ratio +not measured")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Run the project's checks on good and damaged inputs")
    parser.add_argument("--only", default="scan,x,flat,targets")
    parser.add_argument("--stage", default="3_place", help="stage of the databases used as good inputs")
    arguments = parser.parse_args()

    if os.path.isdir(WORK):
        shutil.rmtree(WORK)
    os.makedirs(WORK)
    groups = arguments.only.split(",")
    try:
        if "scan" in groups:
            test_scan()
        if "x" in groups:
            test_x()
        if "flat" in groups:
            test_flat(arguments.stage)
        if "targets" in groups:
            test_targets(arguments.stage)
    except OSError as error:
        results.append(False)
        print("BAD : %s" % error)

    failed = results.count(False)
    print("checks_test: %s, %d of %d cases as expected" % ("PASS" if not failed else "FAIL",
                                                          len(results) - failed, len(results)))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
