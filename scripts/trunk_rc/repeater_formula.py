#!/usr/bin/env python3
"""Optimum repeater spacing and delay per um from the repeated-wire formula, with Liberty drivers at SS."""

import math
import sys

from trunk_models import INPUT_SLEW_PS, SPACINGS_UM, WIRES, buffers

FIT_LOADS_FF = (23.04, 184.32)


def driver(buffer, slew):
    low, high = FIT_LOADS_FF
    resistance = (buffer.delay(slew, high) - buffer.delay(slew, low)) / (high - low)
    intrinsic = buffer.delay(slew, low) - resistance * low
    return resistance, intrinsic


def stage(buffer, resistance, intrinsic, r_ohm, c_ff, length):
    # r in kohm/um and c in fF/um give ps directly
    r = r_ohm / 1000.0
    wire_ff = c_ff * length
    delay = intrinsic + resistance * (buffer.input_ff + wire_ff) + 0.69 * r * length * buffer.input_ff + 0.38 * r * wire_ff * length
    wire_slew = 0.9 * r * wire_ff * length + 2.2 * r * length * buffer.input_ff
    slew = math.hypot(buffer.transition(INPUT_SLEW_PS, buffer.input_ff + wire_ff), wire_slew)
    return delay, slew


def main(wire_names):
    print(f"input slew {INPUT_SLEW_PS} ps, driver fit over {FIT_LOADS_FF[0]}..{FIT_LOADS_FF[1]} fF (worse of rise and fall)")
    library = buffers()
    for name, buffer in library.items():
        resistance, intrinsic = driver(buffer, INPUT_SLEW_PS)
        print(f"\n{name}: Cin {buffer.input_ff:.3f} fF, Rd {resistance * 1000:.0f} ohm, intrinsic {intrinsic:.1f} ps")
        print(f"  {'wire':14} {'L_opt um':>8} {'ps/um':>6} | " + " ".join(f"{length:>11}" for length in SPACINGS_UM))
        for wire in wire_names:
            r_ohm, c_ff, _ = WIRES[wire]
            r, fixed = r_ohm / 1000.0, intrinsic + resistance * buffer.input_ff
            optimum = math.sqrt(fixed / (0.38 * r * c_ff))
            best = resistance * c_ff + 0.69 * r * buffer.input_ff + 2 * math.sqrt(0.38 * r * c_ff * fixed)
            cells = []
            for length in SPACINGS_UM:
                delay, slew = stage(buffer, resistance, intrinsic, r_ohm, c_ff, length)
                cells.append(f"{delay / length:5.3f}/{slew:4.0f}")
            print(f"  {wire:14} {optimum:8.0f} {best:6.3f} | " + " ".join(f"{cell:>11}" for cell in cells))
    print("\ncolumns: predicted ps/um / input slew ps at each spacing")


if __name__ == "__main__":
    main(sys.argv[1:] or list(WIRES))
