#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flat_timing.py         Flat timing sessions, every mode and corner
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MODES   = ("func", "shift")
CORNERS = ("SS", "FF")
SCRIPT  = "tools/flat_timing.tcl"

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# as SE is in shift mode, and leaves the gated registers untimed. Sign-off
# drops this condition, so the flat sessions read copies without it.
ICG_CONDITION = re.compile(r'(timing_type : combinational_\w+;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')

# Sign-off folders of the top and of the partition placed in it, by revision.
# The metal-only top holds the base partition.
SIGNOFF_LEVELS = {
    "base":  ("galeras", "galeras_part"),
    "eco":   ("galeras_eco", "galeras_part_eco"),
    "metal": ("galeras_metal", "galeras_part"),
}


def signoff_path(level, *parts, root="build/signoff"):
    return os.path.join(root, level, *parts)


def write_netlist(database, netlist, timeout):
    if not os.path.isfile(os.path.join(ROOT, database)):
        raise RuntimeError("no database %s" % database)
    script = netlist + ".tcl"
    with open(os.path.join(ROOT, script), "w") as tcl:
        tcl.write("read_db {%s}\nwrite_verilog {%s}\n" % (database, netlist))
    with open(os.path.join(ROOT, netlist + ".log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(os.path.join(ROOT, netlist)):
        raise RuntimeError("openroad wrote no netlist from %s (log %s.log)" % (database, netlist))


def write_sequential_libraries(work, corners):
    """Copies of the SEQ Liberty files with the ICG clock arcs unconditional."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    target = os.path.join(work, "liberty")
    os.makedirs(os.path.join(ROOT, target), exist_ok=True)
    for corner in corners:
        for flavour in ("LVT", "SLVT", "RVT"):
            name = "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, corner)
            with open(os.path.join(lib_dir, name)) as source:
                text = source.read()
            text, count = ICG_CONDITION.subn(r"\1", text)
            if count == 0:
                raise RuntimeError("no ICG clock condition in %s" % name)
            with open(os.path.join(ROOT, target, name), "w") as copy:
                copy.write(text)
    return target


def main():
    parser = argparse.ArgumentParser(description="Flat timing of galeras with its four partitions")
    parser.add_argument("--revision", choices=sorted(SIGNOFF_LEVELS), default="base")
    parser.add_argument("--placed", metavar="STAGE",
                        help="time netlists written from build/LEVEL/STAGE.odb, with ideal clocks and no parasitics "
                             "(base revision only)")
    parser.add_argument("--signoff-root", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--top-netlist", help="default the revision's sign-off netlist of the top")
    parser.add_argument("--part-netlist", help="default the revision's sign-off netlist of the partition")
    parser.add_argument("--top-spef", help="default the revision's sign-off parasitics of the top")
    parser.add_argument("--part-spef", help="default the revision's sign-off parasitics of the partition")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", help="default build/checks/flat, or flat_REVISION for a revision")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()

    revision = arguments.revision
    scope = "" if revision == "base" else ", %s revision" % revision
    top_level, part_level = SIGNOFF_LEVELS[revision]
    root = arguments.signoff_root
    top_netlist = arguments.top_netlist or signoff_path(top_level, "layout/final.v", root=root)
    part_netlist = arguments.part_netlist or signoff_path(part_level, "layout/final.v", root=root)
    top_spef = arguments.top_spef or signoff_path(top_level, "parasitics/{corner}.spef", root=root)
    part_spef = arguments.part_spef or signoff_path(part_level, "parasitics/{corner}.spef", root=root)
    print("flat timing of the %s revision: top %s, partition %s" % (revision, top_level, part_level))
    if arguments.placed and revision != "base":
        print("FAIL: flat timing%s could not run: the revisions have sign-off netlists only, no placed "
              "databases" % scope)
        return 1

    work = arguments.work or ("build/checks/flat" if revision == "base" else "build/checks/flat_" + revision)
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment["FLAT_REVISION"] = revision

    # Netlists and parasitics
    if arguments.placed:
        top_netlist = os.path.join(work, "galeras_%s.v" % arguments.placed)
        part_netlist = os.path.join(work, "galeras_part_%s.v" % arguments.placed)
        try:
            write_netlist("build/galeras/%s.odb" % arguments.placed, top_netlist, arguments.timeout)
            write_netlist("build/galeras_part/%s.odb" % arguments.placed, part_netlist, arguments.timeout)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            print("FAIL: flat timing could not run: %s" % error)
            return 1
        environment["FLAT_PARASITICS"] = "none"
        environment["FLAT_IDEAL_CLOCKS"] = "1"
        print("note: placed netlists of %s with ideal clocks and no wire parasitics; the slacks leave out "
              "wires and the clock tree" % arguments.placed)
    else:
        environment["FLAT_PARASITICS"] = "spef"
        environment["FLAT_IDEAL_CLOCKS"] = "0"
    try:
        environment["FLAT_SEQUENTIAL_DIR"] = write_sequential_libraries(work, arguments.corners.split(","))
    except (RuntimeError, OSError) as error:
        print("FAIL: flat timing%s could not run: %s" % (scope, error))
        return 1
    environment["FLAT_TOP_NETLIST"] = top_netlist
    environment["FLAT_PART_NETLIST"] = part_netlist

    # One session a mode and corner
    rows = []
    failures = []
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            environment["SIGNOFF_MODE"] = mode
            environment["FLAT_CORNER"] = corner
            environment["FLAT_TOP_SPEF"] = top_spef.format(corner=corner)
            environment["FLAT_PART_SPEF"] = part_spef.format(corner=corner)
            log = os.path.join(work, "%s_%s.log" % (mode, corner))
            command = ["sta", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", SCRIPT]
            try:
                with open(os.path.join(ROOT, log), "w") as output:
                    result = subprocess.run(command, cwd=ROOT, env=environment, stdout=output,
                                            stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except FileNotFoundError:
                failures.append("%s %s: sta is not installed" % (mode, corner))
                continue
            except subprocess.TimeoutExpired:
                failures.append("%s %s: sta timed out after %d s" % (mode, corner, arguments.timeout))
                continue
            with open(os.path.join(ROOT, log)) as output:
                text = output.read()
            errors = re.findall(r"^(?:FLAT FAIL: .*|Error: .*)$", text, re.M)
            match = re.search(r"^FLAT RESULT mode \S+ corner \S+ setup (\S+) hold (\S+) tns (\S+)$", text, re.M)
            if result.returncode != 0 or errors or not match:
                reason = errors[0] if errors else "no result line, exit %d" % result.returncode
                failures.append("%s %s: %s (log %s)" % (mode, corner, reason, log))
                rows.append("%-6s %-6s %10s %10s %10s" % (mode, corner, "-", "-", "-"))
                continue
            setup, hold, tns = (float(value) for value in match.groups())
            rows.append("%-6s %-6s %10.1f %10.1f %10.1f" % (mode, corner, setup, hold, tns))
            if setup < 0:
                failures.append("%s %s: worst setup slack %.1f ps" % (mode, corner, setup))
            if hold < 0:
                failures.append("%s %s: worst hold slack %.1f ps" % (mode, corner, hold))

    print("%-6s %-6s %10s %10s %10s" % ("mode", "corner", "setup ps", "hold ps", "tns ps"))
    print("\n".join(rows))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("FAIL: flat timing%s, %d faults" % (scope, len(failures)))
        return 1
    print("PASS: flat timing of galeras with its four partitions%s" % scope)
    return 0


if __name__ == "__main__":
    sys.exit(main())
