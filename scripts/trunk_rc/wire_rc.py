#!/usr/bin/env python3
"""Per-um R and C of trunk wire options, from OpenRCX with the platform's rules on small DEF patterns."""

import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
RULES = FLOW_HOME / "platforms/asap7/rcx_patterns.rules"
HERE = Path(__file__).resolve().parent
WORK = Path(os.environ.get("TRUNK_RC_WORK", "build/trunk_rc")).resolve() / "rc_patterns"
DBU = 1000
LENGTH_UM = 20.0

# orthogonal layers below and above each trunk layer, at their default width: (name, pitch)
CONTEXT = {
    "M7": (("M6", 0.064), ("M8", 0.080)),
    "M6": (("M5", 0.048), ("M7", 0.064)),
}
VERTICAL = {"M5": True, "M6": False, "M7": True, "M8": False}

# trunk options: (layer, width um, spacing um)
OPTIONS = [
    ("M7", 0.032, 0.032),
    ("M7", 0.032, 0.064),
    ("M7", 0.064, 0.064),
    ("M7", 0.160, 0.160),
    ("M6", 0.032, 0.032),
    ("M6", 0.032, 0.064),
    ("M6", 0.064, 0.064),
    ("M6", 0.160, 0.160),
]


def dbu(value):
    return int(round(value * DBU))


def wire(layer, x0, y0, x1, y1):
    return f"{layer} ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} )"


def pattern(layer, width, spacing, embedded):
    """Victim with two neighbours on each side, optionally between dense orthogonal layers."""
    margin = 2.0
    size = LENGTH_UM + 2 * margin
    nets = []

    # victim and same-layer neighbours, run along the layer's preferred direction
    for index in range(-2, 3):
        offset = size / 2 + index * (width + spacing)
        if VERTICAL[layer]:
            segment = wire(layer, offset, margin, offset, margin + LENGTH_UM)
        else:
            segment = wire(layer, margin, offset, margin + LENGTH_UM, offset)
        nets.append(("victim" if index == 0 else f"side{index + 2}", layer, segment))

    # dense orthogonal wires across the whole run
    if embedded:
        for other, pitch in CONTEXT[layer]:
            count = int(size / pitch) - 1
            for index in range(1, count):
                position = index * pitch
                if VERTICAL[other]:
                    segment = wire(other, position, 0.5, position, size - 0.5)
                else:
                    segment = wire(other, 0.5, position, size - 0.5, position)
                nets.append((f"{other.lower()}_{index}", other, segment))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN pattern ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(size)} {dbu(size)} ) ;", ""]
    # same-layer wires take the trunk width through a rule; the others keep the layer default
    # the reader wants every routing layer in a rule, though only the trunk layer is drawn with it
    layers = " ".join(f"+ LAYER M{level} WIDTH {dbu(width)} SPACING {dbu(spacing)}" for level in range(1, 10))
    lines += ["NONDEFAULTRULES 1 ;", f"- TRUNK {layers} ;", "END NONDEFAULTRULES", ""]
    lines.append(f"PINS {len(nets)} ;")
    for name, net_layer, segment in nets:
        x, y = re.search(r"\( (\d+) (\d+) \)", segment).groups()
        lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"  + LAYER {net_layer} ( -10 -10 ) ( 10 10 ) + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS\n")
    lines.append(f"NETS {len(nets)} ;")
    for name, net_layer, segment in nets:
        rule = " + NONDEFAULTRULE TRUNK" if net_layer == layer else ""
        lines.append(f"- {name} ( PIN {name} ){rule} + ROUTED {segment} ;")
    lines.append("END NETS\nEND DESIGN\n")
    return "\n".join(lines)


def extract(tag, text):
    def_path = WORK / f"{tag}.def"
    spef_path = WORK / f"{tag}.spef"
    def_path.write_text(text)
    script = WORK / f"{tag}.tcl"
    script.write_text(
        f"read_lef {TECH_LEF}\n"
        f"read_def {def_path}\n"
        "define_process_corner -ext_model_index 0 X\n"
        f"extract_parasitics -ext_model_file {RULES}\n"
        f"write_spef {spef_path}\n"
        "exit\n")
    log = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                         capture_output=True, text=True, timeout=600)
    (WORK / f"{tag}.log").write_text(log.stdout + log.stderr)
    if log.returncode or not spef_path.exists():
        sys.exit(f"extraction of {tag} failed, see {WORK / tag}.log")
    return spef_path.read_text()


def victim_rc(spef):
    units = dict(re.findall(r"^\*([CR])_UNIT (\S+ \S+)", spef, re.M))
    if units.get("R") != "1 OHM" or units.get("C") not in ("1 FF", "1 PF"):
        sys.exit(f"unexpected SPEF units {units}")
    names = {number: name for number, name in re.findall(r"^\*(\d+) (\S+)$", spef, re.M)}
    victim = next(number for number, name in names.items() if name == "victim")
    block = re.search(rf"^\*D_NET \*{victim} (\S+)(.*?)^\*END", spef, re.M | re.S)
    if not block:
        sys.exit("victim net missing from the SPEF")
    scale = 1000.0 if units["C"] == "1 PF" else 1.0
    total_ff = float(block.group(1)) * scale
    caps = re.search(r"^\*CAP(.*?)^\*(RES|END)", block.group(2), re.M | re.S).group(1)
    coupling_ff = scale * sum(float(fields[-1]) for fields in (line.split() for line in caps.strip().splitlines()) if len(fields) == 4)
    resistors = re.search(r"^\*RES(.*?)^\*END", block.group(2) + "*END", re.M | re.S)
    ohms = sum(float(line.split()[-1]) for line in resistors.group(1).strip().splitlines()) if resistors else 0.0
    return ohms / LENGTH_UM, total_ff / LENGTH_UM, coupling_ff / LENGTH_UM


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    print(f"{'layer':5} {'width':>6} {'space':>6} {'context':8} {'R ohm/um':>9} {'C fF/um':>8} {'Cc fF/um':>9}")
    for layer, width, spacing in OPTIONS:
        for embedded in (True, False):
            context = "embedded" if embedded else "open"
            tag = f"{layer}_w{dbu(width)}_s{dbu(spacing)}_{context}"
            ohms, farads, coupling = victim_rc(extract(tag, pattern(layer, width, spacing, embedded)))
            print(f"{layer:5} {width:6.3f} {spacing:6.3f} {context:8} {ohms:9.3f} {farads:8.4f} {coupling:9.4f}")


if __name__ == "__main__":
    main()
