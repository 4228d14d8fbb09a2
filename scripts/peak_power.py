#!/usr/bin/env python3
# ============================================================================
# peak_power.py      Power and IR drop over a window of play
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys

WINDOW = re.compile(r"\+so_(from|to)_ns=(\S+)")
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
IR_DROP = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV")
TOTAL = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
VALIDS = {"A": "dac_a_valid", "B": "dac_b_valid"}
RAILS = ("VDD", "VSS")

# A window that opens or closes between clock edges still sees valid high
# throughout, so only rounding of the high time is allowed for
DUTY_MIN = 0.9999


def fail(message):
    print(f"peak_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_window(command):
    if not command.is_file():
        fail(f"{command} not found")
    window = dict(WINDOW.findall(command.read_text()))
    for edge in ("from", "to"):
        if edge not in window:
            fail(f"{command}: the run had no {edge}_ns, so no window was applied")
    plusargs = " ".join(word for word in command.read_text().split()
                        if word.startswith("+") and not word.startswith(("+so_", "+verilator")))
    return float(window["from"]), float(window["to"]), plusargs


def read_valids(path):
    if not path.is_file():
        fail(f"{path} not found")
    found = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match and match.group(1) in VALIDS.values():
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for port in VALIDS.values():
        if port not in found:
            fail(f"{path}: no activity of {port}")
    return found


def macro_events(folder):
    script = pathlib.Path(__file__).with_name("macro_power.py")
    result = subprocess.run([sys.executable, str(script), str(folder)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"macro_power.py failed on {folder}: {result.stderr.strip()}")
    figures = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(macros|block), (sign-off|reads and writes)\s+([-0-9.]+) mW$", line)
        if match:
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    for key in (("macros", "reads and writes"), ("block", "reads and writes")):
        if key not in figures:
            fail(f"macro_power.py printed no line '{key[0]}, {key[1]}'")
    return figures


def check_of(report, name):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict) or "items" not in check:
        fail(f"report.json has no check {name}")
    if check.get("status") != "pass":
        fail(f"check {name} did not pass: {check.get('status')}")
    return check


def item_of(check, name):
    for item in check["items"]:
        if item.get("name") == name:
            return item.get("text", "")
    return None


def ir_rails(check):
    rails = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = IR_DROP.match(item.get("text", ""))
        if match is None:
            fail(f"IR item {name} cannot be read: {item.get('text')}")
        rails[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    for rail in RAILS:
        if rail not in rails:
            fail(f"report.json: no IR drop of {rail}")
    return rails


def main():
    parser = argparse.ArgumentParser(description="Power and IR drop of a sign-off run over a window of play")
    parser.add_argument("folder")
    parser.add_argument("--workload", help="name of the run that the power must come from")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} not found")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})

    # Window and run
    start, end, plusargs = read_window(folder / "activity" / "run.log.cmd")
    if end - start < 1000.0:
        fail(f"window {start:.1f} to {end:.1f} ns is shorter than 1 us")

    # Both channels play throughout
    valids = read_valids(folder / "activity" / "activity.tcl")
    idle = []
    for channel, port in VALIDS.items():
        rate, duty = valids[port]
        if rate != 0.0 or duty < DUTY_MIN:
            idle.append(f"channel {channel} does not play throughout ({port} high {100.0 * duty:.2f}% "
                        f"of the window, {rate:.4g} toggles/s)")

    # Power and IR checks of the run
    total = TOTAL.match(item_of(check_of(report, "power"), "total") or "")
    if total is None:
        fail("report.json: the power check gives no total with its run, mode and corner")
    if args.workload and total.group(2) != args.workload:
        fail(f"power came from run {total.group(2)}, not {args.workload}")
    if not total.group(4).startswith("typ"):
        fail(f"power was taken at corner {total.group(4)}, not the typical one")
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"report.json: no figure {name}")
    events = macro_events(folder)
    rails = ir_rails(check_of(report, "ir"))

    print(f"run            {total.group(2)} ({plusargs}), mode {total.group(3)}, corner {total.group(4)}")
    print(f"window         {start:.1f} to {end:.1f} ns ({(end - start) / 1000.0:.3f} us)")
    for channel, port in VALIDS.items():
        rate, duty = valids[port]
        print(f"{port:14s} high {100.0 * duty:.2f}% of the window, {rate:.4g} toggles/s")
    print(f"power          {figures['power_mw']:.3f} mW sign-off, "
          f"{events[('block', 'reads and writes')]:.3f} mW with SRAM reads and writes as events")
    print(f"macros         {figures['macro_power_mw']:.3f} mW sign-off, "
          f"{events[('macros', 'reads and writes')]:.3f} mW as events")
    for rail, (percent, millivolts) in rails.items():
        print(f"IR drop {rail:6s} {percent:.4f}% ({millivolts:.3f} mV)")
    print("current density (electromigration) is not judged")

    if idle:
        for line in idle:
            print(f"peak_power: {line}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
