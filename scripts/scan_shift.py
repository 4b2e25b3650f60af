#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : trace and flush the scan chains of the stitched netlist
# =============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_DIR = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
CHAINS = 9
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
TIME_LIMIT_S = 1800


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"no netlist at {path}")
    text = path.read_text()
    header = re.search(r"\bmodule\s+divot_cxs\s*\(.*?\);", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise CheckError(f"{path} holds no module divot_cxs")
    body = text[header.end():end]

    instances = {}
    inputs = set()
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "output", "inout"):
            continue
        if keyword == "input":
            bus = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not bus:
                raise CheckError(f"unparsed line: {statement[:80]}")
            if bus.group(1):
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                inputs.update(f"{bus.group(3)}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(bus.group(3))
            continue
        if keyword == "assign":
            alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not alias:
                raise CheckError(f"unparsed line: {statement[:80]}")
            instances[f"assign {alias.group(1)}"] = ("BUF_ASSIGN", {"Y": alias.group(1), "A": alias.group(2)})
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise CheckError(f"unparsed line: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", cell.group(3)):
            if net.strip():
                pins[pin] = net.strip()
        instances[cell.group(2)] = (cell.group(1), pins)
    return instances, inputs


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pins)
    return drivers


# ---------------------------------------------------------------- chains
# Walk each chain from its scan output back to its scan input, counting
# flops and inverters. Every flop and every inverter inverts.
def trace_chain(index, drivers, inputs):
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in inputs:
            raise CheckError(f"chain {index} starts at input {net}, not scan_in[{index}]")
        if net in seen:
            raise CheckError(f"chain {index} loops at {net}")
        seen.add(net)
        if net not in drivers:
            raise CheckError(f"chain {index}: net {net} has no driver")
        name, master, pins = drivers[net]
        if master.startswith("SDFH"):
            flops.append(name)
            net = pins.get("SI", "")
        elif master.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins.get("A", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            raise CheckError(f"chain {index}: {net} is driven by {name} ({master}), "
                             "which is no buffer, inverter or scan flop")
    flops.reverse()
    return flops, inverters


def check_scan_enable(instances, drivers):
    for name, (master, pins) in instances.items():
        if not master.startswith("SDFH"):
            continue
        net = pins.get("SE", "")
        inversions = 0
        for _ in range(64):
            if net == "scan_en":
                break
            driver = drivers.get(net)
            if not driver or not driver[1].startswith(("BUF", "HB", "INV", "CKINV")):
                raise CheckError(f"SE of {name} is not driven by scan_en through buffers")
            inversions += driver[1].startswith(("INV", "CKINV"))
            net = driver[2].get("A", "")
        else:
            raise CheckError(f"SE of {name} passes more than 64 buffers")
        if inversions % 2:
            raise CheckError(f"SE of {name} takes scan_en inverted")


def trace_all(netlist):
    instances, inputs = read_netlist(netlist)
    drivers = drivers_of(instances)
    check_scan_enable(instances, drivers)
    chains = [trace_chain(index, drivers, inputs) for index in range(CHAINS)]

    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    stitched = [flop for flops, _ in chains for flop in flops]
    if len(stitched) != len(set(stitched)):
        raise CheckError("a scan flop lies on two chains")
    missing = sorted(scan_flops - set(stitched))
    if missing:
        raise CheckError(f"{len(missing)} scan flops lie on no chain, first {missing[0]}")

    report = netlist.parent / "reports" / "scan_chains.rpt"
    if report.is_file():
        for line in report.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                index, length = int(fields[0]), int(fields[2])
                if index < CHAINS and len(chains[index][0]) != length:
                    raise CheckError(f"chain {index} holds {len(chains[index][0])} flops, "
                                     f"the stitch report says {length}")
    return chains


# ---------------------------------------------------------------- cell models
# The platform's models carry RVT names. The netlist uses LVT and SLVT cells,
# which share their function, so each model is copied under both names.
def write_cells(work):
    text = []
    for file in CELL_FILES:
        source = (CELL_DIR / file).read_text()
        for module in re.findall(r"^module\s.*?^endmodule", source, re.S | re.M):
            text.append(module)
    cells = "\n\n".join(text)
    path = work / "cells.v"
    path.write_text("`timescale 1ns/10ps\n\n"
                    + cells.replace("_ASAP7_75t_R ", "_ASAP7_75t_L ") + "\n\n"
                    + cells.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ") + "\n")
    return path


# ---------------------------------------------------------------- simulation
def simulate(netlist, chains, work, seed):
    files = [write_cells(work), ROOT / "tests/scan/asap7_cells.v",
             *sorted((ROOT / "models").glob("*.sv")), netlist, ROOT / "tests/scan/tb_scan_shift.sv"]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{file}\n" for file in files))
    plusargs = []
    for index, (flops, inverters) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={(len(flops) + inverters) % 2}"]

    log = work / "sim.log"
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run([str(ROOT / "tools/sim.sh"), str(file_list), "tb_scan_shift",
                                     str(seed), *plusargs], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran over {TIME_LIMIT_S} s")
    seconds = time.monotonic() - start

    lines = log.read_text().splitlines()
    results = [line for line in lines if line.startswith("chain ")]
    for line in results:
        print(line)
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in lines) \
        and len(results) == CHAINS and all(line.endswith(" pass") for line in results)
    if not passed:
        verdict = next((line for line in lines if line.startswith("SCAN ")), None)
        raise CheckError(verdict or f"the simulation ended without a verdict (exit {status}), see {log}")
    return seconds


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of the stitched netlist "
                                     "and shift a pattern through it.")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/place/divot_cxs.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/dft/scan")
    parser.add_argument("--case", type=Path,
                        help="damage a copy of the netlist with this script and expect the shift to fail")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    work = options.work / (options.case.stem if options.case else "netlist")
    work.mkdir(parents=True, exist_ok=True)
    try:
        start = time.monotonic()
        chains = trace_all(options.netlist)
    except CheckError as error:
        print(f"scan shift FAIL: {error}")
        return 1
    print(f"traced {len(chains)} chains in {time.monotonic() - start:.1f} s")
    for index, (flops, inverters) in enumerate(chains):
        print(f"chain {index} length {len(flops)} inverters {inverters} "
              f"inverted {(len(flops) + inverters) % 2} from {flops[0]} to {flops[-1]}")

    # A case keeps the expectation of the good netlist and simulates a damaged
    # copy, so that the shift itself must find the fault.
    simulated = options.netlist
    if options.case:
        simulated = work / "damaged.v"
        subprocess.run([sys.executable, str(options.case), str(options.netlist), str(simulated)],
                       check=True)
    try:
        seconds = simulate(simulated, chains, work, options.seed)
    except CheckError as error:
        if options.case:
            print(f"{options.case.stem}: failed as expected: {error}")
            return 0
        print(f"scan shift FAIL: {error}")
        return 1
    if options.case:
        print(f"{options.case.stem}: the shift passed a broken chain")
        return 1
    print(f"scan shift pass, {sum(len(flops) for flops, _ in chains)} flops on {CHAINS} chains, "
          f"simulation {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
