#!/usr/bin/env python3
"""Write the technology set-up for the flow into build/setup/ from the installed ASAP7 platform."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CORNERS = {"ss": "WC", "tt": "TC", "ff": "BC"}
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
MACROS = ["fakeram7_128x64", "fakeram_256x64"]


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def platform_templates(config_text):
    # join continued lines, then take the Liberty templates for each corner
    text = re.sub(r"\\\s*\n", " ", config_text)
    templates = {}
    for name in ("WC", "TC", "BC"):
        match = re.search(rf"^export {name}_NLDM_LIB_FILES_T\s*=\s*(.+)$", text, re.M)
        if not match:
            sys.exit(f"make_setup: no {name}_NLDM_LIB_FILES_T in the platform's config.mk")
        templates[name] = match.group(1).split()
    return templates


def liberty_cells(path):
    """Cell name -> (pins, sequential kind) for one Liberty file."""
    text = read_text(path)
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
        kind = None
        if re.search(r"\n\s*clock_gating_integrated_cell\s*:", body):
            kind = "gate"
        elif re.search(r"\n\s*ff\s*\(", body):
            kind = "flop"
        elif re.search(r"\n\s*latch\s*\(", body):
            kind = "latch"
        cells[name] = (pins, kind)
    return cells


def drive(name):
    """Drive strength from an ASAP7 cell name: xp33 is 0.33, x1p5 is 1.5, x12f is 12."""
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?[a-zA-Z]*_ASAP7", name)
    if not match:
        return None
    whole, fraction = match.group(2), match.group(3)
    if match.group(1):
        return float("0." + whole)
    return float(whole + ("." + fraction if fraction else ""))


def family(name):
    return re.sub(r"x(p?)\d+(?:p\d+)?[a-zA-Z]*(_ASAP7.*)$", r"\2", name)


def scan_twin(name):
    """The rising-edge scan flop that can replace a plain one: DFFHQNx2 -> SDFHx2."""
    match = re.match(r"DFFHQNx(\d+)(_ASAP7_75t_\w+)$", name)
    return f"SDFHx{match.group(1)}{match.group(2)}" if match else None


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_if_changed(path, text):
    # unchanged files keep their time, so make rebuilds nothing downstream
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--vt", default="LVT RVT", help="threshold flavours, first one for flops and clock cells")
    parser.add_argument("--out", default="build/setup")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    vts = args.vt.split()
    for vt in vts:
        if vt not in VT_TAGS:
            sys.exit(f"make_setup: unknown threshold flavour {vt}")
    first_tag = VT_TAGS[vts[0]]
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"

    # Liberty per corner
    templates = platform_templates((platform / "config.mk").read_text())
    libs = {}
    for corner, key in CORNERS.items():
        files = []
        for vt in vts:
            for template in templates[key]:
                path = template.replace("$(LIB_DIR)", str(lib_dir)).replace("PLACEHOLDER", VT_TAGS[vt])
                if not Path(path).is_file():
                    sys.exit(f"make_setup: {path} is missing")
                files.append(path)
        # macros last: the first file sets the time unit
        for macro in MACROS:
            files.append(str(lib_dir / f"{macro}.lib"))
        libs[corner] = files

    # LEF
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in vts]
    macro_lefs = [lef_dir / f"{macro}.lef" for macro in MACROS]
    for path in [tech_lef, *cell_lefs, *macro_lefs]:
        if not path.is_file():
            sys.exit(f"make_setup: {path} is missing")

    # cells of the slow corner, all flavours
    cells = {}
    for path in libs["ss"]:
        if Path(path).name.startswith("fakeram"):
            continue
        cells.update(liberty_cells(path))
    lef_cells = set()
    for path in cell_lefs:
        lef_cells.update(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))

    dont_use = set()
    for name, (pins, kind) in cells.items():
        # flops: rising-edge ones with a scan twin, and the synchronizers' set/reset flop
        if kind == "flop":
            if name.startswith("DFFASRHQN"):
                continue
            if name.startswith("SDFH"):
                continue
            twin = scan_twin(name)
            if twin is None or twin not in cells:
                dont_use.add(name)
        elif kind in ("latch", "gate"):
            dont_use.add(name)
    dont_use.update(name for name in cells if name.startswith("SDFL"))

    # weakest drives: below 0.3 always, below 0.5 where a stronger twin exists
    families = {}
    for name in cells:
        families.setdefault(family(name), []).append(name)
    for members in families.values():
        strengths = {name: drive(name) for name in members}
        stronger = [name for name, value in strengths.items() if value is not None and value >= 0.5]
        for name, value in strengths.items():
            if value is None:
                continue
            if value < 0.3 or (value < 0.5 and stronger):
                dont_use.add(name)

    hold_cells = sorted(name for name in cells if name.startswith("HB") or re.match(r"BUFx2_ASAP7", name))
    scan_only = sorted(name for name in cells if name.startswith("SDFH"))
    delay_cells = {name for name in hold_cells if name.startswith("HB")}
    synth_dont_use = sorted(dont_use | set(scan_only) | delay_cells)
    # hold repair frees the delay cells again, after the clock tree
    layout_dont_use = sorted(dont_use | delay_cells)

    tag = f"_ASAP7_75t_{first_tag}"
    clock_buffers = [f"BUFx{size}{tag}" for size in ("4f", "6f", "8", "12f", "16f", "24")]
    clock_inverters = [f"CKINVDCx{size}{tag}" for size in ("5p33", "8", "12", "16", "20")]
    fillers = [f"{name}_ASAP7_75t_{VT_TAGS[vt]}" for vt in vts for name in ("FILLERxp5", "FILLER")]
    decaps = [f"DECAPx{size}_ASAP7_75t_{VT_TAGS[vt]}" for vt in vts for size in (1, 2, 4, 6, 10)]
    tap_cell = f"TAPCELL{tag}"
    tie_high = f"TIEHIx1{tag}"
    tie_low = f"TIELOx1{tag}"
    port_buffer = f"BUFx2{tag}"
    for name in [*clock_buffers, *clock_inverters, *fillers, *decaps, tap_cell, tie_high, tie_low, port_buffer]:
        if name not in lef_cells:
            sys.exit(f"make_setup: {name} is not in the cell LEF")

    # tracks: the platform's, on the routing layers only
    tracks = [line for line in (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines()
              if re.match(r"make_tracks M\d ", line)]
    write_if_changed(out / "tracks.tcl", "\n".join(tracks) + "\n")

    values = {
        "platform": [str(platform)],
        "vt": vts,
        "libs_ss": libs["ss"],
        "libs_tt": libs["tt"],
        "libs_ff": libs["ff"],
        "tech_lef": [str(tech_lef)],
        "cell_lefs": [str(path) for path in cell_lefs],
        "macro_lefs": [str(path) for path in macro_lefs],
        "macros": MACROS,
        "synth_dont_use": synth_dont_use,
        "dont_use": layout_dont_use,
        "hold_cells": hold_cells,
        "scan_cells": scan_only,
        "clock_buffers": clock_buffers,
        "clock_inverters": clock_inverters,
        "clock_root_buffer": [clock_buffers[-1]],
        "fillers": fillers,
        "decaps": decaps,
        "tap_cell": [tap_cell],
        "tie_high": [tie_high, "H"],
        "tie_low": [tie_low, "L"],
        "port_buffer": [port_buffer],
        "site": ["asap7sc7p5t"],
        "signal_layers": ["M1", "M7"],
        "router_layers": ["M2", "M7"],
        "clock_layers": ["M4", "M7"],
        "grid_layers": ["M8", "M9"],
        "pin_layer_horizontal": ["M4"],
        "pin_layer_vertical": ["M5"],
        "rc_script": [str(platform / "setRC.tcl")],
        "rcx_rules": [str(platform / "rcx_patterns.rules")],
        "tracks": [str((out / "tracks.tcl").resolve())],
    }

    write_if_changed(out / "setup.tcl", "".join(f"set setup({key}) {tcl_list(items)}\n" for key, items in values.items()))
    write_if_changed(out / "setup.mk", "".join(f"SETUP_{key.upper()} := {' '.join(items)}\n" for key, items in values.items()))
    for key in ("synth_dont_use", "dont_use", "hold_cells", "clock_buffers"):
        write_if_changed(out / f"{key}.txt", "\n".join(values[key]) + "\n")

    print(f"make_setup: {len(cells)} cells in {', '.join(vts)}, {len(layout_dont_use)} barred in layout, "
          f"{len(synth_dont_use)} in synthesis, written to {out}")


if __name__ == "__main__":
    main()
