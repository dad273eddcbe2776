#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Floorplan targets on the placed block
# ---------------------------------------------------------------------------

import re
import sys
from pathlib import Path

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The outline was sized for 53% at the first synthesis and frozen with the
# RTL. A later change that shrinks the cells leaves the outline as it is, so
# only the upper bound applies to the synthesis of today's RTL.
FROZEN_CORE = (2.160, 2.160, 200.880, 101.520)
UTILIZATION_MAX = 0.55
PLACED_UTILIZATION_MAX = 0.68
ASPECT = (1.98, 2.02)
SECTION_SHARES = (("west", 0.20), ("middle", 0.35), ("east", 0.45))
SECTION_SPREAD_MAX = 0.10
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M7"
PIN_BAND = 0.25

SECTION_UNITS = {
    "west": (r"u_input_stage/", r"u_crest_factor_reducer/u_(peak_detector|coefficient_unit|peak_selector|pulse_dispatch)/"),
    "middle": (r"u_crest_factor_reducer/(g_generator|u_pulse_canceller|u_delay_line)",),
    "east": (r"u_predistorter/", r"u_output_stage/"),
}

RAM_ROLES = (
    ("delay", "west", r"u_delay_ram[./]u_macro$"),
    ("scale", "west", r"u_scale_ram[./]u_macro$"),
    ("pulse", "middle", r"g_pulse\\?\[(\d+)\\?\][./]u_pulse_ram[./]u_macro$"),
    ("gain", "east", r"g_gain\\?\[(\d+)\\?\][./]u_gain_ram[./]u_macro$"),
)

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not Path(path).exists():
        sys.exit(f"check_floorplan: {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2)
    return values


def box(block, rect):
    scale = block.getDbUnitsPerMicron()
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def area(bounds):
    return max(0.0, bounds[2] - bounds[0]) * max(0.0, bounds[3] - bounds[1])


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]),
            min(first[3], second[3]) - max(first[1], second[1]))


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_filler(inst):
    return inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL")


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def check_outline(block, synthesized):
    core = box(block, block.getCoreArea())
    core_area = area(core)
    macro_area = sum(area(box(block, inst.getBBox())) for inst in block.getInsts() if is_macro(inst))

    scale = synthesized.getDbUnitsPerMicron() ** 2
    synth_cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale
                      for inst in synthesized.getInsts() if not is_macro(inst))
    start = (synth_cells + macro_area) / core_area
    frozen = all(abs(value - limit) < 0.001 for value, limit in zip(core, FROZEN_CORE))
    report("frozen outline", frozen,
           f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, frozen "
           + " ".join(f"{value:.3f}" for value in FROZEN_CORE))
    report("utilization", start <= UTILIZATION_MAX,
           f"{100 * start:.1f}% at synthesis ({synth_cells:.0f} um2 cells, {macro_area:.0f} um2 macros, "
           f"core {core_area:.0f} um2), at most {100 * UTILIZATION_MAX:.0f}%")

    placed_cells = sum(area(box(block, inst.getBBox())) for inst in block.getInsts()
                       if not is_macro(inst) and not is_filler(inst))
    placed = (placed_cells + macro_area) / core_area
    report("placed utilization", placed <= PLACED_UTILIZATION_MAX,
           f"{100 * placed:.1f}%, at most {100 * PLACED_UTILIZATION_MAX:.0f}%")

    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report("aspect", ASPECT[0] <= ratio <= ASPECT[1],
           f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {ratio:.3f}:1")
    return core


def section_bounds(core):
    bounds = {}
    start = core[0]
    for name, share in SECTION_SHARES:
        end = start + share * (core[2] - core[0])
        bounds[name] = (start, core[1], end, core[3])
        start = end
    return bounds


def classify(block):
    rams = []
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        for rank, (role, section, pattern) in enumerate(RAM_ROLES):
            match = re.search(pattern, inst.getName())
            if match:
                index = int(match.group(1)) if match.lastindex else 0
                rams.append((rank, index, role, section, inst))
                break
        else:
            report("macro roles", False, f"{inst.getName()} has no role")
    return [entry[2:] for entry in sorted(rams, key=lambda entry: entry[:2])]


def check_macros(block, core, config):
    rams = classify(block)
    sections = section_bounds(core)
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))

    flush, orientation, placement, order = [], [], [], []
    north_spans, south_spans = [], []
    for position, (role, section, inst) in enumerate(rams):
        bounds = box(block, inst.getBBox())
        name = inst.getName()
        north = abs(bounds[3] - core[3]) < 0.002
        south = abs(bounds[1] - core[1]) < 0.002
        if not (north or south):
            flush.append(name)
        (north_spans if north else south_spans).append((bounds[0], bounds[2], name))
        if north != (position % 2 == 1):
            order.append(name)

        low, _, high, _ = sections[section]
        if not (low <= bounds[0] and bounds[2] <= high):
            placement.append(f"{name} outside the {section} section")
        members = sorted((box(block, other.getBBox())[0], other.getName())
                         for _, place, other in rams if place == section)
        slot = members.index((bounds[0], name))
        expected = "MY" if slot < (len(members) - 1) / 2 else "R0"
        if inst.getOrient() != expected:
            orientation.append(f"{name} {inst.getOrient()} (pins {'east' if expected == 'MY' else 'west'} needed)")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            placement.append(f"{name} is {inst.getPlacementStatus()}")

    report("macro count", len(rams) >= 8, f"{len(rams)} RAMs")
    report("macro flush", not flush, "every RAM on the north or south core edge" if not flush else " ".join(flush))
    report("macro alternation", not order, "north and south alternate in flow order" if not order else " ".join(order))
    report("macro sections", not placement, "delay and scale west, pulse middle, gain east"
           if not placement else "; ".join(placement))
    report("macro orientation", not orientation, "pins face their section's logic" if not orientation
           else "; ".join(orientation))

    crossing = [f"{north[2]} / {south[2]}" for north in north_spans for south in south_spans
                if min(north[1], south[1]) > max(north[0], south[0])]
    report("macro stagger", not crossing, "no north and south RAM share a column" if not crossing
           else "; ".join(crossing))

    keepouts = [(box(block, inst.getBBox()), inst.getName()) for inst in block.getInsts() if is_macro(inst)]
    keepouts = [((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), name) for b, name in keepouts]
    intruders = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        bounds = box(block, inst.getBBox())
        for keepout, name in keepouts:
            width, height = overlap(bounds, keepout)
            if width > 0.001 and height > 0.001:
                intruders.append(f"{inst.getName()} in {name}")
                break
    for row in block.getRows():
        bounds = box(block, row.getBBox())
        for keepout, name in keepouts:
            width, height = overlap(bounds, keepout)
            if width > 0.001 and height > 0.001:
                intruders.append(f"row {row.getName()} in {name}")
                break
    report("macro keep-out", not intruders, f"halo {halo_x} x {halo_y} um clear" if not intruders
           else f"{len(intruders)} intrusions, first {intruders[0]}")
    return rams, north_spans


def pin_boxes(block, bterm):
    boxes = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            boxes.append((shape.getTechLayer().getName(), box(block, shape)))
    return boxes


def check_pins(block, core, north_spans):
    die = box(block, block.getDieArea())
    middle = (core[1] + core[3]) / 2
    band = PIN_BAND * (core[3] - core[1])
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_boxes(block, bterm)
        if not shapes:
            wrong.append(f"{name} unplaced")
            continue
        layer, bounds = shapes[0]
        centre_x = (bounds[0] + bounds[2]) / 2
        centre_y = (bounds[1] + bounds[3]) / 2
        if name.startswith("s_axis_"):
            if bounds[0] > die[0] + 0.001 or abs(centre_y - middle) > band:
                wrong.append(f"{name} not at the middle of the west edge")
        elif name.startswith("m_axis_"):
            if bounds[2] < die[2] - 0.001 or abs(centre_y - middle) > band:
                wrong.append(f"{name} not at the middle of the east edge")
        else:
            if bounds[3] < die[3] - 0.001:
                wrong.append(f"{name} not on the north edge")
            elif any(low <= centre_x <= high for low, high, _ in north_spans):
                wrong.append(f"{name} above a north RAM")
    report("pin sides", not wrong, "samples west and east at mid-height, the rest north between RAMs"
           if not wrong else f"{len(wrong)} misplaced, first {wrong[0]}")


def check_layers(block, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report("signal layers", (low, high) == SIGNAL_LAYERS, f"flow routes signals on {low} to {high}")

    tech = block.getDataBase().getTech()
    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    high_signal = []
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high_signal.append(net.getName())
                break
    report("signals below M8", not high_signal, "no signal wire on M8 or M9" if not high_signal
           else " ".join(high_signal[:5]))

    supplies = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            supplies.append(f"{name} missing")
            continue
        layers = {layer for bterm in net.getBTerms() for layer, _ in pin_boxes(block, bterm)}
        if layers != {SUPPLY_PIN_LAYER}:
            supplies.append(f"{name} pins on {' '.join(sorted(layers)) or 'nothing'}")
        straps = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires()
                  if not wire.isVia()}
        for layer in ("M1", "M5", "M6", "M7"):
            if layer not in straps:
                supplies.append(f"{name} has no {layer} strap")
        for layer in ("M8", "M9"):
            if layer in straps:
                supplies.append(f"{name} has a strap on {layer}, which the SoC's grid uses")
    report("supply grid", not supplies, f"VDD and VSS straps on M1 and M5 to M7, none on M8 or M9, pins on {SUPPLY_PIN_LAYER}"
           if not supplies else "; ".join(supplies))


def check_sections(block, synthesized, core):
    """Cells of each section's units plus its RAMs, over the section, at synthesis."""
    sections = section_bounds(core)
    scale = synthesized.getDbUnitsPerMicron() ** 2
    used = {name: 0.0 for name in sections}
    shared = 0.0
    for inst in synthesized.getInsts():
        if is_macro(inst):
            continue
        cell = inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale
        for name, patterns in SECTION_UNITS.items():
            if any(re.match(pattern, inst.getName()) for pattern in patterns):
                used[name] += cell
                break
        else:
            shared += cell
    for inst in block.getInsts():
        if is_macro(inst):
            bounds = box(block, inst.getBBox())
            for name, section in sections.items():
                width, height = overlap(bounds, section)
                if width > 0 and height > 0:
                    used[name] += width * height

    # Register port and glue logic spread over the whole core
    densities = {name: used[name] / area(bounds) + shared / area(core) for name, bounds in sections.items()}
    spread = max(densities.values()) - min(densities.values())
    detail = ", ".join(f"{name} {100 * value:.1f}%" for name, value in densities.items())
    report("section density", spread <= SECTION_SPREAD_MAX and min(used.values()) > 0,
           f"{detail}; spread {100 * spread:.1f} points, at most {100 * SECTION_SPREAD_MAX:.0f}")


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def sinks(net):
    """Input pins and output ports that a net reaches through buffers and inverters."""
    found, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            else:
                found.append(iterm)
    return found, ports


def clock_root(net):
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        following = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                for source in iterm.getInst().getITerms():
                    if source.isInputSignal() and source.getMTerm().getName() in ("CLK", "A"):
                        following = source.getNet()
        net = following
    return None


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFH")]
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    report("scan flops", not plain and flops, f"{len(flops)} SDFH, {len(plain)} plain DFFH")

    lengths, problems, seen = {}, [], set()
    for chain in range(16):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        domains, length = set(), 0
        while net is not None:
            pins, ports = sinks(net)
            scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
            if f"scan_out[{chain}]" in ports and not scan_pins:
                break
            if len(scan_pins) != 1:
                problems.append(f"chain {chain} splits or stops after {length} flops")
                break
            inst = scan_pins[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            domains.add(clock_root(inst.findITerm("CLK").getNet()))
            length += 1
            net = inst.findITerm("QN").getNet()
            last = inst.getName()
        if length and "first_stage" in last:
            problems.append(f"chain {chain} ends on synchronizer stage {last}")
        expected = {"clk_cfg"} if chain == 15 else {"clk_core"}
        if length and domains != expected:
            problems.append(f"chain {chain} clocked by {' '.join(sorted(str(d) for d in domains))}")
        lengths[chain] = length

    core = [lengths[chain] for chain in range(15)]
    mean = sum(core) / len(core)
    if mean == 0 or (max(core) - min(core)) > 0.05 * mean:
        problems.append(f"clk_core chains from {min(core)} to {max(core)} flops")
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    report("scan chains", not problems, f"15 clk_core chains of {min(core)} to {max(core)}, clk_cfg chain of "
           f"{lengths[15]}" if not problems else "; ".join(problems[:4]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python check_floorplan.py PLACED.odb CONFIG.mk (1_synth.odb beside PLACED.odb)")

placed = load(sys.argv[1])
synthesized = load(Path(sys.argv[1]).parent / "1_synth.odb")
config = settings(sys.argv[2])

core = check_outline(placed, synthesized)
rams, north_spans = check_macros(placed, core, config)
check_pins(placed, core, north_spans)
check_layers(placed, config)
check_sections(placed, synthesized, core)
check_scan(placed)

if failures:
    print(f"check_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")
