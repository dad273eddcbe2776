#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_edge_to_data.py    Deliberate test bug: reset edge on a D pin
# ---------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Deliberate test bug. The last alignment flop of the core reset loads the
# asynchronous second stage directly, so the pin's edge reaches a D pin of a
# flop that drives the whole domain.
netlist = Path("build/glarus_cfr/synth.v")
text = netlist.read_text()

flop = re.compile(r"(\\u_core_reset_sync\.u_assertion_sync\.sync_out\S*\s*\(.*?\.D\()[^)]*(\))", re.S)
text, count = flop.subn(lambda match: match.group(1) + "\\u_core_reset_sync.second_stage_qn " + match.group(2),
                        text, count=1)
if count != 1 or "\\u_core_reset_sync.second_stage_qn " not in text:
    sys.exit(f"reset_edge_to_data: alignment flop or second stage not found in {netlist}")
netlist.write_text(text)
print(f"reset_edge_to_data: u_core_reset_sync.u_assertion_sync.sync_out D now on second_stage_qn in {netlist}")
