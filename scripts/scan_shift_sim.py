#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_PATTERN = "asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"
THREADS = 4

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d+xp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZER = re.compile(r"(^|\.)u_sync_[a-z_]+\.(stage|q)\$")

# The kit's integrated clock gate has a state table, which read_liberty
# leaves out, so its model is written here.
CLOCK_GATE_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} ended with status {result.returncode}, see {log}")


# ============================================================================
# Netlist
# ============================================================================

def write_netlist(odb, work):
    script = work / "write_netlist.tcl"
    netlist = work / "netlist.v"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], work / "write_netlist.log", 600)
    return netlist


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(";") + 1:]
    instances = {}
    aliases = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
    for item in body.split(";"):
        item = item.strip()
        if not item or item.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if item.startswith("assign"):
            left, right = item[len("assign"):].split("=")
            aliases[unescape(left)] = unescape(right)
            continue
        match = statement.match(item)
        if not match:
            fail(f"unread netlist statement: {item[:80]}")
        cell, name, pins = match.groups()
        instances[unescape(name)] = (cell, {pin: unescape(net) for pin, net in connection.findall(pins) if net})
    return instances, aliases


# ============================================================================
# Chains by structure
# ============================================================================

class Netlist:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.alias = dict(aliases)
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.canonical(net), []).append((name, pin))

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net_of(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.canonical(net)

    def is_chained(self, instance):
        return self.net_of(instance, "SI") != self.net_of(instance, "D")

    # Next chain elements behind a net
    def next_links(self, net, port_nets):
        links = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_nets:
                links.append(("port", port_nets[net], parity))
            for name, pin in self.loads.get(net, ()):
                cell = self.instances[name][0]
                if pin == "SI" and SCAN_FLOP.match(cell) and self.is_chained(name):
                    links.append(("flop", name, parity))
                elif pin == "D" and LATCH.match(cell):
                    links.append(("latch", name, parity))
                elif pin == "A" and BUFFER.match(cell):
                    frontier.append((self.net_of(name, "Y"), parity))
                elif pin == "A" and INVERTER.match(cell):
                    frontier.append((self.net_of(name, "Y"), parity ^ 1))
        return links


def trace_chain(netlist, chain, port_nets, limit):
    net = netlist.canonical(f"scan_in[{chain}]")
    flops = []
    latches = []
    parity = 0
    while True:
        links = netlist.next_links(net, port_nets)
        if not links:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, latches, parity, f"ends after {len(flops)} registers, at {where}"
        if len(links) > 1:
            targets = ", ".join(str(link[1]) for link in links[:3])
            return flops, latches, parity, f"forks after {len(flops)} registers, into {targets}"
        kind, target, inversion = links[0]
        parity ^= inversion
        if kind == "port":
            if target != chain:
                return flops, latches, parity, f"reaches scan_out[{target}]"
            return flops, latches, parity, None
        if kind == "flop":
            flops.append(target)
            parity ^= 1
            net = netlist.net_of(target, "QN")
        else:
            latches.append(target)
            net = netlist.net_of(target, "Q")
        if net is None or len(flops) > limit:
            return flops, latches, parity, f"has no output after {target}"


# ============================================================================
# Simulation
# ============================================================================

def cell_models(netlist, work):
    models = work / "cells.v"
    if not models.exists():
        libraries = []
        for vt in ("RVT", "LVT", "SLVT"):
            libraries += sorted((PLATFORM / "lib" / "NLDM").glob(LIBERTY_PATTERN.format(vt=vt)))
        if not libraries:
            fail(f"no Liberty files under {PLATFORM}")
        reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
        run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}.tmp"], work / "cells.log", 600)
        Path(f"{models}.tmp").rename(models)

    known = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    known |= {path.stem for path in (ROOT / "macros").glob("*.sv")}
    extra = []
    unconnected = {}
    for cell, pins in netlist.instances.values():
        unconnected[cell] = unconnected.get(cell, True) and not pins
    for cell in sorted(unconnected):
        if cell in known:
            continue
        if CLOCK_GATE.match(cell):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
        elif unconnected[cell]:
            extra.append(f"\nmodule {cell} ();\nendmodule\n")
        else:
            fail(f"no simulation model for {cell}")
    (work / "extra_cells.v").write_text("".join(extra))
    return [models, work / "extra_cells.v"]


def simulate(netlist_file, models, work, pattern):
    binary = work / "obj_dir" / "Vscan_shift_tb"
    shutil.rmtree(work / "obj_dir", ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
        "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj_dir"),
        "-CFLAGS", "-O1", str(ROOT / "tests" / "scan" / "scan_shift_tb.sv"), str(netlist_file),
        *map(str, models), *map(str, sorted((ROOT / "macros").glob("*.sv"))),
    ]
    run(command, work / "verilator.log", 1200)

    pattern_file = work / "pattern.hex"
    capture_file = work / "capture.hex"
    pattern_file.write_text("".join(f"{word:02x}\n" for word in pattern))
    capture_file.unlink(missing_ok=True)
    run([str(binary), f"+pattern={pattern_file}", f"+capture={capture_file}", f"+cycles={len(pattern)}"],
        work / "simulation.log", 300)
    capture = [line.strip() for line in capture_file.read_text().split()]
    if len(capture) != len(pattern):
        fail(f"the bench wrote {len(capture)} of {len(pattern)} cycles")
    return [int(word, 16) if re.fullmatch(r"[0-9a-f]{2}", word) else None for word in capture]


# Delay and inversion of a chain
def observed_shift(sent, received, window):
    received_text = "".join("x" if bit is None else str(bit) for bit in received)
    sent_text = "".join(map(str, sent))
    inverted_text = sent_text.translate(str.maketrans("01", "10"))
    cycles = len(sent)
    for delay in range(1, cycles - window + 1):
        if received_text[delay:] == sent_text[:cycles - delay]:
            return delay, 0
        if received_text[delay:] == inverted_text[:cycles - delay]:
            return delay, 1
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of the stitched netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="stitched database, written out as Verilog first")
    source.add_argument("--netlist", type=Path, help="stitched Verilog netlist")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan" / "sim")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.odb:
        if not args.odb.exists():
            fail(f"{args.odb} does not exist")
        netlist_file = write_netlist(args.odb.resolve(), work)
    else:
        if not args.netlist.exists():
            fail(f"{args.netlist} does not exist")
        netlist_file = args.netlist.resolve()

    netlist = Netlist(*read_netlist(netlist_file))
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    if not scan_flops:
        fail(f"{netlist_file} holds no scan flops")
    port_nets = {netlist.canonical(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    traces = [trace_chain(netlist, chain, port_nets, len(scan_flops)) for chain in range(CHAINS)]
    # The run fills the longest chain and then unloads a whole chain of new
    # bits, with a margin. A cut chain ends its trace early, so the balanced
    # length is the least.
    longest = max(max(len(flops) for flops, _, _, _ in traces), len(scan_flops) // CHAINS + 1)
    window = 64
    cycles = 2 * longest + window

    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    received = simulate(netlist_file, cell_models(netlist, work), work, pattern)

    passed = 0
    failed = 0
    for chain, (flops, latches, parity, problem) in enumerate(traces):
        sent = [(word >> chain) & 1 for word in pattern]
        bits = [None if word is None else (word >> chain) & 1 for word in received]
        shift = observed_shift(sent, bits, window)
        seen = "no pattern at scan_out" if shift is None else \
            f"pattern after {shift[0]} cycles{', inverted' if shift[1] else ''}"
        lockups = f", lockup {', '.join(latches)}" if latches else ""
        if problem is None and shift == (len(flops), parity):
            passed += 1
            print(f"PASS chain {chain}: {len(flops)} registers{lockups}, {seen}")
        else:
            failed += 1
            expected = problem or f"{len(flops)} registers{', inverted' if parity else ''} expected"
            print(f"FAIL chain {chain}: {expected}, {seen}")

    # Synchronizer stages off the chains
    chained = {flop for flops, _, _, _ in traces for flop in flops}
    outside = [name for name in scan_flops if name not in chained]
    stray = [name for name in outside if not (SYNCHRONIZER.search(name) and not netlist.is_chained(name))]
    if stray:
        failed += 1
        print(f"FAIL coverage: {len(stray)} scan registers on no chain, first {stray[0]}")
    else:
        passed += 1
        print(f"PASS coverage: {len(chained)} of {len(scan_flops)} scan registers on chains, "
              f"{len(outside)} synchronizer stages left out")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
