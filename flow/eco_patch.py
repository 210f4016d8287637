#!/usr/bin/env python3
"""Release 1.2 metal-only patch from spare gates."""
import argparse
import glob
import gzip
import random
import re
import sys
from collections import Counter

WIDTH = 4096
MASK = (1 << WIDTH) - 1
LAYER_ORDER = {f"M{i}": i for i in range(1, 10)}
SPARE_MASTERS = {"INV": "INVx2_ASAP7_75t_L", "NAND2": "NAND2x1_ASAP7_75t_L",
                 "NOR2": "NOR2x1_ASAP7_75t_L", "OAI22": "OAI22xp5_ASAP7_75t_L",
                 "AOI22": "AOI22xp5_ASAP7_75t_L"}


def log(text):
    print(f"eco patch: {text}", flush=True)


# Liberty functions of the kit's cells
def read_liberty(lib_dir):
    functions, inputs, sequential = {}, {}, set()
    paths = glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_SS_*") + glob.glob(f"{lib_dir}/asap7sc7p5t_*_SLVT_SS_*")
    if not paths:
        sys.exit(f"eco patch: no Liberty in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r'\b(ff|latch|statetable)\s*\(', body):
                sequential.add(name)
            outputs, pins = {}, []
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                    if function:
                        outputs[pin.group(1)] = function.group(1)
                elif direction.group(1) == "input":
                    pins.append(pin.group(1))
            functions[name] = outputs
            inputs[name] = pins
    return functions, inputs, sequential


def compile_function(expression, cell):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "M", text)
    return compile(text.strip(), cell, "eval")


# Netlist as the layout flow writes it
class Netlist:
    def __init__(self, path, functions, inputs, sequential):
        text = open(path).read()
        body = text[text.find(");") + 2:]
        self.cells = []
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
            master = match.group(1)
            if master in ("input", "output", "wire", "assign") or master.startswith(("FILLER", "TAPCELL")):
                continue
            pins = {m.group(1): m.group(2).strip() for m in
                    re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)', match.group(3))}
            self.cells.append((master, match.group(2).lstrip("\\").strip(), pins))
        self.functions, self.inputs, self.sequential = functions, inputs, sequential
        self.index = {name: number for number, (_, name, _) in enumerate(self.cells)}
        self.driver, self.loads = {}, {}
        for number, (master, name, pins) in enumerate(self.cells):
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "Q") or (master.startswith("fake") and pin.startswith("rd_out")):
                    self.driver[net] = (number, pin)
                else:
                    self.loads.setdefault(net, []).append((number, pin))
        self.sort()

    def combinational(self, number):
        master = self.cells[number][0]
        return master not in self.sequential and bool(self.functions.get(master))

    def sort(self):
        waiting, users = {}, {}
        for number, (master, name, pins) in enumerate(self.cells):
            if not self.combinational(number):
                continue
            count = 0
            for pin in self.inputs[master]:
                source = self.driver.get(pins.get(pin))
                if source and self.combinational(source[0]):
                    count += 1
                    users.setdefault(source[0], []).append(number)
            waiting[number] = count
        ready = [number for number, count in waiting.items() if count == 0]
        self.order = []
        while ready:
            number = ready.pop()
            self.order.append(number)
            for user in users.get(number, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(waiting):
            sys.exit("eco patch: combinational loop in the netlist")
        self.position = {number: place for place, number in enumerate(self.order)}
        self.code = {number: [(pin, compile_function(expression, self.cells[number][0]))
                              for pin, expression in self.functions[self.cells[number][0]].items()]
                     for number in self.order}

    def cone(self, net):
        nets, sources, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            source = self.driver.get(current)
            if source is None or not self.combinational(source[0]):
                sources.add(current)
                continue
            master, _, pins = self.cells[source[0]]
            stack.extend(pins[pin] for pin in self.inputs[master] if pin in pins)
        return nets, sources

    def evaluate(self, sources, moved=None, numbers=None):
        """Every net's value; moved maps (cell, pin) to the net that pin reads."""
        moved = moved or {}
        values = dict(sources)
        for number in (numbers if numbers is not None else self.order):
            master, name, pins = self.cells[number]
            v = {pin: values.get(moved.get((name, pin), pins.get(pin)), 0) for pin in self.inputs[master]}
            M = MASK
            for pin, code in self.code[number]:
                if pin in pins:
                    values[pins[pin]] = eval(code) & MASK
        return values


# Placement and wiring layers from the DEF
def read_def(path):
    places, layers = {}, {}
    section, current = None, None
    with open(path) as channel:
        for line in channel:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r'\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                match = re.match(r'\s+- (\S+)', line)
                if match:
                    current = match.group(1).replace("\\", "")
                    layers[current] = 0
                for layer in re.findall(r'(?:ROUTED|NEW) M(\d)', line):
                    layers[current] = max(layers[current], int(layer))
    return places, layers


def id_value(package):
    match = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", open(package).read())
    if not match:
        sys.exit(f"eco patch: no ID_VALUE in {package}")
    return int(match.group(1).replace("_", ""), 16)


def register(name):
    return re.sub(r'\$_.*$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--old-package", required=True)
    parser.add_argument("--new-package", required=True)
    parser.add_argument("--region", default="ctrl")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=12)
    args = parser.parse_args()
    report = []

    def note(text=""):
        report.append(text)
        if text:
            log(text)

    functions, inputs, sequential = read_liberty(args.lib_dir)
    netlist = Netlist(args.netlist, functions, inputs, sequential)
    places, route_layers = read_def(args.def_file)
    log(f"{len(netlist.cells)} cells, {len(netlist.order)} combinational, {len(places)} placed")

    # Find the registers by name
    flops = {}
    for number, (master, name, pins) in enumerate(netlist.cells):
        if master in sequential and "D" in pins:
            out_pin = "QN" if "QN" in pins else "Q"
            flops[register(name)] = (number, name, pins["D"], pins.get(out_pin), out_pin == "QN")
    def flop(name):
        if name not in flops:
            sys.exit(f"eco patch: no register {name}")
        return flops[name]
    access = [flop("u_ctrl.access_q"), flop("u_ctrl.access_write_q"), flop("u_ctrl.access_data_q[3]")]
    word = [flop(f"u_ctrl.access_word_q[{bit}]") for bit in range(10)]
    counters = {k: [flops[name] for name in flops if name.startswith(f"u_ctrl.counter_q[{k}][")] for k in range(16)}
    if any(len(bits) != 32 for bits in counters.values()):
        sys.exit("eco patch: a counter has not 32 flops")
    old_id, new_id = id_value(args.old_package), id_value(args.new_package)
    id_bits = [bit for bit in range(32) if ((old_id ^ new_id) >> bit) & 1]
    note(f"ID 0x{old_id:08X} to 0x{new_id:08X}: read data bits {id_bits} change")

    # Draw a start state, with the access word biased to CONTROL, ID and the counters
    def stimulus(seed):
        generator = random.Random(seed)
        state = {name: generator.getrandbits(WIDTH) for name in flops}
        # half the draws name ID, CONTROL or a counter, half any word
        words = [generator.choice([0, 1] + list(range(16, 32))) if generator.random() < 0.5 else generator.randrange(1024)
                 for _ in range(WIDTH)]
        for bit in range(10):
            state[f"u_ctrl.access_word_q[{bit}]"] = sum(((w >> bit) & 1) << i for i, w in enumerate(words))
        values = {}
        for net in set(netlist.loads) - set(netlist.driver):
            values[net] = generator.getrandbits(WIDTH)
        for net, (number, pin) in netlist.driver.items():
            if not netlist.combinational(number):
                values[net] = generator.getrandbits(WIDTH)
        for name, (number, cell, d_net, q_net, inverted) in flops.items():
            if q_net is not None:
                values[q_net] = (~state[name] & MASK) if inverted else state[name]
        return state, values

    state, sources = stimulus(args.seed)
    values = netlist.evaluate(sources)
    strobe = state["u_ctrl.access_q"] & state["u_ctrl.access_write_q"]

    def word_is(value):
        match = MASK
        for bit in range(10):
            bit_value = state[f"u_ctrl.access_word_q[{bit}]"]
            match &= bit_value if (value >> bit) & 1 else ~bit_value & MASK
        return match
    control_write = strobe & word_is(0x004 >> 2)
    clear_all = control_write & state["u_ctrl.access_data_q[3]"]
    id_read = state["u_ctrl.access_q"] & ~state["u_ctrl.access_write_q"] & word_is(0) & MASK
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    supports = {}

    def support(net):
        if net not in supports:
            _, sources_reached = netlist.cone(net)
            supports[net] = frozenset(sources_reached)
        return supports[net]

    def is_reset(net):
        # a net of one register of the reset block
        source = netlist.driver.get(next(iter(support(net))))
        return source is not None and register(netlist.cells[source[0]][1]).startswith("u_resets.")

    def endpoints(net):
        reached, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, _ in netlist.loads.get(current, []):
                master, name, pins = netlist.cells[load]
                if netlist.combinational(load):
                    stack.extend(pins[pin] for pin in functions[master] if pin in pins)
                else:
                    reached.add(name)
        return reached

    def place(net):
        source = netlist.driver.get(net)
        cell = netlist.cells[source[0]][1] if source else None
        return places.get(cell, (None, 0, 0))[1:]

    def choose(candidates, near):
        # lowest wiring first, then nearest to the new gate's loads
        def cost(net):
            x, y = place(net)
            return (route_layers.get(net, 0), abs(x - near[0]) + abs(y - near[1]))
        return min(candidates, key=cost) if candidates else None

    # Find each counter's clear gate and the reset pin on it
    note()
    note("Counter clears, found from each counter's flops:")
    reset_pins = []
    for k in range(16):
        d_nets = [bit[2] for bit in counters[k]]
        cone_nets = set()
        for d_net in d_nets:
            cone_nets |= netlist.cone(d_net)[0]
        expected = {d_net: values[d_net] & ~clear_all & MASK for d_net in d_nets}
        gate_numbers = sorted({netlist.driver[net][0] for net in cone_nets
                               if net in netlist.driver and netlist.combinational(netlist.driver[net][0])},
                              key=lambda number: netlist.position[number])
        counter_cells = {bit[1] for bit in counters[k]}
        found = None
        for number in gate_numbers:
            master, name, pins = netlist.cells[number]
            # a gate whose output reaches this counter alone
            if not any(pin in pins and endpoints(pins[pin]) <= counter_cells for pin in functions[master]):
                continue
            for pin in inputs[master]:
                net = pins.get(pin)
                if net is None or len(support(net)) != 1 or not is_reset(net):
                    continue
                for form, value in (("high", values[net] | clear_all), ("low", values[net] & ~clear_all & MASK)):
                    trial = dict(values)
                    trial["eco_trial"] = value
                    result = netlist.evaluate(trial, {(name, pin): "eco_trial"},
                                              [n for n in gate_numbers if netlist.position[n] >= netlist.position[number]])
                    if all(result[d_net] == expected[d_net] for d_net in d_nets):
                        found = (name, pin, net, form, master)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            sys.exit(f"eco patch: counter {k} has no clear gate with a reset pin; no metal-only patch")
        reset_pins.append((k,) + found)
        note(f"  counter {k:2d}: clear gate {found[0]} ({found[4]}), reset pin {found[1]} on {found[2]}, "
             f"active {found[3]}")
    reset_net = reset_pins[0][3]
    reset_high = values[reset_net] if reset_pins[0][4] == "high" else ~values[reset_net] & MASK
    reset_flop = next(iter(support(reset_net)))

    # Find the nets for the new gates by function
    # A candidate must read exactly the registers of its function, which is
    # then checked on every combination of them.
    source_register = {}
    for name, (number, cell, d_net, q_net, inverted) in flops.items():
        if q_net is not None:
            source_register[q_net] = (name, inverted)

    def exact(net, registers, function):
        sources = sorted(support(net))
        if sorted(source_register.get(source, (None,))[0] for source in sources) != sorted(registers):
            return False
        count = 1 << len(sources)
        width_mask = (1 << count) - 1
        trial, state_of = {}, {}
        for position, source in enumerate(sources):
            pattern = sum(((row >> position) & 1) << row for row in range(count))
            name, inverted = source_register[source]
            state_of[name] = pattern
            trial[source] = (~pattern & width_mask) if inverted else pattern
        cone = sorted({netlist.driver[n][0] for n in netlist.cone(net)[0]
                       if n in netlist.driver and netlist.combinational(netlist.driver[n][0])},
                      key=lambda number: netlist.position[number])
        result = netlist.evaluate(trial, None, cone)
        return (result[net] & width_mask) == (function(state_of, width_mask) & width_mask)

    def nets_like(value, registers, function):
        return [net for net in by_value.get(value, []) if exact(net, registers, function)]

    word_registers = [f"u_ctrl.access_word_q[{bit}]" for bit in range(10)]

    def complements(net):
        # the other side of an inverter on the net
        found = []
        source = netlist.driver.get(net)
        if source and netlist.cells[source[0]][0].startswith("INV"):
            found.append(netlist.cells[source[0]][2]["A"])
        for load, pin in netlist.loads.get(net, []):
            if netlist.cells[load][0].startswith("INV") and "Y" in netlist.cells[load][2]:
                found.append(netlist.cells[load][2]["Y"])
        return found

    def word_function(word):
        def decode(state, width_mask):
            match = width_mask
            for bit in range(10):
                value = state[f"u_ctrl.access_word_q[{bit}]"]
                match &= value if (word >> bit) & 1 else ~value & width_mask
            return match
        return decode
    centre_x = sum(places[name][1] for _, name, *_ in reset_pins) // len(reset_pins)
    centre_y = sum(places[name][2] for _, name, *_ in reset_pins) // len(reset_pins)
    reset_name, reset_inverted = source_register[reset_flop]
    reset_level = (values[reset_flop] == reset_high)
    reset_low_net = choose(nets_like(~reset_high & MASK, [reset_name],
                                     lambda st, m: ~st[reset_name] if reset_level != reset_inverted else st[reset_name]),
                           (centre_x, centre_y))
    control_registers = ["u_ctrl.access_q", "u_ctrl.access_write_q"] + word_registers
    control_low_net = choose(nets_like(~control_write & MASK, control_registers,
                                       lambda st, m: ~(st["u_ctrl.access_q"] & st["u_ctrl.access_write_q"]
                                                       & word_function(1)(st, m))),
                             (centre_x, centre_y))
    data_low_net = choose(nets_like(~state["u_ctrl.access_data_q[3]"] & MASK, ["u_ctrl.access_data_q[3]"],
                                    lambda st, m: ~st["u_ctrl.access_data_q[3]"]), (centre_x, centre_y))
    for label, net in (("inverted reset", reset_low_net), ("inverted CONTROL write decode", control_low_net),
                       ("inverted CLEAR_COUNTERS data bit", data_low_net)):
        if net is None:
            sys.exit(f"eco patch: no net carries the {label}; no metal-only patch")

    gates = []
    moves = []
    # Reset or clear-all, high and low
    high_pins = [entry for entry in reset_pins if entry[4] == "high"]
    low_pins = [entry for entry in reset_pins if entry[4] == "low"]
    gates.append({"type": "OAI22", "inputs": {"A1": reset_low_net, "A2": reset_low_net,
                                               "B1": control_low_net, "B2": data_low_net},
                  "output": "eco_counter_reset", "near": (centre_x, centre_y)})
    for _, name, pin, *_ in high_pins:
        moves.append((name, pin, "eco_counter_reset"))
    if low_pins:
        gates.append({"type": "INV", "inputs": {"A": "eco_counter_reset"}, "output": "eco_counter_reset_n",
                      "near": (centre_x, centre_y)})
        for _, name, pin, *_ in low_pins:
            moves.append((name, pin, "eco_counter_reset_n"))

    # Read data of ID: flip each changed bit as ID is read
    note()
    note("ID read data:")
    word0_nets = nets_like(word_is(0), word_registers, word_function(0))
    word0_low = nets_like(~word_is(0) & MASK, word_registers, lambda st, m: ~word_function(0)(st, m))
    all_d = {name: entry[2] for name, entry in flops.items()}
    for bit in id_bits:
        number, cell, d_net, _, _ = flop(f"u_ctrl.read_data_q[{bit}]")
        target = values[d_net] ^ id_read
        cone_nets = netlist.cone(d_net)[0]
        gate_numbers = sorted({netlist.driver[net][0] for net in cone_nets
                               if net in netlist.driver and netlist.combinational(netlist.driver[net][0])},
                              key=lambda number: netlist.position[number])
        options = []
        for net in cone_nets:
            if net not in netlist.driver or not netlist.combinational(netlist.driver[net][0]):
                continue
            # only nets that reach this register alone
            if endpoints(net) != {cell}:
                continue
            for form, value in (("and_not", values[net] & ~word_is(0) & MASK), ("or", values[net] | word_is(0))):
                trial = dict(values)
                trial[net] = value
                numbers = [n for n in gate_numbers if netlist.position[n] > netlist.position[netlist.driver[net][0]]]
                result = netlist.evaluate(trial, None, numbers)
                if result[d_net] != target:
                    continue
                complement = complements(net)
                if form == "and_not":
                    size = 1 if complement else 2
                else:
                    size = 1 if complement and word0_low else 2
                options.append((size, route_layers.get(net, 0), net, form, complement))
        if not options:
            sys.exit(f"eco patch: no net in the cone of read_data_q[{bit}] takes the ID change")
        size, layer, net, form, complement = min(options, key=lambda option: option[:3])
        near = places[cell][1:]
        word0_net = choose(word0_nets, near)
        output = f"eco_id_bit{bit}"
        loads = [(netlist.cells[load][1], pin) for load, pin in netlist.loads[net]]
        if form == "and_not" and complement:
            gates.append({"type": "NOR2", "inputs": {"A": choose(complement, near), "B": word0_net}, "output": output, "near": near})
        elif form == "and_not":
            gates.append({"type": "INV", "inputs": {"A": net}, "output": output + "_n", "near": near})
            gates.append({"type": "NOR2", "inputs": {"A": output + "_n", "B": word0_net}, "output": output, "near": near})
        elif complement and word0_low:
            gates.append({"type": "NAND2", "inputs": {"A": choose(complement, near), "B": choose(word0_low, near)},
                          "output": output, "near": near})
        else:
            gates.append({"type": "NOR2", "inputs": {"A": net, "B": word0_net}, "output": output + "_n", "near": near})
            gates.append({"type": "INV", "inputs": {"A": output + "_n"}, "output": output, "near": near})
        for load_cell, pin in loads:
            moves.append((load_cell, pin, output))
        note(f"  bit {bit}: net {net} ({form} ID decode {word0_net}), {size} gate(s), loads {loads}")

    # Check the patch on two start states
    def patched_values(seed):
        state_check, sources_check = stimulus(seed)
        base = netlist.evaluate(sources_check)
        moved = {(cell, pin): net for cell, pin, net in moves}
        gate_values = {}
        trial = dict(sources_check)
        # evaluate new gates in order, then the netlist with moved pins
        for _ in range(2):
            current = netlist.evaluate({**trial, **gate_values}, moved)
            for gate in gates:
                v = {pin: current.get(net, gate_values.get(net, 0)) if net not in gate_values else gate_values[net]
                     for pin, net in gate["inputs"].items()}
                M = MASK
                function = {"INV": lambda: ~v["A"], "NAND2": lambda: ~(v["A"] & v["B"]),
                            "NOR2": lambda: ~(v["A"] | v["B"]),
                            "OAI22": lambda: ~((v["A1"] | v["A2"]) & (v["B1"] | v["B2"]))}[gate["type"]]
                gate_values[gate["output"]] = function() & M
        current = netlist.evaluate({**trial, **gate_values}, moved)
        return state_check, base, current

    note()
    for seed in (args.seed + 1, args.seed + 2):
        state_check, base, current = patched_values(seed)
        s = state_check
        strobe_c = s["u_ctrl.access_q"] & s["u_ctrl.access_write_q"]
        word_c = MASK
        for bit in range(10):
            value = s[f"u_ctrl.access_word_q[{bit}]"]
            word_c &= value if (1 >> bit) & 1 else ~value & MASK
        clear_c = strobe_c & word_c & s["u_ctrl.access_data_q[3]"]
        word0_c = MASK
        for bit in range(10):
            word0_c &= ~s[f"u_ctrl.access_word_q[{bit}]"] & MASK
        id_read_c = s["u_ctrl.access_q"] & ~s["u_ctrl.access_write_q"] & word0_c & MASK
        wrong = []
        for name, (number, cell, d_net, _, _) in flops.items():
            expected = base.get(d_net, 0)
            if name.startswith("u_ctrl.counter_q["):
                expected &= ~clear_c & MASK
            elif any(name == f"u_ctrl.read_data_q[{bit}]" for bit in id_bits):
                expected ^= id_read_c
            if current.get(d_net, 0) != expected:
                wrong.append(name)
        if wrong:
            sys.exit(f"eco patch: the patch gives the wrong next state for {len(wrong)} registers, e.g. {wrong[:5]}")
        note(f"check: start state {seed}, {len(flops)} registers take the new next state "
             f"({bin(clear_c).count('1')} clear-all and {bin(id_read_c).count('1')} ID reads in {WIDTH} draws)")

    # Pick spares of the region, nearest to each gate's loads
    spares = {}
    for name, (master, x, y) in places.items():
        match = re.match(rf"u_spare_(\w+?)_(\d+)_(inv|nand|nor|aoi|oai)_\d+$", name)
        if match:
            spares[name] = (match.group(1), master, x, y)
    used = set()
    note()
    note("Spare gates:")
    for gate in gates:
        master = SPARE_MASTERS[gate["type"]]
        nx, ny = gate["near"]
        def distance(name):
            return abs(spares[name][2] - nx) + abs(spares[name][3] - ny)
        region_spares = [name for name, entry in spares.items()
                         if entry[0] == args.region and entry[1] == master and name not in used]
        if not region_spares:
            sys.exit(f"eco patch: no free {master} left in the {args.region} groups")
        chosen = min(region_spares, key=distance)
        others = [name for name, entry in spares.items() if entry[0] != args.region and entry[1] == master]
        nearest_other = min(others, key=distance) if others else None
        used.add(chosen)
        gate["spare"] = chosen
        note(f"  {gate['output']}: {gate['type']} {chosen} at {distance(chosen) / 1000:.1f} um from its loads"
             + (f"; nearest of another region {nearest_other} at {distance(nearest_other) / 1000:.1f} um"
                if nearest_other else ""))
    note(f"{len(gates)} spare gates, {len(moves)} load pins moved")

    # Write the plan
    with open(args.plan, "w") as channel:
        channel.write("# Release 1.2 patch, written by flow/eco_patch.py\n")
        channel.write("set eco_gates {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {net}" for pin, net in gate["inputs"].items())
            channel.write(f"  {{{gate['spare']} {{{pins}}} Y {gate['output']}}}\n")
        channel.write("}\nset eco_moves {\n")
        for cell, pin, net in moves:
            channel.write(f"  {{{{{cell}}} {pin} {net}}}\n")
        channel.write("}\n")
    with open(args.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    log(f"plan in {args.plan}")


if __name__ == "__main__":
    main()
