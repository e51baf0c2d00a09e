#!/usr/bin/env python3
# ============================================================================
# check_targets.py : final databases against targets signoff leaves
# ============================================================================
"""Utilization counts placed cells, taps and macros over the core, without
fill and decaps. The SLVT share is taken over the level's own cells, so the
top counts its hub and not the tiles. Clock insertion and skew have no limit
in the specification and are reported only.

Seen to fail with a limit tightened below the measured figure (a looser one
is refused):

    openroad -python -exit scripts/check_targets.py tile build/tile/9_final.odb \
        --spef build/tile/views/llrc_tile_slow.spef --sdc flow/sdc/llrc_tile.func.sdc --slvt-max 1
"""

import argparse
import os
import re
import shutil
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR   = os.path.dirname(SCRIPT_DIR)
sys.path.insert(0, SCRIPT_DIR)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT  = 53.0
UTILIZATION_BAND = 1.0
CHANNEL_MAX_UM   = 12.0
SLVT_MAX_PCT     = 28.0
SLVT_SUFFIX      = "_ASAP7_75t_SL"
TILE_MASTER      = "llrc_tile"
TILE_RTL         = "rtl/tile/llrc_tile.sv"
CLOCK_CORNERS    = ("slow", "fast")
SESSION_TECH     = None


class CheckFailure(Exception):
    pass


class Findings:
    """Rows of (item, value, verdict) in the form the floorplan checks fill."""

    def __init__(self):
        self.failures = []
        self.rows = []

    def report(self, item, value, verdict="info"):
        self.rows.append((item, value, verdict))

    def check(self, item, value, passed, reason):
        self.rows.append((item, value if passed else f"{value}: {reason}", "ok" if passed else "FAIL"))
        if not passed:
            self.failures.append(item)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def reexec_under_openroad():
    tool = shutil.which("openroad")
    if tool is None:
        raise CheckFailure("openroad is not on PATH, and the odb module needs it")
    os.execv(tool, [tool, "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])


def require(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailure(f"{what} {path} is missing")
    return path


def load_reference(path):
    """Revision A's database, read apart from the one under test."""
    import odb

    require(path, "reference database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckFailure(f"{path} holds no design")
    return chip.getBlock()


def tightened(name, value, limit, upper=True):
    """The limit to apply; a looser one than the specification's is refused."""
    if value is None:
        return limit
    if (upper and value > limit) or (not upper and value < limit):
        raise CheckFailure(f"--{name} {value:g} is looser than the specification's {limit:g}")
    return value


def rtl_port_bits(path, module):
    """Every bit of an ANSI module header, as the netlist names it."""
    import check_floorplan

    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not found:
        raise CheckFailure(f"no module {module} in {path}")
    position = found.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = check_floorplan.skip_parentheses(text, position + parameters.end() - 1)
    opening = text.index("(", position)
    header = text[opening + 1:check_floorplan.skip_parentheses(text, opening) - 1]
    names = []
    for entry in check_floorplan.split_top_level(header):
        name = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[[^\]]*\]", " ", entry))[-1]
        ranges = re.findall(r"\[([^\]]*)\]", entry)
        if not ranges:
            names.append(name)
            continue
        bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", ranges[0])
        if len(ranges) > 1 or not bounds:
            raise CheckFailure(f"cannot read the width of port {name} in {path}")
        high, low = sorted((int(bounds.group(1)), int(bounds.group(2))), reverse=True)
        names += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return names


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------
def tcl(design, command):
    """Run Tcl in the OpenROAD session; an error stops the check."""
    design.evalTclString("set ::check_status [catch {" + command + "} ::check_result]")
    status = design.evalTclString("set ::check_status")
    result = design.evalTclString("set ::check_result")
    if status != "0":
        raise CheckFailure(f"'{command.strip().splitlines()[0]}' failed: {result}")
    return result


def open_design(database, tile_views):
    """Database and Liberty of every clock corner in the OpenROAD session."""
    from openroad import Design, Tech

    if "FLOW_HOME" not in os.environ:
        raise CheckFailure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    # The session's Tech must outlive the Design, or the first Tcl call crashes
    global SESSION_TECH
    SESSION_TECH = Tech()
    design = Design(SESSION_TECH)
    tcl(design, f"source {ROOT_DIR}/flow/lib/kit.tcl")
    tcl(design, f"kit_read_liberty {{{' '.join(CLOCK_CORNERS)}}}")
    if tile_views:
        for corner in CLOCK_CORNERS:
            model = require(os.path.join(tile_views, f"llrc_tile_{corner}.lib"), "tile timing model")
            tcl(design, f"read_liberty -corner {corner} {model}")
    tcl(design, f"read_db {require(database, 'database')}")
    return design


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("DECAP", "FILLER"))


def cell_totals(block):
    unit = block.getDbUnitsPerMicron()
    totals = {"cells": 0, "slvt": 0, "cell_area": 0.0, "slvt_area": 0.0, "tap_area": 0.0, "macro_area": 0.0,
              "blocks": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit ** 2
        if master.isBlock():
            if master.getName() == TILE_MASTER:
                totals["blocks"] += 1
            else:
                totals["macro_area"] += area
        elif master.getType() == "CORE_WELLTAP":
            totals["tap_area"] += area
        elif not is_fill(master):
            totals["cells"] += 1
            totals["cell_area"] += area
            if master.getName().endswith(SLVT_SUFFIX):
                totals["slvt"] += 1
                totals["slvt_area"] += area
    return totals


def check_utilization(findings, block, target, band):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit ** 2
    totals = cell_totals(block)
    used = totals["cell_area"] + totals["tap_area"] + totals["macro_area"]
    percent = 100.0 * used / core_area
    findings.check("utilization", f"{percent:.2f}% ({totals['cell_area']:.1f} cells + {totals['tap_area']:.1f} taps + "
                   f"{totals['macro_area']:.1f} macros over {core_area:.1f} um2)", abs(percent - target) <= band,
                   f"the target is {target:g}% within {band:g} point")


def check_slvt(findings, block, limit, level):
    totals = cell_totals(block)
    if not totals["cells"]:
        findings.check("SLVT share", "no standard cells", False, "the database holds no standard cell")
        return
    counted = "hub cells" if level == "top" else "cells"
    area_share = 100.0 * totals["slvt_area"] / totals["cell_area"]
    count_share = 100.0 * totals["slvt"] / totals["cells"]
    findings.check("SLVT share of cell area", f"{area_share:.2f}% ({totals['slvt_area']:.1f} of "
                   f"{totals['cell_area']:.1f} um2 of {counted})", area_share <= limit, f"at most {limit:g}%")
    findings.check("SLVT share of cell count", f"{count_share:.2f}% ({totals['slvt']} of {totals['cells']} {counted})",
                   count_share <= limit, f"at most {limit:g}%")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def check_tile_pins(findings, block, rtl):
    import check_floorplan

    signal = {term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    expected = set(rtl_port_bits(rtl, TILE_MASTER))
    missing = sorted(expected - signal)
    strays = sorted(signal - expected)
    findings.check("signal pins against the RTL", f"{len(signal)} of {len(expected)} bits", not missing and not strays,
                   "; ".join(part for part in (missing and f"missing {', '.join(missing[:5])}",
                                               strays and f"not in the RTL {', '.join(strays[:5])}") if part))
    check_floorplan.check_pins(findings, block, check_floorplan.rtl_port_order(rtl, TILE_MASTER))


# ----------------------------------------------------------------------------
# Tiles and channels
# ----------------------------------------------------------------------------
def tile_boxes(findings, block):
    from check_top_floorplan import NORTH_ROW, SOUTH_ROW

    tiles = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER}
    expected = set(NORTH_ROW + SOUTH_ROW)
    if set(tiles) != expected:
        findings.check("tile instances", f"{len(tiles)} of {TILE_MASTER}", False, f"the floorplan has {sorted(expected)}")
        return None
    return tiles


def check_channels(findings, block, tiles, limit):
    from check_top_floorplan import NORTH_ROW, SOUTH_ROW

    unit = block.getDbUnitsPerMicron()
    between_columns = []
    for row in (NORTH_ROW, SOUTH_ROW):
        for west, east in zip(row, row[1:]):
            between_columns.append((f"{west}/{east}", (tiles[east].xMin() - tiles[west].xMax()) / unit))
    between_rows = [(f"{north}/{south}", (tiles[north].yMin() - tiles[south].yMax()) / unit)
                    for north, south in zip(NORTH_ROW, SOUTH_ROW)]
    for item, widths in (("channels between columns (x)", between_columns), ("channels between rows (y)", between_rows)):
        bad = [f"{pair} {width:.3f} um" for pair, width in widths if not 0 < width <= limit]
        low = min(width for _, width in widths)
        high = max(width for _, width in widths)
        findings.check(item, f"{low:.3f} to {high:.3f} um over {len(widths)}", not bad,
                       f"outside 0 to {limit:g} um: {'; '.join(bad)}")


# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
LATENCY_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$")
SKEW_LINE    = re.compile(r"^\s*(-?[\d.]+)\s+skew$")
SINK_LINE    = re.compile(r"^\s*(-?[\d.]+\s+)?(-?[\d.]+\s+)?network latency\s+(\S+)$")
OTHER_LINES  = re.compile(r"^(\s*min\s+max|\s*-?[\d.]+\s+-?[\d.]+\s+(source|internal clock) latency|-+|"
                          r"fall -> fall|rise -> rise)$")


def parse_latency(text):
    """{clock: (min, max, skew, earliest pin, latest pin)} of the rising edge."""
    found = {}
    clock = edge = None
    sinks = []
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or OTHER_LINES.match(line):
            if stripped.endswith("-> rise") or stripped.endswith("-> fall"):
                edge = stripped.split()[0]
                sinks = []
            continue
        words = stripped.split()
        if words[0] == "Clock" and len(words) == 2:
            clock, edge = words[1], None
            continue
        sink = SINK_LINE.match(line)
        latency = LATENCY_LINE.match(line)
        skew = SKEW_LINE.match(line)
        if clock is None or edge is None or not (sink or latency or skew):
            raise CheckFailure(f"report_clock_latency line not understood: '{line}'")
        if edge != "rise":
            continue
        if sink:
            sinks.append(sink.group(3))
        elif latency:
            found[clock] = [float(latency.group(1)), float(latency.group(2)), None, sinks[:1], sinks[-1:]]
        elif clock in found:
            found[clock][2] = float(skew.group(1))
    for clock, (low, high, skew, first, last) in found.items():
        if skew is None or not first:
            raise CheckFailure(f"report_clock_latency gave no skew or sink pins for {clock}")
    return found


def report_clocks(findings, design, spef, sdc, level):
    tcl(design, f"read_spef {require(spef, 'parasitics')}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {require(sdc, 'constraints')}")
    units = tcl(design, "format %s%s [sta::unit_scale_abbreviation time] [sta::unit_suffix time]")
    sinks = "hub registers and tile clock pins with the tile model's insertion" if level == "top" \
        else "registers and macros"
    for corner in CLOCK_CORNERS:
        text = tcl(design, "sta::redirect_string_begin\n"
                           f"report_clock_latency -include_internal_latency -scenes {corner} -digits 1\n"
                           "sta::redirect_string_end")
        clocks = parse_latency(text)
        if not clocks:
            findings.check(f"clock tree {corner}", "no clock latency reported", False, "no propagated clock reaches a sink")
        for clock, (low, high, skew, first, last) in sorted(clocks.items()):
            findings.report(f"clock {clock} {corner}", f"insertion {low:.1f} to {high:.1f} {units}, skew {skew:.1f} "
                            f"{units} over {sinks}, earliest {first[0]}, latest {last[0]}, no limit")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("database", help="the level's final database, .odb")
    parser.add_argument("--spef", required=True, help="the level's extracted parasitics")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints of the level")
    parser.add_argument("--tile-views", help="folder of the tile's timing models, for the top")
    parser.add_argument("--reference", help="revision A's final database, when the database is revision B")
    parser.add_argument("--rtl", default=os.path.join(ROOT_DIR, TILE_RTL), help="RTL file with the tile's header")
    parser.add_argument("--utilization-band", type=float, help=f"points either side of {UTILIZATION_PCT:g}%%")
    parser.add_argument("--channel-max", type=float, help="widest channel, um")
    parser.add_argument("--slvt-max", type=float, help="largest SLVT share, %%")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        reexec_under_openroad()
    from openroad import get_db_block

    band = tightened("utilization-band", args.utilization_band, UTILIZATION_BAND)
    channel_max = tightened("channel-max", args.channel_max, CHANNEL_MAX_UM)
    slvt_max = tightened("slvt-max", args.slvt_max, SLVT_MAX_PCT)
    if args.level == "top" and not args.tile_views:
        raise CheckFailure("the top needs --tile-views")
    if args.level == "tile" and (args.reference or args.tile_views):
        raise CheckFailure("--reference and --tile-views apply to the top alone")
    if not args.database.endswith(".odb"):
        raise CheckFailure(f"{args.database} is not an OpenROAD database (.odb)")

    design = open_design(args.database, args.tile_views)
    block = get_db_block()
    if block is None or block.getName() != ("llrc_tile" if args.level == "tile" else "llrc_top"):
        raise CheckFailure(f"{args.database} does not hold the {args.level}")

    findings = Findings()
    if args.level == "tile":
        check_utilization(findings, block, UTILIZATION_PCT, band)
        check_slvt(findings, block, slvt_max, "tile")
        check_tile_pins(findings, block, require(args.rtl, "tile RTL"))
    else:
        import check_top_floorplan

        check_slvt(findings, block, slvt_max, "top")
        tiles = tile_boxes(findings, block)
        if tiles is not None:
            check_channels(findings, block, tiles, channel_max)
            hub_floor = max(tiles[name].yMax() for name in check_top_floorplan.NORTH_ROW)
            check_top_floorplan.check_pins(findings, block, hub_floor)
        if args.reference:
            check_top_floorplan.check_revision(findings, block, load_reference(args.reference))
    report_clocks(findings, design, args.spef, args.sdc, args.level)

    words = {"ok": "PASS", "FAIL": "FAIL", "info": "INFO"}
    width = max(len(item) for item, _, _ in findings.rows)
    for item, value, verdict in findings.rows:
        print(f"{words[verdict]:<4}  {item:<{width}}  {value}")
    if findings.failures:
        print(f"TARGETS FAIL: {args.database}: {len(findings.failures)} failed ({', '.join(findings.failures)})")
        return 1
    print(f"TARGETS PASS: {args.database}: every target met")
    return 0


# The floorplan checks' helpers stop with sys.exit on input they cannot read
if __name__ == "__main__":
    try:
        status = main()
    except CheckFailure as failure:
        print(f"TARGETS FAIL: check could not run: {failure}")
        status = 1
    except SystemExit as stop:
        if stop.code in (0, None):
            raise
        print(f"TARGETS FAIL: check could not run: {stop.code}")
        status = 1
    except BaseException as error:
        print(f"TARGETS FAIL: check stopped on {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
