#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque

KINDS = ["macro", "flop", "gate", "clock", "logic", "zero"]
KIND_TITLES = {"macro": "macros", "flop": "flops", "gate": "clock gates",
               "clock": "clock buffers", "logic": "logic", "zero": "zero-power"}
REGISTERS = ("flop", "gate", "macro")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
TIE_PINS = {"TIEHI": "H", "TIELO": "L"}
SUBUNIT_MW = 0.3
TOLERANCE_MW = 0.001
LARGEST_BANKS = 40

# Deep buffer chains on the clock tree recurse in pure() and sinks_below()
sys.setrecursionlimit(100000)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def cell_kind(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if re.match(r"(ASYNC_)?(DFF|SDF|DHL|DLL)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "zero"
    return "logic"


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV|HB)", cell) is not None


def is_output(cell, pin):
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    for prefix, tie in TIE_PINS.items():
        if cell.startswith(prefix):
            return pin == tie
    return pin in OUTPUT_PINS


def clock_pin(kind):
    return "clk" if kind == "macro" else "CLK"


def unit_of(name):
    scopes = name.split(".")[:-1]
    return ".".join(scopes[:2]) if scopes else "(top)"


def bank_of(name):
    name = re.sub(r"\$.*$", "", name)
    while True:
        shorter = re.sub(r"(\[\d+\]|_reg|\.q)$", "", name)
        if shorter == name:
            return name
        name = shorter


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(names, limit=5):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# POWER REPORT

def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse line {line.rstrip()!r}")
            name = fields[0].lstrip("\\")
            if name in power:
                fail(f"{path}:{number}: instance {name} listed twice")
            power[name] = (fields[1], values[3] * 1e3)
    return power


# NETLIST

def expand(expression, widths):
    expression = expression.strip()
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for part in parts:
        part = part.strip()
        constant = re.fullmatch(r"(\d*)'[bBhHdDoO][0-9a-fA-FxXzZ_]+", part)
        ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", part)
        if not part:
            continue
        if constant:
            bits += [None] * int(constant.group(1) or 1)
        elif part.startswith("\\"):
            bits.append(part[1:])
        elif ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            bits += [f"{ranged.group(1)}[{i}]" for i in range(high, low + step, step)]
        elif part in widths:
            high, low = widths[part]
            step = -1 if high >= low else 1
            bits += [f"{part}[{i}]" for i in range(high, low + step, step)]
        elif re.fullmatch(r"[A-Za-z_][\w$]*\s*(\[\d+\])?", part):
            bits.append(re.sub(r"\s+", "", part))
        else:
            return None
    return bits


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        fail(f"{path}: no module found")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[header.end():end], flags=re.S)

    ports, widths, aliases = {}, {}, {}
    cells, pins = {}, {}
    order = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        assignment = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                bits = [name]
                if high is not None:
                    widths[name] = (int(high), int(low))
                    bits = expand(name, widths)
                if direction != "wire":
                    for bit in bits:
                        ports[bit] = direction
        elif assignment:
            aliases[assignment.group(1).lstrip("\\")] = assignment.group(2).lstrip("\\")
        elif instance:
            cell, name, connections = instance.groups()
            name = name.lstrip("\\")
            if name in cells:
                fail(f"{path}: instance {name} defined twice")
            connected = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                bits = expand(expression, widths)
                if bits is None:
                    fail(f"{path}: cannot read connection .{pin}({expression.strip()}) of {name}")
                if len(bits) == 1:
                    connected[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if re.sub(r"\.\w+\s*\([^()]*\)", "", connections).strip(" \t\n,"):
                fail(f"{path}: cannot read the pin list of {name}")
            cells[name] = cell
            pins[name] = connected
            order.append(name)
        else:
            fail(f"{path}: cannot parse statement {statement[:80]!r}")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for connected in pins.values():
        for pin, net in connected.items():
            if net is not None:
                connected[pin] = resolve(net)
    ports = {resolve(bit) if direction == "output" else bit: (direction, bit)
             for bit, direction in ports.items()}
    return cells, pins, order, ports


# ACTIVITY

def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'\s*set\s+"::so::activity\((.*)\)"\s+\{(.*)\}\s*$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = line_pattern.match(line)
            if not match:
                continue
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = (float(value) for value in match.group(2).split())
            except ValueError:
                fail(f"{path}:{number}: cannot parse activity {match.group(2)!r}")
            activity[key] = (rate, duty)
    return activity


# TABLES

class Report:
    def __init__(self, style):
        self.style = style
        self.lines = []

    def heading(self, title):
        if self.style == "markdown":
            self.lines += [f"## {title}", ""]
        elif self.style == "rst":
            self.lines += [title, "-" * len(title), ""]
        else:
            self.lines += [title, "=" * len(title), ""]

    def text(self, paragraph):
        self.lines += [paragraph, ""]

    def table(self, headers, rows, left=1):
        rows = [[str(cell) for cell in row] for row in rows]
        widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]

        def line(cells):
            parts = [cell.ljust(width) if column < left else cell.rjust(width)
                     for column, (cell, width) in enumerate(zip(cells, widths))]
            if self.style == "markdown":
                return "| " + " | ".join(parts) + " |"
            return "  ".join(parts).rstrip()

        if self.style == "markdown":
            rule = "|" + "|".join(":" + "-" * (width + 1) if column < left else "-" * (width + 1) + ":"
                                  for column, width in enumerate(widths)) + "|"
            self.lines += [line(headers), rule] + [line(row) for row in rows]
        elif self.style == "rst":
            rule = "  ".join("=" * width for width in widths)
            self.lines += [rule, line(headers), rule] + [line(row) for row in rows] + [rule]
        else:
            rule = "  ".join("-" * width for width in widths)
            self.lines += [line(headers), rule] + [line(row) for row in rows]
        self.lines.append("")

    def write(self):
        print("\n".join(self.lines).rstrip())


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--clock-hz", type=float, default=1e9)
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--markdown", action="store_const", const="markdown", dest="style")
    style.add_argument("--rst", action="store_const", const="rst", dest="style")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    cells, pins, order, ports = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity)

    # INPUT CONSISTENCY
    missing = power.keys() - cells.keys()
    if missing:
        fail(f"{len(missing)} instances of the power report are not in the netlist: {describe(missing)}")
    missing = cells.keys() - power.keys()
    if missing:
        fail(f"{len(missing)} netlist instances are not in the power report: {describe(missing)}")
    differing = [name for name in cells if power[name][0] != cells[name]]
    if differing:
        fail(f"{len(differing)} instances differ in cell type between the power report and the netlist: "
             f"{describe(differing)}")

    kinds = {name: cell_kind(cell) for name, cell in cells.items()}
    active = {key.rsplit(".", 1)[0] for key in activity if "." in key}
    missing = active - cells.keys()
    if missing:
        fail(f"{len(missing)} instances of the activity file are not in the netlist: {describe(missing)}")
    missing = [name for name in cells
               if name not in active and kinds[name] not in ("macro", "zero")]
    if missing:
        fail(f"{len(missing)} netlist instances have no activity: {describe(missing)}")

    # PIN DIRECTIONS
    pin_sets = defaultdict(set)
    for name, connected in pins.items():
        pin_sets[cells[name]].update(re.sub(r"\[\d+\]$", "", pin) for pin in connected)
    undecided = sorted(cell for cell, names in pin_sets.items()
                       if names and not any(is_output(cell, pin) for pin in names))
    if undecided:
        for cell in undecided:
            print(f"power_breakdown: no output pin known for {cell} (pins {', '.join(sorted(pin_sets[cell]))})",
                  file=sys.stderr)
        sys.exit(1)

    in_nets, out_nets = {}, {}
    driver, loads = {}, defaultdict(list)
    for net, (direction, bit) in ports.items():
        if direction == "input":
            driver[net] = (None, bit)
        else:
            loads[net].append((None, bit))
    conflicts = []
    for name in order:
        cell = cells[name]
        in_nets[name], out_nets[name] = [], []
        for pin, net in pins[name].items():
            if net is None:
                continue
            if is_output(cell, re.sub(r"\[\d+\]$", "", pin)):
                out_nets[name].append(net)
                if net in driver:
                    conflicts.append(net)
                driver[net] = (name, pin)
            else:
                in_nets[name].append(net)
                loads[net].append((name, pin))
    if conflicts:
        fail(f"{len(conflicts)} nets have more than one driver: {describe(conflicts)}")
    undriven = [net for net in loads if net not in driver]
    if undriven:
        print(f"power_breakdown: warning: {len(undriven)} nets have no driver: {describe(undriven)}",
              file=sys.stderr)

    # CLOCK NETWORK
    clock_nets = {}
    for name in order:
        if kinds[name] in REGISTERS:
            net = pins[name].get(clock_pin(kinds[name]))
            if net is None:
                fail(f"{name} ({cells[name]}) has no connected clock pin")
            clock_nets[name] = net

    # Trace back from every clock pin through all combinational cells. The cone
    # also holds the select logic of the clock mux, so only the part reached
    # forward from a clock source is taken as clock network.
    cone, origins = set(), set()
    stack = list(set(clock_nets.values()))
    visited = set(stack)
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source is None:
            continue
        name = source[0]
        if name is None or kinds[name] in ("flop", "macro"):
            origins.add(net)
            continue
        if kinds[name] != "logic":
            continue
        cone.add(name)
        for upstream in in_nets[name]:
            if upstream not in visited:
                visited.add(upstream)
                stack.append(upstream)

    pure_memo = {}

    def pure(net):
        if net not in pure_memo:
            pure_memo[net] = False
            result = True
            for name, pin in loads.get(net, ()):
                if name is not None and kinds[name] in REGISTERS and pin == clock_pin(kinds[name]):
                    continue
                if name in cone and all(pure(downstream) for downstream in out_nets[name]):
                    continue
                result = False
                break
            pure_memo[net] = result
        return pure_memo[net]

    # A clock source feeds only clock pins and the clock tree. A select input
    # (test_mode on the test mux) also feeds ordinary logic, so it fails this test.
    sources = sorted(net for net in origins if pure(net))
    selects = sorted(net for net in origins if not pure(net))
    stack, visited = list(sources), set(sources)
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, ()):
            if name is None:
                continue
            if name in cone and kinds[name] == "logic":
                kinds[name] = "clock"
                downstream = out_nets[name]
            elif kinds[name] == "gate" and pin == "CLK":
                downstream = [pins[name]["GCLK"]]
            else:
                continue
            for following in downstream:
                if following not in visited:
                    visited.add(following)
                    stack.append(following)
    mux_cells = sorted(name for name, kind in kinds.items() if kind == "clock" and not is_buffer(cells[name]))

    below = {}

    def sinks_below(name):
        if name not in below:
            below[name] = Counter()
            counts = Counter()
            for net in out_nets[name]:
                for load, pin in loads.get(net, ()):
                    if load is None:
                        continue
                    kind = kinds[load]
                    if kind in REGISTERS and pin == clock_pin(kind):
                        counts[unit_of(load)] += 1
                    elif kind == "clock":
                        counts.update(sinks_below(load))
            below[name] = counts
        return below[name]

    # LOGIC UNITS
    units = {name: unit_of(name) for name in order if kinds[name] in REGISTERS}
    queue = deque()

    def claim(net, label):
        source = driver.get(net)
        if source and source[0] is not None and kinds[source[0]] == "logic" and source[0] not in units:
            units[source[0]] = label
            queue.append(source[0])

    def spread():
        while queue:
            name = queue.popleft()
            for net in in_nets[name]:
                claim(net, units[name])

    for name in order:
        kind = kinds[name]
        if kind in REGISTERS:
            for pin, net in pins[name].items():
                if pin != clock_pin(kind) and net in loads and not is_output(cells[name], re.sub(r"\[\d+\]$", "", pin)):
                    claim(net, units[name])
    spread()
    for net, (direction, bit) in ports.items():
        if direction == "output":
            claim(net, "(ports)")
    spread()

    # Logic that reaches no register and no output port (the test_mode
    # inverters and buffers of the clock mux select) is kept in its own row.
    for name in order:
        if kinds[name] == "logic" and name not in units:
            units[name] = "(other logic)"

    # KIND AND UNIT TOTALS
    kind_power, kind_count = Counter(), Counter()
    unit_power = defaultdict(Counter)
    for name in order:
        kind, value = kinds[name], power[name][1]
        kind_power[kind] += value
        kind_count[kind] += 1
        if kind == "zero":
            continue
        if kind == "clock":
            counts = sinks_below(name)
            total = sum(counts.values())
            if not total:
                unit_power["(clock)"][kind] += value
            for unit, count in counts.items():
                unit_power[unit][kind] += value * count / total
        else:
            unit_power[units[name]][kind] += value

    file_total = sum(value for _, value in power.values())
    kind_total = sum(kind_power.values())
    unit_total = sum(sum(counter.values()) for counter in unit_power.values())

    report = Report(arguments.style)
    report.heading("Power by kind")
    rows = [[KIND_TITLES[kind], kind_count[kind], mw(kind_power[kind]),
             f"{100 * kind_power[kind] / kind_total:.1f}"] for kind in KINDS]
    rows.append(["total", sum(kind_count.values()), mw(kind_total), "100.0"])
    report.table(["kind", "cells", "mW", "%"], rows)
    report.text(f"The sum of total_w in the power report is {mw(file_total)} mW "
                f"and the kinds add up to {mw(kind_total)} mW.")
    report.text("Clock sources: " + ", ".join(sources) + ". Clock mux select inputs: " + (", ".join(selects) or "none") + ".")
    if mux_cells:
        report.text("Clock mux cells, counted as clock buffers: "
                    + ", ".join(f"{name} ({cells[name]})" for name in mux_cells) + ".")

    # UNIT TABLE
    shown = [kind for kind in KINDS if kind != "zero"]

    def unit_row(label, counter):
        return [label] + [mw(counter[kind]) for kind in shown] + [mw(sum(counter.values()))]

    top_power = defaultdict(Counter)
    for unit, counter in unit_power.items():
        top_power[unit.split(".")[0]].update(counter)
    rows, small = [], Counter()
    for top in sorted(top_power, key=lambda top: -sum(top_power[top].values())):
        if sum(top_power[top].values()) <= SUBUNIT_MW:
            small.update(top_power[top])
            continue
        rows.append(unit_row(top, top_power[top]))
        children = [unit for unit in unit_power if unit.startswith(top + ".")
                    and sum(unit_power[unit].values()) > SUBUNIT_MW]
        for unit in sorted(children, key=lambda unit: -sum(unit_power[unit].values())):
            rows.append(unit_row("  " + unit if arguments.style is None else unit, unit_power[unit]))
    if small:
        rows.append(unit_row("other units", small))
    rows.append(unit_row("total", sum(unit_power.values(), Counter())))
    report.heading("Power by unit (mW)")
    report.table(["unit"] + [KIND_TITLES[kind] for kind in shown] + ["total"], rows)
    report.text(f"Units of at most {SUBUNIT_MW} mW are summed in the row other units "
                f"({', '.join(sorted(top for top in top_power if sum(top_power[top].values()) <= SUBUNIT_MW))}). "
                f"Sub-unit rows of more than {SUBUNIT_MW} mW follow their unit and are part of its total. "
                "Logic goes to the unit of the first register that reaches it backward through its "
                "data, scan and reset inputs, and clock buffers are split by the units of the clock sinks below them.")
    if abs(unit_total - file_total) > TOLERANCE_MW:
        fail(f"the units add up to {mw(unit_total)} mW, not {mw(file_total)} mW")

    # GATING
    gate_memo = {}

    def gate_above(net):
        path = []
        while net not in gate_memo:
            path.append(net)
            source = driver.get(net)
            if source is None or source[0] is None:
                result = None
                break
            name, pin = source
            if kinds[name] == "gate" and pin == "GCLK":
                result = name
                break
            if not is_buffer(cells[name]) or len(in_nets[name]) != 1:
                result = None
                break
            net = in_nets[name][0]
        else:
            result = gate_memo[net]
        for net in path:
            gate_memo[net] = result
        return result

    flops = [name for name in order if kinds[name] == "flop"]
    gate_of = {name: gate_above(clock_nets[name]) for name in flops}
    flops_below = Counter(gate for gate in gate_of.values() if gate)

    gating = defaultdict(lambda: {"flops": 0, "gated": 0, "gated_mw": 0.0, "ungated_mw": 0.0})
    for name in flops:
        entry = gating[unit_of(name)]
        entry["flops"] += 1
        if gate_of[name]:
            entry["gated"] += 1
            entry["gated_mw"] += power[name][1]
        else:
            entry["ungated_mw"] += power[name][1]

    def per_flop(total, count):
        return f"{1e3 * total / count:.3f}" if count else "-"

    rows = []
    for unit in sorted(gating, key=natural):
        entry = gating[unit]
        ungated = entry["flops"] - entry["gated"]
        rows.append([unit, entry["flops"], entry["gated"], f"{100 * entry['gated'] / entry['flops']:.1f}",
                     mw(entry["gated_mw"]), mw(entry["ungated_mw"]),
                     per_flop(entry["gated_mw"], entry["gated"]), per_flop(entry["ungated_mw"], ungated)])
    report.heading("Clock gating of flops")
    report.table(["unit", "flops", "gated", "gated %", "gated mW", "ungated mW",
                  "gated uW/flop", "ungated uW/flop"], rows)
    report.text("A flop counts as gated when its clock pin is reached from a clock gate output "
                "through buffers and inverters only.")

    def duty(name, pin):
        value = activity.get(f"{name}.{pin}")
        return f"{value[1]:.4f}" if value else "-"

    gates = sorted((name for name in order if kinds[name] == "gate"), key=lambda name: (unit_of(name), natural(name)))
    weighted = defaultdict(lambda: [0.0, 0, 0])
    for name in gates:
        entry = weighted[unit_of(name)]
        entry[2] += 1
        enable = activity.get(f"{name}.ENA")
        if enable and flops_below[name]:
            entry[0] += enable[1] * flops_below[name]
            entry[1] += flops_below[name]
    rows = [[unit, count, flops, f"{total / flops:.4f}" if flops else "-"]
            for unit, (total, flops, count) in sorted(weighted.items())]
    report.heading("Clock gate enables by unit")
    report.table(["unit", "gates", "flops below", "mean ENA duty"], rows)
    report.text("The mean enable duty of a unit is weighted by the number of flops below each gate.")

    report.heading("Clock gates")
    report.table(["gate", "ENA duty", "SE duty", "flops below"],
                 [[name, duty(name, "ENA"), duty(name, "SE"), flops_below[name]] for name in gates])

    # UNGATED BANKS
    banks = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name in flops:
        if gate_of[name]:
            continue
        bank = banks[bank_of(name)]
        bank[0] += 1
        bank[1] += power[name][1]
        output = activity.get(f"{name}.Q") or activity.get(f"{name}.QN")
        if output:
            bank[2] += output[0] / arguments.clock_hz
            bank[3] += 1
    ranked = sorted(banks.items(), key=lambda item: -item[1][1])[:LARGEST_BANKS]
    rows = [[bank, count, mw(total), f"{1e3 * total / count:.2f}",
             f"{toggles / measured:.5f}" if measured else "-"]
            for bank, (count, total, toggles, measured) in ranked]
    report.heading("Largest ungated register banks")
    report.table(["bank", "flops", "mW", "uW/flop", "Q toggles/cycle"], rows)
    report.text(f"Banks hold the flops that no clock gate reaches. The Q toggle rate is the mean over "
                f"the bank's flops of the Q (or QN) pin toggles per {arguments.clock_hz / 1e6:g} MHz clock cycle.")

    report.write()
    if abs(kind_total - file_total) > TOLERANCE_MW:
        fail(f"the kinds add up to {mw(kind_total)} mW, not {mw(file_total)} mW")


if __name__ == "__main__":
    main()
