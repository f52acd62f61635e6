#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SCAN_PINS = {"SE", "SI", "CLK"}


class CheckError(Exception):
    pass


class Layout:
    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"cannot read {path}")
        self.path = path
        self.units = None
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.nets = collections.defaultdict(list)
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("NETS "):
                        section = "nets"
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                if section == "components":
                    self.component(whole)
                else:
                    self.net(whole)
        if self.units is None or not self.cells or not self.nets:
            raise CheckError(f"{path} has no units, components or nets")

    def component(self, whole):
        match = COMPONENT.match(whole)
        if not match:
            if "UNPLACED" in whole:
                raise CheckError(f"{self.path}: an unplaced component: {whole[:100]}")
            raise CheckError(f"{self.path}: cannot read the component '{whole[:100]}'")
        name, master, x, y, orient = match.groups()
        self.cells[name] = (master, int(x), int(y), orient)

    def net(self, whole):
        if not whole.startswith("- "):
            raise CheckError(f"{self.path}: cannot read the net '{whole[:100]}'")
        name = whole.split()[1]
        head = whole.split(" + ")[0]
        for inst, pin in CONNECTION.findall(head):
            if inst == "PIN":
                continue
            self.pins[inst][pin] = name
            self.nets[name].append((inst, pin))


def sizes(flow_home):
    found = {}
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "lef"
    for path in sorted(folder.glob("*.lef")):
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                found[master] = (float(words[1]), float(words[3]))
    if not found:
        raise CheckError(f"no cell sizes in {folder}")
    return found


def centre(layout, name, cell_sizes):
    master, x, y, orient = layout.cells[name]
    width, height = cell_sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


# planted faults for the check's own test: a spare taken off its tie, a moved cell, a new master
def plant(layout, case):
    for number, line in enumerate(case.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "use" and len(words) == 3:
            layout.pins[words[1]][words[2]] = "case_net"
        elif words[0] == "move" and len(words) == 4:
            master, x, y, orient = layout.cells[words[1]]
            layout.cells[words[1]] = (master, x + int(words[2]), y + int(words[3]), orient)
        elif words[0] == "master" and len(words) == 3:
            _, x, y, orient = layout.cells[words[1]]
            layout.cells[words[1]] = (words[2], x, y, orient)
        else:
            raise CheckError(f"{case}:{number}: cannot read '{line}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=pathlib.Path, required=True)
    parser.add_argument("--stepping", type=pathlib.Path, required=True)
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--case", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        cell_sizes = sizes(flow_home)
        base = Layout(arguments.base)
        stepping = Layout(arguments.stepping)
        if arguments.case:
            plant(stepping, arguments.case)
        failed = []

        # every instance keeps its place and master
        added = sorted(stepping.cells.keys() - base.cells.keys())
        removed = sorted(base.cells.keys() - stepping.cells.keys())
        changed = sorted(name for name in base.cells.keys() & stepping.cells.keys() if base.cells[name] != stepping.cells[name])
        for name in added[:10]:
            failed.append(f"{name} was added")
        for name in removed[:10]:
            failed.append(f"{name} was removed")
        for name in changed[:10]:
            failed.append(f"{name} was {' '.join(map(str, base.cells[name]))}, is {' '.join(map(str, stepping.cells[name]))}")
        print(f"instances: {len(base.cells)} in the base, {len(added)} added, {len(removed)} removed, {len(changed)} moved or changed")

        # spares that gained a connection: an input off the group's tie, or a logic output connected
        used = []
        for name in sorted(base.cells):
            match = SPARE.match(name)
            if not match or name in removed:
                continue
            tie = f"spare_{match.group(1)}_zero"
            master = base.cells[name][0].split("_ASAP7")[0]
            if master.startswith("TIELO"):
                continue
            gained = {}
            for pin, net in stepping.pins.get(name, {}).items():
                if pin in SCAN_PINS or net == base.pins[name].get(pin):
                    continue
                if base.pins[name].get(pin) in (tie, None) or not master.startswith("SDF"):
                    gained[pin] = net
            if gained:
                used.append((name, master, gained))

        # the design cells that a used spare serves are those on its new nets, or on the new nets of
        # the used spares that it drives or reads, as in a chain of spares
        counts = collections.Counter(master for _, master, _ in used)
        gains = {name: gained for name, _, gained in used}
        for name, master, gained in used:
            x, y = centre(stepping, name, cell_sizes)
            reach = None
            nearest = None
            seen = {name}
            nets = list(gained.values())
            while nets:
                net = nets.pop()
                for other, _ in stepping.nets.get(net, []):
                    if other in seen or other not in stepping.cells:
                        continue
                    seen.add(other)
                    if other in gains:
                        nets.extend(gains[other].values())
                        continue
                    if SPARE.match(other):
                        continue
                    ox, oy = centre(stepping, other, cell_sizes)
                    distance = abs(ox - x) + abs(oy - y)
                    if reach is None or distance < reach:
                        reach, nearest = distance, other
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(gained.items()))
            where = f"{reach:.1f} um from {nearest}" if reach is not None else "no design cell on its nets"
            print(f"  {name:26s} {master:8s} ({x:.1f}, {y:.1f}) {where}: {pins}")
            if reach is None or reach > arguments.radius:
                failed.append(f"{name}: {where}, more than {arguments.radius:g} um")

        total = len(used)
        print("spares used: " + " ".join(f"{master} {count}" for master, count in sorted(counts.items())))
        print(f"total {total} spare gates, limit {arguments.limit}")
        if total == 0:
            failed.append("no spare gained a connection, so the change is not in the layout")
        if total > arguments.limit:
            failed.append(f"{total} spare gates, more than {arguments.limit}")
        for line in failed:
            print("FAIL " + line)
        if failed:
            return 1
        print("spare_use: the stepping keeps every instance and uses its spares within the limits")
        return 0
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
