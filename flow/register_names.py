#!/usr/bin/env python3
"""Register names of the RTL as Yosys with slang elaborates it, one bit a line."""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path


def elaborate(top, parameters, cells, blackboxes, sources, work):
    design = work / "rtl.json"
    boxed = [Path(cell).stem for cell in cells] + blackboxes
    options = " ".join([f"-G {item}" for item in parameters] + [f"--blackboxed-module {name}" for name in boxed])
    script = work / "read.ys"
    script.write_text(
        f"read_slang --top {top} {options} --ignore-assertions {' '.join(str(Path(s).resolve()) for s in sources + cells)}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        "memory_collect\n"
        "memory_map\n"
        "opt_clean\n"
        f"write_json {design}\n"
    )
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not design.is_file():
        sys.exit(f"register_names: elaboration failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.loads(design.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("-G", dest="parameters", action="append", default=[])
    parser.add_argument("--cell", dest="cells", action="append", default=[],
                        help="model of a library cell or macro, kept as a black box")
    parser.add_argument("--blackbox", dest="blackboxes", action="append", default=[],
                        help="module of a hardened partition, kept as a black box")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        design = elaborate(args.top, args.parameters, args.cells, args.blackboxes, args.sources, Path(folder))
    module = design["modules"][args.top]

    # every public name of each bit
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith(("_", "$")):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(f"{name}[{offset + index}]" if len(bits) > 1 or offset else name)

    # A register that several wires copy goes by the first of their names in the alphabet,
    # which is the name that the elaborated RTL gives it.
    lines = []
    for cell in module["cells"].values():
        kind = cell["type"].lower()
        if "dff" not in kind and "dlatch" not in kind:
            continue
        for bit in cell["connections"].get("Q", []):
            if isinstance(bit, int) and bit in names:
                lines.append(min(names[bit]))
    if not lines:
        sys.exit("register_names: no register found")
    Path(args.out).write_text("".join(f"{line}\n" for line in sorted(set(lines))))
    print(f"register_names: {len(set(lines))} register bits written to {args.out}")


if __name__ == "__main__":
    main()
