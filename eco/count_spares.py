#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

LIMIT = 30
SPARE_LOGIC = ["NAND2x1", "NOR2x1", "INVx1", "AOI21x1", "OAI21x1", "AO22x1", "XOR2x1"]
SPARE_FLOP = "SDFHx1"
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7_75t_*", "*_ASAP7_75t_SL"]
DESIGN_LISTS = ["designs/caller.json", "designs/euphonium.json"]
MACROS = ["fakeram_256x64", "fakeram7_64x256"]
MODULE_PATTERN = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)

GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "~{A}",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "~({A} & {B})",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "~({A} | {B})",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}",
    "$_NMUX_": "~({S} ? {B} : {A})",
    "$_AOI3_": "~(({A} & {B}) | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})",
    "$_AOI4_": "~(({A} & {B}) | ({C} & {D}))",
    "$_OAI4_": "~(({A} | {B}) & ({C} | {D}))",
}


class CheckError(Exception):
    pass


def library_folder(flow_home):
    return pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"


def library_files(flow_home):
    files = []
    for flavour in FLAVOURS:
        for family in FAMILIES:
            found = sorted(path for path in library_folder(flow_home).glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {family} {flavour} SS library in {library_folder(flow_home)}")
            files.append(found[0])
    return files


def macro_files(flow_home):
    files = [library_folder(flow_home) / f"{name}.lib" for name in MACROS]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no macro library {path}")
    return files


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.MULTILINE)


def design_files(tree):
    files = []
    for name in DESIGN_LISTS:
        path = tree / name
        if not path.is_file():
            raise CheckError(f"no design list {path}")
        for entry in json.loads(path.read_text())["files"]:
            if entry not in files:
                files.append(entry)
    return files


def modules_in(path):
    return MODULE_PATTERN.findall(path.read_text())


def changed_modules(base, patched):
    files = design_files(patched)
    if files != design_files(base):
        raise CheckError("the patch changes the design lists, which this count does not follow")
    modules = []
    for entry in files:
        old = base / entry
        new = patched / entry
        if not old.is_file() or not new.is_file():
            raise CheckError(f"{entry} is missing from one of the trees")
        if old.read_bytes() != new.read_bytes():
            found = modules_in(new)
            if not found:
                raise CheckError(f"{entry} differs but defines no module")
            modules.extend(found)
    return files, modules


def run_yosys(script_text, folder, stem, seconds):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / f"{stem}.ys"
    script.write_text(script_text)
    log = folder / f"{stem}.log"
    temporary = folder / "tmp"
    temporary.mkdir(exist_ok=True)
    environment = dict(os.environ, TMPDIR=str(temporary.resolve()))
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=seconds, env=environment)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"yosys failed with code {result.returncode}, see {log}")


# each changed module alone, down to generic gates, with every other module a blackbox and
# every flop a plain one, so that enables and resets are gates that a spare flop needs too.
# keep attributes stay, because the flow keeps such registers through the floorplan, and the
# floor's update_below_half is in the routed base.
def elaborate(job):
    tree, files, module, libraries, folder, stem, seconds = job
    others = set(MACROS)
    for entry in files:
        others.update(modules_in(tree / entry))
    others.discard(module)
    slang = ["-D SYNTHESIS", "--keep-hierarchy", "--compat=vcs", "--ignore-assertions", f"--top {module}"]
    slang += [str(tree / entry) for entry in files]
    slang += [f"--blackboxed-module {name}" for name in sorted(others)]
    lines = [f"read_liberty -lib -overwrite {path}" for path in libraries]
    lines += [
        "read_slang " + " ".join(slang),
        "setattr -unset init",
        f"hierarchy -check -top {module}",
        f"synth -top {module} -flatten -noabc",
        "dfflegalize -cell $_DFF_P_ x",
        "techmap",
        "opt_expr",
        "opt_clean -purge",
        f"write_json {folder / (stem + '.json')}",
    ]
    run_yosys("\n".join(lines) + "\n", folder, stem, seconds)
    return folder / f"{stem}.json"


class Netlist:
    def __init__(self, path, module):
        data = json.loads(path.read_text())
        if module not in data["modules"]:
            raise CheckError(f"{path} has no module {module}")
        body = data["modules"][module]
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.names = {}
        for name, net in sorted(body["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and bit not in self.names:
                    self.names[bit] = f"{name}[{index + offset}]"
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", f"{name}[{index}]")
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"{path}: cell {name} of type {cell['type']} has no pin directions")
            if cell["type"].startswith("$") and not self.is_gate(cell) and not self.is_flop(cell):
                raise CheckError(f"{path}: cell {name} of type {cell['type']} is neither a gate nor a plain flop")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = ("cell", name, pin)
        self.flops = {self.flop_name(name): name for name, cell in self.cells.items() if self.is_flop(cell)}
        self.memo = {}

    @staticmethod
    def is_gate(cell):
        return cell["type"] in GATES

    @staticmethod
    def is_flop(cell):
        return cell["type"] == "$_DFF_P_"

    def flop_name(self, name):
        bit = self.cells[name]["connections"]["Q"][0]
        return self.names.get(bit, name)

    def input_pins(self, cell):
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")

    def inputs(self, cell):
        return [bit for pin in self.input_pins(cell) for bit in cell["connections"][pin]]

    def output_bit(self, cell):
        return cell["connections"]["Y"][0]

    def leaf(self, bit):
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port " + source[1]
        cell = self.cells[source[1]]
        if self.is_flop(cell):
            return "flop " + self.flop_name(source[1])
        if self.is_gate(cell):
            return None
        index = cell["connections"][source[2]].index(bit)
        return f"{cell['type']} {source[1]} {source[2]}[{index}]"

    # a net's signature is its gate's type and the signatures of the gate's inputs, down to
    # ports, flops and blackboxes, so that equal logic has an equal signature in both netlists
    def signature(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            label = self.leaf(current)
            if label is not None:
                self.memo[current] = label
                stack.pop()
                continue
            cell = self.cells[self.driver[current][1]]
            pending = [b for b in self.inputs(cell) if not isinstance(b, str) and b not in self.memo]
            if pending:
                if len(stack) > len(self.cells) + 1:
                    raise CheckError(f"combinational loop through {self.driver[current][1]}")
                stack.extend(pending)
                continue
            parts = [cell["type"]]
            for pin in self.input_pins(cell):
                bit_in = cell["connections"][pin][0]
                parts.append(pin + "=" + ("constant " + bit_in if isinstance(bit_in, str) else self.memo[bit_in]))
            self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    # every point where logic ends: output ports, flop inputs and blackbox inputs
    def sinks(self):
        points = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[f"output {name}[{index}]"] = bit
        for name, cell in self.cells.items():
            if self.is_gate(cell):
                continue
            label = "flop " + self.flop_name(name) if self.is_flop(cell) else f"{cell['type']} {name}"
            for pin in self.input_pins(cell):
                for index, bit in enumerate(cell["connections"][pin]):
                    points[f"{label} {pin}[{index}]"] = bit
        return points

    def gate_signatures(self):
        return {self.signature(self.output_bit(cell)) for cell in self.cells.values() if self.is_gate(cell)}

    def cone(self, bit):
        gates = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str):
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or source[1] in gates:
                continue
            cell = self.cells[source[1]]
            if self.is_gate(cell):
                gates.add(source[1])
                stack.extend(self.inputs(cell))
        return gates


def difference(base_path, patched_path, module):
    base = Netlist(base_path, module)
    patched = Netlist(patched_path, module)
    base_sinks = {key: base.signature(bit) for key, bit in base.sinks().items()}
    known = base.gate_signatures()
    changed = {}
    added = set()
    for key, bit in sorted(patched.sinks().items()):
        if base_sinks.get(key) == patched.signature(bit):
            continue
        changed[key] = bit
        for name in patched.cone(bit):
            if patched.signature(patched.output_bit(patched.cells[name])) not in known:
                added.add(name)
    new_flops = sorted(set(patched.flops) - set(base.flops))
    removed_flops = sorted(set(base.flops) - set(patched.flops))
    return patched, changed, added, new_flops, removed_flops


# the added gates as a module of their own, whose inputs are the existing nets that they read
# and whose outputs are the changed end points that they drive
def added_logic(netlist, changed, added):
    def net(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        return f"n{bit}"

    inputs = set()
    body = []
    for name in sorted(added):
        cell = netlist.cells[name]
        pins = {pin: net(cell["connections"][pin][0]) for pin in netlist.input_pins(cell)}
        for bit in netlist.inputs(cell):
            if not isinstance(bit, str):
                source = netlist.driver.get(bit)
                if source is None or source[0] == "port" or source[1] not in added:
                    inputs.add(bit)
        body.append(f"  assign {net(netlist.output_bit(cell))} = {GATES[cell['type']].format(**pins)};")
    outputs = set()
    for bit in changed.values():
        source = netlist.driver.get(bit) if not isinstance(bit, str) else None
        if source is not None and source[0] == "cell" and source[1] in added:
            outputs.add(bit)
    ports = [f"input {net(bit)}" for bit in sorted(inputs)] + [f"output {net(bit)}_out" for bit in sorted(outputs)]
    wires = [f"  wire {net(netlist.output_bit(netlist.cells[name]))};" for name in sorted(added)]
    links = [f"  assign {net(bit)}_out = {net(bit)};" for bit in sorted(outputs)]
    verilog = "module added (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(wires + body + links) + "\nendmodule\n"
    return verilog, sorted(netlist.leaf(bit) or netlist.names.get(bit, f"net {bit}") for bit in inputs)


# the spare masters as yosys gates, which abc maps to directly and which a proof can read. abc
# does not take a liberty file of these seven cells alone: it finds no inverter in it and then
# maps as if inverters were free, so the gate form is used instead. AO22x1 has no gate form and
# is never chosen, so a multiplexer is counted in NAND2x1 and INVx1 and the total is an upper bound.
SPARE_GATES = {"$_NAND_": "NAND2x1", "$_NOR_": "NOR2x1", "$_NOT_": "INVx1", "$_AOI3_": "AOI21x1",
               "$_OAI3_": "OAI21x1", "$_XOR_": "XOR2x1"}


# the added gates mapped either to the flow's cells or to the spare masters, each mapping
# proved equal to the gates it came from
def mapped_counts(verilog, folder, stem, libraries, spare, seconds):
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / f"{stem}.v"
    source.write_text(verilog)
    if spare:
        models = []
        abc = "abc -g NAND,NOR,AOI3,OAI3,XOR added"
    else:
        models = [f"read_liberty -ignore_miss_func -overwrite {path}" for path in libraries if "_SEQ_" not in path.name]
        liberty = " ".join(f"-liberty {path}" for path in libraries if "_SEQ_" not in path.name)
        dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
        abc = f"abc {liberty} {dont_use} -D 1000 added"
    lines = [
        f"read_verilog {source}",
        "hierarchy -top added",
        "proc",
        "opt_clean",
        "copy added gold",
        "techmap added",
        "opt -fast added",
        abc,
        "opt_clean -purge added",
        f"write_json {folder / (stem + '.json')}",
    ] + models + [
        "miter -equiv -flatten -make_assert gold added miter",
        "hierarchy -top miter",
        "sat -verify -prove-asserts miter",
    ]
    run_yosys("\n".join(lines) + "\n", folder, stem, seconds)
    data = json.loads((folder / f"{stem}.json").read_text())
    counts = collections.Counter()
    for name, cell in data["modules"]["added"]["cells"].items():
        if spare and cell["type"] in SPARE_GATES:
            counts[SPARE_GATES[cell["type"]]] += 1
        elif not spare and "_ASAP7_75t_" in cell["type"]:
            counts[cell["type"].split("_ASAP7_75t_")[0]] += 1
        else:
            raise CheckError(f"{folder / stem}: cell {name} of type {cell['type']} is not mapped")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=pathlib.Path, required=True)
    parser.add_argument("--change", action="append", required=True, help="NAME=TREE")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--needs", type=pathlib.Path, help="file for the counts by change and master")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        libraries = library_files(flow_home)
        macros = macro_files(flow_home)
        for name in SPARE_LOGIC:
            if not any(f"{name}_ASAP7_75t_L" in cell_names(path) for path in libraries):
                raise CheckError(f"no spare master {name}_ASAP7_75t_L in the libraries")

        plan = []
        jobs = []
        for entry in arguments.change:
            name, _, tree = entry.partition("=")
            if not tree:
                raise CheckError(f"--change {entry} is not NAME=TREE")
            patched = pathlib.Path(tree)
            files, modules = changed_modules(arguments.base, patched)
            if not modules:
                raise CheckError(f"{name}: no RTL file differs from the base")
            plan.append((name, modules))
            for module in modules:
                folder = arguments.work / name / module
                for side, root in (("base", arguments.base), ("patched", patched)):
                    jobs.append((root, files, module, libraries + macros, folder, side, arguments.seconds))

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(elaborate, jobs))

        failed = []
        needs = []
        for name, modules in plan:
            total = collections.Counter()
            print(name)
            for module in modules:
                folder = arguments.work / name / module
                netlist, changed, added, new_flops, removed = difference(folder / "base.json", folder / "patched.json", module)
                print(f"  {module}: {len(changed)} changed end points, {len(added)} added generic gates")
                for key in changed:
                    print(f"    {key}")
                print("    new registers: " + (" ".join(new_flops) if new_flops else "none"))
                if removed:
                    print("    registers left unused: " + " ".join(removed))
                if not added:
                    print("    added: wiring only")
                    total[SPARE_FLOP] += len(new_flops)
                    continue
                verilog, reads = added_logic(netlist, changed, added)
                print("    reads: " + " ".join(reads))
                flow = mapped_counts(verilog, folder, "added_flow", libraries, False, arguments.seconds)
                spare = mapped_counts(verilog, folder, "added_spare", libraries, True, arguments.seconds)
                print("    added, flow cells: " + " ".join(f"{k} {v}" for k, v in sorted(flow.items())))
                print("    added, spare cells: " + " ".join(f"{k} {v}" for k, v in sorted(spare.items())))
                unknown = set(spare) - set(SPARE_LOGIC)
                if unknown:
                    raise CheckError(f"{name}: the spare mapping used {' '.join(sorted(unknown))}")
                total.update(spare)
                total[SPARE_FLOP] += len(new_flops)
            gates = sum(total.values())
            needs += [f"{name} {kind} {total[kind]}" for kind in SPARE_LOGIC + [SPARE_FLOP] if total[kind]]
            print("  needs: " + " ".join(f"{kind} {total[kind]}" for kind in SPARE_LOGIC + [SPARE_FLOP]))
            print(f"  total {gates} spare gates, limit {LIMIT}")
            if gates > LIMIT:
                failed.append(f"{name} needs {gates} spare gates, more than {LIMIT}")
            if gates == 0:
                failed.append(f"{name} adds no gate or register, so its difference was not found")
        if arguments.needs:
            arguments.needs.write_text("".join(line + "\n" for line in needs))
        for line in failed:
            print("FAIL " + line)
        if failed:
            return 1
        print("count_spares: every change is within the limit")
        return 0
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
