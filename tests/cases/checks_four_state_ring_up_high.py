#!/usr/bin/env python3
"""Fault case for the four-state netlist run: the reset-crossing repair undone in a copy of the pool netlist."""
import re
import sys

# Arguments: the pool netlist and the copy to write. The core half's
# synchronized copy of u_ring_node.ring_up_q is tied high, so a core reset no
# longer sees the ring half in reset and the link state keeps its unknown start.
source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

# The register of bit 2 of u_cfg_master.u_request_sync (ring_up_sync)
instance = re.compile(r"\\u_cfg_master\.u_request_sync\.sync_q\[2\]\S*\s*\((.*?)\);", re.S)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} registers u_cfg_master.u_request_sync.sync_q[2], expected one")
match = matches[0]
pins = match.group(1)

# A flop with an inverted output drives the complement, so its net is tied low
pin = re.search(r"\.(QN?)\(\s*(\\\S+ |[\w\[\]]+)\s*\)", pins)
if not pin:
    sys.exit(f"{source}: no Q or QN pin on {match.group(0)[:80]}")
name, net = pin.group(1), pin.group(2).strip()
value = "1'b0" if name == "QN" else "1'b1"
edited = pins[:pin.start()] + f".{name}()" + pins[pin.end():]
text = text[:match.start(1)] + edited + text[match.end(1):]

# The tie goes into emt_pool, before its endmodule
module = re.search(r"^module\s+emt_pool\b.*?^endmodule", text, re.M | re.S)
if not module or module.start() > match.start() or module.end() < match.end():
    sys.exit(f"{source}: the register is not inside module emt_pool")
end = module.end() - len("endmodule")
tie = f"  assign {net}{' ' if net.startswith(chr(92)) else ''} = {value};\n"
text = text[:end] + tie + text[end:]

open(output, "w").write(text)
print(f"checks_four_state_ring_up_high: {name} net {net} of u_cfg_master.u_request_sync.sync_q[2] tied to {value}")
