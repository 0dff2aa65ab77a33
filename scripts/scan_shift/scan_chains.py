#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py    Traces scan chains and writes the shift harness
# ------------------------------------------------------------------------------
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = ("RVT", "LVT", "SLVT")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        for group, date in GROUPS.items():
            name = f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib"
            path = PLATFORM / "lib" / "NLDM" / name
            files.append(path if path.exists() else path.with_name(name + ".gz"))
    return files


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        raise ChainError(f"yosys failed, see {log}")


def chain_of(index, start, module, loads):
    """Follows one chain from its scan_in bit to scan_out, through buffers and inverters."""
    cells = module["cells"]
    scan_out = module["ports"]["scan_out"]["bits"][index]
    flops = []
    inversions = 0
    bit = start
    while True:
        ends = []
        pending = [(bit, 0)]
        while pending:
            net, inverted = pending.pop()
            for cell, pin in loads.get(net, []):
                if cell is None:
                    if net == scan_out:
                        ends.append((None, inverted))
                    continue
                kind = cells[cell]["type"]
                outputs = [name for name, way in cells[cell]["port_directions"].items() if way == "output"]
                if pin == "SI" and "SE" in cells[cell]["connections"]:
                    ends.append((cell, inverted))
                elif BUFFER.match(kind) or INVERTER.match(kind):
                    pending.append((cells[cell]["connections"][outputs[0]][0],
                                    inverted ^ bool(INVERTER.match(kind))))
        ends = list(dict.fromkeys(ends))
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(cell or "scan_out" for cell, _ in ends) or "nothing"
            raise ChainError(f"chain {index} after {where} reaches {found}")
        cell, inverted = ends[0]
        inversions += inverted
        if cell is None:
            return flops, inversions % 2
        if cell in flops:
            raise ChainError(f"chain {index} loops at {cell}")
        flops.append(cell)
        connections = cells[cell]["connections"]
        if "QN" in connections:
            inversions += 1
            bit = connections["QN"][0]
        else:
            bit = connections["Q"][0]


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift harness")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="flit_tracer")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", default="build/own/scan")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    libraries = " ".join(str(path) for path in liberty_files())
    macros = " ".join(args.macro_model)

    # Netlist with the cells' pin directions
    try:
        yosys(f"read_liberty -lib {libraries}; "
              + (f"read_verilog -sv -lib {macros}; " if macros else "")
              + f"read_verilog {args.netlist}; hierarchy -top {args.top}; "
              + f"write_json {out}/netlist.json", out / "netlist.log")
        yosys(f"read_liberty -ignore_miss_func {libraries}; write_verilog -noattr {out}/cells.v",
              out / "cells.log")
    except ChainError as error:
        print(f"FAIL scan netlist: {error}")
        return 1
    module = json.loads((out / "netlist.json").read_text())["modules"][args.top]

    # Loads of every net bit, with None for an output port
    loads = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                loads.setdefault(bit, []).append((None, name))

    # Chains
    ports = module["ports"]
    width = len(ports["scan_in"]["bits"])
    chains = []
    failed = False
    for index, bit in enumerate(ports["scan_in"]["bits"]):
        try:
            flops, inverted = chain_of(index, bit, module, loads)
        except ChainError as error:
            print(f"FAIL scan trace: {error}")
            failed = True
            continue
        chains.append((flops, inverted))
    if failed or not chains:
        return 1
    on_chains = {flop for flops, _ in chains for flop in flops}
    scan_flops = [name for name, cell in module["cells"].items() if "SI" in cell["connections"]]
    off_chains = sorted(set(scan_flops) - on_chains)

    with open(out / "chains.txt", "w") as report:
        for index, (flops, inverted) in enumerate(chains):
            line = (f"chain {index}  length {len(flops):5d}  {'inverted' if inverted else 'true    '}"
                    f"  {flops[0]} .. {flops[-1]}")
            print(line)
            report.write(line + "\n")
        line = f"scan flops on no chain: {len(off_chains)}"
        print(line)
        report.write(line + "\n" + "".join(f"  {name}\n" for name in off_chains))

    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {width};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(flops)) for flops, _ in chains)}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(inverted) for _, inverted in chains)}}};\n")

    # Harness: scan ports driven, every other input held low
    connections = []
    for name, port in ports.items():
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif port["direction"] == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    (out / "scan_harness.sv").write_text(
        "module scan_harness (\n"
        "  input  logic scan_clk,\n"
        f"  input  logic [{width - 1}:0] scan_in,\n"
        f"  output logic [{width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {args.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")

    # Cells that Liberty gives no function: clock gates get a latch model, and
    # physical cells without pins an empty one
    modelled = set(re.findall(r"^module (\S+)\(", (out / "cells.v").read_text(), re.M))
    macro_names = set()
    for path in args.macro_model:
        macro_names.update(re.findall(r"^module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    extra = []
    for kind in sorted({cell["type"] for cell in module["cells"].values()} - modelled - macro_names):
        used = any(cell["connections"] for cell in module["cells"].values() if cell["type"] == kind)
        if kind.startswith("ICG"):
            extra.append(f"module {kind} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n"
                         "  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
        elif not used:
            extra.append(f"module {kind} ();\nendmodule\n")
        else:
            print(f"FAIL no model for cell {kind}")
            return 1
    (out / "extra_cells.v").write_text("".join(extra))
    return 0


if __name__ == "__main__":
    sys.exit(main())
