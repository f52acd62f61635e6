#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cells
import netlist

BENCH = Path("scripts/scan_shift/scan_shift_tb.sv")
WRITE_NETLIST = Path("scripts/scan_shift/write_netlist.tcl")
CLOCK_GATE = Path("tb/models/ICGx1_ASAP7_75t_R.v")
SRAM_MODELS = {
    "fakeram_256x64": Path("tb/models/fakeram_256x64.sv"),
    "fakeram7_64x256": Path("tb/models/fakeram7_64x256.sv"),
}

# bits compared at each scan_out once the chain is full
COMPARED = 2000
NETLIST_TIMEOUT = 600
RUN_TIMEOUT = 900

SIMULATION_REPORT = [
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: Verilator .*"),
    re.compile(r"^- Verilator: \$finish at .*"),
    re.compile(r"^- Verilator: cpu .*"),
]


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        log.write_text(f"$ {' '.join(map(str, command))}\ntimed out after {timeout} s\n")
        fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    log.write_text(f"$ {' '.join(map(str, command))}\n{result.stdout}{result.stderr}")
    return result, time.monotonic() - start


def verilog(source, name, out, case):
    """the netlist as Verilog: a database is written out by OpenROAD, with the case applied first"""
    source = Path(source)
    if not source.is_file():
        fail(f"no netlist or database {source}")
    if source.suffix == ".v":
        if case:
            fail(f"a case needs a database, not {source}")
        return source
    if source.suffix != ".odb":
        fail(f"{source} is neither a database (.odb) nor a netlist (.v)")
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    target = out / f"{name}.v"
    target.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_ODB=str(source), SCAN_VERILOG=str(target), SCAN_CASE=case or "")
    log = out / f"{name}_netlist.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(WRITE_NETLIST)]
    result, seconds = run(command, log, NETLIST_TIMEOUT, environment)
    errors = [line for line in log.read_text().splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors or not target.is_file():
        print("\n".join(errors[:10]))
        fail(f"openroad returned {result.returncode} writing {target} from {source}, see {log}")
    for line in log.read_text().splitlines():
        if line.startswith("case: "):
            print(line)
    print(f"{name}: {target} written from {source} in {seconds:.0f} s")
    return target


def prbs(state, count):
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return state, bits


def pattern(length, seed):
    """runs of ones and zeros, alternating bits and a PRBS-15 sequence, repeated"""
    state = seed
    bits = []
    while len(bits) < length:
        bits += [1] * 32
        state, part = prbs(state, 97)
        bits += part
        bits += [0] * 32
        state, part = prbs(state, 97)
        bits += part
        bits += [0, 1] * 16
    return bits[:length]


def as_integer(bits):
    return int("".join(map(str, reversed(bits))), 2)


def follows(applied, observed, cycles, delay):
    """None, or whether observed is applied delayed by delay cycles and inverted"""
    window = cycles - delay
    mask = (1 << window) - 1
    difference = (observed >> delay) ^ (applied & mask)
    if difference == 0:
        return False
    if difference == mask:
        return True
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["caller", "euphonium"])
    parser.add_argument("--netlist", required=True, help="database (.odb) or netlist (.v) of the level")
    parser.add_argument("--partition", help="database or netlist of caller, for euphonium")
    parser.add_argument("--case", help="Tcl script applied to the database before the netlist is written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not Path(flow_home, "platforms/asap7").is_dir():
        fail(f"FLOW_HOME ({flow_home}) is not an ORFS flow folder")
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    if arguments.level == "euphonium" and not arguments.partition:
        fail("euphonium needs --partition, the netlist of caller")
    for path in [BENCH, WRITE_NETLIST, CLOCK_GATE, *SRAM_MODELS.values()]:
        if not path.is_file():
            fail(f"{path} is missing")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # netlists
    sources = {arguments.level: verilog(arguments.netlist, arguments.level, out, arguments.case)}
    if arguments.level == "euphonium":
        sources["caller"] = verilog(arguments.partition, "caller", out, None)
    modules = {}
    for name, path in sources.items():
        try:
            found = netlist.read(path)
        except netlist.NetlistError as error:
            fail(f"cannot read {path}: {error}")
        if name not in found:
            fail(f"{path} has no module {name}")
        modules[name] = found[name]

    # cell models
    used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    try:
        model_files, output_pins = cells.write_models(used, flow_home, CLOCK_GATE, SRAM_MODELS, out / "cells.v")
    except cells.ModelError as error:
        fail(f"cell models: {error}")

    # chains from the netlist
    problems = []
    partitions = {}
    try:
        if arguments.level == "euphonium":
            partitions["caller"] = netlist.Level(modules["caller"], {}, output_pins)
        level = netlist.Level(modules[arguments.level], partitions, output_pins)
    except netlist.NetlistError as error:
        fail(f"cannot trace the chains: {error}")
    for name, traced in [*partitions.items(), (arguments.level, level)]:
        for chain in traced.chains:
            if chain.fault:
                print(f"{name} chain {chain.index} broken: {chain.fault}")
                problems.append(f"{name} chain {chain.index} broken")
            else:
                print(f"{name} chain {chain.index}: {chain.describe()}")
        for fault in traced.faults:
            print(f"{name}: {fault}")
            problems.append(f"{name}: {fault}")

    chains = level.chains
    whole = [chain.flops for chain in chains if not chain.fault]
    counted = len(level.flops) + sum(len(partitions[instance.cell].flops)
                                     for instance in modules[arguments.level].instances if instance.cell in partitions)
    cycles = max(whole + [-(-counted // len(chains))]) + COMPARED

    # build
    defines = [f"-DCHAINS={len(chains)}"] + (["-DLEVEL_EUPHONIUM"] if arguments.level == "euphonium" else [])
    build = out / "obj"
    shutil.rmtree(build, ignore_errors=True)
    # each partition is verilated once as a block of its own, because eight inlined copies take
    # Verilator about 16 minutes on two cores against under five this way
    hierarchy = []
    if partitions:
        control = out / "partitions.vlt"
        control.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in partitions))
        hierarchy = ["--hierarchical", str(control)]
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", *defines, *hierarchy,
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", str(arguments.jobs), "--verilate-jobs", str(arguments.jobs), "--threads", "1",
               "-Mdir", str(build), "-o", "scan_shift", str(BENCH), *map(str, model_files),
               *[str(sources[name]) for name in partitions], str(sources[arguments.level])]
    # the outer make's job server would override the job count
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result, seconds = run(command, out / "build.log", arguments.build_timeout, environment)
    # a compiler that dies on a signal gives no verdict on the design. in one make signoff call,
    # cc1plus died of a bus error during the hierarchical build beside the other lanes' runs, and
    # the same build passed alone. such a build runs once more, with one job, and a second failure
    # of any kind fails the check.
    crash = re.search(r"internal compiler error.*|.*signal terminated program.*|.*\b(Bus error|Segmentation fault)\b.*",
                      result.stdout + result.stderr)
    again = result.returncode != 0 and crash is not None
    if again:
        print(f"verilator build: the compiler crashed after {seconds:.0f} s ({crash.group(0).strip()}), built again with one job")
        shutil.rmtree(build, ignore_errors=True)
        single = [("1" if previous in ("--build-jobs", "--verilate-jobs") else value)
                  for previous, value in zip([""] + command[:-1], command)]
        result, seconds = run(single, out / "build-again.log", arguments.build_timeout, environment)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"^%(Warning|Error)", line)]
    print(f"verilator build: {seconds:.0f} s, {len(messages)} warnings and errors")
    for line in messages[:10]:
        print(f"  {line}")
    if result.returncode != 0 or not (build / "scan_shift").is_file():
        fail(f"verilator returned {result.returncode}, see {out / ('build-again.log' if again else 'build.log')}")
    if messages:
        problems.append(f"{len(messages)} verilator warnings")

    # shift
    patterns = [pattern(cycles, 0x1ACE + 0x0F31 * index) for index in range(len(chains))]
    pattern_path = out / "pattern.txt"
    response_path = out / "response.txt"
    pattern_path.write_text("".join(
        "".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n" for cycle in range(cycles)))
    response_path.unlink(missing_ok=True)
    command = [str(build / "scan_shift"), f"+pattern={pattern_path}", f"+response={response_path}"]
    result, seconds = run(command, out / "run.log", RUN_TIMEOUT)
    lines = (result.stdout + result.stderr).splitlines()
    shifted = None
    for line in lines:
        match = re.fullmatch(r"SCAN_SHIFT cycles (\d+)", line)
        if match:
            shifted = int(match.group(1))
        elif not any(report.match(line) for report in SIMULATION_REPORT):
            problems.append(f"unparsed line from the simulation: {line}")
    print(f"shift: {shifted} cycles at 10 ns, scan_en high, {seconds:.1f} s")
    if result.returncode != 0 or shifted != cycles:
        fail(f"the simulation returned {result.returncode} after {shifted} of {cycles} cycles, see {out / 'run.log'}")
    response = response_path.read_text().splitlines() if response_path.is_file() else []
    if len(response) != cycles or any(not re.fullmatch(f"[01]{{{len(chains)}}}", line) for line in response):
        fail(f"{response_path} does not hold {cycles} lines of {len(chains)} bits")

    # compare
    for chain in chains:
        column = len(chains) - 1 - chain.index
        applied = as_integer(patterns[chain.index])
        observed = as_integer([int(line[column]) for line in response])
        name = f"{arguments.level} chain {chain.index}"
        if not chain.fault:
            inverted = follows(applied, observed, cycles, chain.flops)
            if inverted is chain.inverting:
                print(f"{name}: PASS, scan_out[{chain.index}] is scan_in[{chain.index}] {chain.flops} cycles later, "
                      f"{'inverted' if inverted else 'not inverted'}, over {cycles - chain.flops} bits")
                continue
            window = cycles - chain.flops
            mask = (1 << window) - 1
            expected = (applied & mask) ^ (mask if chain.inverting else 0)
            difference = (observed >> chain.flops) ^ expected
            first = (difference & -difference).bit_length() - 1
            print(f"{name}: FAIL, {bin(difference).count('1')} of {window} bits differ from scan_in[{chain.index}] "
                  f"{chain.flops} cycles later, {'inverted' if chain.inverting else 'not inverted'}, "
                  f"first at cycle {chain.flops + first}")
        found = [(delay, inverted) for delay in range(1, cycles - COMPARED // 2)
                 if (inverted := follows(applied, observed, cycles, delay)) is not None]
        if found:
            delay, inverted = found[0]
            print(f"{name}: FAIL, scan_out[{chain.index}] is scan_in[{chain.index}] {delay} cycles later, "
                  f"{'inverted' if inverted else 'not inverted'}"
                  + (f", where the netlist has {chain.flops} flops" if not chain.fault else ""))
        else:
            print(f"{name}: FAIL, scan_out[{chain.index}] follows scan_in[{chain.index}] at no delay "
                  f"up to {cycles - COMPARED // 2} cycles")
        problems.append(f"{name} does not shift")

    if whole and len(whole) == len(chains):
        print(f"FIGURE scan_chain_length_max {max(whole)}")
    if problems:
        fail(f"{arguments.level}: {len(problems)} problems: {'; '.join(problems[:6])}")
    print(f"scan-shift: PASS {arguments.level}, {len(chains)} chains of up to {max(whole)} flops shift exactly")


if __name__ == "__main__":
    main()
