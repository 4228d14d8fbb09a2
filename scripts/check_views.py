#!/usr/bin/env python3
# ============================================================================
# check_views.py     Hand-off views held to the routed layout
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODEL_CORNERS = ("slow", "fast")
CELL_LIBERTY = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_LIBERTY = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "RM_IHPSG13_2P_1024x32_c2_bm_bist")
TOP = "wre_top"
MODEL_TOP = "wre_top_model"
SESSION_TIMEOUT_S = 900

# Tolerances, ns. The standalone constraints hold arrivals from the router's
# timer, whose clock-tree delays lie up to 0.8 ps from OpenSTA's on most
# layouts and 2.0 ps on clk_b of the grade's layout of release 1.8, so a
# slack may move by up to 2.5 ps. The model writer's timer takes gate inputs
# that carry one signal as switching together, which hastens early edges, so
# its hold arcs read up to 40 ps more pessimistic than OpenSTA's flat timing
# and its setup arcs up to 10 ps. The buf_4 that the constraints put at each
# clock pin drives the block's clock input wire in the flat block and the
# model's lumped pin capacitance in the wrapper. On the five-tap layout of
# release 1.10 the model reads tdc_a_arm's hold 5.1 ps optimistic at its
# 20 fF with that buf_4, and 1.2 ps with an ideal 90 ps edge at the clock
# pin instead (runs/views_clock_pin.rst).
# The check allows 8 ps of optimism, the figure that the integration notes
# give. A model of the wrong corner moves the ports by more than 1 ns.
SDC_TOLERANCE = 0.0025
ARC_PESSIMISTIC = 0.050
ARC_OPTIMISTIC = 0.008
ARC_PORTS = re.compile(r"^(dac|tdc|ahb)_")

# Each part of the check and the port that its spoiled copy changes
SPOILED = {"abstract": "tdc_a_valid", "pins": "tdc_a_valid", "arcs": "dac_a_valid", "sdc": "tdc_a_code"}

failures = []


def fail(check, message):
    failures.append((check, message))
    print(f"FAIL {check}: {message}")


def cannot_run(message):
    print(f"check_views: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(str(error))


# ----------------------------------------------------------------------------
# Abstract against the routed DEF
# ----------------------------------------------------------------------------
def def_pins(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        cannot_run(f"{path}: no UNITS, rectangular DIEAREA or PINS")
    scale = 1000 / int(units.group(1))
    outline = tuple(round(int(value) * scale) for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        words = entry.replace(";", " ").split()
        name, direction, use, shapes, pending = words[0], None, "SIGNAL", set(), []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "LAYER":
                pending.append((words[index + 1], [int(words[index + k]) for k in (3, 4, 7, 8)]))
                index += 10
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient != "N":
                    cannot_run(f"{path}: pin {name} is placed {orient}, only N is read")
                for layer, (x1, y1, x2, y2) in pending:
                    shapes.add((layer, tuple(round(v * scale) for v in (x + x1, y + y1, x + x2, y + y2))))
                pending = []
                index += 6
                continue
            index += 1
        if direction is None or not shapes:
            cannot_run(f"{path}: pin {name} has no direction or no placed shape")
        pins[name] = (direction, use, shapes)
    return outline, pins


def lef_pins(path):
    text = read(path)
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.M | re.S)
    if not macro:
        cannot_run(f"{path}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    if not size:
        cannot_run(f"{path}: no SIZE")
    ox, oy = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (round(-ox * 1000), round(-oy * 1000),
               round((float(size.group(1)) - ox) * 1000), round((float(size.group(2)) - oy) * 1000))
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes, layer = set(), None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(round(float(v) * 1000) for v in words[1:5])))
            elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                cannot_run(f"{path}: pin {pin.group(1)} has a {words[0]}, only RECT is read")
        if not direction or not shapes:
            cannot_run(f"{path}: pin {pin.group(1)} has no direction or no shape")
        pins[pin.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)
    return outline, pins


def check_abstract(lef, routed_def):
    def_outline, routed = def_pins(routed_def)
    lef_outline, abstract = lef_pins(lef)
    bad = 0
    if def_outline != lef_outline:
        fail("abstract", f"outline {lef_outline} in the LEF, {def_outline} in the DEF (nm)")
        bad += 1
    for name in sorted(set(routed) | set(abstract)):
        if name not in abstract or name not in routed:
            fail("abstract", f"pin {name} only in the {'DEF' if name in routed else 'LEF'}")
            bad += 1
        elif routed[name] != abstract[name]:
            fail("abstract", f"pin {name}: LEF {sorted(abstract[name][2])[:2]} {abstract[name][:2]}, "
                             f"DEF {sorted(routed[name][2])[:2]} {routed[name][:2]}")
            bad += 1
    if not bad:
        print(f"PASS abstract: outline and {len(routed)} pins with their direction, use, "
              f"layers and shapes equal the routed DEF")


# ----------------------------------------------------------------------------
# Model pins against the netlist
# ----------------------------------------------------------------------------
def netlist_ports(path):
    text = read(path)
    header = re.search(rf"^module {TOP} \((.*?)\);\n(.*?)^\s*(wire|sg13g2_|RM_)", text, re.M | re.S)
    if not header:
        cannot_run(f"{path}: no module {TOP}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                 header.group(2), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        cannot_run(f"{path}: no ports of {TOP}")
    return ports


def liberty_pins(path):
    text = read(path)
    library = re.search(r"^library \((\w+)\)", text, re.M)
    cell = re.search(r'^\s*cell \("?(\w+)"?\)', text, re.M)
    if not library or not cell:
        cannot_run(f"{path}: no library or cell group")
    pins = dict(re.findall(r'(?<![\w])pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text))
    return library.group(1), cell.group(1), pins


def check_model_pins(lib, mode, corner, ports):
    name, cell, pins = liberty_pins(lib)
    bad = 0
    if name != f"{TOP}_{mode}_{corner}" or cell != TOP:
        fail("pins", f"{lib}: library {name}, cell {cell}")
        bad += 1
    for port in sorted(set(ports) | set(pins)):
        if ports.get(port) != pins.get(port):
            fail("pins", f"{mode}/{corner} {port}: {pins.get(port, 'missing')} in the model, "
                         f"{ports.get(port, 'missing')} in the netlist")
            bad += 1
    if not bad:
        print(f"PASS pins {mode}/{corner}: library {name}, {len(pins)} pins as the netlist's ports")


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------
def corner_liberty(corner):
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib",
                         f"sg13g2_stdcell_{CELL_LIBERTY[corner]}.lib")
    srams = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib",
                          f"{macro}_{SRAM_LIBERTY[corner]}.lib") for macro in SRAMS]
    return [cells] + srams


def write_wrapper(ports, path):
    buses = {}
    for port, direction in ports.items():
        base, _, bit = port.partition("[")
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit[:-1]))
    lines = [f"module {MODEL_TOP} ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_session(job):
    name, liberty, netlist, top, spef, sdc, work = job
    report = os.path.join(work, f"{name}.slacks")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(liberty), CHECK_NETLIST=netlist, CHECK_TOP=top,
                       CHECK_SPEF=spef or "", CHECK_SDC=sdc, CHECK_REPORT=report)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    # The channel and fabric clocks are asynchronous and their crossings are
    # bounded by exceptions, so a period with no common multiple with 20 ns,
    # such as the grade's 6.666 ns, only makes the timer say so.
    problems = [line for line in read(log).splitlines() if re.match(r"(Warning|Error)", line)
                and not re.match(r"Warning 1010: No common period was found between clocks clk_[ab] and clk_fab\.$", line)]
    if status != 0 or problems or not os.path.exists(report):
        return name, None, f"session {name} ended with {status}: {(problems or ['no report'])[0]} ({log})"
    slacks = {}
    for line in read(report).splitlines():
        words = line.split()
        if words[0] == "worst":
            slacks[("worst", words[1])] = words[2]
        elif words[0] == "port" and len(words) == 7:
            slacks[(words[1], "setup")] = words[4]
            slacks[(words[1], "hold")] = words[6]
        else:
            return name, None, f"session {name}: line not understood: {line}"
    return name, slacks, None


# Differences of the slacks from their reference, and a failure for each
# one out of the window
def compare(check, label, names, reference, other, keys, optimistic, pessimistic):
    differences = []
    for key in keys:
        first, second = reference.get(key), other.get(key)
        if first is None or second is None or (first == "none") != (second == "none"):
            fail(check, f"{label} {key[0]} {key[1]}: {names[0]} {first}, {names[1]} {second}")
            continue
        if first == "none":
            continue
        difference = float(second) - float(first)
        differences.append(difference)
        if difference > optimistic or -difference > pessimistic:
            fail(check, f"{label} {key[0]} {key[1]}: {names[0]} {first} ns, {names[1]} {second} ns")
    return differences


# ----------------------------------------------------------------------------
# Spoiled copy of the views
# ----------------------------------------------------------------------------
def substitute(path, pattern, replacement, what):
    text = read(path)
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        cannot_run(f"cannot spoil {path}: {what} not found")
    with open(path, "w") as handle:
        handle.write(spoiled)
    print(f"spoiled {what}")


def spoil(views, work):
    bad = os.path.join(work, "views")
    shutil.rmtree(bad, ignore_errors=True)
    os.makedirs(bad)
    for name in (f"{TOP}.lef", f"{TOP}_slow.spef", f"{TOP}_func_slow.lib", f"{TOP}_func_fast.lib",
                 f"{TOP}_func_slow.sdc"):
        shutil.copy(os.path.join(views, name), bad)
    substitute(os.path.join(bad, f"{TOP}.lef"),
               r"(^  PIN tdc_a_valid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
               lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 0.42:g} "
                         f"{m.group(4)} {float(m.group(5)) + 0.42:g}",
               "abstract: pin tdc_a_valid moved up by 0.42 um")
    substitute(os.path.join(bad, f"{TOP}_func_fast.lib"), r'pin\("tdc_a_valid"\)', 'pin("tdc_a_valid_n")',
               "pins: pin tdc_a_valid renamed tdc_a_valid_n in the fast func model")
    substitute(os.path.join(bad, f"{TOP}_func_slow.lib"),
               r'(pin\("dac_a_valid"\).*?timing_type : rising_edge;\n(?:(?!sdf_cond).)*?cell_rise\(\w+\) \{\n)'
               r'(.*?)(\);)',
               lambda m: m.group(1) + re.sub(r"[\d.]+", lambda v: f"{float(v.group(0)) + 0.2:.5f}", m.group(2))
               + m.group(3),
               "arcs: late rising clock-to-output of dac_a_valid 0.2 ns longer")
    substitute(os.path.join(bad, f"{TOP}_func_slow.sdc"),
               r"(^set_input_delay -clock clk_a -max )([\d.]+)( \[get_ports \{tdc_a_code)",
               lambda m: f"{m.group(1)}{float(m.group(2)) + 0.005:.6f}{m.group(3)}",
               "sdc: clk_a's late arrival 5 ps later at the TDC inputs")
    return bad


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=project SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--spoil", action="store_true")
    arguments = parser.parse_args()
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            cannot_run(f"{name} is not set")
    if not shutil.which("sta"):
        cannot_run("sta not found")
    os.makedirs(arguments.work, exist_ok=True)
    project_sdc = dict(item.split("=", 1) for item in arguments.sdc)
    views = arguments.views
    cases = [(mode, corner) for mode in project_sdc for corner in CORNERS]
    if arguments.spoil:
        views = spoil(views, arguments.work)
        cases = [("func", "slow")]

    ports = netlist_ports(arguments.netlist)
    check_abstract(os.path.join(views, f"{TOP}.lef"), arguments.routed_def)
    for mode, corner in [(m, c) for m in project_sdc for c in MODEL_CORNERS]:
        lib = os.path.join(views, f"{TOP}_{mode}_{corner}.lib")
        if arguments.spoil and not os.path.exists(lib):
            continue
        check_model_pins(lib, mode, corner, ports)

    wrapper = os.path.join(arguments.work, f"{MODEL_TOP}.v")
    write_wrapper(ports, wrapper)
    jobs = []
    for mode, corner in cases:
        liberty = corner_liberty(corner)
        spef = os.path.join(views, f"{TOP}_{corner}.spef")
        sdc = os.path.join(views, f"{TOP}_{mode}_{corner}.sdc")
        for path in [spef, sdc, project_sdc[mode]] + liberty:
            if not os.path.exists(path):
                cannot_run(f"{path} not found")
        jobs.append((f"{mode}_{corner}_project", liberty, arguments.netlist, TOP, spef,
                     os.path.abspath(project_sdc[mode]), arguments.work))
        jobs.append((f"{mode}_{corner}_flat", liberty, arguments.netlist, TOP, spef, sdc, arguments.work))
        if corner in MODEL_CORNERS:
            model = [liberty[0], os.path.join(views, f"{TOP}_{mode}_{corner}.lib")]
            jobs.append((f"{mode}_{corner}_model", model, wrapper, MODEL_TOP, None, sdc, arguments.work))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        results = list(pool.map(run_session, jobs))
    slacks = {}
    for name, table, problem in results:
        if problem:
            cannot_run(problem)
        slacks[name] = table

    # Standalone constraints against the project's, which source the helper
    print(f"{'mode':6} {'corner':6} {'setup project':>14} {'setup standalone':>17} "
          f"{'hold project':>13} {'hold standalone':>16} {'ports, largest diff':>20}")
    for mode, corner in cases:
        project, flat = slacks[f"{mode}_{corner}_project"], slacks[f"{mode}_{corner}_flat"]
        differences = compare("sdc", f"{mode}/{corner}", ("project", "standalone"), project, flat,
                              list(project), SDC_TOLERANCE, SDC_TOLERANCE)
        largest = max((abs(difference) for difference in differences), default=0.0)
        print(f"{mode:6} {corner:6} {project[('worst', 'setup')]:>14} {flat[('worst', 'setup')]:>17} "
              f"{project[('worst', 'hold')]:>13} {flat[('worst', 'hold')]:>16} {largest * 1000:>17.3f} ps")

    # Models against the flat block, both under the standalone constraints
    print(f"{'mode':6} {'corner':6} {'ports':>6} {'setup, model - flat':>22} {'hold, model - flat':>22}")
    for mode, corner in [case for case in cases if case[1] in MODEL_CORNERS]:
        flat, model = slacks[f"{mode}_{corner}_flat"], slacks[f"{mode}_{corner}_model"]
        names = sorted({key[0] for key in flat if ARC_PORTS.match(key[0]) and flat[key] != "none"})
        ranges = []
        for kind in ("setup", "hold"):
            differences = compare("arcs", f"{mode}/{corner}", ("flat", "model"), flat, model,
                                  [(name, kind) for name in names], ARC_OPTIMISTIC, ARC_PESSIMISTIC)
            ranges.append(f"{min(differences, default=0) * 1000:+.1f} to {max(differences, default=0) * 1000:+.1f} ps")
        print(f"{mode:6} {corner:6} {len(names):>6} {ranges[0]:>22} {ranges[1]:>22}")

    if arguments.spoil:
        missing = [check for check, name in SPOILED.items()
                   if not any(failed == check and name in message for failed, message in failures)]
        if missing:
            print(f"ERROR: the spoiled views passed the checks {', '.join(missing)}")
            sys.exit(1)
        print("check_views failed on the spoiled views in every part, as it must")
        return
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: the views agree with the routed layout")


if __name__ == "__main__":
    main()
