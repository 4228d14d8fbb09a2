#!/usr/bin/env python3
"""Clock-pin power of the SRAM macros, with reads and writes as events.

The timer charges a macro's clock pin by the probability of each `when`
state of its MEN, WEN and REN pins, and takes the pins as independent. The
RTL drives REN high only for a read and WEN high only for a write, both
with MEN, so a read is the edge at which REN is high and a write the edge at
which WEN is high, and the timer's product of the pins' probabilities counts
such an edge at the square of its share. This script reads the activity and
the power table of one sign-off output folder and the macros' Liberty
views, computes each clock pin's power both ways, and prints the block's
power with the timer's figure replaced by the event count. Figures are in
mW at the activity's clock rates.

    macro_power.py SIGNOFF_DIR

Exits with an error when a file, a Liberty view, a pin's activity or a
`when` state is missing, or when a line cannot be read.
"""

import argparse
import csv
import itertools
import json
import pathlib
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
LIBS = re.compile(r'^set ::so::libs \[list (.*)\]$')


def fail(message):
    print(f"macro_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        # The table ends where the loop that applies it begins
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if match is None:
            fail(f"{path}:{number}: line cannot be read")
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return activity


def liberty_paths(script):
    for line in script.read_text().splitlines():
        match = LIBS.match(line.strip())
        if match:
            return [pathlib.Path(word.strip('"')) for word in match.group(1).split()]
    fail(f"{script}: no Liberty list")


def clock_pin_energies(lib_text, cell, pin):
    """{frozenset of (pin, level): (rise pJ, fall pJ)} of one clock pin."""
    start = lib_text.find(f"cell ({cell})")
    if start < 0:
        start = lib_text.find(f"cell({cell})")
    if start < 0:
        return None
    body = lib_text[start:]
    match = re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{", body)
    if match is None:
        fail(f"{cell}: no pin {pin}")
    depth = 0
    end = match.end() - 1
    for index in range(match.end() - 1, len(body)):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    text = body[match.start():end]
    states = {}
    for group in re.finditer(r'when\s*:\s*"([^"]+)"\s*;(.*?)(?=when\s*:|$)', text, re.S):
        levels = []
        for term in group.group(1).split("&"):
            term = term.strip()
            if not re.fullmatch(r"!?[AB]_(MEN|WEN|REN)", term):
                fail(f"{cell}/{pin}: state '{group.group(1)}' cannot be read")
            levels.append((term.lstrip("!"), not term.startswith("!")))
        rise = re.search(r"rise_power[^{]*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", group.group(2))
        fall = re.search(r"fall_power[^{]*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", group.group(2))
        if rise is None or fall is None:
            fail(f"{cell}/{pin}: state '{group.group(1)}' has no rise or fall power")
        states[frozenset(levels)] = (float(rise.group(1)), float(fall.group(1)))
    if len(states) != 8:
        fail(f"{cell}/{pin}: {len(states)} of 8 enable states found")
    return states


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    paths = {name: folder / name for name in
             ("report.json", "activity/activity.tcl", "power/instances.tsv", "power/power.tcl")}
    for path in paths.values():
        if not path.is_file():
            fail(f"{path} not found")

    figures = json.loads(paths["report.json"].read_text()).get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{paths['report.json']}: no figure {name}")
    activity = read_activity(paths["activity/activity.tcl"])
    lib_text = "\n".join(path.read_text() for path in liberty_paths(paths["power/power.tcl"])
                         if path.is_file() and "RM_IHPSG13" in path.read_text()[:20000])

    macros = []
    with paths["power/instances.tsv"].open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("RM_"):
                macros.append((row["instance"], row["cell"]))
    if not macros:
        fail("no macro in the power table")

    timer_total = 0.0
    event_total = 0.0
    print(f"{'clock pin':48s} {'MHz':>7s} {'read':>7s} {'write':>7s} {'timer':>8s} {'events':>8s}")
    for instance, cell in sorted(macros):
        for port in ("A", "B"):
            clock = f"{instance}.{port}_CLK"
            if clock not in activity:
                continue
            states = clock_pin_energies(lib_text, cell, f"{port}_CLK")
            if states is None:
                fail(f"no Liberty view of {cell}")
            duty = {}
            for pin in ("MEN", "WEN", "REN"):
                name = f"{instance}.{port}_{pin}"
                if name not in activity:
                    fail(f"no activity of {name}")
                duty[f"{port}_{pin}"] = activity[name][1]
            for pin in ("WEN", "REN"):
                if duty[f"{port}_{pin}"] > duty[f"{port}_MEN"] + 1e-6:
                    fail(f"{instance}/{port}_{pin} is high longer than {port}_MEN: the enables do not follow "
                         "the rule that this count rests on")
            rises = activity[clock][0] / 2.0
            timer = 0.0
            for levels in itertools.product((False, True), repeat=3):
                state = frozenset(zip((f"{port}_MEN", f"{port}_WEN", f"{port}_REN"), levels))
                share = 1.0
                for pin, level in state:
                    share *= duty[pin] if level else 1.0 - duty[pin]
                rise, fall = states[state]
                timer += share * rises * (rise + fall) * 1e-12
            read = states[frozenset({(f"{port}_MEN", True), (f"{port}_WEN", False), (f"{port}_REN", True)})][0]
            write = states[frozenset({(f"{port}_MEN", True), (f"{port}_WEN", True), (f"{port}_REN", False)})][0]
            events = rises * (duty[f"{port}_REN"] * read + duty[f"{port}_WEN"] * write) * 1e-12
            timer_total += timer
            event_total += events
            print(f"{instance + '/' + port + '_CLK':48s} {rises / 1e6:7.1f} {duty[port + '_REN']:7.4f} "
                  f"{duty[port + '_WEN']:7.4f} {timer * 1e3:8.4f} {events * 1e3:8.4f}")

    power = figures["power_mw"]
    macro = figures["macro_power_mw"]
    corrected = power - timer_total * 1e3 + event_total * 1e3
    print(f"clock pins, timer's states   {timer_total * 1e3:8.3f} mW")
    print(f"clock pins, reads and writes {event_total * 1e3:8.3f} mW")
    print(f"macros, sign-off             {macro:8.3f} mW")
    print(f"macros, reads and writes     {macro - timer_total * 1e3 + event_total * 1e3:8.3f} mW")
    print(f"block, sign-off              {power:8.3f} mW")
    print(f"block, reads and writes      {corrected:8.3f} mW")


if __name__ == "__main__":
    main()
