#!/usr/bin/env python3
"""Print the content key of one ORFS stage, from the stage's variables as ORFS evaluates
them, every file that they name, further inputs and the keys of earlier stages."""
import argparse
import hashlib
import os
import re
import shlex

import yaml


# the project's own variables, which variables.yaml does not know, and the stages that read them
OWN_STAGES = {
    "SYNTH_DONT_USE_EXTRA": ("synth",),
    "SPARE_PITCH": ("place",),
    "SPARE_AREA_PERCENT": ("place",),
    "SCAN_NOT_LAST": ("place",),
    "FLOW_SDC_FILE": ("cts",),
    "CALLER_RESULTS": ("cts",),
    "TYPICAL_LIB_FILES": ("generate_abstract",),
    "TYPICAL_MACRO_LIBS": ("generate_abstract",),
}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vars", required=True, help="vars.sh written by 'make vars'")
    parser.add_argument("--stage", required=True, help="stage name as in variables.yaml")
    parser.add_argument("--after", nargs="*", default=[], help="keys of earlier stages")
    parser.add_argument("--explain", action="store_true", help="list what the key covers")
    parser.add_argument("files", nargs="*", help="further input files")
    args = parser.parse_args()

    flow_home = os.environ["FLOW_HOME"]
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as stream:
        known = yaml.safe_load(stream)

    def in_stage(name):
        if name in OWN_STAGES:
            return args.stage in OWN_STAGES[name]
        if name not in known:
            return True
        stages = known[name].get("stages")
        return stages is None or "All stages" in stages or args.stage in stages

    with open(args.vars) as stream:
        values = dict(
            match.groups()
            for match in (re.match(r'export (\w+)="(.*)"$', line.rstrip("\n")) for line in stream)
            if match
        )
    work_home = os.path.abspath(values["WORK_HOME"]) + os.sep

    items = []
    named_files = set(args.files)
    for name, value in sorted(values.items()):
        # the design list also holds the bench runs, and its source files are keyed through
        # VERILOG_FILES, so the list itself stays out.
        # the configuration file only sets the variables that are keyed here one by one
        if not in_stage(name) or re.match(r"RESULTS_(DEF|GDS|OAS|V)$|DESIGN_LIST$|DESIGN_CONFIG$", name):
            continue
        value = value.replace("${FLOW_HOME}", flow_home)
        items.append(f"variable {name}={value}")
        try:
            words = shlex.split(value)
        except ValueError:
            words = value.split()
        named_files.update(
            word for word in words
            if os.path.isfile(word) and not os.path.abspath(word).startswith(work_home)
        )

    for path in sorted(named_files):
        items.append(f"file {path} {file_digest(path)}")
    # --after also takes the further inputs that follow it on the command line, so that text
    # inputs are keyed by their text here. a binary input (a partition's GDS) is keyed by its
    # digest, which leaves every text input's key as it was
    for path in args.after:
        try:
            with open(path) as stream:
                items.append(f"after {path} {stream.read().strip()}")
        except UnicodeDecodeError:
            items.append(f"after {path} {file_digest(path)}")

    if args.explain:
        print("\n".join(items))
    print(hashlib.sha256("\n".join(items).encode()).hexdigest())


if __name__ == "__main__":
    main()
