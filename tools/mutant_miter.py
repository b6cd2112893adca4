#!/usr/bin/env python3
import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre",
               "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$sdffe": "$sdffe", "$dffsre": "$dffsre"}
REGISTERS = set(WITH_ENABLE.values()) | set(WITH_ENABLE) | {"$sdffce", "$dlatch", "$adlatch", "$ff"}

parser = argparse.ArgumentParser()
parser.add_argument("miter")
parser.add_argument("coupled")
parser.add_argument("wrapper")
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--box", action="append", default=[])
parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL")
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--reset-cycles", type=int, default=8)
arguments = parser.parse_args()

design = json.load(open(arguments.miter))
module = design["modules"]["miter"]
netnames = module["netnames"]
cells = module["cells"]
counter = 0
next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def add_cell(name, kind, parameters, directions, connections):
    if name in cells:
        sys.exit(f"mutant_miter: cell {name} exists")
    cells[name] = {"type": kind, "parameters": parameters, "port_directions": directions, "connections": connections}


def fresh(prefix):
    global counter
    counter += 1
    return f"proof_{prefix}_{counter}"


def binary(kind, name, left, right):
    output = new_bits(1)
    add_cell(name, kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"}, {"A": [left], "B": [right], "Y": output})
    return output[0]


# clock gates as enables: a flop behind a gate takes the gate's clock and its enable, as with one clock
# a step is one tick, and the latch of the gate passes the enable of that cycle
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] == GATE_CELL:
        pins = cell["connections"]
        gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])


def root(bit, seen=()):
    if bit not in gates:
        return bit, None
    name, clock, enable, test = gates[bit]
    if name in seen:
        sys.exit(f"mutant_miter: clock gate loop at {name}")
    source, outer = root(clock, seen + (name,))
    own = binary("$or", fresh("enable"), enable, test)
    return source, own if outer is None else binary("$and", fresh("enable"), outer, own)


converted = 0
roots = {}
for name, cell in list(cells.items()):
    clock = cell["connections"].get("CLK")
    if cell["type"] not in REGISTERS or not clock or clock[0] not in gates:
        continue
    if clock[0] not in roots:
        roots[clock[0]] = root(clock[0])
    source, enable = roots[clock[0]]
    parameters = cell["parameters"]
    if "EN" in cell["connections"]:
        polarity = parameters.get("EN_POLARITY", 1)
        polarity = int(polarity, 2) if isinstance(polarity, str) else polarity
        own = cell["connections"]["EN"][0]
        if not polarity:
            own = binary("$xor", fresh("enable"), own, "1")
        enable = binary("$and", fresh("enable"), enable, own)
    cell["type"] = WITH_ENABLE[cell["type"]]
    parameters["EN_POLARITY"] = 1
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["EN"] = [enable]
    cell["connections"]["CLK"] = [source]
    converted += 1
for name in [name for name, cell in cells.items() if cell["type"] == GATE_CELL]:
    del cells[name]
readers = {bit for cell in cells.values() for pin, bits in cell["connections"].items()
           if cell["port_directions"].get(pin) == "input" for bit in bits}
left = [bit for bit in gates if bit in readers]
if left:
    sys.exit(f"mutant_miter: {len(left)} gated clocks still read outside flops")

# one step for every tick of any clock: a flop of each clock takes a free tick of its own as an enable, so
# the clocks interleave in every order
ports = module["ports"]
clock_bits = {}
for clock in arguments.clock:
    bits = ports[f"in_{clock}"]["bits"]
    tick = new_bits(1)
    ports[f"in_tick_{clock}"] = {"direction": "input", "bits": tick}
    netnames[f"in_tick_{clock}"] = {"hide_name": 0, "bits": tick, "attributes": {}}
    clock_bits[bits[0]] = tick[0]
for name, cell in list(cells.items()):
    clock = cell["connections"].get("CLK")
    if cell["type"] not in REGISTERS or not clock:
        continue
    if clock[0] not in clock_bits:
        sys.exit(f"mutant_miter: {name} is clocked by no listed clock")
    tick = clock_bits[clock[0]]
    if "EN" in cell["connections"]:
        polarity = cell["parameters"].get("EN_POLARITY", 1)
        polarity = int(polarity, 2) if isinstance(polarity, str) else polarity
        own = cell["connections"]["EN"][0]
        if not polarity:
            own = binary("$xor", fresh("enable"), own, "1")
        tick = binary("$and", fresh("enable"), tick, own)
    cell["type"] = WITH_ENABLE[cell["type"]]
    cell["parameters"]["EN_POLARITY"] = 1
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["EN"] = [tick]

# boxes are compared at their pins: both copies read one free output, and their inputs must agree
box_inputs = {"gold": [], "gate": []}
boxes = {"gold": {}, "gate": {}}
for name, cell in cells.items():
    if cell["type"] in arguments.box:
        side, _, rest = name.lstrip("\\").partition(".")
        boxes[side][rest] = cell
for rest in sorted(boxes["gold"]):
    gold, gate = boxes["gold"][rest], boxes["gate"].get(rest)
    if gate is None:
        sys.exit(f"mutant_miter: box {rest} has no partner")
    for pin, direction in sorted(gold["port_directions"].items()):
        if direction == "output":
            shared = new_bits(len(gold["connections"][pin]))
            add_cell(fresh("box"), "$anyseq", {"WIDTH": len(shared)}, {"Y": "output"}, {"Y": shared})
            for cell in (gold, gate):
                for bit, source in zip(cell["connections"][pin], shared):
                    add_cell(fresh("box"), "$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                             {"A": "input", "Y": "output"}, {"A": [source], "Y": [bit]})
        else:
            box_inputs["gold"] += gold["connections"][pin]
            box_inputs["gate"] += gate["connections"][pin]
for name in [name for name, cell in cells.items() if cell["type"] in arguments.box]:
    del cells[name]
box_mismatch = new_bits(1)
if box_inputs["gold"]:
    width = len(box_inputs["gold"])
    add_cell("proof_box_compare", "$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"}, {"A": box_inputs["gold"], "B": box_inputs["gate"], "Y": box_mismatch})
else:
    box_mismatch = ["0"]
ports["box_mismatch"] = {"direction": "output", "bits": box_mismatch}

# name of every register bit, by the public net that carries its output
bit_names = {}
for name, net in netnames.items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names.setdefault(bit, (name, index))

registers = {"gold": {}, "gate": {}}
for name, cell in cells.items():
    if cell["type"] not in REGISTERS:
        continue
    for position, bit in enumerate(cell["connections"]["Q"]):
        if isinstance(bit, int) and bit in bit_names:
            net, index = bit_names[bit]
            side, _, rest = net.partition(".")
            if side in registers:
                registers[side][(rest, index)] = (name, position)

# both copies power up in one state: each pair of flops reads one free constant in the first step and its
# own value after it, and both flops start at zero
first = new_bits(1)
add_cell("proof_first", "$initstate", {}, {"Y": "output"}, {"Y": first})
pairs = [key for key in sorted(registers["gold"]) if key in registers["gate"]]
visible_of = {name: list(cell["connections"]["Q"]) for name, cell in cells.items() if cell["type"] in REGISTERS}
for number, key in enumerate(pairs):
    shared = new_bits(1)
    add_cell(f"proof_power_up_{number}", "$anyconst", {"WIDTH": 1}, {"Y": "output"}, {"Y": shared})
    for side in ("gold", "gate"):
        name, position = registers[side][key]
        visible = cells[name]["connections"]["Q"][position]
        held = new_bits(1)
        cells[name]["connections"]["Q"][position] = held[0]
        netnames[f"proof_{side}_{number}"] = {"hide_name": 0, "bits": held, "attributes": {"init": "0"}}
        add_cell(f"proof_{side}_mux_{number}", "$mux", {"WIDTH": 1},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": held, "B": shared, "S": first, "Y": [visible]})
# a flop that holds must hold what it shows, which in the first step is the shared value, so every
# enable becomes a multiplexer in front of the flop
WITHOUT_ENABLE = {"$dffe": "$dff", "$adffe": "$adff", "$aldffe": "$aldff", "$sdffe": "$sdff", "$dffsre": "$dffsr"}
for name, cell in list(cells.items()):
    if cell["type"] not in WITHOUT_ENABLE:
        continue
    shown = visible_of.get(name, cell["connections"]["Q"])
    data = new_bits(len(shown))
    add_cell(fresh("hold"), "$mux", {"WIDTH": len(shown)},
             {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": shown, "B": cell["connections"]["D"], "S": cell["connections"]["EN"], "Y": data})
    cell["connections"]["D"] = data
    del cell["connections"]["EN"]
    del cell["port_directions"]["EN"]
    cell["parameters"].pop("EN_POLARITY", None)
    cell["type"] = WITHOUT_ENABLE[cell["type"]]

for name, net in netnames.items():
    if not name.startswith("proof_"):
        net.get("attributes", {}).pop("init", None)
json.dump(design, open(arguments.coupled, "w"))

unpaired = len(registers["gold"]) + len(registers["gate"]) - 2 * len(pairs)
print(f"flops behind clock gates: {converted}, register bits paired at power-up: {len(pairs)}, without a partner: {unpaired}")

# wrapper: the reset held for the first ticks of every clock, the constants held throughout
inputs = [name for name, port in ports.items() if port["direction"] == "input"]
lines = ["module proof_top ("]
lines.append(",\n".join(f"  input logic [{len(ports[name]['bits']) - 1}:0] {name}" for name in inputs))
lines.append(");")
lines.append("  logic trigger;")
lines.append("  logic box_mismatch;")
lines.append("  miter u_miter (" + ", ".join(f".{name}({name})" for name in inputs)
             + ", .trigger(trigger), .box_mismatch(box_mismatch));")
width = arguments.reset_cycles.bit_length() + 1
done = []
for clock in arguments.clock:
    lines.append(f"  logic [{width - 1}:0] ticks_{clock} = '0;")
    lines.append(f"  always @(posedge in_{clock}) if (in_tick_{clock} && ticks_{clock} != {arguments.reset_cycles}) "
                 f"ticks_{clock} <= ticks_{clock} + 1'b1;")
    done.append(f"ticks_{clock} == {arguments.reset_cycles}")
lines.append(f"  wire settled = {' && '.join(done)};")
lines.append("  always @* begin")
for item in arguments.reset:
    name, level = item.split("=")
    lines.append(f"    if (!settled) assume (in_{name} == 1'b{level});")
for item in arguments.constant:
    name, value = item.split("=")
    lines.append(f"    assume (in_{name} == 1'b{value});")
lines.append("    if (settled) assert (!trigger && !box_mismatch);")
lines.append("  end")
lines.append("endmodule")
open(arguments.wrapper, "w").write("\n".join(lines) + "\n")
