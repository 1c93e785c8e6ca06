#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "macros" / "fakeregfile_128x64.sv"
CASES = ROOT / "tests" / "cases"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
VTS = ("LVT", "RVT", "SLVT")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THREADS = "2"

CHAIN_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops\s*$", re.M)
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
INSTANCE_HEAD = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}

# latch_posedge_precontrol: the enable is latched while the clock is low
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

HARNESS = """#include "Vdut.h"
#include "verilated.h"
#include <cstdio>

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vdut dut{&context};
  FILE* stimulus = fopen(argv[1], "r");
  FILE* response = fopen(argv[2], "w");
  if (!stimulus || !response) return 2;

  dut.scan_en = 1;
@HOLD@
  dut.eval();

  unsigned mask;
  unsigned long long value;
  while (fscanf(stimulus, "%x %llx", &mask, &value) == 2) {
    dut.scan_in = value;
    dut.eval();
    fprintf(response, "%llx\\n", (unsigned long long)dut.scan_out);
@PULSES@
  }
  dut.final();
  fclose(response);
  return 0;
}
"""


class Failure(Exception):
    pass


def log(text):
    print(text, flush=True)


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def read_chains(path):
    if not path.is_file():
        raise Failure(f"no chain list {path}")
    chains = {}
    for number, clock, count in CHAIN_LINE.findall(path.read_text()):
        if int(number) in chains:
            raise Failure(f"{path} lists chain {number} twice")
        chains[int(number)] = (clock, int(count))
    if not chains:
        raise Failure(f"{path} lists no scan chains")
    return chains


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[port] = (direction, width)
        self.instances = []
        for cell, instance, pins in INSTANCE.findall(body):
            if cell not in KEYWORDS:
                self.instances.append((cell, instance.strip(), pins))


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    modules = {name: Module(name, body) for name, _, body in MODULE.findall(path.read_text())}
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


# OpenROAD names some buffers after the nets they drive, which Verilator refuses, so such
# instances are renamed in a copy of the netlist
def simulation_copy(path, modules, folder):
    text = path.read_text()
    declared = {name.strip() for name in DECLARATION.findall(text)}
    own = [modules[name] for name, _, _ in MODULE.findall(text)]
    clashing = {instance for module in own for _, instance, _ in module.instances if instance in declared}

    def rename(match):
        name = match.group(2).strip()
        if name not in clashing:
            return match.group(0)
        return f"{match.group(1)}{name}_cell {match.group(3)}"

    text = INSTANCE_HEAD.sub(rename, text)
    copy = folder / f"{own[0].name}.v"
    write_if_changed(copy, text)
    return copy, len(clashing)


# cells under a module, through its hierarchy
def count_cells(modules, name, wanted=lambda cell: True):
    count = 0
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            count += count_cells(modules, cell, wanted)
        elif wanted(cell):
            count += 1
    return count


def scan_flops(modules, name):
    return count_cells(modules, name, lambda cell: cell.startswith("SDFH"))


def top_module(modules, path):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {tops}")
    return tops[0]


# expected length and clock of every chain at the netlist's scan ports
def expected_chains(args, modules, top):
    own = read_chains(args.chains)
    ports = modules[top].ports
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            raise Failure(f"{top} has no port {port}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise Failure(f"{top}: scan_in has {width} bits, scan_out {ports['scan_out'][1]}")
    if width > 64:
        raise Failure(f"{top}: {width} chains, the testbench takes at most 64")

    total = scan_flops(modules, top)
    listed = sum(count for _, count in own.values())
    expected = dict(own)

    if args.partition_netlist:
        part_modules = read_netlist(args.partition_netlist)
        part = top_module(part_modules, args.partition_netlist)
        part_chains = read_chains(args.partition_chains)
        part_flops = scan_flops(part_modules, part)
        part_listed = sum(count for _, count in part_chains.values())
        log(f"{part}: {part_flops} scan flops in the netlist, {part_listed} on its chains")
        if part_flops != part_listed:
            raise Failure(f"{part} netlist has {part_flops} scan flops, its chains list {part_listed}")
        copies = sum(1 for cell, _, _ in modules[top].instances if cell == part)
        if not copies:
            raise Failure(f"{top} holds no instance of {part}")
        per_part = len(part_chains)
        for chain in range(copies * per_part):
            if chain in expected:
                raise Failure(f"chain {chain} is listed at the top and in {part}")
            expected[chain] = part_chains[chain % per_part]
        modules.update(part_modules)
        total = scan_flops(modules, top)
        listed += copies * part_listed

    log(f"{top}: {total} scan flops in the netlist, {listed} on its chains")
    if total != listed:
        raise Failure(f"{top} netlist has {total} scan flops, the chains list {listed}")
    missing = sorted(set(range(width)) - set(expected))
    extra = sorted(set(expected) - set(range(width)))
    if missing or extra:
        raise Failure(f"{top}: chains without a count {missing}, counts without a chain {extra}")
    for clock, _ in expected.values():
        if ports.get(clock, ("", 0))[0] != "input":
            raise Failure(f"{top} has no clock input {clock}")
    return expected


def kit_libs():
    libs = []
    for vt in VTS:
        for group in LIB_GROUPS:
            found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {vt} Liberty under {KIT_LIB}")
            libs.append(found[0])
    return libs


# functional models from the kit's Liberty; clock gates by hand, since yosys reads no statetable
def cell_models(folder, out, modules):
    folder.mkdir(parents=True, exist_ok=True)
    generated = folder / "cells.v"
    if not generated.exists():
        script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in kit_libs())
        partial = f"{generated}.{os.getpid()}"
        script += f"write_verilog -noattr {partial}\n"
        (folder / "cells.ys").write_text(script)
        with open(folder / "yosys.log", "w") as output:
            status = subprocess.run(["yosys", "-q", "-s", str(folder / "cells.ys")], stdout=output, stderr=subprocess.STDOUT)
        if status.returncode:
            raise Failure(f"yosys could not read the kit's Liberty, see {folder / 'yosys.log'}")
        os.replace(partial, generated)
    known = set(re.findall(r"^module (\S+)\(", generated.read_text(), re.M))
    known.add(SRAM_MODEL.stem)

    extra = []
    for cell, pins in sorted({(cell, bool(pins.strip())) for module in modules.values()
                              for cell, _, pins in module.instances}):
        if cell in known or cell in modules:
            continue
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif not pins:
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            raise Failure(f"no model for cell {cell}")
        known.add(cell)
    own = out / "cells_extra.v"
    write_if_changed(own, "\n".join(extra))
    return [generated, own, SRAM_MODEL]


def clock_dividers(expected):
    dividers = {}
    for chain in sorted(expected):
        clock = expected[chain][0]
        if clock not in dividers:
            dividers[clock] = len(dividers) + 1
    return dividers


def build(out, top, ports, dividers, sources):
    hold = [f"  dut.{port} = 1;" for port in ("rst_n", "mgmt_rst_n") if ports.get(port, ("",))[0] == "input"]
    hold += [f"  dut.{clock} = 0;" for clock in dividers]
    pulses = []
    for bit, clock in enumerate(dividers):
        pulses.append(f"    if (mask & {1 << bit}) {{ dut.{clock} = 1; dut.eval(); dut.{clock} = 0; dut.eval(); }}")
    harness = out / "harness.cpp"
    write_if_changed(harness, HARNESS.replace("@HOLD@", "\n".join(hold)).replace("@PULSES@", "\n".join(pulses)))

    command = ["verilator", "--cc", "--exe", "--build", "-j", THREADS, "--build-jobs", THREADS,
               "--prefix", "Vdut", "--top-module", top, "-Mdir", str(out / "obj"), "-o", "sim",
               "--x-assign", "unique", "--x-initial", "unique", "--no-timing",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += [str(source) for source in sources] + [str(harness)]
    start = time.monotonic()
    with open(out / "verilator.log", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if status.returncode:
        tail = (out / "verilator.log").read_text().splitlines()[-20:]
        raise Failure("Verilator build failed:\n" + "\n".join(tail))
    return time.monotonic() - start


def prbs(seed, length):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(length)]


# each chain gets its own sequence, advanced on its own clock's pulses; the second clock pulses
# every other step, so a flop on the wrong clock breaks its chain's sequence
def stimulus(expected, dividers, seed):
    length = max(64, max(count for _, count in expected.values()))
    pulses, steps = {}, 0
    for clock, divider in dividers.items():
        longest = max(count for name, count in expected.values() if name == clock)
        pulses[clock] = length + 2 * longest + 16
        steps = max(steps, divider * pulses[clock])
    sequences = {chain: prbs(seed * 1000 + chain, pulses[clock]) for chain, (clock, _) in expected.items()}
    lines = []
    for step in range(steps):
        mask, value = 0, 0
        for bit, (clock, divider) in enumerate(dividers.items()):
            if step % divider == 0 and step // divider < pulses[clock]:
                mask |= 1 << bit
        for chain, (clock, _) in expected.items():
            index = min(step // dividers[clock], pulses[clock] - 1)
            value |= sequences[chain][index] << chain
        lines.append(f"{mask:x} {value:x}")
    return length, sequences, lines


def measure(chain, expected, sequence, samples, length):
    bits = "".join(map(str, samples))
    wanted = "".join(map(str, sequence))
    inverted = wanted.translate(str.maketrans("01", "10"))
    found = [(bits.find(pattern[:length]), parity) for parity, pattern in enumerate((wanted, inverted))]
    found = [(start, parity) for start, parity in found if start >= 0]
    if not found:
        return None, f"chain {chain}: its sequence never appears at scan_out"
    start, parity = min(found)
    pattern = (wanted, inverted)[parity]
    tail = bits[start:]
    for index, (seen, sent) in enumerate(zip(tail, pattern)):
        if seen != sent:
            return start, f"chain {chain}: sequence broken at bit {index} after {start} cycles"
    if parity != start % 2:
        return start, f"chain {chain}: {start} flops, but the sequence leaves {'inverted' if parity else 'true'}"
    if start != expected:
        return start, f"chain {chain}: {start} flops measured, {expected} expected"
    return start, None


def check(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    modules = read_netlist(args.netlist)
    top = top_module(modules, args.netlist)
    expected = expected_chains(args, modules, top)
    sources = cell_models(args.models or out.parent / "models", out, modules)
    for netlist in filter(None, (args.netlist, args.partition_netlist)):
        copy, renamed = simulation_copy(netlist, modules, out)
        sources.append(copy)
        if renamed:
            log(f"{netlist}: {renamed} instances renamed apart from their nets")
    log(f"{top}: {count_cells(modules, top)} cells, {len(expected)} chains")

    dividers = clock_dividers(expected)
    compile_time = build(out, top, modules[top].ports, dividers, sources)

    length, sequences, lines = stimulus(expected, dividers, args.seed)
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    status = subprocess.run([str(out / "obj" / "sim"), str(out / "stimulus.txt"), str(out / "response.txt"),
                             "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"])
    run_time = time.monotonic() - start
    if status.returncode:
        raise Failure(f"simulation stopped with status {status.returncode}")
    responses = [int(line, 16) for line in (out / "response.txt").read_text().split()]
    if len(responses) != len(lines):
        raise Failure(f"simulation gave {len(responses)} samples for {len(lines)} steps")

    failures = []
    log(f"{'chain':>5}  {'clock':<9} {'expected':>8} {'measured':>8}")
    for chain in sorted(expected):
        clock, count = expected[chain]
        divider = dividers[clock]
        samples = [(responses[step] >> chain) & 1 for step in range(0, len(responses), divider)]
        samples = samples[:len(sequences[chain])]
        measured, problem = measure(chain, count, sequences[chain], samples, length)
        shown = "-" if measured is None else str(measured)
        log(f"{chain:>5}  {clock:<9} {count:>8} {shown:>8}  {'FAIL' if problem else 'pass'}")
        if problem:
            failures.append(problem)
    log(f"time: build {compile_time:.0f} s, shift of {len(lines)} cycles {run_time:.0f} s, "
        f"total {time.monotonic() - started:.0f} s")
    for problem in failures:
        log(f"FAIL: {problem}")
    if failures:
        return 1
    log(f"PASS: {len(expected)} chains of {top} shift their {length}-bit sequences intact")
    return 0


# selftest: the small case must pass, and each fault made in a copy of it must fail
def set_pin(text, instance, pin, net):
    pattern = re.compile(rf"((?<!\S){re.escape(instance)}\s*\((?:[^;]*?))\.{pin}\(\s*[^()]*?\s*\)", re.S)
    changed, count = pattern.subn(rf"\1.{pin}({net})", text, count=1)
    if not count:
        raise Failure(f"selftest: no pin {pin} on {instance}")
    return changed


def pin_net(text, instance, pin):
    match = re.search(rf"(?<!\S){re.escape(instance)}\s*\([^;]*?\.{pin}\(\s*([^()]*?)\s*\)", text, re.S)
    if not match:
        raise Failure(f"selftest: no pin {pin} on {instance}")
    return match.group(1)


def add_cells(text, module, lines):
    head = text.index(f"module {module}")
    end = text.index("endmodule", head)
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def swap_inputs(text, first, second):
    a, b = pin_net(text, first, "SI"), pin_net(text, second, "SI")
    return set_pin(set_pin(text, first, "SI", b), second, "SI", a)


def bypass(text, flop, follower):
    return set_pin(text, follower, "SI", pin_net(text, flop, "SI"))


def invert(text, module, flop):
    net = pin_net(text, flop, "SI")
    text = set_pin(text, flop, "SI", "fault_inverted")
    return add_cells(text, module, ["  wire fault_inverted;",
                                    f"  INVx1_ASAP7_75t_L fault_inverter (.A({net}), .Y(fault_inverted));"])


def tie_enable(text, module, flop):
    text = set_pin(text, flop, "SE", "fault_low")
    return add_cells(text, module, ["  wire fault_low;", "  TIELOx1_ASAP7_75t_L fault_tie (.L(fault_low));"])


def loose_flop(text, module):
    return add_cells(text, module, ["  wire fault_q;",
                                    "  SDFHx1_ASAP7_75t_L fault_flop (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_en), .QN(fault_q));"])


def selftest(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    top_text = (CASES / "scan_shift_top.v").read_text()
    part_text = (CASES / "scan_shift_part.v").read_text()
    top_chains = (CASES / "scan_shift_top.chains").read_text()
    part_chains = (CASES / "scan_shift_part.chains").read_text()

    # name, top netlist, partition netlist, top chains, expected failure (None: must pass)
    recounted = top_chains.replace("chain 4 on clk, 5", "chain 4 on clk, 6").replace("mgmt_clk, 3", "mgmt_clk, 2")
    cases = [
        ("intact", top_text, part_text, top_chains, None),
        ("cut", set_pin(top_text, "core_2", "SI", ""), part_text, top_chains,
         r"chain 4: its sequence never appears"),
        ("swapped", top_text, swap_inputs(part_text, "fast_1", "fast_3"), top_chains,
         r"chain 1: 2 flops measured, 4 expected"),
        ("shortened", bypass(top_text, "core_3", "core_4"), part_text, top_chains,
         r"chain 4: 4 flops measured, 5 expected"),
        ("miscounted", top_text, part_text, recounted, r"chain 4: 5 flops measured, 6 expected"),
        ("loose", loose_flop(top_text, "scan_case_top"), part_text, top_chains,
         r"netlist has 23 scan flops, the chains list 22"),
        ("inverted", invert(top_text, "scan_case_top", "core_2"), part_text, top_chains,
         r"chain 4: 5 flops, but the sequence leaves true"),
        ("captured", top_text, tie_enable(part_text, "scan_case_part", "gated_1"), top_chains,
         r"chain [02]: "),
        ("wrong_clock", set_pin(top_text, "register_1", "CLK", "clk"), part_text, top_chains, r"chain 5: "),
        ("missing", top_text, None, top_chains, r"no netlist"),
    ]
    failed = 0
    for name, top, part, chains, wanted in cases:
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        write_if_changed(folder / "top.v", top)
        write_if_changed(folder / "top.chains", chains)
        write_if_changed(folder / "part.chains", part_chains)
        part_path = folder / "part.v"
        if part is None:
            part_path.unlink(missing_ok=True)
        else:
            write_if_changed(part_path, part)
        command = [sys.executable, str(Path(__file__).resolve()), "check", "--netlist", str(folder / "top.v"),
                   "--chains", str(folder / "top.chains"), "--partition-netlist", str(part_path),
                   "--partition-chains", str(folder / "part.chains"), "--out", str(folder / "run"),
                   "--models", str(out / "models")]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (folder / "check.log").write_text(result.stdout)
        if wanted is None:
            ok = result.returncode == 0 and "PASS:" in result.stdout
        else:
            ok = result.returncode == 1 and re.search(rf"^FAIL: .*{wanted}", result.stdout, re.M) is not None
        reason = next((line for line in result.stdout.splitlines() if line.startswith(("FAIL", "PASS"))), "no verdict")
        log(f"{'pass' if ok else 'FAIL':<5}{name:<12} {reason}")
        failed += not ok
    if failed:
        log(f"FAIL: {failed} of {len(cases)} selftest cases")
        return 1
    log(f"PASS: {len(cases)} selftest cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a gate netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check", help="shift a sequence through every chain of a netlist")
    run.add_argument("--netlist", type=Path, required=True)
    run.add_argument("--chains", type=Path, required=True, help="the flow's placement log, or lines in its format")
    run.add_argument("--partition-netlist", type=Path)
    run.add_argument("--partition-chains", type=Path)
    run.add_argument("--out", type=Path, required=True)
    run.add_argument("--models", type=Path, help="folder of the cell models, made when absent")
    run.add_argument("--seed", type=int, default=1)
    test = commands.add_parser("selftest", help="the check must pass the small case and fail its faults")
    test.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "check" and bool(args.partition_netlist) != bool(args.partition_chains):
        parser.error("--partition-netlist and --partition-chains go together")
    try:
        return check(args) if args.command == "check" else selftest(args)
    except Failure as problem:
        log(f"FAIL: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
