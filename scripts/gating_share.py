#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gating_share.py    Flip-flops behind a clock gate, per unit
# ---------------------------------------------------------------------------
#
# Usage: scripts/gating_share.py NETLIST.v [TOP]

import re
import sys
from pathlib import Path

from reset_paths import OUTPUT_PINS, Design, NetlistError, Parser, tokenize

CLOCK_PORTS = ("clk_core", "clk_cfg")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
TREE_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")

# ---------------------------------------------------------------------------
# Units and their least gated share
# ---------------------------------------------------------------------------

# Units are matched in order against the flop's instance path, with "."
# between levels, and a group in the pattern makes one unit per index. Each
# least share is the gated RTL's share rounded down, less one point. Every
# gate feeds more of its unit than that margin, so a unit that loses any one
# gate fails even where its flops are listed below by mistake.
CFR = r"u_crest_factor_reducer\."
UNITS = (
    ("u_core_reset_sync",          r"u_core_reset_sync\.",                              0),
    ("u_cfg_reset_sync",           r"u_cfg_reset_sync\.",                               0),
    ("u_cfg_bridge",               r"u_cfg_bridge\.",                                   32),
    ("u_reg_file",                 r"u_reg_file\.",                                     83),
    ("u_input_stage",              r"u_input_stage\.",                                  70),
    ("u_peak_detector",            CFR + r"u_peak_detector\.",                          94),
    ("u_coefficient_unit",         CFR + r"u_coefficient_unit\.",                       97),
    ("u_peak_selector",            CFR + r"u_peak_selector\.",                          92),
    ("u_pulse_dispatch",           CFR + r"u_pulse_dispatch\.",                         94),
    ("u_pulse_generator[{}]",      CFR + r"g_generator\[(\d+)\]\.u_pulse_generator\.",  93),
    ("u_delay_line",               CFR + r"u_delay_line\.",                             93),
    ("u_pulse_canceller",          CFR + r"u_pulse_canceller\.",                        92),
    ("u_magnitude_index",          r"u_predistorter\.u_magnitude_index\.",              99),
    ("u_predistorter multipliers", r"u_predistorter\.g_tap\[\d+\]\.u_multiplier\.",     99),
    ("u_predistorter",             r"u_predistorter\.",                                 99),
    ("u_output_stage",             r"u_output_stage\.",                                 93),
)

# ---------------------------------------------------------------------------
# Banks on the ungated clock
# ---------------------------------------------------------------------------

def bank(prefix, *registers):
    return prefix + "(" + "|".join(registers) + r")(?=[\[$]|$)"


# The rows and flip-flop counts of the specification, section 6.4. No other
# flop may stay on a clock port, and no row may hold more flops than it lists.
UNGATED = (
    ("reset synchronizers, core reset monitor", 12, (
        r"u_(core|cfg)_reset_sync\.",
        r"u_cfg_bridge\.u_core_reset_monitor\.")),
    ("request and response synchronizers", 4, (
        r"u_reg_file\.u_request_sync\.",
        r"u_cfg_bridge\.u_response_sync\.")),
    ("input stage pin_valid and pin_reset", 2, (
        bank(r"u_input_stage\.", "pin_valid", "pin_reset"),)),
    ("input stage MUTE, CFR_EN and DPD_BYPASS", 3, (
        bank(r"u_input_stage\.", "sample_mute", "sample_cfr_enable", "sample_dpd_bypass"),)),
    ("input stage flush counter", 8, (
        bank(r"u_input_stage\.", "flush_count", "flushing"),)),
    ("delay line RAM pointers", 15, (
        bank(CFR + r"u_delay_line\.", "data_cycle", "delay_read_address", "delay_read_enable",
             "delay_write_address", "delay_write_enable"),)),
    ("control flags of six units", 43, (
        bank(CFR + r"u_peak_detector\.", "valid_line", "eligible_1", "eligible_2", "above_3", "above_4",
             "candidate_5", "candidate_6", "candidate_line"),
        bank(CFR + r"u_coefficient_unit\.", "eligible_1", "above_line"),
        bank(CFR + r"u_pulse_canceller\.", "valid_59", "valid_60", "mute_59", "mute_60", "bypass_59",
             "bypass_60", "cancelled_valid", "cancelled_mute", "cancelled_dpd_bypass"),
        bank(CFR + r"u_peak_selector\.", "age", "vacant", "releasing", "release_valid"),
        bank(r"u_output_stage\.", "m_axis_tvalid", "data_pass"),
        bank(CFR + r"u_pulse_dispatch\.", "peak_dropped"))),
    ("pulse generator sequence", 60, (
        bank(CFR + r"g_generator\[\d+\]\.u_pulse_generator\.", "read_enable", "read_address", "wait_count",
             "waiting", "first_data", "data_valid", "product_valid", "sum_valid", "tap_valid", "pulse_valid"),)),
    ("register file control", 21, (
        bank(r"u_reg_file\.", "state", "request_armed", "drain_count", "response", "scale_table_enable",
             "gain_table_enable", "pulse_table_enable"),)),
    ("register bridge registers", 87, (
        bank(r"u_cfg_bridge\.", "pin_request", "pin_write", "pin_address", "pin_write_data", "request",
             "state", "cfg_ack", "cfg_rdata", "core_reset_seen"),)),
)


# ---------------------------------------------------------------------------
# Clock sources
# ---------------------------------------------------------------------------

class ClockedDesign(Design):
    """A flat design whose clock ports keep their nets, so a trace can name them."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.cells = []
        if top not in modules:
            raise NetlistError(f"no module {top}")
        missing = [port for port in CLOCK_PORTS if port not in modules[top]["wires"]]
        if missing:
            raise NetlistError(f"{top} has no port {', '.join(missing)}")
        ports = {port: [self.new_net()] for port in CLOCK_PORTS}
        self.elaborate(top, "", ports)
        self.ports = {self.find(bits[0]): port for port, bits in ports.items()}


def clock_sources(design):
    """For every flop, the ICG or port that its clock pin traces to."""
    drivers = {}
    for index, (_, cell, pins) in enumerate(design.cells):
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[design.find(bit)] = index

    def source(net):
        for _ in range(256):
            if net in design.ports:
                return "port", design.ports[net]
            driver = drivers.get(net)
            if driver is None:
                return "undriven", None
            name, cell, pins = design.cells[driver]
            if GATE.match(cell):
                return "gate", name
            if not TREE_CELL.match(cell) or "A" not in pins:
                return "logic", name
            net = design.find(pins["A"][0])
        raise NetlistError("a clock path does not end within 256 cells")

    flops = {}
    for name, cell, pins in design.cells:
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins:
            flops[name] = ("undriven", None)
            continue
        flops[name] = source(design.find(pins["CLK"][0]))
    return flops


# ---------------------------------------------------------------------------
# Share per unit
# ---------------------------------------------------------------------------

def path(name):
    return name.replace("\\", "").replace("/", ".")


def unit_of(name):
    for position, (label, pattern, least) in enumerate(UNITS):
        match = re.match(pattern, name)
        if match:
            return (position, label.format(*match.groups()), least)
    return None


def listed_row(name):
    for row, (_, _, patterns) in enumerate(UNGATED):
        if any(re.match(pattern, name) for pattern in patterns):
            return row
    return None


def check(flops):
    units = {}
    rows = [0] * len(UNGATED)
    stray = []
    unassigned = []
    problems = []
    for name, (kind, origin) in flops.items():
        flat = path(name)
        unit = unit_of(flat)
        if unit is None:
            unassigned.append(flat)
            continue
        entry = units.setdefault(unit, {"flops": 0, "listed": 0, "gated": 0, "gates": set(), "stray": 0})
        entry["flops"] += 1
        if kind == "gate":
            entry["gated"] += 1
            entry["gates"].add(origin)
            continue
        if kind != "port":
            problems.append(f"{flat} is clocked from {kind} {origin or ''}".rstrip())
            continue
        row = listed_row(flat)
        if row is None:
            entry["stray"] += 1
            stray.append(flat)
        else:
            entry["listed"] += 1
            rows[row] += 1

    # Units
    print(f"gating_share: {'Unit':28s} {'Flops':>6s} {'Gated':>6s} {'Listed':>6s} {'Other':>6s} {'Gates':>5s} "
          f"{'Share':>7s} {'Least':>6s}")
    for (_, label, least), entry in sorted(units.items()):
        share = 100.0 * entry["gated"] / entry["flops"]
        verdict = "LOW" if share < least else ""
        if entry["stray"]:
            verdict = (verdict + " UNLISTED").strip()
        print(f"gating_share: {label:28s} {entry['flops']:6d} {entry['gated']:6d} {entry['listed']:6d} "
              f"{entry['stray']:6d} {len(entry['gates']):5d} {share:6.1f}% {least:5d}%  {verdict}".rstrip())
        if share < least:
            problems.append(f"{label} {share:.1f}% of {entry['flops']} flip-flops gated, at least {least}%")
    if stray:
        problems.append(f"{len(stray)} ungated flip-flops outside the listed banks, first {', '.join(sorted(stray)[:3])}")

    # Listed banks
    print(f"gating_share: {'Ungated bank':44s} {'Found':>6s} {'Listed':>6s}")
    for (description, count, _), found in zip(UNGATED, rows):
        print(f"gating_share: {description:44s} {found:6d} {count:6d}{'  OVER' if found > count else ''}")
        if found > count:
            problems.append(f"{description}: {found} ungated flip-flops, {count} listed")

    # Coverage of the unit table
    found = {label for _, label, _ in units}
    for label, _, _ in UNITS:
        if "{}" not in label and label not in found:
            problems.append(f"{label} has no flip-flop in the netlist")
    if not any(label.startswith("u_pulse_generator[") for label in found):
        problems.append("no pulse generator has a flip-flop in the netlist")
    if unassigned:
        problems.append(f"{len(unassigned)} flip-flops in no unit, first {sorted(unassigned)[0]}")
    return units, problems


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (2, 3):
        print("Usage: scripts/gating_share.py NETLIST.v [TOP]")
        print("GATING SHARE FAIL")
        return 1
    netlist = Path(sys.argv[1])
    try:
        text = netlist.read_text()
    except OSError as error:
        print(f"gating_share: cannot read {netlist}: {error.strerror}")
        print(f"GATING SHARE FAIL ({netlist.name})")
        return 1

    try:
        modules = Parser(tokenize(text)).netlist()
        if not modules:
            raise NetlistError("no module in the file")
        if len(sys.argv) == 3:
            top = sys.argv[2]
        else:
            used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{len(tops)} top modules, name one")
            top = tops[0]
        flops = clock_sources(ClockedDesign(modules, top))
        if not flops:
            raise NetlistError("no flip-flop in the netlist")
        units, problems = check(flops)
    except (NetlistError, IndexError, RecursionError) as error:
        print(f"gating_share: {error}")
        print(f"GATING SHARE FAIL ({netlist.name})")
        return 1

    total = sum(entry["flops"] for entry in units.values())
    gated = sum(entry["gated"] for entry in units.values())
    gates = len(set().union(*(entry["gates"] for entry in units.values())))
    summary = f"{netlist.name}: {gated} of {total} flip-flops behind {gates} clock gates"
    if problems:
        for problem in problems:
            print(f"gating_share: FAIL {problem}")
        print(f"GATING SHARE FAIL ({summary})")
        return 1
    print(f"GATING SHARE PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
