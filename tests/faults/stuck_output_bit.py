#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stuck_output_bit.py    Deliberate test bug: stuck output data bit
# ---------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Deliberate test bug. One output data flop of the synthesized netlist loads
# a constant, so the bench fails on that view alone.
netlist = Path("build/glarus_cfr/synth.v")
text = netlist.read_text()

module = re.search(r"^module \\output_stage\S*.*?^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"stuck_output_bit: no output_stage module in {netlist}")
body = module.group(0)
flop = re.compile(r"(\\m_axis_tdata\[5\]\S*\s*\(.*?\.D\()[^)]*(\))", re.S)
body, count = flop.subn(lambda match: match.group(1) + "1'b1" + match.group(2), body, count=1)
if count != 1:
    sys.exit(f"stuck_output_bit: no m_axis_tdata[5] flop in {netlist}")
netlist.write_text(text[:module.start()] + body + text[module.end():])
print(f"stuck_output_bit: u_output_stage m_axis_tdata[5] D tied high in {netlist}")
