#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check in Icarus, RTL or netlist
# ============================================================================
"""Seen to fail on a tile netlist whose reset input is cut:

    sed 's/(.A(rst_n),/(.A(floating_reset),/' build/tile/9_final.v > /tmp/bad_tile.v
    python3 scripts/xcheck.py --netlist /tmp/bad_tile.v --top llrc_tile --build /tmp/xcheck_bad
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_shift  # noqa: E402

KIT_CELLS    = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL  = "rtl/common/fakeregfile_128x64.v"
BENCHES      = {"llrc_top": ("llrc_xcheck_tb", "tb/xcheck/llrc_xcheck_tb.sv"),
                "llrc_tile": ("llrc_xcheck_tile_tb", "tb/xcheck/llrc_xcheck_tile_tb.sv")}
TIMEOUT_S    = 1800


class CheckFailure(Exception):
    pass


def rtl_sources(flow_home):
    kit_cells = os.path.join(flow_home, KIT_CELLS)
    if not os.path.isfile(kit_cells):
        raise CheckFailure(f"kit cell models not found at {kit_cells}")
    design = json.load(open("design.json"))
    return design["files"] + [MACRO_MODEL, kit_cells]


# Netlists run on the kit's RVT models whatever the flavour, each flop behind
# a 10 ps clock-to-output delay, with the netlist copies of the scan check
def netlist_sources(flow_home, netlists, build):
    kit_files = [os.path.join(flow_home, scan_shift.KIT_DIRECTORY, name) for name in scan_shift.KIT_FILES]
    for path in kit_files + [MACRO_MODEL] + netlists:
        if not os.path.isfile(path):
            raise CheckFailure(f"{path} not found")
    cell_ports = scan_shift.read_cell_ports(kit_files + [MACRO_MODEL])
    sequential = set()
    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(build, f"sim_{index}_{os.path.basename(path)}")
        sequential |= scan_shift.write_netlist_copy(path, copy)
        copies.append(copy)
    wrappers = os.path.join(build, "sim_flops.v")
    scan_shift.write_wrappers(sequential, cell_ports, wrappers)
    return copies + [wrappers, MACRO_MODEL] + kit_files


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build/xcheck")
    parser.add_argument("--netlist", help="final netlist of a level, in place of the RTL")
    parser.add_argument("--top", choices=sorted(BENCHES), default="llrc_top", help="module of the netlist")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks under the level")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} not found")
    if args.block and not args.netlist:
        raise CheckFailure("--block needs --netlist")
    if args.top != "llrc_top" and not args.netlist:
        raise CheckFailure("the RTL check runs on llrc_top")
    bench_top, bench = BENCHES[args.top]
    if not os.path.isfile(bench):
        raise CheckFailure(f"{bench} not found")

    # Sources
    os.makedirs(args.build, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if args.netlist:
        sources = netlist_sources(flow_home, args.block + [args.netlist], args.build)
    else:
        sources = rtl_sources(flow_home)

    # Compile
    image = os.path.join(args.build, "xcheck.vvp")
    compile_log = os.path.join(args.build, "compile.log")
    command = ["iverilog", "-g2012", "-gno-assertions", "-gno-specify", "-s", bench_top, "-o", image] + sources + [bench]
    with open(os.path.join(args.build, "compile.cmd"), "w") as script:
        script.write(" ".join(command) + "\n")
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckFailure(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"simulation did not end within {TIMEOUT_S} s")
    with open(os.path.join(args.build, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or not lines[-1].startswith("XCHECK PASS"):
        raise CheckFailure("no passing verdict from the simulation")


if __name__ == "__main__":
    try:
        main()
    except (CheckFailure, scan_shift.CheckFailure) as failure:
        print(f"XCHECK FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"XCHECK FAIL: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
