#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py    Macro and pin placement from the data flow
# ---------------------------------------------------------------------------

import math
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION = 0.53
ASPECT = 2.0
CORE_MARGIN = 2.16

# Section widths follow the area of their units and RAMs at the first
# synthesis, so that the three sections fill to about the same density.
SECTION_SHARES = (("west", 0.20), ("middle", 0.35), ("east", 0.45))

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

PIN_PITCH = 0.192
PIN_LENGTH = 0.384
NORTH_LAYER = "M5"
SIDE_LAYER = "M4"
NORTH_CLEARANCE = 1.0

# ---------------------------------------------------------------------------
# Database access
# ---------------------------------------------------------------------------


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_near(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def macro_instances(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def area_of(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------


def outline(path):
    _, block = load(path)
    macros = macro_instances(block)
    macro_area = sum(area_of(block, inst) for inst in macros)
    cell_area = sum(area_of(block, inst) for inst in block.getInsts() if not inst.getMaster().isBlock())

    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap_near(math.sqrt(core_area / ASPECT), 2 * ROW_HEIGHT)
    width = snap_near(ASPECT * height, SITE_WIDTH)
    utilization = (cell_area + macro_area) / (width * height)

    print(f"# cells     {cell_area:10.1f} um2 in {len(list(block.getInsts())) - len(macros)} instances")
    print(f"# macros    {macro_area:10.1f} um2 in {len(macros)} instances")
    print(f"# core      {width:.3f} x {height:.3f} um, {width * height:.1f} um2, {100 * utilization:.1f}%")
    print(f"export DIE_AREA  = 0 0 {width + 2 * CORE_MARGIN:.3f} {height + 2 * CORE_MARGIN:.3f}")
    print(f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
          f"{width + CORE_MARGIN:.3f} {height + CORE_MARGIN:.3f}")


# ---------------------------------------------------------------------------
# Macro plan
# ---------------------------------------------------------------------------

# Each RAM by its wrapper instance, in flow order from west to east.
RAM_ROLES = (
    ("delay", "west", re.compile(r"(^|[./])u_delay_ram[./]u_macro$"), "fakeregfile_64x64"),
    ("scale", "west", re.compile(r"(^|[./])u_scale_ram[./]u_macro$"), "fakeram7_256x32"),
    ("pulse", "middle", re.compile(r"(^|[./])g_pulse\\?\[(\d+)\\?\][./]u_pulse_ram[./]u_macro$"), "fakeram7_256x32"),
    ("gain", "east", re.compile(r"(^|[./])g_gain\\?\[(\d+)\\?\][./]u_gain_ram[./]u_macro$"), "fakeram7_256x32"),
)


def ordered_rams(block):
    found = []
    for inst in macro_instances(block):
        name = inst.getName()
        master = inst.getMaster().getName()
        for rank, (_, section, pattern, expected) in enumerate(RAM_ROLES):
            match = pattern.search(name)
            if match:
                if master != expected:
                    sys.exit(f"floorplan: {name} is a {master}, expected {expected}")
                index = int(match.group(2)) if match.lastindex and match.lastindex >= 2 else 0
                found.append((rank, index, section, inst))
                break
        else:
            sys.exit(f"floorplan: macro {name} ({master}) has no place in the plan")
    if not any(entry[0] == 0 for entry in found) or not any(entry[0] == 1 for entry in found):
        sys.exit("floorplan: the delay or scale RAM is missing")
    return [(section, inst) for _, _, section, inst in sorted(found, key=lambda entry: entry[:2])]


def sections(core):
    xlo, _, xhi, _ = core
    bounds = {}
    start = xlo
    for name, share in SECTION_SHARES:
        end = start + share * (xhi - xlo)
        bounds[name] = (start, end)
        start = end
    return bounds


def plan_macros(block, core):
    rams = ordered_rams(block)
    bounds = sections(core)
    _, ylo, _, yhi = core
    placements = []
    for position, (section, inst) in enumerate(rams):
        members = [entry for entry in rams if entry[0] == section]
        slot = members.index((section, inst))
        start, end = bounds[section]
        pitch = (end - start) / len(members)
        width = microns(block, inst.getMaster().getWidth())
        height = microns(block, inst.getMaster().getHeight())

        centre = start + (slot + 0.5) * pitch
        x = snap_near(centre - width / 2, SITE_WIDTH, core[0])
        north = position % 2 == 1
        y = yhi - height if north else ylo

        # Pins (all on the west edge of the master) face the section's logic:
        # east in the section's west half, west from its middle onwards.
        orientation = "MY" if slot < (len(members) - 1) / 2 else "R0"
        placements.append((inst.getName(), x, y, width, height, orientation, north))
    return placements


# ---------------------------------------------------------------------------
# Pin plan
# ---------------------------------------------------------------------------


def bus_bits(block, pattern):
    names = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    return sorted(names, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else -1)


def north_sequence(block):
    sequence = []
    sequence += bus_bits(block, r"scan_in\[\d+\]")
    sequence += ["cfg_req", "cfg_write"]
    sequence += bus_bits(block, r"cfg_addr\[\d+\]")
    sequence += bus_bits(block, r"cfg_wdata\[\d+\]")
    sequence += ["clk_cfg", "rst_cfg_n", "clk_core", "rst_core_n", "test_mode", "scan_en", "cfg_ack"]
    sequence += bus_bits(block, r"cfg_rdata\[\d+\]")
    sequence += bus_bits(block, r"scan_out\[\d+\]")
    return sequence


def centred_slots(count, centre, low, high, pitch, origin):
    first = snap_near(centre - (count - 1) * pitch / 2, pitch / 4, origin)
    first = min(max(first, low), high - (count - 1) * pitch)
    return [first + index * pitch for index in range(count)]


def plan_pins(block, die, core, macros, track_origin):
    dxlo, dylo, dxhi, dyhi = die
    _, cylo, _, cyhi = core
    placements = []

    # Samples enter at the middle of the west edge and leave at the middle of the east edge.
    middle = (cylo + cyhi) / 2
    west = ["s_axis_tvalid"] + bus_bits(block, r"s_axis_tdata\[\d+\]")
    east = ["m_axis_tvalid"] + bus_bits(block, r"m_axis_tdata\[\d+\]")
    for side, names, x in (("west", west, dxlo), ("east", east, dxhi)):
        slots = centred_slots(len(names), middle, cylo, cyhi, PIN_PITCH, track_origin[SIDE_LAYER])
        for name, y in zip(names, slots):
            placements.append((name, SIDE_LAYER, x, y, side))

    # North pins fill the free edge between north macros, nearest the middle first.
    blocked = [(x - NORTH_CLEARANCE, x + width + NORTH_CLEARANCE) for _, x, _, width, _, _, north in macros if north]
    origin = track_origin[NORTH_LAYER]
    candidates = []
    x = snap_near(core[0] + PIN_PITCH, PIN_PITCH, origin)
    while x < core[2] - PIN_PITCH:
        if not any(low <= x <= high for low, high in blocked):
            candidates.append(x)
        x += PIN_PITCH
    names = north_sequence(block)
    if len(candidates) < len(names):
        sys.exit(f"floorplan: {len(names)} north pins, room for {len(candidates)}")
    centre = (dxlo + dxhi) / 2
    chosen = sorted(sorted(candidates, key=lambda value: abs(value - centre))[: len(names)])
    for name, x in zip(names, chosen):
        placements.append((name, NORTH_LAYER, x, dyhi, "north"))

    known = {name for name, *_ in placements}
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getName() not in known and bterm.getSigType() not in ("POWER", "GROUND")]
    if missing:
        sys.exit(f"floorplan: no side for {' '.join(missing)}")
    return placements


def track_origins(block):
    origins = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer().getName()
        if layer == NORTH_LAYER:
            origin, _, _ = grid.getGridPatternX(0)
        elif layer == SIDE_LAYER:
            origin, _, _ = grid.getGridPatternY(0)
        else:
            continue
        origins[layer] = microns(block, origin)
    return origins


# ---------------------------------------------------------------------------
# Placement script
# ---------------------------------------------------------------------------


def place(path, script):
    _, block = load(path)
    die = [microns(block, value) for value in rect(block.getDieArea())]
    core = [microns(block, value) for value in rect(block.getCoreArea())]

    macros = plan_macros(block, core)
    pins = plan_pins(block, die, core, macros, track_origins(block))

    lines = ["# Generated by floorplan.py from the synthesized netlist", ""]
    lines.append("# Macros, flush with the north or south core edge")
    for name, x, y, _, _, orientation, north in macros:
        side = "north" if north else "south"
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact ;# {side}")
    lines.append("")
    lines.append("# Pins")
    for name, layer, x, y, side in pins:
        size = f"{{{PIN_LENGTH} 0.024}}" if side in ("west", "east") else f"{{0.024 {PIN_LENGTH}}}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {size} -force_to_die_boundary")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "outline":
        outline(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "place":
        place(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: floorplan.py outline SYNTH.odb | place FLOORPLAN.odb OUT.tcl")
