#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed level: pushes a random pattern
through every chain at the shift clock and fails on any mismatch at scan_out.

    scan_shift.py --level igs_slice --odb build/.../3_place.odb \
                  --chains build/.../scan_chains.txt --out build/scan/igs_slice

At the top, --part adds a hardened partition's database, and --map gives a
top chain the length of a chain inside a partition (TOP:CHAINS:LOCAL), so that
every chain of the design shifts in one simulation. Each --clock is driven
with the same shift clock.

The netlist is written from the database, the cells are simulated from models
that Yosys makes of the kit's Liberty (functions only, no delays), and the
clock gate and SRAMs use the models in tb/models.
"""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"SCAN FAIL: {command[0]} exited {result.returncode}, see {log}")


def cell_models(out_dir):
    """Liberty functions of every flavour at SS, as Verilog modules."""
    models = os.path.join(out_dir, "cells.v")
    libs = []
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        if "SRAM" in path or "DFFHQN" in path:
            continue
        plain = os.path.join(out_dir, os.path.basename(path).replace(".gz", ""))
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source, open(plain, "w") as target:
                target.write(source.read())
        else:
            with open(path) as source, open(plain, "w") as target:
                target.write(source.read())
        libs.append(plain)
    if not libs:
        sys.exit(f"SCAN FAIL: no Liberty found in {LIB_DIR}")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
        os.path.join(out_dir, "cells.log"))

    # Tap, fill and decap cells have no logic ports
    with open(models, "a") as handle:
        for name in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1",
                     "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            for flavour in ("R", "L", "SL"):
                handle.write(f"module {name}_ASAP7_75t_{flavour}(); endmodule\n")
    return models


def write_netlist(odb, netlist, out_dir, name):
    tcl = os.path.join(out_dir, f"write_{name}.tcl")
    with open(tcl, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", tcl], os.path.join(out_dir, f"{name}.log"))


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, _instance = line.split()
            chains.setdefault(int(chain), []).append(int(position))
    if not chains:
        sys.exit(f"SCAN FAIL: no chain in {path}")
    lengths = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            sys.exit(f"SCAN FAIL: chain {chain} positions are not 0..{len(positions) - 1}")
        lengths[chain] = len(positions)
    return lengths


def write_bench(path, level, lengths, clocks, seed):
    clock = clocks[0]
    chain_count = max(lengths) + 1
    cycles = max(lengths.values()) + 64
    rng = random.Random(seed)
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"    reg {clock} = 1'b1;",
        *[f"    wire {other} = {clock};" for other in clocks[1:]],
        f"    reg [{chain_count - 1}:0] scan_in = 0;",
        f"    wire [{chain_count - 1}:0] scan_out;",
        "    integer errors = 0;",
        "    integer checks = 0;",
        "    integer edge_count = 0;",
        f"    reg [{cycles - 1}:0] pattern [0:{chain_count - 1}];",
        f"    {level} dut (" + "".join(f".{name}({name}), " for name in clocks)
        + ".scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        "",
        f"    always #5.0 {clock} = ~{clock};",
        "",
        "    initial begin",
    ]
    for chain in range(chain_count):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"        pattern[{chain}] = {cycles}'b{bits};")
    lines += [
        "    end",
        "",
        f"    always @(negedge {clock}) begin",
    ]
    for chain, length in sorted(lengths.items()):
        invert = length % 2
        lines += [
            f"        if (edge_count >= {length}) begin",
            "            checks = checks + 1;",
            f"            if (scan_out[{chain}] !== (pattern[{chain}][edge_count - {length}] ^ 1'b{invert})) begin",
            "                errors = errors + 1;",
            "                if (errors < 10)",
            f"                    $display(\"chain {chain} edge %0d: got %b\", edge_count, scan_out[{chain}]);",
            "            end",
            "        end",
        ]
    lines += [
        f"        if (edge_count < {cycles})",
        "            scan_in <= {" + ", ".join(
            f"pattern[{chain}][edge_count]" for chain in reversed(range(chain_count))) + "};",
        "    end",
        "",
        f"    always @(posedge {clock}) begin",
        "        edge_count <= edge_count + 1;",
        f"        if (edge_count == {cycles}) begin",
        "            if (checks == 0)",
        "                $display(\"SCAN FAIL: nothing checked\");",
        "            else if (errors != 0)",
        "                $display(\"SCAN FAIL: %0d of %0d bits wrong\", errors, checks);",
        "            else",
        f"                $display(\"SCAN PASS: %0d bits over {chain_count} chains\", checks);",
        "            $finish;",
        "        end",
        "    end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append")
    parser.add_argument("--part", action="append", default=[])
    parser.add_argument("--map", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    clocks = args.clock or ["clk"]

    os.makedirs(args.out, exist_ok=True)
    lengths = read_chains(args.chains)
    for entry in args.map:
        top_chain, chain_file, local_chain = entry.split(":")
        local = read_chains(chain_file)
        if int(local_chain) not in local:
            sys.exit(f"SCAN FAIL: {chain_file} has no chain {local_chain}")
        if int(top_chain) in lengths:
            sys.exit(f"SCAN FAIL: chain {top_chain} is given twice")
        lengths[int(top_chain)] = local[int(local_chain)]
    missing = sorted(set(range(max(lengths) + 1)) - set(lengths))
    if missing:
        sys.exit(f"SCAN FAIL: chains {missing} have no length")

    netlist = os.path.join(args.out, "netlist.v")
    write_netlist(args.odb, netlist, args.out, "netlist")
    netlists = [netlist]
    for index, odb in enumerate(args.part):
        part = os.path.join(args.out, f"part_{index}.v")
        write_netlist(odb, part, args.out, f"part_{index}")
        netlists.append(part)

    # Scan flip-flops in the netlist must match the chain file
    with open(netlist) as handle:
        scan_flops = len(re.findall(r"^\s*SDFH\w+\s", handle.read(), re.M))
    own_chains = read_chains(args.chains)
    if scan_flops != sum(own_chains.values()):
        sys.exit(f"SCAN FAIL: {scan_flops} scan flip-flops in the netlist, "
                 f"{sum(own_chains.values())} on the chains")

    models = cell_models(args.out)
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, args.level, lengths, clocks, args.seed)
    simulation = os.path.join(args.out, "sim")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, *netlists, models,
         "tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram_256x64.v",
         "tb/models/fakeram_256x128.v"], os.path.join(args.out, "build.log"))
    log = os.path.join(args.out, "sim.log")
    run(["vvp", "-n", simulation], log)
    with open(log) as handle:
        text = handle.read()
    verdicts = [line for line in text.splitlines() if line.startswith("SCAN ")]
    print(verdicts[-1] if verdicts else "SCAN FAIL: no verdict in the simulation log")
    print("chains: " + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))
    if not verdicts or not verdicts[-1].startswith("SCAN PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
