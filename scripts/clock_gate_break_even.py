#!/usr/bin/env python3
"""Break-even flop count behind one clock gate, from the kit's TT Liberty through OpenSTA."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
MACROS = {"fakeram_256x128": ["clk"], "fakeregfile_64x64": ["rclk", "wclk"]}
IDLE_SHARES = (0.5, 0.8, 0.9, 0.95)
LARGEST_GROUP = 32


def fail(message):
    sys.exit(f"clock_gate_break_even: {message}")


def liberty_files(power_tcl):
    try:
        text = open(power_tcl).read()
    except OSError as error:
        fail(f"cannot read {power_tcl}: {error}")
    files = re.findall(r'"([^"\s]+\.lib(?:\.gz)?)"', text)
    kit = [name for name in files if "asap7sc7p5t_" in name]
    for flavour in ("RVT", "LVT", "SLVT"):
        if not any(f"_{flavour}_TT_" in name for name in kit):
            fail(f"{power_tcl} reads no {flavour} TT library")
    if any("_TT_" not in name for name in kit):
        fail(f"{power_tcl} reads a kit library of another corner")
    return files


def flop_counts(runs):
    counts = Counter()
    for run in runs:
        path = os.path.join(run, "power", "instances.tsv")
        try:
            with open(path) as handle:
                next(handle)
                for number, line in enumerate(handle, 2):
                    fields = line.split("\t")
                    if len(fields) < 2:
                        fail(f"{path} line {number} cannot be parsed")
                    if FLOP.match(fields[1]):
                        counts[fields[1]] += 1
        except (OSError, StopIteration) as error:
            fail(f"cannot read {path}: {error!r}")
    if not counts:
        fail("no flops found in " + ", ".join(runs))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-tcl", default="build/signoff/emt_part/power/power.tcl")
    parser.add_argument("--runs", nargs="+", default=["build/signoff/emt_part", "build/signoff/emt_pool"])
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx8_ASAP7_75t_SL")
    parser.add_argument("--period", type=float, default=0.909)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    libraries = liberty_files(args.power_tcl)
    flops = flop_counts(args.runs)
    period = args.period

    # Netlist: one clock buffer per case
    cells = [f"module break_even (clk, lo, {', '.join(f'en{i}' for i in range(len(IDLE_SHARES)))});",
             "input clk, lo;", f"input {', '.join(f'en{i}' for i in range(len(IDLE_SHARES)))};"]

    def group(prefix, flop, size, enable=None):
        cells.append(f"wire {prefix}_c, {prefix}_g;")
        cells.append(f"{args.buffer} {prefix}_buf (.A(clk), .Y({prefix}_c));")
        clock = f"{prefix}_c"
        if enable is not None:
            cells.append(f"{args.gate} {prefix}_icg (.CLK({prefix}_c), .ENA({enable}), .SE(lo), .GCLK({prefix}_g));")
            clock = f"{prefix}_g"
        for index in range(size):
            pins = f".CLK({clock}), .D(lo)" + (", .SE(lo), .SI(lo)" if flop.startswith("SDF") else "")
            cells.append(f"{flop} {prefix}_ff{index} ({pins});")

    for number, flop in enumerate(sorted(flops)):
        group(f"cell{number}", flop, 1)
    for size in range(1, LARGEST_GROUP + 1):
        group(f"free{size}", args.flop, size)
        for share_index in range(len(IDLE_SHARES)):
            group(f"gated{share_index}_{size}", args.flop, size, f"en{share_index}")
    for macro, pins in MACROS.items():
        cells.append(f"{macro} {macro}_u ({', '.join(f'.{pin}(clk)' for pin in pins)});")
    cells.append("endmodule")

    # Activity: the clock at the sign-off period, every data pin and output held
    activity = [f"create_clock -name clk -period {period} [get_ports clk]",
                "set_power_activity -input_ports lo -density 0 -duty 0",
                "set_power_activity -pins [get_pins -of_objects [get_cells *_ff*] -filter \"direction == output\"] "
                "-density 0 -duty 0"]
    for share_index, share in enumerate(IDLE_SHARES):
        busy = 1 - share
        activity.append(f"set_power_activity -input_ports en{share_index} "
                        f"-density {2 * share * busy / period:.6g} -duty {busy:.6g}")
        activity.append(f"set_power_activity -pins [get_pins gated{share_index}_*_icg/GCLK] "
                        f"-density {2 * busy / period:.6g} -duty {busy / 2:.6g}")

    with tempfile.TemporaryDirectory(prefix="pb_break_even_") as work:
        with open(os.path.join(work, "break_even.v"), "w") as handle:
            handle.write("\n".join(cells) + "\n")
        script = [f"read_liberty {name}" for name in libraries]
        for cell, pins in [(args.gate, ["CLK", "ENA", "SE", "GCLK"]), (args.flop, ["CLK"]), (args.buffer, ["A", "Y"])] + \
                [(cell, ["CLK"]) for cell in flops] + list(MACROS.items()):
            script.append(f"if {{[llength [get_lib_cells */{cell}]] == 0}} {{ puts \"MISSING cell {cell}\"; exit 1 }}")
            for pin in pins:
                script.append(f"if {{[llength [get_lib_pins */{cell}/{pin}]] == 0}} "
                              f"{{ puts \"MISSING pin {cell}/{pin}\"; exit 1 }}")
        script += ["read_verilog break_even.v", "link_design break_even", "set_cmd_units -time ns -capacitance pF"]
        script += activity
        script += ["report_power -instances [get_cells *] -digits 9", "puts DONE"]
        with open(os.path.join(work, "break_even.tcl"), "w") as handle:
            handle.write("\n".join(script) + "\n")
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "break_even.tcl"], cwd=work,
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot run {args.sta}: {error}")
    log = result.stdout + result.stderr
    if result.returncode or "DONE" not in result.stdout or re.search(r"^(Error|MISSING)", log, re.M):
        fail("OpenSTA failed:\n" + "\n".join(line for line in log.splitlines() if not line.startswith("Warning")))

    # Energy per cycle in fJ from each instance's power
    power = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"[\d.]+e[-+]\d+$", fields[0]):
            power[fields[4]] = [float(value) * period * 1e6 for value in fields[:4]]

    def energy(prefix, part=3):
        names = [name for name in power if name.startswith(prefix + "_") or name == prefix]
        if not names:
            fail(f"no power reported for {prefix}")
        return sum(power[name][part] for name in names)

    shown = [os.path.basename(name) if "asap7sc7p5t_" in name
             else os.path.join(os.path.dirname(args.power_tcl), os.path.basename(name)) for name in libraries]
    out = [f"Liberty as {args.power_tcl} reads it: {', '.join(shown)}.", "",
           f"Activity: clk at {period} ns (2 edges a cycle), data, scan and flop outputs held; "
           "the enable is drawn afresh each cycle, so it toggles 2s(1-s) times a cycle at idle share s, "
           "and GCLK runs 1-s of the cycles.", ""]
    rows = []
    for number, flop in enumerate(sorted(flops)):
        internal = power[f"cell{number}_ff0"][0]
        pin = power[f"cell{number}_buf"][1]
        rows.append(f"{flop:<24}  {flops[flop]:>6}  {internal:8.2f}  {pin:8.2f}  {internal + pin:8.2f}")
    rule = "========================  ======  ========  ========  ========"
    out += ["Clock-pin energy per cycle of the flops the layouts use (fJ)", "", rule,
            "flop                       count  internal  pin load     total", rule] + rows + [rule, ""]

    rows = []
    for macro, pins in MACROS.items():
        internal = power[f"{macro}_u"][0]
        rows.append(f"{macro:<18}  {'/'.join(pins):<9}  {internal / (2 * len(pins)):8.1f}  {internal:8.1f}")
    rule = "==================  =========  ========  ========"
    out += ["Clock-pin energy of the memories (fJ, internal, without the pin's 25 fF load)", "", rule,
            "macro               pins       per edge  per cycle", rule] + rows + [rule, ""]

    free = {size: energy(f"free{size}") for size in range(1, LARGEST_GROUP + 1)}
    rows = []
    for share_index, share in enumerate(IDLE_SHARES):
        gated = {size: energy(f"gated{share_index}_{size}") for size in free}
        even = next((size for size in free if gated[size] < free[size]), None)
        gate = power[f"gated{share_index}_1_icg"]
        rows.append(f"{share:>5.2f}  {even if even else f'> {LARGEST_GROUP}':>10}  {gate[0]:8.2f}  "
                    f"{power[f'gated{share_index}_1_buf'][1]:8.2f}  {gate[1]:9.2f}  "
                    f"{free[8]:7.1f}  {gated[8]:7.1f}")
    rule = "=====  ==========  ========  ========  =========  =======  ======="
    out += [f"Break-even group of {args.flop} behind one {args.gate} (fJ per cycle; the last two columns "
            "are 8 flops with their clock buffer, free and gated)", "", rule,
            "idle   break-even  gate      gate CLK  GCLK load  8 free   8 gated",
            "share  flops       internal  pin load  one flop",
            rule] + rows + [rule, ""]
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
