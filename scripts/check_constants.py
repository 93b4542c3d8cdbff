#!/usr/bin/env python3
# Case analysis on partition pins against the RTL

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PARTITION_MODULES = {"u_engine": "niu_engine", "u_lane0": "niu_lane", "u_lane1": "niu_lane",
                     "u_lane2": "niu_lane", "u_lane3": "niu_lane"}
RTL_DIRS = {"niu_engine": ["common", "engine"], "niu_lane": ["common", "lane"]}
CASE = re.compile(r"set_case_analysis\s+([01])\s+\[get_pins\s+(\{[^}]*\}|\S+)\s*\]", re.S)
PIN = re.compile(r"^(\w+)/(\w+)(?:\[(\d+)\])?$")


class CheckError(Exception):
    pass


# Collect every partition pin that the constraints hold constant
def read_cases(sdc_path):
    with open(sdc_path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    cases = []
    for value, pins in CASE.findall(text):
        for pin in pins.strip("{}").split():
            match = PIN.match(pin)
            if not match:
                raise CheckError(f"{sdc_path}: case analysis pin {pin} is not a partition pin")
            instance, port, bit = match.groups()
            if instance not in PARTITION_MODULES:
                raise CheckError(f"{sdc_path}: case analysis on {pin}, whose instance is no partition")
            cases.append((PARTITION_MODULES[instance], pin, port, int(bit or 0), value))
    return cases


# Elaborate a partition and read the drivers of its outputs
def port_bits(module, rtl_root, work):
    files = []
    for folder in RTL_DIRS[module]:
        path = os.path.join(rtl_root, folder)
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".v"))
    macros = os.path.join(rtl_root, "macros")
    macro_files = sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".v"))
    netlist = os.path.join(work, f"{module}.json")
    script = "".join(f"read_verilog -defer {name}; " for name in files)
    script += "".join(f"read_verilog -lib {name}; " for name in macro_files)
    script += f"hierarchy -top {module}; proc; flatten; opt -full; opt_clean -purge; write_json {netlist}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"yosys failed on {module}: {result.stderr.strip()[-400:]}")
    with open(netlist) as handle:
        design = json.load(handle)
    if module not in design["modules"]:
        raise CheckError(f"yosys wrote no module {module}")
    return design["modules"][module]["ports"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", default="constraints/niu_top.sdc")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    cases = read_cases(arguments.sdc)
    if not cases:
        raise CheckError(f"{arguments.sdc}: no case analysis on a partition pin found")
    print(f"constants: {len(cases)} partition pins held constant in {arguments.sdc}")

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        ports = {}
        for module in sorted({case[0] for case in cases}):
            print(f"constants: elaborating {module}")
            ports[module] = port_bits(module, arguments.rtl, work)
        for module, pin, port, bit, value in cases:
            entry = ports[module].get(port)
            if entry is None or entry["direction"] != "output" or bit >= len(entry["bits"]):
                print(f"FAIL {pin}: no such output bit of {module}")
                failures += 1
            elif str(entry["bits"][bit]) != value:
                print(f"FAIL {pin}: held at {value} by the constraints, but {module} drives it from logic")
                failures += 1
            else:
                print(f"pass {pin}: {module} ties it to {value}")

    if failures:
        print(f"constants: FAIL, {failures} of {len(cases)} pins are not constant in the RTL")
        return 1
    print(f"constants: PASS, all {len(cases)} pins are constant in the RTL")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, json.JSONDecodeError) as error:
        print(f"constants: FAIL, {error}")
        sys.exit(1)
