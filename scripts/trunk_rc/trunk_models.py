"""Wire options, repeaters and the slow-corner library shared by the formula and the chain measurement."""

import gzip
import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"

BUFFERS = ["BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"]

# Per-um wire figures: (ohm/um, fF/um, source).
# The rcx entries are wire_rc.py's OpenRCX results on the platform's rules, victim between two neighbours on each
# side at the rule's spacing and dense orthogonal wires on the layers below and above.
# The rules file holds one width per layer (0.032 um), so OpenRCX gives a wide wire the minimum-width resistance
# and no extra plate capacitance. The "physical" entries halve R for double width and double the ground term
# (extracted total less coupling), which is an upper bound on C.
WIRES = {
    "M7_1w1s_rcx": (12.530, 0.2669, "OpenRCX, w 0.032 s 0.032"),
    "M7_1w2s_rcx": (12.530, 0.1851, "OpenRCX, w 0.032 s 0.064"),
    "M7_2w2s_rcx": (12.550, 0.1854, "OpenRCX, w 0.064 s 0.064"),
    "M7_2w2s_phys": (6.265, 0.2832, "R/2, C = 2 x ground 0.0978 + coupling 0.0876"),
    "M7_5w5s_rcx": (12.610, 0.1595, "OpenRCX, w 0.160 s 0.160"),
    "M7_setrc": (12.531, 0.1470, "setRC.tcl set_layer_rc M7"),
    "M6_1w1s_rcx": (11.899, 0.2524, "OpenRCX, w 0.032 s 0.032"),
    "M6_1w2s_rcx": (11.899, 0.1750, "OpenRCX, w 0.032 s 0.064"),
    "M6_2w2s_rcx": (11.918, 0.1752, "OpenRCX, w 0.064 s 0.064"),
    "M6_2w2s_phys": (5.950, 0.2779, "R/2, C = 2 x ground 0.1027 + coupling 0.0725"),
}

SPACINGS_UM = [100, 150, 200, 250, 300, 400]
INPUT_SLEW_PS = 40.0


def _numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def _table(block, name):
    found = re.search(rf"{name} \(\w+\) \{{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);", block, re.S)
    if not found:
        raise ValueError(f"no {name} table")
    slews, loads = _numbers(found.group(1)), _numbers(found.group(2))
    rows = [_numbers(row) for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise ValueError(f"{name} table shape")
    return slews, loads, rows


def _lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, u = bracket(slews, slew)
    column, v = bracket(loads, load)
    low = rows[row][column] * (1 - v) + rows[row][column + 1] * v
    high = rows[row + 1][column] * (1 - v) + rows[row + 1][column + 1] * v
    return low * (1 - u) + high * u


class Buffer:
    def __init__(self, name, text):
        block = re.search(rf"cell \({name}\) \{{(.*?)\n  cell \(", text, re.S)
        if not block:
            raise ValueError(f"{name} not in {LIBERTY}")
        body = block.group(1)
        self.name = name
        pin_a = re.search(r"pin \(A\) \{(.*?)\n    \}", body, re.S).group(1)
        self.input_ff = max(float(value) for value in re.findall(r"(?:rise_|fall_)?capacitance : ([0-9.]+);", pin_a))
        self.tables = {key: _table(body, key) for key in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def delay(self, slew, load):
        return max(_lookup(self.tables["cell_rise"], slew, load), _lookup(self.tables["cell_fall"], slew, load))

    def transition(self, slew, load):
        return max(_lookup(self.tables["rise_transition"], slew, load), _lookup(self.tables["fall_transition"], slew, load))


def buffers():
    text = gzip.open(LIBERTY, "rt").read()
    return {name: Buffer(name, text) for name in BUFFERS}
