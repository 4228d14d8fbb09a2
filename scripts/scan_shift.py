#!/usr/bin/env python3
# ============================================================================
# scan_shift.py      Scan chain trace, shift bench and result check
# ============================================================================

import argparse
import fnmatch
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

BENCH_TOP = "scan_shift_tb"
PERIOD_NS = 40
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")

# Exit codes of both steps
PASS = 0
FAILED = 1
NOT_RUN = 2


def fail_run(message):
    print(f"scan shift: cannot run: {message}")
    sys.exit(NOT_RUN)


def kind_of(cell):
    if re.fullmatch(r"sg13g2_sdf\w+", cell):
        return "scan_flop"
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
        return "buffer"
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return "inverter"
    if re.fullmatch(r"sg13g2_(s?lgcp_\d+)", cell):
        return "clock_gate"
    return "other"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def spare_pattern_setting():
    try:
        with open(SETTINGS) as handle:
            match = re.search(r"^set spare_name_pattern\s+\{?([^}\s]+)\}?", handle.read(), re.M)
    except OSError as error:
        fail_run(str(error))
    if not match:
        fail_run(f"spare_name_pattern not in {SETTINGS}")
    return match.group(1)


# ============================================================================
# Chain report of the flow
# ============================================================================
def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not re.match(r"chain\s+clock\s+flops\s+first and last flop", lines[0]):
        fail_run(f"{path}: no chain table header")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)", line.strip())
        if not match:
            fail_run(f"{path}:{number}: cannot read '{line}'")
        bit = int(match.group(1))
        if bit in chains:
            fail_run(f"{path}:{number}: chain {bit} listed twice")
        chains[bit] = {"clock": match.group(2), "length": int(match.group(3)),
                       "first": match.group(4), "last": match.group(5)}
    if not chains:
        fail_run(f"{path}: no chains")
    return chains


# ============================================================================
# Chain trace through the netlist
# ============================================================================
class Tracer:
    def __init__(self, netlist, drivers):
        self.netlist = netlist
        self.drivers = drivers
        self.roots = {}

    def source(self, bit):
        """Follows assigns, buffers and inverters back to a port or another cell."""
        inverted = False
        links = 0
        seen = set()
        while True:
            if bit in seen:
                return ("loop", bit), inverted, links
            seen.add(bit)
            if gate_netlist.is_constant(bit):
                return ("constant", bit), inverted, links
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit), inverted, links
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return driver, inverted, links
            instance = self.netlist.instances[driver[1]]
            kind = kind_of(instance.cell)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                links += 1
                bit = instance.pins["A"][0]
                continue
            return driver, inverted, links

    def clock_root(self, bit):
        """Clock port behind a clock pin, through the tree and clock gates."""
        start = bit
        path = []
        while True:
            if bit in self.roots:
                root = self.roots[bit]
                break
            if bit in path:
                root = None
                break
            path.append(bit)
            driver, _, _ = self.source(bit)
            if driver[0] == "port":
                root = driver[2]
                break
            if driver[0] == "cell" and kind_of(self.netlist.instances[driver[1]].cell) == "clock_gate":
                bit = self.netlist.instances[driver[1]].pins["CLK"][0]
                continue
            root = None
            break
        for step in path:
            self.roots[step] = root
        return root if root is not None else f"none ({start})"


def trace_chains(netlist, drivers, report, scan_in, scan_out, scan_enable, spare_pattern):
    """Chains from each scan output back to its scan input, with the structural findings.
    Spare flops are tied off, so they are kept apart and must stay off every chain."""
    tracer = Tracer(netlist, drivers)
    findings = []
    flops = {}
    spares = {}
    for name, inst in netlist.instances.items():
        if kind_of(inst.cell) == "scan_flop":
            if fnmatch.fnmatchcase(clean(name), spare_pattern):
                spares[name] = inst
            else:
                flops[name] = inst
    spares_on_chains = {}
    owner = {}
    chains = {}

    for bit in sorted(report):
        expected = report[bit]
        links = 0
        inverters = 0
        order = []
        net = f"{scan_out}[{bit}]"
        start = None
        while True:
            driver, inverted, buffers = tracer.source(net)
            links += buffers
            inverters += inverted
            if driver[0] == "port":
                start = driver[2]
                break
            if driver[0] == "cell" and driver[1] in spares:
                spares_on_chains[driver[1]] = f"chain {bit}"
                findings.append(f"chain {bit}: {net} comes from spare flop {clean(driver[1])}")
                break
            if driver[0] != "cell" or driver[1] not in flops:
                findings.append(f"chain {bit}: {net} comes from {driver}, not a scan flop or {scan_in}")
                break
            name = driver[1]
            if name in owner:
                findings.append(f"chain {bit}: {clean(name)} already on chain {owner[name]}")
                break
            owner[name] = bit
            order.append({"name": name, "pin": driver[2]})
            net = flops[name].pins["SCD"][0] if flops[name].pins.get("SCD") else "1'bz"
        order.reverse()
        names = [clean(flop["name"]) for flop in order]
        if start != f"{scan_in}[{bit}]":
            findings.append(f"chain {bit}: starts at {start}, not {scan_in}[{bit}]")
        if len(order) != expected["length"]:
            findings.append(f"chain {bit}: {len(order)} flops in the netlist, {expected['length']} in the report")
        if names and (names[0] != expected["first"] or names[-1] != expected["last"]):
            findings.append(f"chain {bit}: runs {names[0]} .. {names[-1]}, the report gives "
                            f"{expected['first']} .. {expected['last']}")
        for flop in order:
            if flop["pin"] != "Q":
                findings.append(f"chain {bit}: {clean(flop['name'])} drives the chain from {flop['pin']}")
            instance = flops[flop["name"]]
            root = tracer.clock_root(instance.pins["CLK"][0])
            if root != expected["clock"]:
                findings.append(f"chain {bit}: {clean(flop['name'])} is clocked from {root}, "
                                f"not {expected['clock']}")
        chains[bit] = {"bit": bit, "clock": expected["clock"], "length": expected["length"],
                       "traced": len(order), "flops": names, "instances": [f["name"] for f in order],
                       "inverted": inverters % 2, "links": links}

    # Every scan flop on a chain, its enable from the scan enable port
    stray = [clean(name) for name in flops if name not in owner]
    if stray:
        findings.append(f"{len(stray)} scan flops on no chain, first {stray[:5]}")
    for name, instance in flops.items():
        driver, inverted, _ = tracer.source(instance.pins["SCE"][0])
        if driver[0] != "port" or driver[2] != scan_enable or inverted:
            findings.append(f"{clean(name)}: scan enable from {driver}{' inverted' if inverted else ''}")
            break

    # A spare flop joins a chain when its scan input comes from a scan port or
    # a scan flop, or when its output feeds a scan flop's scan input
    for name, instance in spares.items():
        scan_input = instance.pins.get("SCD", ["1'bz"])[0]
        driver, _, _ = tracer.source(scan_input)
        if driver[0] == "port":
            spares_on_chains.setdefault(name, f"scan input from port {driver[2]}")
        elif driver[0] == "cell" and (driver[1] in flops or driver[1] in spares):
            spares_on_chains.setdefault(name, f"scan input from {clean(driver[1])}/{driver[2]}")
    for name, instance in flops.items():
        driver, _, _ = tracer.source(instance.pins["SCD"][0] if instance.pins.get("SCD") else "1'bz")
        if driver[0] == "cell" and driver[1] in spares:
            spares_on_chains.setdefault(driver[1], f"feeds the scan input of {clean(name)}")
    for name, where in sorted(spares_on_chains.items()):
        findings.append(f"spare flop {clean(name)} on a chain: {where}")
    return chains, findings, flops, spares, spares_on_chains


# ============================================================================
# Bench
# ============================================================================
def build_streams(chains, segment, seed, driving):
    """Alternating, paired, random and all-ones segments, then the pause and a random flush."""
    for bit, chain in chains.items():
        generator = random.Random(seed * 1000 + bit)
        parts = [("alternating", "01" * segment),
                 ("pairs", "0011" * segment),
                 ("random", "".join(generator.choice("01") for _ in range(segment))),
                 ("ones", "1" * segment)]
        if chain["clock"] == driving:
            parts.append(("pause", "01" * segment))
        parts.append(("flush", "".join(generator.choice("01") for _ in range(segment))))
        chain["stream"] = ""
        chain["segments"] = []
        for name, bits in parts:
            start = len(chain["stream"])
            chain["stream"] += bits[:segment]
            chain["segments"].append([name, start, start + segment])


def write_bench(path, netlist, chains, domains, driving, held, segment, reset_nets, held_nets, options):
    """Each domain shifts its own stream. The held domains stop their clocks after the
    ones segment while the driving domain shifts through the sequencer's reset registers."""
    scope = "dut"
    lines = []
    add = lines.append
    add("// " + "=" * 76)
    add(f"// {BENCH_TOP}.sv   Scan shift bench, written by scripts/scan_shift.py")
    add("// " + "=" * 76)
    add("")
    add("`timescale 1ns/1ps")
    add("")
    add(f"module {BENCH_TOP};")
    add("")

    # Ports
    clocks = set(domains)
    held_high = {options.reset, options.scan_enable}
    if not options.mode_low:
        held_high.add(options.scan_mode)
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        width = netlist.vectors.get(port)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = "1'b0" if port in clocks else ("'1" if port in held_high else "'0")
            add(f"  logic {range_text}{port} = {value};")
        elif direction == "output":
            add(f"  wire  {range_text}{port};")
        else:
            fail_run(f"port {port} has direction {direction}")
    add("")
    add(f"  {netlist.module} {scope} (")
    connections = [f"    .{port}({port})" for port in netlist.ports]
    add(",\n".join(connections))
    add("  );")
    add("")

    # Reset pins and held state
    add(f"  wire [{len(reset_nets) - 1}:0] reset_pins = {{")
    add(",\n".join("    " + gate_netlist.hierarchical(net, scope) for net in reversed(reset_nets)))
    add("  };")
    add(f"  wire [{len(held_nets) - 1}:0] held_state = {{")
    add(",\n".join("    " + gate_netlist.hierarchical(net, scope) for net in reversed(held_nets)))
    add("  };")
    add("")
    add("  bit monitor_on;")
    add("  bit in_pause;")
    add("  bit resume;")
    add("  int reset_events;")
    add("  int hold_events;")
    add("")
    add("  initial #1 monitor_on = 1'b1;")
    add("")
    add("  always @(reset_pins or monitor_on)")
    add(f"    if (monitor_on && reset_pins !== {{{len(reset_nets)}{{1'b1}}}})")
    add(f"      for (int i = 0; i < {len(reset_nets)}; i++)")
    add("        if (reset_pins[i] !== 1'b1) begin")
    add("          reset_events++;")
    add("          if (reset_events <= 20)")
    add('            $display("RESET %0d %b %0d", i, reset_pins[i], $time);')
    add("        end")
    add("")
    add("  always @(held_state)")
    add("    if (in_pause) begin")
    add("      hold_events++;")
    add("      if (hold_events <= 20)")
    add('        $display("HOLD %0d", $time);')
    add("    end")
    add("")

    # Domains
    offsets = {}
    for number, clock in enumerate(sorted(domains)):
        offsets[clock] = 7 * number
    for clock in sorted(domains):
        bits = domains[clock]
        width = len(bits)
        total = len(chains[bits[0]]["stream"])
        in_concat = "{" + ", ".join(f"{options.scan_in}[{b}]" for b in bits) + "}"
        out_concat = "{" + ", ".join(f"{options.scan_out}[{b}]" for b in bits) + "}"
        add(f"  // Domain {clock}")
        add(f"  logic [{width - 1}:0] stimulus_{clock} [0:{total - 1}];")
        add(f"  bit paused_{clock};")
        add(f"  bit done_{clock};")
        add(f'  initial $readmemb("{os.path.abspath(options.out)}/stimulus_{clock}.mem", stimulus_{clock});')
        add("")
        add(f"  initial begin : shift_{clock}")
        add(f"    #{offsets[clock] + 1};")
        add(f"    {in_concat} = stimulus_{clock}[0];")
        add(f"    for (int n = 1; n <= {total}; n++) begin")
        if clock in held:
            add(f"      if (n == {4 * segment + 1}) begin")
            add(f"        paused_{clock} = 1'b1;")
            add("        wait (resume);")
            add(f"        paused_{clock} = 1'b0;")
            add("      end")
        elif clock == driving:
            add(f"      if (n == {4 * segment + 1}) begin")
            add("        wait (" + " && ".join(f"paused_{h}" for h in sorted(held)) + ");" if held else "        ;")
            add("        in_pause = 1'b1;")
            add("      end")
            add(f"      if (n == {5 * segment + 1}) begin")
            add("        in_pause = 1'b0;")
            add("        resume = 1'b1;")
            add("      end")
        add(f"      {clock} = 1'b1;")
        add(f"      #{PERIOD_NS // 2};")
        add(f"      {clock} = 1'b0;")
        add(f'      $display("OUT {clock} %0d %b", n, {out_concat});')
        add(f"      if (n < {total})")
        add(f"        {in_concat} = stimulus_{clock}[n];")
        add(f"      #{PERIOD_NS // 2};")
        add("    end")
        add(f"    done_{clock} = 1'b1;")
        add("  end")
        add("")

    add("  initial begin")
    add("    wait (" + " && ".join(f"done_{c}" for c in sorted(domains)) + ");")
    add('    $display("SCAN RESETS %0d", reset_events);')
    add('    $display("SCAN HOLDS %0d", hold_events);')
    add('    $display("SCAN END");')
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Faults for the bad run
# ============================================================================
def spoil(netlist, chains, request):
    """A copy with one chain link cut or two links swapped, and the chains it must break.
    With no chains given, the reset monitors must fire instead."""
    parts = request.split(":")
    bits = sorted(chains)
    if parts[0] == "cut":
        bit = int(parts[1]) if len(parts) > 1 else bits[1]
        chain = chains[bit]
        position = int(parts[2]) if len(parts) > 2 else chain["traced"] // 2
        flop = chain["instances"][position - 1]
        changes = {(flop, "SCD"): "1'b0"}
        description = f"chain {bit} cut at position {position} ({clean(flop)}), its scan input tied low"
        broken = [bit]
    elif parts[0] == "swap":
        first = int(parts[1]) if len(parts) > 1 else bits[-2]
        second = int(parts[3]) if len(parts) > 3 else bits[-1]
        first_position = int(parts[2]) if len(parts) > 2 else chains[first]["traced"] // 3
        second_position = int(parts[4]) if len(parts) > 4 else 2 * chains[second]["traced"] // 3
        flop_a = chains[first]["instances"][first_position - 1]
        flop_b = chains[second]["instances"][second_position - 1]
        changes = {(flop_a, "SCD"): netlist.expression_text(flop_b, "SCD"),
                   (flop_b, "SCD"): netlist.expression_text(flop_a, "SCD")}
        description = (f"scan inputs of chain {first} position {first_position} ({clean(flop_a)}) and "
                       f"chain {second} position {second_position} ({clean(flop_b)}) swapped")
        broken = sorted({first, second})
    elif parts[0] == "mode":
        # Shift with test mode off: the synchronizers and the sequencers' term
        # drive the resets, as in the failing case of the design review.
        return netlist.text, "scan mode held low while shifting, netlist unchanged", None
    else:
        fail_run(f"unknown fault '{request}'")
    return netlist.edited(changes), description, broken


# ============================================================================
# Prepare
# ============================================================================
def prepare(options):
    os.makedirs(options.out, exist_ok=True)
    try:
        report = read_chain_report(options.chains)
    except OSError as error:
        fail_run(str(error))
    try:
        outputs = gate_netlist.cell_outputs(options.models)
        netlist = gate_netlist.Netlist(options.netlist)
        drivers = netlist.connect(outputs)
    except (gate_netlist.NetlistError, OSError) as error:
        fail_run(str(error))
    for port in (options.scan_in, options.scan_out, options.scan_enable, options.scan_mode, options.reset):
        if port not in netlist.directions:
            fail_run(f"port {port} not in the netlist")

    spare_pattern = options.spare_pattern or spare_pattern_setting()
    chains, findings, flops, spares, spares_on_chains = trace_chains(
        netlist, drivers, report, options.scan_in, options.scan_out, options.scan_enable, spare_pattern)

    # Sequencer reset registers decide which domain shifts while the others hold
    marks = []
    for chain in chains.values():
        for position, name in enumerate(chain["flops"], 1):
            if re.search(options.reset_register, name):
                marks.append({"chain": chain["bit"], "clock": chain["clock"], "position": position,
                              "flop": name})
    if not marks:
        findings.append(f"no flop matches {options.reset_register} on any chain")
    driving = sorted({mark["clock"] for mark in marks})
    if len(driving) > 1:
        findings.append(f"sequencer reset registers in several domains: {driving}")

    summary = [f"{'chain':<6} {'clock':<8} {'report':>6} {'netlist':>7} {'buffers':>7} "
               f"{'inverted':>8}  first and last flop"]
    for chain in chains.values():
        first = chain["flops"][0] if chain["flops"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        summary.append(f"{chain['bit']:<6} {chain['clock']:<8} {chain['length']:>6} {chain['traced']:>7} "
                       f"{chain['links']:>7} {chain['inverted']:>8}  {first} .. {last}")
    summary.append("")
    for mark in marks:
        summary.append(f"chain {mark['chain']} position {mark['position']:>4}  {mark['flop']}")
    summary.append("")
    summary.append(f"scan flops in the netlist  {len(flops)}")
    summary.append(f"scan flops on chains       {sum(c['traced'] for c in chains.values())}")
    summary.append(f"spare flops: {len(spares)} by pattern {spare_pattern}, "
                   f"{len(spares_on_chains) or 'none'} on a chain")
    for finding in findings:
        summary.append(f"FAIL {finding}")
    with open(os.path.join(options.out, "chains.rpt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if findings:
        print(f"scan shift: the netlist's chains do not match the flow's report ({len(findings)} findings)")
        sys.exit(FAILED)

    # Streams and the bench
    domains = {}
    for bit, chain in sorted(chains.items()):
        domains.setdefault(chain["clock"], []).append(bit)
    driving = driving[0]
    held = sorted(clock for clock in domains if clock != driving)
    segment = max(c["length"] for c in chains.values()) + 8
    build_streams(chains, segment, options.seed, driving)
    for clock, bits in domains.items():
        with open(os.path.join(options.out, f"stimulus_{clock}.mem"), "w") as handle:
            total = len(chains[bits[0]]["stream"])
            for n in range(total):
                handle.write("".join(chains[bit]["stream"][n] for bit in bits) + "\n")

    reset_nets = sorted({inst.pins["RESET_B"][0] for inst in flops.values()
                         if inst.pins.get("RESET_B") and not gate_netlist.is_constant(inst.pins["RESET_B"][0])})
    held_nets = sorted(flops[name].pins["Q"][0] for chain in chains.values() if chain["clock"] in held
                       for name in chain["instances"])

    simulated = options.netlist
    spoiled = None
    if options.spoil:
        if not options.spoiled:
            fail_run("--spoil needs --spoiled")
        text, description, broken = spoil(netlist, chains, options.spoil)
        with open(options.spoiled, "w") as handle:
            handle.write(text)
        simulated = options.spoiled
        spoiled = {"fault": description, "chains": broken}
        if broken is None:
            options.mode_low = True
        print(f"spoiled copy {options.spoiled}: {description}")

    write_bench(os.path.join(options.out, f"{BENCH_TOP}.sv"), netlist, chains, domains, driving, held,
                segment, reset_nets, held_nets, options)

    expect = {"netlist": os.path.abspath(options.netlist), "simulated": os.path.abspath(simulated),
              "segment": segment, "driving": driving, "held": held, "marks": marks,
              "domains": domains, "reset_nets": reset_nets, "held_flops": len(held_nets),
              "spoiled": spoiled,
              "chains": {str(bit): {k: v for k, v in chain.items() if k not in ("instances",)}
                         for bit, chain in chains.items()}}
    with open(os.path.join(options.out, "expect.json"), "w") as handle:
        json.dump(expect, handle)
    print(f"scan shift: bench {os.path.join(options.out, BENCH_TOP + '.sv')}, "
          f"{len(reset_nets)} reset nets and {len(held_nets)} held flops watched")


# ============================================================================
# Judge
# ============================================================================
def judge(options):
    try:
        with open(os.path.join(options.out, "expect.json")) as handle:
            expect = json.load(handle)
        with open(options.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        fail_run(str(error))

    chains = {int(bit): chain for bit, chain in expect["chains"].items()}
    domains = expect["domains"]
    outputs = {clock: {} for clock in domains}
    resets = []
    holds = []
    totals = {}
    ended = False
    for line in log:
        if line.startswith("OUT "):
            match = re.fullmatch(r"OUT (\S+) (\d+) ([01xzXZ]+)", line.strip())
            if not match or match.group(1) not in outputs:
                fail_run(f"cannot read '{line}'")
            outputs[match.group(1)][int(match.group(2))] = match.group(3).lower()
        elif line.startswith("RESET "):
            resets.append(line.strip())
        elif line.startswith("HOLD "):
            holds.append(line.strip())
        elif line.startswith("SCAN "):
            match = re.fullmatch(r"SCAN (RESETS|HOLDS) (\d+)|SCAN END", line.strip())
            if not match:
                fail_run(f"cannot read '{line}'")
            if match.group(1):
                totals[match.group(1)] = int(match.group(2))
            else:
                ended = True
    if options.status != 0:
        print(f"scan shift: the simulator exited with {options.status}")
    if not ended or "RESETS" not in totals or "HOLDS" not in totals:
        fail_run(f"the bench did not finish, see {options.log}")

    rows = [f"{'chain':<6} {'clock':<8} {'length':>6} {'compared':>8} {'wrong':>6} "
            f"{'unknown':>7}  result"]
    failed = []
    notes = []
    for bit, chain in sorted(chains.items()):
        clock = chain["clock"]
        position = domains[clock].index(bit)
        total = len(chain["stream"])
        length = chain["length"]
        got = []
        for n in range(1, total + 1):
            if n not in outputs[clock]:
                fail_run(f"no output of {clock} at cycle {n}")
            got.append(outputs[clock][n][position])
        compared = wrong = unknown = 0
        wrong_by_segment = {}
        first_wrong = None
        for n in range(length, total + 1):
            source = n - length
            expected = chain["stream"][source]
            if chain["inverted"]:
                expected = "1" if expected == "0" else "0"
            actual = got[n - 1]
            compared += 1
            if actual != expected:
                wrong += 1
                unknown += actual not in "01"
                segment = next(s[0] for s in chain["segments"] if s[1] <= source < s[2])
                wrong_by_segment[segment] = wrong_by_segment.get(segment, 0) + 1
                if first_wrong is None:
                    first_wrong = (n, expected, actual)
        result = "pass" if wrong == 0 and compared > 0 else "FAIL"
        rows.append(f"{bit:<6} {clock:<8} {length:>6} {compared:>8} {wrong:>6} {unknown:>7}  {result}")
        if result != "pass":
            failed.append(bit)
            where = ", ".join(f"{k} {v}" for k, v in wrong_by_segment.items())
            notes.append(f"chain {bit}: first difference at cycle {first_wrong[0]} (expected {first_wrong[1]}, "
                         f"got {first_wrong[2]}); wrong bits by segment: {where}")
            notes.append(f"chain {bit}: {explain(chain, chains, domains[clock], got, expect['segment'])}")

    # Ones through the pause, in every held chain
    ones_rows = []
    for bit, chain in sorted(chains.items()):
        if chain["clock"] not in expect["held"]:
            continue
        start, end = next(s[1:] for s in chain["segments"] if s[0] == "ones")
        position = domains[chain["clock"]].index(bit)
        outs = outputs[chain["clock"]]
        loaded = [outs[n + chain["length"]][position] for n in range(end - chain["length"], end)]
        ones_rows.append(f"chain {bit}: {loaded.count('1')} of {chain['length']} ones unloaded after the pause")
        if loaded.count("1") != chain["length"] and bit not in failed:
            failed.append(bit)

    monitor_fail = totals["RESETS"] != 0 or totals["HOLDS"] != 0
    lines = ["Chains"] + rows + [""] + notes
    lines += ["", f"Pause: {', '.join(expect['held'])} stopped after loading ones, "
              f"{expect['driving']} shifted {expect['segment']} cycles of 0101 through:"]
    lines += [f"  chain {m['chain']} position {m['position']}  {m['flop']}" for m in expect["marks"]]
    lines += ones_rows
    lines += ["", f"Reset pins of scan flops watched   {len(expect['reset_nets'])} nets, "
              f"{totals['RESETS']} events away from 1"]
    lines += resets[:10]
    lines += [f"Held flops watched in the pause    {expect['held_flops']}, {totals['HOLDS']} changes"]
    lines += holds[:10]

    spoiled = expect.get("spoiled")
    if spoiled:
        lines += ["", f"Fault: {spoiled['fault']}"]
        if options.status == 0 and not failed and not monitor_fail:
            verdict, code = "fault missed: the check passed the faulty run", FAILED
        elif spoiled["chains"] is None and totals["RESETS"] > 0 and failed:
            verdict, code = (f"fault caught: the reset monitor fired {totals['RESETS']} times and chains "
                             f"{sorted(failed)} failed"), PASS
        elif spoiled["chains"] is not None and sorted(failed) == sorted(spoiled["chains"]) and not monitor_fail:
            verdict, code = f"fault caught: the check failed on exactly chains {spoiled['chains']}", PASS
        else:
            verdict, code = (f"fault not caught as expected: chains {sorted(failed)} failed, "
                             f"{spoiled['chains']} expected{', and a monitor fired' if monitor_fail else ''}"), FAILED
    else:
        if failed or monitor_fail or options.status != 0:
            verdict, code = f"FAIL: chains {sorted(failed)}, monitor events {totals['RESETS'] + totals['HOLDS']}", FAILED
        else:
            verdict, code = f"pass: {len(chains)} chains, {sum(c['length'] for c in chains.values())} flops", PASS
    lines += ["", f"scan shift {verdict}"]
    with open(os.path.join(options.out, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(code)


def explain(chain, chains, bits, got, segment):
    """Which scan input, after how many cycles, the output follows in the random segment."""
    output = "".join(got)
    start, end = 2 * segment, 3 * segment
    for other in bits:
        stream = chains[other]["stream"][start:end]
        flipped = stream.translate(str.maketrans("01", "10"))
        for delay in range(1, len(output) - end + 2):
            window = output[start + delay - 1:end + delay - 1]
            if window == stream or window == flipped:
                return (f"output follows scan input {other} after {delay} cycles"
                        f"{' inverted' if window == flipped else ''}")
    return "output follows no scan input of its domain"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--spoil")
    step.add_argument("--spoiled")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--scan-in", dest="scan_in", default="scan_in")
    step.add_argument("--scan-out", dest="scan_out", default="scan_out")
    step.add_argument("--scan-enable", dest="scan_enable", default="scan_en")
    step.add_argument("--scan-mode", dest="scan_mode", default="scan_mode")
    step.add_argument("--reset", default="por_n")
    step.add_argument("--reset-register", dest="reset_register", default=r"^u_stop_[ab]\.channel_reset\b")
    step.add_argument("--spare-pattern", dest="spare_pattern",
                      help="name pattern of the spare flops, by default the layout settings' spare_name_pattern")

    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)

    options = parser.parse_args()
    options.mode_low = False
    if options.command == "prepare":
        prepare(options)
    else:
        judge(options)


if __name__ == "__main__":
    main()
