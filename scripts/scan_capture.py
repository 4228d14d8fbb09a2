#!/usr/bin/env python3
# ============================================================================
# scan_capture.py    Scan capture bench with closed clock gates
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import scan_shift  # noqa: E402

# Shift at 25 MHz. The clocks rise in capture order, 7 ns apart, and all of
# them are low at LOW_NS.
BENCH_TOP = "scan_capture_tb"
PERIOD_NS = 40
RISE_NS = {"clk_a": 20, "clk_b": 27, "clk_fab": 34}
LOW_NS = 16
SEED_TRIES = 200
DENSITIES = (0.5, 0.3, 0.15)
FREE_OBSERVED_MIN = 10

PASS = 0
FAILED = 1
NOT_RUN = 2

X = None


def fail_run(message):
    print(f"scan capture: cannot run: {message}")
    sys.exit(NOT_RUN)


# The chain reader reports a run that cannot start in this script's terms
scan_shift.fail_run = fail_run


# ============================================================================
# Cell functions from the Liberty file
# ============================================================================
class Function:
    """A Liberty pin function over 0, 1 and unknown (None)."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = [m for m in self.TOKEN.findall(text) if any(m)]
        self.position = 0
        self.tree = self._sum()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")
        self.inputs = sorted(self._names(self.tree))

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("", "", "")

    def _sum(self):
        node = self._xor()
        while self._peek()[2] in ("+", "|"):
            self.position += 1
            node = ("or", node, self._xor())
        return node

    def _xor(self):
        node = self._product()
        while self._peek()[2] == "^":
            self.position += 1
            node = ("xor", node, self._product())
        return node

    def _product(self):
        node = self._factor()
        while self._peek()[2] in ("*", "&") or self._peek()[0] or self._peek()[2] in ("(", "!"):
            if self._peek()[2] in ("*", "&"):
                self.position += 1
            node = ("and", node, self._factor())
        return node

    def _factor(self):
        name, constant, other = self._peek()
        self.position += 1
        if other == "!":
            return ("not", self._factor())
        if other == "(":
            node = self._sum()
            if self._peek()[2] != ")":
                raise ValueError(f"unbalanced function '{self.text}'")
            self.position += 1
            return node
        if constant:
            return ("const", int(constant))
        if name:
            return ("pin", name)
        raise ValueError(f"cannot read function '{self.text}'")

    def _names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self._names(child) for child in node[1:]))

    def _value(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self._value(node[1], values)
        left = self._value(node[1], values)
        right = self._value(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def evaluate(self, values):
        unknown = [pin for pin in self.inputs if values.get(pin) is X]
        if not unknown:
            return self._value(self.tree, values)
        results = set()
        for combination in range(1 << len(unknown)):
            trial = dict(values)
            for position, pin in enumerate(unknown):
                trial[pin] = (combination >> position) & 1
            results.add(self._value(self.tree, trial))
            if len(results) > 1:
                return X
        return results.pop()


def read_liberty(path):
    functions = {}
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    try:
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    except OSError as error:
        fail_run(str(error))
    if not functions:
        fail_run(f"{path}: no cell functions")
    return functions


# ============================================================================
# Netlist state
# ============================================================================
class Evaluator:
    """Net values of the netlist for given flop states and input ports."""

    def __init__(self, netlist, drivers, functions):
        self.netlist = netlist
        self.drivers = drivers
        self.compiled = {}
        for cell, pins in functions.items():
            for pin, text in pins.items():
                if text in ("IQ", "IQN") or "int_GATE" in text:
                    continue
                try:
                    self.compiled[(cell, pin)] = Function(text)
                except ValueError as error:
                    fail_run(str(error))
        self.state = {}
        self.ports = {}
        self.memo = {}

    def reset(self, state, ports):
        self.state = state
        self.ports = ports
        self.memo = {}

    def value(self, net):
        """Value of a net bit, evaluated without recursion."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            needed, result = self._try(bit)
            if needed:
                stack.extend(needed)
                continue
            self.memo[bit] = result
            stack.pop()
        return self.memo[net]

    def _try(self, bit):
        if gate_netlist.is_constant(bit):
            return None, {"1'b0": 0, "1'b1": 1}.get(bit, X)
        driver = self.drivers.get(bit)
        if driver is None:
            return None, X
        if driver[0] == "port":
            return None, self.ports.get(bit, X)
        if driver[0] == "assign":
            source = driver[1]
            if source in self.memo or gate_netlist.is_constant(source):
                return None, self.memo.get(source, {"1'b0": 0, "1'b1": 1}.get(source, X))
            return [source], None
        instance = self.netlist.instances[driver[1]]
        kind = scan_shift.kind_of(instance.cell)
        if kind == "scan_flop":
            value = self.state.get(driver[1], X)
            return None, value if driver[2] == "Q" else (X if value is X else 1 - value)
        function = self.compiled.get((instance.cell, driver[2]))
        if function is None:
            return None, X
        values = {}
        needed = []
        for pin in function.inputs:
            source = instance.pins.get(pin, ["1'bz"])[0]
            if source in self.memo:
                values[pin] = self.memo[source]
            elif gate_netlist.is_constant(source):
                values[pin] = {"1'b0": 0, "1'b1": 1}.get(source, X)
            else:
                needed.append(source)
        if needed:
            return needed, None
        return None, function.evaluate(values)


# ============================================================================
# Clocks of the flops
# ============================================================================
def clock_of(tracer, netlist, bit):
    """Clock port and the clock gates on the way, nearest first."""
    gates = []
    for _ in range(64):
        driver, inverted, _ = tracer.source(bit)
        if inverted:
            fail_run(f"inverted clock path at {bit}")
        if driver[0] == "port":
            return driver[1], gates
        if driver[0] == "cell" and scan_shift.kind_of(netlist.instances[driver[1]].cell) == "clock_gate":
            gates.append(driver[1])
            bit = netlist.instances[driver[1]].pins["CLK"][0]
            continue
        fail_run(f"clock net {bit} comes from {driver}")
    fail_run(f"clock net {bit}: no clock port within 64 gates")


# ============================================================================
# Prediction of one capture edge per domain
# ============================================================================
def predict(evaluator, flops, gates_of, domain_of, gate_instances, order, loaded, ports):
    state = dict(loaded)
    enables = {}
    predicted = {}
    next_state = {}
    for clock in order:
        evaluator.reset(state, ports)
        for gate in gate_instances[clock]:
            instance = evaluator.netlist.instances[gate]
            test = evaluator.value(instance.pins["SCE"][0])
            if test != 0:
                fail_run(f"{scan_shift.clean(gate)}: test enable {test} in capture")
            enables[gate] = evaluator.value(instance.pins["GATE"][0])
        for name in flops:
            if domain_of[name] != clock:
                continue
            instance = flops[name]
            reset = evaluator.value(instance.pins["RESET_B"][0])
            if reset != 1:
                fail_run(f"{scan_shift.clean(name)}: reset pin {reset} in capture")
            data = evaluator.value(instance.pins["D"][0])
            next_state[name] = data
            passing = 1
            for gate in gates_of[name]:
                if enables[gate] == 0:
                    passing = 0
                elif enables[gate] is X and passing == 1:
                    passing = X
            if passing == 1:
                predicted[name] = data
            elif passing == 0:
                predicted[name] = state[name]
            else:
                predicted[name] = state[name] if data == state[name] else X
        for name in flops:
            if domain_of[name] == clock:
                state[name] = predicted[name]
    return enables, predicted, next_state


def coverage(flops, gates_of, gate_instances, enables, predicted, next_state, loaded, fault_gate):
    """Observable flops per gate: closed with a known next state that differs, or
    open (or free) with a known next state that differs from the loaded value."""
    rows = {}
    free_observed = 0
    for name in flops:
        gates = gates_of[name]
        observable = next_state[name] is not X and next_state[name] != loaded[name]
        if not gates:
            free_observed += observable and predicted[name] is not X
            continue
        gate = gates[0]
        row = rows.setdefault(gate, {"flops": 0, "observable": 0, "unknown": 0})
        row["flops"] += 1
        row["observable"] += observable
        row["unknown"] += predicted[name] is X
    closed_domains = set()
    open_observed = 0
    for clock, gates in gate_instances.items():
        for gate in gates:
            row = rows.get(gate, {"observable": 0})
            if enables[gate] == 0 and row["observable"]:
                closed_domains.add(clock)
            if enables[gate] == 1:
                open_observed += row["observable"]
    fault_ok = fault_gate is None or (enables[fault_gate] == 0 and rows.get(fault_gate, {}).get("observable", 0) > 0)
    good = (fault_ok and closed_domains == set(gate_instances) and open_observed > 0
            and free_observed >= FREE_OBSERVED_MIN)
    return good, rows, free_observed, open_observed


# ============================================================================
# Bench
# ============================================================================
def write_bench(path, netlist, chains, domains, ports, options):
    lines = []
    add = lines.append
    add("// " + "=" * 76)
    add(f"// {BENCH_TOP}.sv  Scan capture bench, written by scripts/scan_capture.py")
    add("// " + "=" * 76)
    add("")
    add("`timescale 1ns/1ps")
    add("")
    add(f"module {BENCH_TOP};")
    add("")
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        width = netlist.vectors.get(port)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            bits = netlist.bits_of(port)
            value = "".join(str(ports.get(bit, 0)) for bit in bits)
            add(f"  logic {range_text}{port} = {len(bits)}'b{value};")
        else:
            add(f"  wire  {range_text}{port};")
    add("")
    add(f"  {netlist.module} dut (")
    add(",\n".join(f"    .{port}({port})" for port in netlist.ports))
    add("  );")
    add("")
    out_dir = os.path.abspath(options.out)
    lengths = {clock: max(chains[bit]["length"] for bit in bits) for clock, bits in domains.items()}
    for clock in sorted(domains):
        add(f"  logic [{len(domains[clock]) - 1}:0] load_{clock} [0:{lengths[clock] - 1}];")
        add(f'  initial $readmemb("{out_dir}/load_{clock}.mem", load_{clock});')
    add("")

    # One cycle from an instant with every clock low: load the scan inputs,
    # then each domain that has bits left rises once, in capture order
    add("  task automatic cycle(int n, bit load);")
    for clock in sorted(domains):
        concat = "{" + ", ".join(f"{options.scan_in}[{b}]" for b in domains[clock]) + "}"
        add(f"    if (load && n < {lengths[clock]})")
        add(f"      {concat} = load_{clock}[n];")
    previous = LOW_NS
    for clock in sorted(domains, key=lambda c: RISE_NS[c]):
        add(f"    #{RISE_NS[clock] - previous};")
        add(f"    if (n < {lengths[clock]})")
        add(f"      fork {clock} = 1'b1; #{PERIOD_NS // 2} {clock} = 1'b0; join_none")
        previous = RISE_NS[clock]
    add(f"    #{PERIOD_NS + LOW_NS - previous};")
    add("  endtask")
    add("")
    cycles = max(lengths.values())
    add("  initial begin")
    add(f"    {options.scan_enable} = 1'b1;")
    add(f"    #{LOW_NS};")
    add(f"    for (int n = 0; n < {cycles}; n++)")
    add("      cycle(n, 1'b1);")
    add(f"    {options.scan_enable} = 1'b0;")
    add('    $display("CAPTURE EDGE %0t", $time);')
    add("    cycle(0, 1'b0);")
    add(f"    {options.scan_enable} = 1'b1;")
    add(f"    for (int n = 0; n < {cycles}; n++) begin")
    for clock in sorted(domains):
        concat = "{" + ", ".join(f"{options.scan_out}[{b}]" for b in domains[clock]) + "}"
        add(f"      if (n < {lengths[clock]})")
        add(f'        $display("OUT {clock} %0d %b", n, {concat});')
    add("      cycle(n, 1'b0);")
    add("    end")
    add('    $display("CAPTURE END");')
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Prepare
# ============================================================================
def prepare(options):
    os.makedirs(options.out, exist_ok=True)
    report = scan_shift.read_chain_report(options.chains)
    try:
        outputs = gate_netlist.cell_outputs(options.models)
        netlist = gate_netlist.Netlist(options.netlist)
        drivers = netlist.connect(outputs)
    except (gate_netlist.NetlistError, OSError) as error:
        fail_run(str(error))
    for port in (options.scan_in, options.scan_out, options.scan_enable, options.scan_mode, options.reset):
        if port not in netlist.directions:
            fail_run(f"port {port} not in the netlist")
    spare_pattern = options.spare_pattern or scan_shift.spare_pattern_setting()
    chains, findings, flops, spares, _ = scan_shift.trace_chains(
        netlist, drivers, report, options.scan_in, options.scan_out, options.scan_enable, spare_pattern)
    if findings:
        for finding in findings:
            print(f"FAIL {finding}")
        fail_run("the netlist's chains do not match the flow's report")

    # Inversions along each chain, link by link
    tracer = scan_shift.Tracer(netlist, drivers)
    for chain in chains.values():
        links = []
        for name in chain["instances"]:
            _, inverted, _ = tracer.source(netlist.instances[name].pins["SCD"][0])
            links.append(int(inverted))
        _, inverted, _ = tracer.source(f"{options.scan_out}[{chain['bit']}]")
        links.append(int(inverted))
        chain["links_inverted"] = links

    # Clock port and gates of every chain flop
    gates_of = {}
    domain_of = {}
    gate_instances = {}
    for chain in chains.values():
        for name in chain["instances"]:
            clock, gates = clock_of(tracer, netlist, flops[name].pins["CLK"][0])
            if clock != chain["clock"]:
                fail_run(f"{scan_shift.clean(name)} on chain {chain['bit']} is clocked from {clock}")
            gates_of[name] = gates
            domain_of[name] = clock
            for gate in gates:
                gate_instances.setdefault(clock, set()).add(gate)
    all_gates = [name for name, inst in netlist.instances.items() if scan_shift.kind_of(inst.cell) == "clock_gate"]
    unused = [scan_shift.clean(g) for g in all_gates if not any(g in s for s in gate_instances.values())]
    if unused:
        fail_run(f"clock gates with no chain flop behind them: {unused}")
    gate_instances = {clock: sorted(gates) for clock, gates in gate_instances.items()}
    order = sorted(gate_instances.keys() | set(domain_of.values()), key=lambda c: RISE_NS.get(c, 99))
    for clock in order:
        if clock not in RISE_NS:
            fail_run(f"no capture time for clock {clock}")
        gate_instances.setdefault(clock, [])

    fault_gate = None
    if options.closed_gate:
        found = [g for g in all_gates if re.search(options.closed_gate, scan_shift.clean(g))]
        if len(found) != 1:
            fail_run(f"{len(found)} clock gates match '{options.closed_gate}'")
        fault_gate = found[0]

    evaluator = Evaluator(netlist, drivers, read_liberty(options.liberty))

    # Pattern: loaded values and input ports from a seed, until the coverage holds
    inputs = [bit for port, direction in netlist.directions.items() if direction == "input"
              for bit in netlist.bits_of(port)]
    # Sparse patterns close more gates, since most enables are an OR of
    # register terms. The bus and the triggers are held idle.
    fixed = {options.scan_enable: 0, options.scan_mode: 1, options.reset: 1}
    fixed.update({port: 0 for port in options.quiet})
    names = [name for chain in chains.values() for name in chain["instances"]]
    chosen = None
    for attempt in range(SEED_TRIES):
        seed = options.seed + attempt
        generator = random.Random(seed)
        density = DENSITIES[attempt % len(DENSITIES)]
        loaded = {name: int(generator.random() < density) for name in names}
        ports = {}
        for bit in inputs:
            port = bit.split("[")[0]
            if port in RISE_NS or port == options.scan_in:
                ports[bit] = 0
            elif port in fixed:
                ports[bit] = fixed[port]
            else:
                ports[bit] = generator.randint(0, 1)
        enables, predicted, next_state = predict(evaluator, flops, gates_of, domain_of, gate_instances, order,
                                                 loaded, ports)
        good, rows, free_observed, open_observed = coverage(flops, gates_of, gate_instances, enables, predicted,
                                                            next_state, loaded, fault_gate)
        if good:
            chosen = seed
            break
    if chosen is None:
        fail_run(f"no pattern in seeds {options.seed} to {options.seed + SEED_TRIES - 1} closes a gate with an "
                 f"observable register in every domain")

    # Load streams: the last bit shifted in lands in the first flop
    domains = {}
    for bit, chain in sorted(chains.items()):
        domains.setdefault(chain["clock"], []).append(bit)
    for clock, bits in domains.items():
        length = max(chains[bit]["length"] for bit in bits)
        columns = []
        for bit in bits:
            chain = chains[bit]
            stream = ["0"] * length
            parity = 0
            for position, name in enumerate(chain["instances"]):
                parity ^= chain["links_inverted"][position]
                stream[length - 1 - position] = str(loaded[name] ^ parity)
            columns.append(stream)
        with open(os.path.join(options.out, f"load_{clock}.mem"), "w") as handle:
            for n in range(length):
                handle.write("".join(column[n] for column in columns) + "\n")

    simulated = options.netlist
    spoiled = None
    if options.spoil:
        if fault_gate is None:
            fail_run("--spoil needs --closed-gate")
        with open(options.spoil, "w") as handle:
            handle.write(netlist.edited({(fault_gate, "GATE"): "1'b1"}))
        simulated = options.spoil
        spoiled = scan_shift.clean(fault_gate)
        print(f"spoiled copy {options.spoil}: {spoiled} GATE tied to 1'b1")

    write_bench(os.path.join(options.out, f"{BENCH_TOP}.sv"), netlist, chains, domains, ports, options)

    # Report and expectation
    summary = [f"pattern seed {chosen}, ones density {DENSITIES[(chosen - options.seed) % len(DENSITIES)]}, "
               f"capture order {', '.join(order)}", "",
               f"{'gate':<44} {'clock':<8} {'enable':>6} {'flops':>6} {'observable':>10} {'unknown':>7}"]
    for clock in order:
        for gate in gate_instances[clock]:
            row = rows.get(gate, {"flops": 0, "observable": 0, "unknown": 0})
            enable = "x" if enables[gate] is X else enables[gate]
            summary.append(f"{scan_shift.clean(gate):<44} {clock:<8} {enable:>6} {row['flops']:>6} "
                           f"{row['observable']:>10} {row['unknown']:>7}")
    free = [name for name in names if not gates_of[name]]
    summary.append("")
    summary.append(f"free-clock flops {len(free)}, {free_observed} with a known next state that differs "
                   f"from the loaded value")
    summary.append(f"flops behind open gates that change: {open_observed}")
    summary.append(f"flops without a known prediction: {sum(predicted[n] is X for n in names)} of {len(names)}")
    with open(os.path.join(options.out, "pattern.rpt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))

    expect = {"netlist": os.path.abspath(options.netlist), "simulated": os.path.abspath(simulated),
              "spoiled": spoiled, "order": order, "domains": domains,
              "chains": {str(bit): {"clock": chain["clock"], "length": chain["length"],
                                    "flops": [scan_shift.clean(n) for n in chain["instances"]],
                                    "links_inverted": chain["links_inverted"],
                                    "loaded": [loaded[n] for n in chain["instances"]],
                                    "predicted": [predicted[n] for n in chain["instances"]],
                                    "next": [next_state[n] for n in chain["instances"]],
                                    "gate": [scan_shift.clean(gates_of[n][0]) if gates_of[n] else None
                                             for n in chain["instances"]]}
                         for bit, chain in chains.items()},
              "enables": {scan_shift.clean(g): enables[g] for c in order for g in gate_instances[c]},
              "gate_clock": {scan_shift.clean(g): c for c in order for g in gate_instances[c]}}
    with open(os.path.join(options.out, "expect.json"), "w") as handle:
        json.dump(expect, handle)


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
    samples = {clock: {} for clock in expect["domains"]}
    ended = False
    for line in log:
        if line.startswith("OUT "):
            match = re.fullmatch(r"OUT (\S+) (\d+) ([01xzXZ]+)", line.strip())
            if not match or match.group(1) not in samples:
                fail_run(f"cannot read '{line}'")
            samples[match.group(1)][int(match.group(2))] = match.group(3).lower()
        elif line.strip() == "CAPTURE END":
            ended = True
    if not ended:
        fail_run(f"the bench did not finish, see {options.log}")
    if options.status != 0:
        print(f"scan capture: the simulator exited with {options.status}")

    gates = {}
    free = {"flops": 0, "compared": 0, "changed": 0, "wrong": 0}
    wrong = []
    for bit, chain in sorted(expect["chains"].items(), key=lambda item: int(item[0])):
        clock = chain["clock"]
        column = expect["domains"][clock].index(int(bit))
        length = chain["length"]
        links = chain["links_inverted"]
        for position, name in enumerate(chain["flops"]):
            sample = length - 1 - position
            if sample not in samples[clock]:
                fail_run(f"no output of {clock} at unload cycle {sample}")
            seen = samples[clock][sample][column]
            parity = sum(links[position + 1:]) % 2
            if seen in "01":
                seen = str(int(seen) ^ parity)
            predicted = chain["predicted"][position]
            loaded = chain["loaded"][position]
            gate = chain["gate"][position]
            row = free if gate is None else gates.setdefault(gate, {"flops": 0, "compared": 0, "kept": 0,
                                                                    "changed": 0, "wrong": 0})
            row["flops"] += 1
            if predicted is None:
                continue
            row["compared"] += 1
            if seen != str(predicted):
                row["wrong"] += 1
                wrong.append((clock, gate, name, predicted, seen, loaded))
            elif predicted != loaded:
                row["changed"] += 1
            elif gate is not None and chain["next"][position] is not None and chain["next"][position] != loaded:
                row["kept"] += 1

    lines = [f"{'gate':<44} {'clock':<8} {'enable':>6} {'flops':>6} {'compared':>8} {'kept':>5} "
             f"{'changed':>7} {'wrong':>6}"]
    for gate, clock in expect["gate_clock"].items():
        row = gates.get(gate, {"flops": 0, "compared": 0, "kept": 0, "changed": 0, "wrong": 0})
        enable = "x" if expect["enables"][gate] is None else expect["enables"][gate]
        lines.append(f"{gate:<44} {clock:<8} {enable:>6} {row['flops']:>6} {row['compared']:>8} "
                     f"{row['kept']:>5} {row['changed']:>7} {row['wrong']:>6}")
    lines.append(f"{'free clock':<44} {'':<8} {'':>6} {free['flops']:>6} {free['compared']:>8} {'':>5} "
                 f"{free['changed']:>7} {free['wrong']:>6}")
    lines.append("")
    lines.append("kept: behind a closed gate, next state differs, loaded value held")
    lines.append("changed: took a next state that differs from the loaded value")
    for clock, gate, name, predicted, seen, loaded in wrong[:12]:
        lines.append(f"WRONG {clock} {name} behind {gate or 'free clock'}: expected {predicted}, "
                     f"got {seen}, loaded {loaded}")

    closed_kept = {expect["gate_clock"][g] for g, row in gates.items()
                   if expect["enables"][g] == 0 and row["kept"] > 0}
    spoiled = expect["spoiled"]
    if spoiled:
        order = expect["order"]
        domain = expect["gate_clock"][spoiled]
        on_gate = [w for w in wrong if w[1] == spoiled]
        stray = [w for w in wrong if w[1] != spoiled and order.index(w[0]) <= order.index(domain)]
        lines += ["", f"Fault: {spoiled} GATE tied to 1'b1"]
        if on_gate and not stray:
            verdict, code = (f"fault caught: {len(on_gate)} registers behind {spoiled} took their next state, "
                             f"{len(wrong) - len(on_gate)} later-domain registers followed them"), PASS
        elif not wrong:
            verdict, code = "fault missed: the check passed the faulty run", FAILED
        else:
            verdict, code = (f"fault not caught as expected: {len(on_gate)} wrong behind the gate, "
                             f"{len(stray)} elsewhere in its domain or earlier"), FAILED
    elif wrong or options.status != 0:
        verdict, code = f"FAIL: {len(wrong)} registers differ from the prediction", FAILED
    elif closed_kept != set(expect["domains"]):
        verdict, code = f"FAIL: closed gates held observable registers only in {sorted(closed_kept)}", FAILED
    else:
        compared = sum(r["compared"] for r in gates.values()) + free["compared"]
        kept = sum(r["kept"] for r in gates.values())
        verdict, code = (f"pass: {compared} registers as predicted, {kept} held behind closed gates against "
                         f"a differing next state"), PASS
    lines += ["", f"scan capture {verdict}"]
    with open(os.path.join(options.out, "scan_capture.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--liberty", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--closed-gate", dest="closed_gate",
                      help="pattern of a clock gate that the chosen pattern must close")
    step.add_argument("--spoil", help="write a copy with that gate's enable tied high here and simulate it")
    step.add_argument("--scan-in", dest="scan_in", default="scan_in")
    step.add_argument("--scan-out", dest="scan_out", default="scan_out")
    step.add_argument("--scan-enable", dest="scan_enable", default="scan_en")
    step.add_argument("--scan-mode", dest="scan_mode", default="scan_mode")
    step.add_argument("--reset", default="por_n")
    step.add_argument("--spare-pattern", dest="spare_pattern")
    step.add_argument("--quiet", nargs="+", default=["ahb_hsel", "ahb_htrans", "tdc_a_valid", "tdc_b_valid"],
                      help="inputs held at 0 in capture")

    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)

    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
    else:
        judge(options)


if __name__ == "__main__":
    main()
