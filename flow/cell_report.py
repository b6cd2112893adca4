#!/usr/bin/env python3
import collections
import os
import re
import sys

STAGES = ["floorplan", "scan", "pdn", "place", "cts", "grt", "hold", "route", "eco", "eco_hold", "vt", "final"]
REPAIR_STAGES = ["place", "cts", "grt", "hold", "eco", "eco_hold"]
UNCHANGED_STAGES = ["scan", "pdn", "route", "vt", "final"]

CAUSES = [
    ("synthesis", "synthesis"),
    ("lockup", "scan: lockup latches"),
    ("scan_en", "scan_en buffer tree"),
    ("port", "port buffers"),
    ("placer", "placer buffering (timing-driven)"),
    ("design", "design repair: slew, cap, long wires"),
    ("tie", "design repair: tie cells and their buffers"),
    ("setup_buffer", "setup repair: buffers"),
    ("setup_logic", "setup repair: rebuilt logic"),
    ("clock_clk", "clock tree: clk"),
    ("clock_hclk", "clock tree: hclk"),
    ("sram_tap", "clock tree: SRAM clock taps"),
    ("port_delay", "ECO: port-register clock delays"),
    ("hold", "hold buffers"),
    ("other", "other"),
]

ENDPOINT_CLASSES = [
    ("sram", "SRAM inputs"),
    ("scan", "scan inputs (SI, lockup D)"),
    ("port", "port inputs"),
    ("other", "other"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def is_macro(master):
    return master.startswith("fakeram")


def is_tap(master):
    return master.startswith("TAPCELL")


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def is_standard(master):
    return not (is_macro(master) or is_tap(master) or is_filler(master))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_repeater(master):
    return is_buffer(master) or master.startswith(("INV", "CKINV"))


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


def numbered(name, prefix):
    return re.fullmatch(re.escape(prefix) + r"\d+", name) is not None


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(widths[column]) for column, value in enumerate(row[1:], 1)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def indented(text):
    return "    " + text.replace("\n", "\n    ")


def output_pins(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    def __init__(self, path):
        self.masters = {}
        instance = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s+\(")
        with open(path) as text:
            for line in text:
                match = instance.match(line)
                if match and match.group(1) != "module":
                    self.masters[plain(match.group(2))] = match.group(1)


class Layout:
    def __init__(self, path, connectivity):
        self.path = path
        self.masters = {}
        self.declared = None
        self.nets = {}
        self.ports = {}
        self.pins = collections.defaultdict(dict)
        self.read(connectivity)

    def read(self, connectivity):
        section = None
        header = False
        net = None
        with open(self.path) as text:
            for line in text:
                if section is None:
                    if line.startswith("COMPONENTS "):
                        section = "components"
                        self.declared = int(line.split()[1])
                    elif connectivity and line.startswith("PINS "):
                        section = "pins"
                    elif connectivity and line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    if section == "nets" or not connectivity:
                        break
                    section = None
                elif section == "components":
                    if line.startswith("    - "):
                        words = line.split()
                        self.masters[words[1]] = words[2]
                elif section == "pins":
                    words = line.split()
                    if line.startswith("    - ") and "DIRECTION" in words:
                        self.ports[plain(words[1])] = words[words.index("DIRECTION") + 1]
                elif line.startswith("    - "):
                    words = line.split()
                    net = words[1]
                    self.nets[net] = []
                    header = self.connect(net, words[2:])
                elif header:
                    header = self.connect(net, line.split())

    # connections run from the net's name to its first property; routing follows
    def connect(self, net, words):
        index = 0
        while index < len(words):
            if words[index] in ("+", ";"):
                return False
            if words[index] == "(":
                inst, pin = words[index + 1], plain(words[index + 2])
                self.nets[net].append((inst, pin))
                if inst != "PIN":
                    self.pins[inst][pin] = net
                index += 4
            else:
                index += 1
        return True

    def standard(self):
        return {plain(name): master for name, master in self.masters.items() if is_standard(master)}

    def count(self, test):
        return sum(1 for master in self.masters.values() if test(master))


class Connectivity:
    def __init__(self, layout, outputs):
        self.layout = layout
        self.outputs = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif pin in outputs.get(layout.masters.get(inst), ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.masters.get(inst, "")

    def net(self, inst, pin):
        if inst == "PIN":
            return self.port_net.get(pin)
        return self.layout.pins.get(inst, {}).get(pin)

    def output_net(self, inst):
        for pin, net in self.layout.pins.get(inst, {}).items():
            if pin in self.outputs.get(self.master(inst), ()):
                return net
        return None

    # the port whose clock reaches a net through repeaters and clock gates, and the gate nearest to it
    def clock_source(self, net):
        gate = None
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, gate
            inst, pin = driver
            if inst == "PIN":
                return pin, gate
            master = self.master(inst)
            if is_repeater(master):
                net = self.net(inst, "A")
            elif master.startswith("ICG"):
                gate = gate or inst
                net = self.net(inst, "CLK")
            else:
                return None, gate
        return None, gate

    # repeaters that a port reaches through repeaters alone, and the pins they drive
    def repeater_tree(self, port):
        found = set()
        sinks = 0
        nets = [self.port_net[port]] if port in self.port_net else []
        while nets:
            net = nets.pop()
            for inst, pin in self.loads.get(net, []):
                if inst != "PIN" and is_repeater(self.master(inst)):
                    if inst not in found:
                        found.add(inst)
                        nets.append(self.output_net(inst))
                else:
                    sinks += 1
        return found, sinks

    # the first loads past the buffers that follow a cell
    def loads_past_buffers(self, inst):
        endpoints = set()
        nets = [self.output_net(inst)]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load != "PIN" and is_buffer(self.master(load)):
                    nets.append(self.output_net(load))
                else:
                    endpoints.add((load, pin))
        return endpoints

    # the first driver before a pin that is not a buffer, or not a repeater, and how many of the given
    # cells lie between
    def driver_past_buffers(self, inst, pin, counted, through=is_buffer):
        net = self.net(inst, pin)
        passed = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not through(self.master(driver[0])):
                return driver, passed
            if driver[0] in counted:
                passed += 1
            net = self.net(driver[0], "A")
        return None, passed


def classify(name, master, stage, wiring, scan_en_tree, present):
    if name.startswith("scan_lockup_") and master.startswith("DLL"):
        return "lockup"
    if name.startswith("sram_clock_buffer_"):
        return "sram_tap"
    if name.startswith("port_clock_delay_"):
        return "port_delay"
    if name.startswith("clkbuf_") and is_repeater(master):
        source, _ = wiring.clock_source(wiring.net(name, "A"))
        return "clock_" + source if source in ("clk", "hclk") else "other"
    if numbered(name, "hold") and is_buffer(master):
        return "hold"
    if numbered(name, "input") and is_buffer(master):
        driver = wiring.driver.get(wiring.net(name, "A"))
        return "port" if driver and driver[0] == "PIN" else "other"
    if numbered(name, "output") and is_buffer(master):
        loads = wiring.loads.get(wiring.output_net(name), [])
        return "port" if any(inst == "PIN" for inst, _ in loads) else "other"
    if name in scan_en_tree:
        return "scan_en"
    if numbered(name, "load_slew") or numbered(name, "wire") or numbered(name, "max_length"):
        return "design"
    # a tie cell split off for one load, or the buffer behind it, takes the load's name and a number
    match = re.fullmatch(r"(.+)_\d+", name)
    if match and match.group(1) in present and (master.startswith("TIE") or is_buffer(master)):
        return "tie"
    if numbered(name, "rebuffer"):
        return "placer" if stage == "place" else "setup_buffer"
    if numbered(name, "remap"):
        return "setup_logic"
    return "other"


def endpoint_class(wiring, inst, pin, driver):
    master = wiring.master(inst)
    if is_macro(master):
        return "sram"
    if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
        return "scan"
    if driver is not None and driver[0] == "PIN":
        return "port"
    return "other"


def read_inputs(build, lef_dir):
    netlist_path = os.path.join(build, "synth.v")
    paths = {stage: os.path.join(build, f"{stage}.def") for stage in STAGES}
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lef_files.append(os.path.join(lef_dir, "fakeram_256x64.lef"))
    missing = [path for path in [netlist_path, *paths.values(), *lef_files] if not os.path.isfile(path)]
    for path in missing:
        fail(f"missing {path}")
    if missing:
        return None
    netlist = Netlist(netlist_path)
    layouts = {}
    for stage in STAGES:
        layouts[stage] = Layout(paths[stage], stage in REPAIR_STAGES or stage == "final")
        if layouts[stage].declared != len(layouts[stage].masters):
            fail(f"{stage}: COMPONENTS declares {layouts[stage].declared} cells, {len(layouts[stage].masters)} read")
    return netlist, layouts, output_pins(lef_files)


def stage_changes(netlist, layouts, outputs):
    synthesized = {name: master for name, master in netlist.masters.items() if is_standard(master)}
    origin = {name: ("synthesis", "synthesis") for name in synthesized}
    changes = {}
    previous = synthesized
    previous_count = len(synthesized)
    rows = [["synthesis", previous_count, "", "", "", ""]]
    for stage in STAGES:
        layout = layouts[stage]
        current = layout.standard()
        change = {
            "added": collections.Counter(),
            "removed": collections.Counter(),
            "removed kinds": collections.Counter(),
            "numbers": collections.defaultdict(list),
            "other": collections.Counter(),
            "new": [name for name in current if name not in previous],
            "gone": [name for name in previous if name not in current],
            "swapped": [name for name in current if name in previous and current[name] != previous[name]],
            "before": previous,
        }
        changes[stage] = change
        if change["new"] and stage in REPAIR_STAGES:
            wiring = Connectivity(layout, outputs)
            scan_en_tree, _ = wiring.repeater_tree("scan_en")
            present = set(layout.masters)
            raw = {plain(name): name for name in layout.masters}
        for name in change["new"]:
            cause = "other"
            if stage in REPAIR_STAGES:
                cause = classify(raw[name], current[name], stage, wiring, scan_en_tree, present)
            origin[name] = (cause, stage)
            change["added"][cause] += 1
            if cause == "other":
                change["other"][(re.sub(r"\d+", "N", name), base_cell(current[name]))] += 1
            elif re.search(r"\d+$", name) and not name.startswith("scan_lockup_"):
                change["numbers"][cause].append(int(re.search(r"(\d+)$", name).group(1)))
        for name in change["gone"]:
            change["removed"][origin[name][0]] += 1
            master = previous[name]
            if is_repeater(master):
                change["removed kinds"]["buffers and inverters"] += 1
            elif master.startswith("TIE"):
                change["removed kinds"]["tie cells"] += 1
            else:
                change["removed kinds"]["logic cells"] += 1

        # the count from the stage's own header, against the sums by cause
        count = layout.declared - layout.count(lambda master: not is_standard(master))
        added = sum(change["added"].values())
        removed = sum(change["removed"].values())
        if previous_count + added - removed != count:
            fail(f"{stage}: {previous_count} + {added} - {removed} is not {count}")
        rows.append([stage, count, layout.count(is_tap), added, removed, len(change["swapped"])])
        previous = current
        previous_count = count
    return synthesized, origin, changes, rows


def check_stages(synthesized, layouts, changes):
    if layouts["floorplan"].standard() != synthesized:
        fail("floorplan: its cells are not those of the synthesized netlist")
    if not layouts["floorplan"].count(is_tap):
        fail("floorplan: no tap cells")
    for stage in UNCHANGED_STAGES:
        change = changes[stage]
        if change["new"] or change["gone"]:
            fail(f"{stage}: {len(change['new'])} cells added and {len(change['gone'])} removed, "
                 f"where the stage adds and removes none")
    for stage in ["pdn", "route", "final"]:
        if changes[stage]["swapped"]:
            fail(f"{stage}: {len(changes[stage]['swapped'])} cells changed master, where the stage changes none")
    scan = changes["scan"]
    current = layouts["scan"].standard()
    not_scan = [name for name in scan["swapped"]
                if not (scan["before"][name].startswith("DFF") and current[name].startswith("SDF"))]
    if not_scan:
        fail(f"scan: {len(not_scan)} cells changed other than flop to scan flop, such as {not_scan[0]}")
    vt = changes["vt"]
    current = layouts["vt"].standard()
    not_twin = [name for name in vt["swapped"] if base_cell(current[name]) != base_cell(vt["before"][name])]
    if not_twin:
        fail(f"vt: {len(not_twin)} cells changed other than by threshold voltage, such as {not_twin[0]}")
    print(f"scan: {len(scan['swapped'])} flops replaced by scan flops one for one, "
          f"{len(not_scan)} other master changes")
    print(f"vt: {len(vt['swapped'])} cells swapped to a threshold-voltage twin, {len(not_twin)} other master changes, "
          f"{len(vt['new'])} added, {len(vt['gone'])} removed")
    print(f"final: {layouts['final'].count(is_filler)} fillers added, "
          f"{len(changes['final']['new'])} standard cells added")


def report_causes(layouts, origin, changes):
    routed = collections.Counter(origin[name][0] for name in layouts["final"].standard())
    rows = []
    for cause, label in CAUSES:
        row = [label]
        for stage in REPAIR_STAGES:
            plus = changes[stage]["added"][cause]
            minus = changes[stage]["removed"][cause]
            row.append(f"+{plus} -{minus}" if plus or minus else "")
        row.append(routed[cause])
        rows.append(row)
    totals = ["all"]
    for stage in REPAIR_STAGES:
        totals.append(f"+{sum(changes[stage]['added'].values())} -{sum(changes[stage]['removed'].values())}")
    totals.append(sum(routed.values()))
    rows.append(totals)
    print("cells added (+) and removed (-) by cause, removed ones by the cause that added them; "
          "routed: cells of each cause in the final netlist")
    print(table(rows, ["cause", *REPAIR_STAGES, "routed"]))
    print()
    for stage in REPAIR_STAGES:
        change = changes[stage]
        ranges = [f"{cause} {min(values)}-{max(values)}"
                  for cause, values in sorted(change["numbers"].items(), key=lambda item: min(item[1]))]
        print(f"{stage}: name numbers, in order of insertion: {', '.join(ranges)}")
        if change["removed kinds"]:
            kinds = [f"{count} {kind}" for kind, count in change["removed kinds"].most_common()]
            print(f"{stage}: removed {', '.join(kinds)}")

    others = collections.Counter()
    for stage in STAGES:
        for (pattern, cell), count in changes[stage]["other"].items():
            others[(stage, pattern, cell)] += count
    added = sum(sum(changes[stage]["added"].values()) for stage in STAGES)
    print()
    print(f"other: {sum(others.values())} of {added} added cells unclassified")
    for (stage, pattern, cell), count in others.most_common():
        print(f"  {stage:6s} {count:6d}  {pattern}  {cell}")
    if sum(others.values()) > 0.01 * added:
        fail(f"{sum(others.values())} added cells are unclassified, over 1 % of the {added} added")


def report_holds(layouts, origin, wiring):
    holds = {name for name in layouts["final"].masters if origin.get(plain(name), ("", ""))[0] == "hold"}
    endpoint_of = {}
    by_class = collections.Counter()
    from_sram = collections.Counter()
    mixed = 0
    for hold in holds:
        classes = set()
        for inst, pin in wiring.loads_past_buffers(hold):
            if (inst, pin) not in endpoint_of:
                driver, chain = wiring.driver_past_buffers(inst, pin, holds)
                endpoint_of[(inst, pin)] = (endpoint_class(wiring, inst, pin, driver), chain, driver)
            classes.add(endpoint_of[(inst, pin)][0])
        mixed += len(classes) > 1
        first = next((key for key, _ in ENDPOINT_CLASSES if key in classes), "other")
        by_class[(first, origin[plain(hold)][1])] += 1

    endpoints = collections.Counter()
    chains = collections.Counter()
    for (inst, pin), (kind, chain, driver) in endpoint_of.items():
        endpoints[kind] += 1
        chains[kind] += chain
        if kind == "other" and driver and driver[0] != "PIN" and is_macro(wiring.master(driver[0])):
            from_sram["endpoints"] += 1
            from_sram["chains"] += chain
    pins = collections.Counter()
    for inst, master in layouts["final"].masters.items():
        connected = layouts["final"].pins.get(inst, {})
        if is_macro(master):
            pins["sram"] += sum(1 for pin in connected if re.match(r"(addr_in|wd_in|we_in|ce_in)", pin))
        elif (master.startswith("SDF") and "SI" in connected) or (master.startswith("DLL") and "D" in connected):
            pins["scan"] += 1

    stages = [stage for stage in REPAIR_STAGES if any(by_class[(key, stage)] for key, _ in ENDPOINT_CLASSES)]
    rows = []
    for key, label in ENDPOINT_CLASSES + [("all", "all")]:
        keys = [name for name, _ in ENDPOINT_CLASSES] if key == "all" else [key]
        buffers = [sum(by_class[(name, stage)] for name in keys) for stage in stages]
        count = sum(endpoints[name] for name in keys)
        chain = sum(chains[name] for name in keys)
        rows.append([label, *buffers, sum(buffers), count, pins.get(key, ""), f"{chain / count:.2f}" if count else ""])
    print(f"hold buffers by endpoint class, in the final netlist: the first loads past the buffers that "
          f"follow each one; chain: hold buffers in front of an endpoint")
    print(table(rows, ["endpoint class", *stages, "buffers", "endpoints", "of pins", "mean chain"]))
    if from_sram["endpoints"]:
        print(f"of the other endpoints, {from_sram['endpoints']} take SRAM read data, "
              f"{from_sram['chains'] / from_sram['endpoints']:.2f} hold buffers each")
    print(f"{mixed} hold buffers feed endpoints of more than one class and count for the first in the table")
    if sum(by_class.values()) != len(holds):
        fail(f"{sum(by_class.values())} hold buffers classified of {len(holds)}")
    return holds, endpoint_of


def clock_position(wiring, inst):
    net = wiring.net(inst, "CLK")
    source, gate = wiring.clock_source(net)
    return net, gate, source


def sram_hold_time(path):
    # the largest hold constraint of the macro's inputs, in ps
    with open(path) as text:
        liberty = text.read()
    scale = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', liberty) else 1.0
    values = []
    for block in re.split(r"timing_type\s*:\s*hold_rising\s*;", liberty)[1:]:
        for table_text in re.findall(r"values\s*\((.*?)\)", block.split("timing_type")[0], re.S):
            values += [float(value) for value in re.findall(r"-?\d+\.?\d*", table_text)]
    return max(values) * scale if values else None


def scan_chains(wiring):
    # each chain walked back from its scan output, as the cells it passes
    chains = {}
    for port in wiring.port_net:
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if not match:
            continue
        members = []
        driver, _ = wiring.driver_past_buffers("PIN", port, (), is_repeater)
        while driver is not None and driver[0] != "PIN" and len(members) < 100000:
            inst = driver[0]
            members.append(inst)
            pin = "SI" if wiring.master(inst).startswith("SDF") else "D"
            driver, _ = wiring.driver_past_buffers(inst, pin, (), is_repeater)
        chains[int(match.group(1))] = members
    return chains


def report_notes(build, layouts, origin, wiring, holds, endpoint_of, liberty):
    print("evidence for the causes in the floorplan, the tree and the chain order")
    final = layouts["final"]

    def cause_of(inst):
        return origin.get(plain(inst), ("", ""))[0]

    # lockup latches and the clocks along each chain
    rows = []
    for chain, members in sorted(scan_chains(wiring).items()):
        clocks = collections.Counter(clock_position(wiring, inst)[2] for inst in members if cause_of(inst) != "lockup")
        latches = sum(1 for inst in members if cause_of(inst) == "lockup")
        switches = sum(1 for before, after in zip(members, members[1:])
                       if clock_position(wiring, before)[2] != clock_position(wiring, after)[2])
        rows.append([chain, clocks["clk"], clocks["hclk"], latches, switches])
    print("  scan chains, from scan_in to scan_out; changes: neighbours on different clocks")
    print(indented(table(rows, ["chain", "clk flops", "hclk flops", "lockup latches", "changes"])))

    # scan_en tree
    tree, sinks = wiring.repeater_tree("scan_en")
    makers = collections.Counter(cause_of(inst) for inst in tree)
    print(f"  scan_en tree: {len(tree)} buffers and inverters drive {sinks} pins, "
          f"{sinks / max(1, len(tree)):.1f} each; "
          f"by cause: {', '.join(f'{cause} {count}' for cause, count in makers.most_common())}")

    # clock trees
    sinks = collections.Counter()
    buffers = collections.Counter()
    for inst, master in final.masters.items():
        cause = cause_of(inst)
        if cause.startswith("clock_") or cause == "sram_tap":
            buffers[cause] += 1
        if "CLK" in final.pins.get(inst, {}) and not master.startswith("ICG") and not is_repeater(master):
            sinks[clock_position(wiring, inst)[2]] += 1
    print(f"  clock trees: clk {buffers['clock_clk']} buffers for {sinks['clk']} register and latch clocks, "
          f"hclk {buffers['clock_hclk']} for {sinks['hclk']}, one SRAM clock tap for each of the "
          f"{final.count(is_macro)} macros ({buffers['sram_tap']})")

    # SRAM clock lead against the hold buffers at each macro
    leads = {}
    log = os.path.join(build, "cts.log")
    if os.path.isfile(log):
        with open(log) as text:
            for line in text:
                match = re.match(r"cts: (\S+)/clk at ([-\d.]+) ps, registers at ([-\d.]+) ps", line)
                if match:
                    leads[plain(match.group(1))] = float(match.group(3)) - float(match.group(2))
    into = collections.defaultdict(set)
    behind = collections.defaultdict(set)
    for hold in holds:
        for inst, pin in wiring.loads_past_buffers(hold):
            kind, _, driver = endpoint_of[(inst, pin)]
            if kind == "sram":
                into[plain(inst)].add(hold)
            elif kind == "other" and driver and driver[0] != "PIN" and is_macro(wiring.master(driver[0])):
                behind[plain(driver[0])].add(hold)
    macros = sorted((plain(name) for name, master in final.masters.items() if is_macro(master)),
                    key=lambda name: (-leads.get(name, 0), name))
    hold_time = sram_hold_time(liberty)
    if leads and hold_time is not None:
        rows = [[name.replace(".u_macro", ""), f"{leads[name]:.1f}" if name in leads else "",
                 len(into[name]), len(behind[name])] for name in macros]
        print("  hold buffers by macro; lead: the registers' mean clock arrival less the macro's, at the tree stage")
        print(indented(table(rows, ["macro", "lead ps", "at inputs", "behind outputs"])))
        short = [name for name in macros if leads.get(name, 0) < hold_time]
        print(f"  SRAM inputs: {len(set().union(*(into[name] for name in short)))} of "
              f"{len(set().union(*into.values()))} buffers at the {len(short)} macros whose lead is below "
              f"their {hold_time:.0f} ps hold time")
    else:
        print(f"  SRAM inputs: no macro clock arrivals in {log} or no hold time in {liberty}")

    # scan links by clock branch
    links = collections.Counter()
    buffered = collections.Counter()
    chained = collections.Counter()
    for inst, master in final.masters.items():
        pin = "SI" if master.startswith("SDF") else "D" if master.startswith("DLL") else None
        if pin is None or pin not in final.pins.get(inst, {}):
            continue
        driver, chain = wiring.driver_past_buffers(inst, pin, holds, is_repeater)
        if driver is None or driver[0] == "PIN":
            relation = "from a port"
        else:
            launch = clock_position(wiring, driver[0])
            capture = clock_position(wiring, inst)
            if launch[0] == capture[0]:
                relation = "same leaf"
            elif launch[1] == capture[1]:
                relation = "other leaf, same gate"
            else:
                relation = "other gate"
        links[relation] += 1
        buffered[relation] += chain > 0
        chained[relation] += chain
    rows = [[relation, links[relation], buffered[relation], chained[relation]]
            for relation in ["same leaf", "other leaf, same gate", "other gate", "from a port"] if links[relation]]
    print("  scan links by the clock branches of their two ends; gate: the nearest clock gate above a leaf, or none")
    print(indented(table(rows, ["link", "links", "buffered", "hold buffers"])))

    # port inputs by port
    groups = collections.defaultdict(lambda: [0, 0])
    for (inst, pin), (kind, chain, driver) in endpoint_of.items():
        if kind == "port":
            group = groups[re.sub(r"\[\d+\]$", "", driver[1])]
            group[0] += 1
            group[1] += chain
    ports = sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))
    print("  port inputs: " + ", ".join(f"{port} {count} endpoints ({total / count:.1f} each)"
                                         for port, (count, total) in ports))

    # clock arrival spread at the hold corner
    log = os.path.join(build, "clock_report_FF.log")
    spread = None
    if os.path.isfile(log):
        with open(log) as text:
            for line in text:
                words = line.split()
                if len(words) > 6 and words[0] == "clk" and words[1] == "rise":
                    spread = words[3:7]
    if spread:
        print(f"  other endpoints: clk reaches its registers from {spread[0]} to {spread[2]} ps at the fast corner "
              f"(mean {spread[1]} ps, spread {spread[3]} ps, clock report)")
    else:
        print(f"  other endpoints: no clock arrivals in {log}")


def main():
    if len(sys.argv) != 2:
        print("usage: cell_report.py BUILD_DIR")
        return 2
    build = sys.argv[1]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    liberty = os.path.join(platform, "lib", "NLDM", "fakeram_256x64.lib")
    print(f"cell report: {build}")
    inputs = read_inputs(build, lef_dir)
    if inputs is None:
        print("cell report: FAIL")
        return 1
    netlist, layouts, outputs = inputs

    synthesized, origin, changes, rows = stage_changes(netlist, layouts, outputs)
    print()
    print("cells per stage: standard cells, with taps, fillers and macros apart")
    print(table(rows, ["stage", "cells", "taps", "added", "removed", "master changed"]))
    print()
    check_stages(synthesized, layouts, changes)
    print()
    report_causes(layouts, origin, changes)

    wiring = Connectivity(layouts["final"], outputs)
    print()
    holds, endpoint_of = report_holds(layouts, origin, wiring)
    print()
    report_notes(build, layouts, origin, wiring, holds, endpoint_of, liberty)

    print()
    if failures:
        print(f"cell report: FAIL, {len(failures)} problems")
        return 1
    print("cell report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
