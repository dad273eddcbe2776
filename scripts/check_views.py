#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py    Hand-off views read back and compared
# ---------------------------------------------------------------------------
#
# Usage: scripts/check_views.py VIEWS_DIR WORK_DIR [STEP ...], with FLOW_HOME
# in the environment. The steps are lef, gds, sdc and models, all by default.
# The GDS step needs a Python with klayout.db.

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "glarus_cfr"
THREADS = "4"
SESSION_SECONDS = 1800

# Model arc minus netlist timing, in ps. write_timing_model keeps one
# clock-to-output arc, the late one, so the early clock-to-output of the
# netlist can be shorter than the model's by the clock tree's early-late
# spread.
TOLERANCE_PS = 5.0
EARLY_OUTPUT_PS = 30.0
LIMITS = {
    "setup":            (-TOLERANCE_PS, TOLERANCE_PS),
    "hold":             (-TOLERANCE_PS, TOLERANCE_PS),
    "clock_to_out_max": (-TOLERANCE_PS, TOLERANCE_PS),
    "clock_to_out_min": (-TOLERANCE_PS, EARLY_OUTPUT_PS),
}

MACROS = ("fakeram7_256x32", "fakeregfile_64x64")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_MATCH_UM = 0.001

# Data ports whose arcs are compared in func mode. In shift mode every scan
# port is compared.
SAMPLE_FUNC = ("s_axis_tdata[0]", "s_axis_tdata[31]", "s_axis_tvalid", "m_axis_tdata[0]",
               "m_axis_tdata[31]", "m_axis_tvalid", "cfg_req", "cfg_write", "cfg_addr[13]",
               "cfg_wdata[0]", "cfg_ack", "cfg_rdata[0]", "cfg_rdata[31]")

MODELS = (
    ("func", "SS", "glarus_cfr_ss.lib", "glarus_cfr.sdc", "glarus_cfr_max.spef"),
    ("func", "TT", "glarus_cfr_tt.lib", "glarus_cfr.sdc", "glarus_cfr_nom.spef"),
    ("func", "FF", "glarus_cfr_ff.lib", "glarus_cfr.sdc", "glarus_cfr_min.spef"),
    ("shift", "SS", "glarus_cfr_shift_ss.lib", "glarus_cfr_shift.sdc", "glarus_cfr_max.spef"),
    ("shift", "FF", "glarus_cfr_shift_ff.lib", "glarus_cfr_shift.sdc", "glarus_cfr_min.spef"),
)

# Hand-off SDC files, the project SDC each is resolved from, and the ports
# whose delays are compared. The resolved budgets may differ from the
# project's by a few tenths of a ps, because the register nearest the mean
# arrival is a near tie that can fall differently in the database and in the
# netlist view.
SDC_FILES = (
    ("func", "glarus_cfr.sdc", "constraints/glarus_cfr_func.sdc",
     ("s_axis_tdata[0]", "s_axis_tvalid", "cfg_req", "cfg_wdata[31]",
      "m_axis_tdata[31]", "m_axis_tvalid", "cfg_ack", "cfg_rdata[0]")),
    ("shift", "glarus_cfr_shift.sdc", "constraints/glarus_cfr_shift.sdc",
     ("scan_in[0]", "scan_in[1]", "scan_in[15]", "scan_out[0]", "scan_out[1]", "scan_out[15]")),
)
BUDGET_TOLERANCE_PS = 0.5
HELPER_CALL = re.compile(r"(?:^|[;\[{])\s*source\b|\b(?:at_mean_arrival|mean_clock_arrival)\b", re.M)
STEPS = ("lef", "gds", "sdc", "models")

failures = []


def fail(step, message):
    print(f"check_views: {step} FAIL {message}")
    failures.append(step)


# ---------------------------------------------------------------------------
# Project facts
# ---------------------------------------------------------------------------


def die_size():
    text = (ROOT / "flow/config.mk").read_text()
    match = re.search(r"^export DIE_AREA\s*\??=\s*(\S+) (\S+) (\S+) (\S+)", text, re.M)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


# The pin table of the integration notes: ports, edge and layer in each row.
def pin_table():
    text = (ROOT / "doc/integration.rst").read_text()
    rows = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(\S.*?\S)\s{2,}(north|west|east|core)\s+(M\d)\s*", line)
        if match:
            for name in re.split(r",\s*", match.group(1)):
                rows[name] = (match.group(2), match.group(3))
    return rows


def netlist_ports(netlist):
    text = netlist.read_text()
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None, None
    ports = {}
    declarations = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(1), re.M):
        declarations.append((direction, msb, lsb, name))
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, declarations


def base_name(port):
    return port.split("[")[0]


def clock_of(port):
    if base_name(port).startswith("cfg_") or port in ("scan_in[15]", "scan_out[15]"):
        return "clk_cfg"
    return "clk_core"


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------


def session(step, log, **settings):
    environment = {**os.environ, "STEP": step, "TOP": TOP, **settings}
    # OpenROAD reads the abstract, and times the SDC sessions with the timer
    # that resolved the budgets, because the standalone OpenSTA puts clock
    # arrivals up to half a picosecond elsewhere. The model sessions run in
    # OpenSTA, which needs no technology for a netlist.
    tool = "openroad" if step in ("lef", "sdc") else "sta"
    command = [tool, "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(ROOT / "scripts/check_views.tcl")]
    try:
        with log.open("w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {SESSION_SECONDS} s, see {log}"
    except OSError as error:
        return None, str(error)
    lines = [line.split(None, 1)[1] if " " in line else ""
             for line in log.read_text().splitlines() if line.startswith("check_views: ")]
    if result.returncode != 0 or "done" not in lines:
        tail = "; ".join(line for line in lines if line.startswith("error")) or f"see {log}"
        return None, f"session ended with status {result.returncode} ({tail})"
    return lines, None


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------


def check_lef(views, work, ports):
    lines, error = session("lef", work / "lef.log", LEF=str(views / f"{TOP}.lef"))
    if error:
        fail("lef", error)
        return
    width, height = die_size()
    table = pin_table()
    if not table:
        fail("lef", "no pin table in doc/integration.rst")
        return

    shapes = {}
    obstructions = {}
    size = None
    macro_class = None
    for line in lines:
        words = line.split()
        if words[0] == "class":
            macro_class = words[1]
        elif words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            shapes.setdefault(words[1], []).append((words[2], words[3], *map(float, words[4:8])))
        elif words[0] == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))

    problems = []
    if macro_class != "BLOCK":
        problems.append(f"macro class {macro_class}, not BLOCK")
    if size is None or abs(size[0] - width) > EDGE_MATCH_UM or abs(size[1] - height) > EDGE_MATCH_UM:
        problems.append(f"size {size}, the die is {width:.3f} x {height:.3f}")

    expected = set(ports) | set(SUPPLIES)
    for name in sorted(set(shapes) - expected):
        problems.append(f"pin {name} is no port of the netlist")
    for name in sorted(expected - set(shapes)):
        problems.append(f"port {name} has no pin")

    sides = {}
    for name in sorted(set(shapes) & expected):
        row = table.get(name, table.get(base_name(name)))
        if row is None:
            problems.append(f"port {name} is not in the pin table")
            continue
        edge, layer = row
        for use, shape_layer, x0, y0, x1, y1 in shapes[name]:
            if shape_layer != layer:
                problems.append(f"pin {name} on {shape_layer}, stated {layer}")
            touches = {"west": abs(x0) <= EDGE_MATCH_UM, "east": abs(x1 - width) <= EDGE_MATCH_UM,
                       "north": abs(y1 - height) <= EDGE_MATCH_UM, "south": abs(y0) <= EDGE_MATCH_UM}
            if edge == "core":
                if any(touches[side] for side in ("west", "east")):
                    problems.append(f"pin {name} reaches a side edge, stated inside the core")
            elif not touches[edge] or sum(touches.values()) != 1:
                found = ", ".join(side for side, hit in touches.items() if hit) or "no edge"
                problems.append(f"pin {name} at ({x0:.3f}, {y0:.3f}) on {found}, stated {edge}")
            if name in SUPPLIES and use != SUPPLIES[name]:
                problems.append(f"supply pin {name} has use {use}")
            if name not in SUPPLIES and use in ("POWER", "GROUND"):
                problems.append(f"signal pin {name} has use {use}")
        sides.setdefault(edge, set()).add(name)

    for layer in [f"M{index}" for index in range(1, 8)]:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")
    for name in SUPPLIES:
        for use, layer, x0, y0, x1, y1 in shapes.get(name, []):
            for ox0, oy0, ox1, oy1 in obstructions.get(layer, []):
                if min(x1, ox1) - max(x0, ox0) > EDGE_MATCH_UM and min(y1, oy1) - max(y0, oy0) > EDGE_MATCH_UM:
                    problems.append(f"supply pin {name} at x {x0:.3f} lies under a {layer} obstruction")
                    break

    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(sides.items()))
    shown = f"{size[0]:.3f} x {size[1]:.3f} um" if size else "none"
    print(f"check_views: lef size {shown}, pins {counts}, obstructions on {', '.join(sorted(obstructions))}")
    for problem in problems[:20]:
        print(f"check_views: lef {problem}")
    if problems:
        fail("lef", f"problems: {len(problems)}")
    else:
        print("check_views: lef PASS")


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------


def check_gds(views, netlist):
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail("gds", f"no klayout.db in {sys.executable} ({error})")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(views / f"{TOP}.gds"))
    except RuntimeError as error:
        fail("gds", str(error))
        return
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        problems.append(f"top cells {tops}, expected {TOP} alone")
    cell = layout.cell(TOP)
    if cell is None:
        fail("gds", f"no cell {TOP}")
        return

    width, height = die_size()
    box = cell.dbbox()
    print(f"check_views: gds top {cell.name}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    for value, target in ((box.left, 0.0), (box.bottom, 0.0), (box.right, width), (box.top, height)):
        if abs(value - target) > EDGE_MATCH_UM:
            problems.append(f"box {box} differs from the die 0 0 {width:.3f} {height:.3f}")
            break

    placed = {}
    for instance in cell.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
    text = netlist.read_text()
    for macro in MACROS:
        expected = len(re.findall(rf"^\s*{macro}\s+\S+\s*\(", text, re.M))
        found = placed.get(macro, 0)
        print(f"check_views: gds {found} {macro} placed, {expected} in the netlist")
        if expected == 0 or found != expected:
            problems.append(f"{found} {macro} in the GDS, {expected} in the netlist")
    for problem in problems:
        print(f"check_views: gds {problem}")
    if problems:
        fail("gds", f"problems: {len(problems)}")
    else:
        print("check_views: gds PASS")


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------


def check_sdc(views, work, ports):
    spef = views / f"{TOP}_max.spef"
    for mode, name, project, sample in SDC_FILES:
        step = f"sdc {mode}"
        path = views / name
        if not path.is_file():
            fail(step, f"missing {name}")
            continue

        # Nothing from outside the hand-off
        calls = [line.strip() for line in path.read_text().splitlines()
                 if HELPER_CALL.search(line) and not line.lstrip().startswith("#")]
        for line in calls[:5]:
            print(f"check_views: {step} {name} calls {line}")
        if calls:
            fail(step, f"{name} sources a file or calls the sign-off helper in {len(calls)} lines")
            continue
        if not spef.is_file():
            fail(step, f"missing {spef.name}")
            continue

        # Port delays against the project SDC, netlist and SPEF at SS
        absent = [port for port in sample if port not in ports]
        if absent:
            fail(step, f"ports {', '.join(absent)} are not in the netlist")
            continue
        inputs = [port for port in sample if ports[port] == "input"]
        outputs = [port for port in sample if ports[port] == "output"]
        results = {}
        for label, sdc in (("project", ROOT / project), ("hand-off", path)):
            lines, error = session("sdc", work / f"sdc_{mode}_{label}.log", CORNER="SS", MODE=mode,
                                   NETLIST=str(views / f"{TOP}.v"), SPEF=str(spef), SDC=str(sdc),
                                   INPUTS=" ".join(inputs), OUTPUTS=" ".join(outputs))
            if error:
                fail(step, f"{label} SDC: {error}")
                break
            results[label] = port_results(lines)
        if len(results) != 2:
            continue

        misses = []
        differences = []
        table = work / f"sdc_{mode}.txt"
        with table.open("w") as file:
            file.write(f"{'port':<16} {'delay':<14} {'project':>9} {'hand-off':>9} {'diff':>7}\n")
            for port in inputs + outputs:
                if port not in results["project"] or port not in results["hand-off"]:
                    misses.append(f"{port} not reported")
                    continue
                kind = "input arrival" if ports[port] == "input" else "output required"
                for side, project_value, handoff_value in zip(
                        ("max", "min"), results["project"][port][1:], results["hand-off"][port][1:]):
                    if "none" in (project_value, handoff_value):
                        misses.append(f"{port} {side} untimed with the {'project' if project_value == 'none' else 'hand-off'} SDC")
                        continue
                    difference = float(handoff_value) - float(project_value)
                    differences.append(difference)
                    file.write(f"{port:<16} {kind.split()[0] + ' ' + side:<14} {float(project_value):9.2f} "
                               f"{float(handoff_value):9.2f} {difference:+7.2f}\n")
                    if abs(difference) > BUDGET_TOLERANCE_PS:
                        misses.append(f"{port} {side} {kind} {handoff_value} ps, project {project_value} ps")
        if differences:
            print(f"check_views: {step} {name} against {Path(project).name}: {len(differences)} port delays, "
                  f"difference {min(differences):+.2f} to {max(differences):+.2f} ps")
        for miss in misses[:10]:
            print(f"check_views: {step} {miss}")
        if misses or not differences:
            fail(step, f"{len(misses)} port delays differ or are untimed, see {table}")
        else:
            print(f"check_views: {step} PASS")


# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------


def liberty_pins(liberty):
    text = liberty.read_text()
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    return pins, re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)


def write_wrapper(declarations, path):
    lines = [f"module {TOP}_views ("]
    lines.append(",\n".join(f"  {name}" for _, _, _, name in declarations))
    lines.append(");")
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {TOP} block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, _, name in declarations))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Clocks, case analysis and loads of the mode, as the model was written. The
# shift model leaves scan_en free, so this does too.
def comparison_sdc(mode, mode_sdc, inputs, outputs, path):
    kept = [line for line in mode_sdc.read_text().splitlines()
            if re.match(r"(create_clock|set_case_analysis|set_load)\b", line)
            and not (mode == "shift" and re.match(r"set_case_analysis 1 \[get_ports scan_en\]$", line))]
    lines = ["# Port arcs alone: ideal clock ports, no driver, zero port delays"] + kept
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_clock_groups -asynchronous -group clk_core -group clk_cfg")
    for port in inputs:
        lines.append(f"set_input_delay 0 -clock {clock_of(port)} [get_ports {{{port}}}]")
    for port in outputs:
        lines.append(f"set_output_delay 0 -clock {clock_of(port)} [get_ports {{{port}}}]")
    path.write_text("\n".join(lines) + "\n")
    periods = dict((clock, float(period)) for period, clock in
                   re.findall(r"create_clock\s+-name\s+(?:\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]",
                              "\n".join(kept)))
    return periods


def port_results(lines):
    results = {}
    for line in lines:
        words = line.split()
        if words[0] == "port" and len(words) == 5:
            results[words[1]] = (words[2], words[3], words[4])
    return results


def arc_values(port, direction, slack_max, slack_min, periods):
    period = periods[clock_of(port)]
    if "none" in (slack_max, slack_min):
        return None
    slack_max, slack_min = float(slack_max), float(slack_min)
    if direction == "in":
        return {"setup": period - slack_max, "hold": -slack_min}
    return {"clock_to_out_max": period - slack_max, "clock_to_out_min": slack_min}


def check_models(views, work, ports, declarations):
    wrapper = work / f"{TOP}_views.v"
    write_wrapper(declarations, wrapper)
    netlist = views / f"{TOP}.v"

    for mode, corner, library, sdc, spef in MODELS:
        step = f"{mode} {corner}"
        liberty = views / library
        missing = [path.name for path in (liberty, views / sdc, views / spef) if not path.is_file()]
        if missing:
            fail(step, f"missing {', '.join(missing)}")
            continue

        # Pins of the model
        pins, cell = liberty_pins(liberty)
        if not cell or cell.group(1) != TOP:
            fail(step, f"{library} holds no cell {TOP}")
            continue
        signal_ports = set(ports)
        if pins != signal_ports:
            extra = sorted(pins - signal_ports)[:5]
            absent = sorted(signal_ports - pins)[:5]
            fail(step, f"{library} pins differ from the netlist ports (extra {extra}, missing {absent})")
            continue

        # Ports that the mode times
        if mode == "shift":
            timed = [port for port in ports if base_name(port) in ("scan_in", "scan_out")]
        else:
            timed = [port for port in ports if base_name(port).startswith(("s_axis", "m_axis", "cfg_"))]
        inputs = [port for port in timed if ports[port] == "input"]
        outputs = [port for port in timed if ports[port] == "output"]

        # Model with the hand-off constraints
        tag = f"{mode}_{corner.lower()}"
        lines, error = session("model", work / f"model_{tag}.log", CORNER=corner, LIBERTY=str(liberty),
                               WRAPPER=str(wrapper), WRAPPER_TOP=f"{TOP}_views", SDC=str(views / sdc),
                               INPUTS=" ".join(inputs), OUTPUTS=" ".join(outputs))
        if error:
            fail(step, f"model with {sdc}: {error}")
            continue
        results = port_results(lines)
        untimed = [port for port in timed if port not in results or "none" in results[port][1:]]
        worst = {}
        for port, (direction, slack_max, slack_min) in results.items():
            for kind, value in (("max", slack_max), ("min", slack_min)):
                if value != "none":
                    key = (direction, kind)
                    worst[key] = min(worst.get(key, float("inf")), float(value))
        summary = ", ".join(f"{direction} {kind} {value:.1f}" for (direction, kind), value in sorted(worst.items()))
        print(f"check_views: {step} {library} with {sdc}: {len(timed) - len(untimed)} of {len(timed)} "
              f"ports timed, worst slack (ps) {summary}")
        if untimed:
            fail(step, f"{len(untimed)} ports untimed by the model ({', '.join(untimed[:6])})")
            continue

        # Arcs of the model against the routed netlist, on equal constraints
        sample_inputs = inputs if mode == "shift" else [port for port in inputs if port in SAMPLE_FUNC]
        sample_outputs = outputs if mode == "shift" else [port for port in outputs if port in SAMPLE_FUNC]
        compare_sdc = work / f"compare_{mode}.sdc"
        periods = comparison_sdc(mode, views / sdc, sample_inputs, sample_outputs, compare_sdc)
        settings = dict(CORNER=corner, SDC=str(compare_sdc), INPUTS=" ".join(sample_inputs),
                        OUTPUTS=" ".join(sample_outputs))
        model_lines, error = session("model", work / f"arcs_model_{tag}.log", LIBERTY=str(liberty),
                                     WRAPPER=str(wrapper), WRAPPER_TOP=f"{TOP}_views", **settings)
        if error:
            fail(step, f"model arcs: {error}")
            continue
        netlist_lines, error = session("netlist", work / f"arcs_netlist_{tag}.log", NETLIST=str(netlist),
                                       SPEF=str(views / spef), **settings)
        if error:
            fail(step, f"netlist arcs: {error}")
            continue
        model_results = port_results(model_lines)
        netlist_results = port_results(netlist_lines)
        spans = {}
        misses = []
        table = work / f"arcs_{tag}.txt"
        with table.open("w") as file:
            file.write(f"{'port':<16} {'arc':<18} {'model':>9} {'netlist':>9} {'diff':>7}\n")
            for port in sample_inputs + sample_outputs:
                if port not in model_results or port not in netlist_results:
                    misses.append(f"{port} not reported")
                    continue
                model = arc_values(port, *model_results[port], periods)
                routed = arc_values(port, *netlist_results[port], periods)
                if model is None or routed is None:
                    misses.append(f"{port} untimed in the {'model' if model is None else 'netlist'}")
                    continue
                for arc in model:
                    difference = model[arc] - routed[arc]
                    file.write(f"{port:<16} {arc:<18} {model[arc]:9.2f} {routed[arc]:9.2f} {difference:+7.2f}\n")
                    low, high = LIMITS[arc]
                    if not low <= difference <= high:
                        misses.append(f"{port} {arc} model {model[arc]:.2f} netlist {routed[arc]:.2f} ps, "
                                      f"{difference:+.2f} outside {low:+.1f} to {high:+.1f}")
                    span = spans.setdefault(arc, [])
                    span.append((difference, model[arc], routed[arc]))
        for arc, values in spans.items():
            differences = [value[0] for value in values]
            models = [value[1] for value in values]
            routed = [value[2] for value in values]
            print(f"check_views: {step} {arc:<16} {len(values):3d} ports  model {min(models):8.2f} to "
                  f"{max(models):8.2f}  netlist {min(routed):8.2f} to {max(routed):8.2f}  "
                  f"difference {min(differences):+6.2f} to {max(differences):+6.2f} ps")
        if misses:
            for miss in misses[:10]:
                print(f"check_views: {step} {miss}")
            fail(step, f"{len(misses)} arcs outside their limits or untimed, see {table}")
        else:
            print(f"check_views: {step} PASS")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    steps = sys.argv[3:] or list(STEPS)
    if len(sys.argv) < 3 or "FLOW_HOME" not in os.environ or not set(steps) <= set(STEPS):
        print(f"usage: FLOW_HOME=... check_views.py VIEWS_DIR WORK_DIR [{' '.join(STEPS)}]")
        print("VIEW CHECK FAIL")
        return 1
    views, work = (Path(argument).resolve() for argument in sys.argv[1:3])
    work.mkdir(parents=True, exist_ok=True)
    netlist = views / f"{TOP}.v"
    required = [views / f"{TOP}.{suffix}" for suffix in ("gds", "lef", "v", "sdc")]
    missing = [path.name for path in required if not path.is_file()]
    if missing:
        print(f"check_views: missing {', '.join(missing)} in {views}")
        print("VIEW CHECK FAIL")
        return 1
    ports, declarations = netlist_ports(netlist)
    if not ports:
        print(f"check_views: no module {TOP} with ports in {netlist}")
        print("VIEW CHECK FAIL")
        return 1

    if "lef" in steps:
        check_lef(views, work, ports)
    if "gds" in steps:
        check_gds(views, netlist)
    if "sdc" in steps:
        check_sdc(views, work, ports)
    if "models" in steps:
        check_models(views, work, ports, declarations)

    if failures:
        print(f"VIEW CHECK FAIL ({', '.join(failures)}; {views})")
        return 1
    print(f"VIEW CHECK PASS ({views})")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_views: stopped by {type(error).__name__}: {error}")
        print("VIEW CHECK FAIL")
        status = 1
    sys.exit(status)
