#!/usr/bin/env python3
"""Repeater chains with distributed-RC SPEF segments, timed in OpenSTA at SS."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

from trunk_models import BUFFERS, INPUT_SLEW_PS, LIBERTY, SPACINGS_UM, WIRES, buffers

HERE = Path(__file__).resolve().parent
WORK = Path(os.environ.get("TRUNK_RC_WORK", "build/trunk_rc")).resolve() / "chains"
STAGES = 8
SECTIONS = 10
MIDDLE = range(2, 6)


def verilog(cell, stages):
    lines = ["module chain (in, out);", "  input in;", "  output out;"]
    lines.append("  wire " + ", ".join(f"n{index}" for index in range(stages)) + ";")
    source = "in"
    for index in range(stages):
        lines.append(f"  {cell} u{index} (.A({source}), .Y(n{index}));")
        source = f"n{index}"
    lines += [f"  assign out = n{stages - 1};", "endmodule", ""]
    return "\n".join(lines)


def segment(net, driver, load, load_kind, r_ohm, c_ff, length, via_ohm):
    """One net as SECTIONS pi sections of equal length, with an optional via stack resistor at each end."""
    total_r, total_c = r_ohm * length, c_ff * length
    wire_nodes = [f"{net}:{index}" for index in range(SECTIONS + 1)] if via_ohm else \
        [driver] + [f"{net}:{index}" for index in range(1, SECTIONS)] + [load]
    lines = [f"*D_NET {net} {total_c:.6f}", "*CONN", f"*I {driver} O", f"*{load_kind} {load} I", "*CAP"]
    for index, node in enumerate(wire_nodes):
        share = 0.5 if index in (0, SECTIONS) else 1.0
        lines.append(f"{index + 1} {node} {share * total_c / SECTIONS:.6f}")
    lines.append("*RES")
    resistors = [(wire_nodes[index], wire_nodes[index + 1], total_r / SECTIONS) for index in range(SECTIONS)]
    if via_ohm:
        resistors += [(driver, wire_nodes[0], via_ohm), (wire_nodes[-1], load, via_ohm)]
    for index, (start, end, ohms) in enumerate(resistors):
        lines.append(f"{index + 1} {start} {end} {ohms:.6f}")
    lines += ["*END", ""]
    return lines


def spef(r_ohm, c_ff, lengths, via_ohm):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "chain_sta.py"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    last = len(lengths) - 1
    for index, length in enumerate(lengths):
        load, kind = ("out", "P") if index == last else (f"u{index + 1}:A", "I")
        lines += segment(f"n{index}", f"u{index}:Y", load, kind, r_ohm, c_ff, length, via_ohm)
    return "\n".join(lines)


def script(tag, load_ff, calculator):
    return f"""read_liberty {LIBERTY}
set_delay_calculator {calculator}
read_verilog {tag}.v
link_design chain
read_spef {tag}.spef
set_input_transition {INPUT_SLEW_PS} [get_ports in]
set_load {load_ff} [get_ports out]
report_checks -rise_from [get_ports in] -to [get_ports out] -unconstrained -fields {{slew input_pins}} -digits 3
report_checks -fall_from [get_ports in] -to [get_ports out] -unconstrained -fields {{slew input_pins}} -digits 3
"""


def time_chain(tag, cell, lengths, wire, load_ff, calculator, via_ohm):
    """Arrival (rise, fall) and slew at every buffer input and at the output."""
    r_ohm, c_ff, _ = WIRES[wire]
    stages = len(lengths)
    (WORK / f"{tag}.v").write_text(verilog(cell, stages))
    (WORK / f"{tag}.spef").write_text(spef(r_ohm, c_ff, lengths, via_ohm))
    (WORK / f"{tag}.tcl").write_text(script(tag, load_ff, calculator))
    # Pin queries through get_property in a loop crashed this sta build on exit, so the path report is parsed.
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", f"{tag}.tcl"],
                            cwd=WORK, capture_output=True, text=True, timeout=300)
    (WORK / f"{tag}.log").write_text(result.stdout + result.stderr)
    if result.returncode or re.search(r"^(Error|Warning)", result.stdout + result.stderr, re.M):
        raise RuntimeError(f"{tag}: sta reported a problem, see chains/{tag}.log")
    values = {}
    for slew, arrival, pin in re.findall(r"^\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+) [v^] (u\d+/A|out) \(", result.stdout, re.M):
        values.setdefault(pin, []).append((float(arrival), float(slew)))
    if len(values) != stages + 1 or any(len(entry) != 2 for entry in values.values()):
        raise RuntimeError(f"{tag}: expected rise and fall at {stages + 1} pins, parsed {values}")
    return [values[f"u{index}/A"] for index in range(stages)] + [values["out"]]


def measure(cell, input_ff, wire, length, calculator, via_ohm):
    tag = f"{cell.split('_')[0]}_{wire}_{length}_{calculator}_v{via_ohm:g}"
    pins = time_chain(tag, cell, [length] * STAGES, wire, input_ff, calculator, via_ohm)
    stages = [max(pins[index + 1][edge][0] - pins[index][edge][0] for edge in (0, 1)) for index in MIDDLE]
    stage = sum(stages) / len(stages)
    worst_slew = max(slew for pin in pins[1:STAGES] for _, slew in pin)
    return cell, wire, length, stage, stage / length, worst_slew


def trunk(cell, wire, total_um, spacing_um, last_um, pin_ff, calculator, via_ohm):
    """A run of total_um into the clk pin: a final segment of at most last_um, the rest cut evenly at most spacing_um."""
    last = min(last_um, spacing_um, total_um)
    rest = total_um - last
    count = math.ceil(rest / spacing_um - 1e-9)
    lengths = [rest / count] * count + [last] if count else [last]
    tag = f"trunk_{cell.split('_')[0]}_{wire}_{total_um}_{spacing_um}_{last_um}_{calculator}_v{via_ohm:g}"
    pins = time_chain(tag, cell, lengths, wire, pin_ff, calculator, via_ohm)
    delay = max(pins[-1][edge][0] - pins[0][edge][0] for edge in (0, 1))
    inner = max((slew for pin in pins[1:-1] for _, slew in pin), default=0.0)
    return lengths, delay, inner, max(slew for _, slew in pins[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", nargs="*", default=list(WIRES))
    parser.add_argument("--cells", nargs="*", default=BUFFERS)
    parser.add_argument("--spacings", nargs="*", type=int, default=SPACINGS_UM)
    parser.add_argument("--calculator", default="dmp_ceff_elmore")
    parser.add_argument("--via-ohm", type=float, default=0.0, help="via stack resistance at each segment end")
    parser.add_argument("--trunk", nargs="*", type=int, default=[], help="run lengths in um, timed at each spacing")
    parser.add_argument("--last-um", nargs="*", type=int, default=[1000], help="longest final segment into the pin")
    parser.add_argument("--pin-ff", type=float, default=5.3234, help="partition clk pin load")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    WORK.mkdir(parents=True, exist_ok=True)
    library = buffers()
    jobs = min(options.jobs, 4)
    print(f"input slew {INPUT_SLEW_PS} ps, {SECTIONS} pi sections a segment, calculator {options.calculator}, "
          f"via stack {options.via_ohm:g} ohm at each segment end")

    if options.trunk:
        cases = [(cell, wire, total, spacing, last, options.pin_ff, options.calculator, options.via_ohm)
                 for cell in options.cells for wire in options.wires for total in options.trunk
                 for spacing in options.spacings for last in options.last_um]
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda case: trunk(*case), cases))
        print(f"clk pin load {options.pin_ff} fF, delay from the first buffer input to the pin")
        print(f"{'cell':20} {'wire':12} {'run':>4} {'buffers':>7} {'segments um':>22} {'delay ps':>8} "
              f"{'ps/um':>6} {'slew':>5} {'pin slew':>8}")
        for (cell, wire, total, *_), (lengths, delay, slew, pin_slew) in zip(cases, results):
            segments = "+".join(f"{length:.0f}" for length in lengths)
            print(f"{cell:20} {wire:12} {total:4d} {len(lengths):7d} {segments:>22} {delay:8.1f} "
                  f"{delay / total:6.3f} {slew:5.1f} {pin_slew:8.1f}")
        return 0

    cases = [(cell, library[cell].input_ff, wire, length, options.calculator, options.via_ohm)
             for cell in options.cells for wire in options.wires for length in options.spacings]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda case: measure(*case), cases))
    print(f"stages u{MIDDLE.start}..u{MIDDLE.stop} averaged; columns: ps/um / stage ps / worst buffer input slew ps")
    for cell in options.cells:
        print(f"\n{cell}")
        print(f"  {'wire':14} | " + " ".join(f"{length:>16}" for length in options.spacings))
        for wire in options.wires:
            row = [entry for entry in results if entry[0] == cell and entry[1] == wire]
            print(f"  {wire:14} | " + " ".join(f"{per_um:5.3f}/{stage:5.1f}/{slew:4.0f}" for *_, stage, per_um, slew in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
