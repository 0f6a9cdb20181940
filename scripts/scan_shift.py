"""Scan chain trace and shift check."""

import argparse
import json
import re
import sys
from collections import defaultdict

CHAINS = 8
BF_CHAIN = 7
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_", "sg13g2_slgcp_", "sg13g2_lgcp_")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
HEADER_PORT = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\d+:\d+\]\s+)?(\w+)")


def is_flop(master):
    return master.startswith("sg13g2_sdf")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def statements(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule "):
            statement = statement[len("endmodule "):]
        if statement:
            yield statement


def read_directions(paths):
    """Pin directions of every cell model, in port lists or in declarations."""
    directions = defaultdict(dict)
    for path in paths:
        module = None
        for statement in statements(path):
            if statement.startswith("module "):
                module = statement.split()[1].split("(")[0]
                for kind, name in HEADER_PORT.findall(statement):
                    directions[module][name] = kind
                continue
            match = DECLARATION.match(statement)
            if module and match:
                directions[module][match.group(4)] = match.group(1)
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        unknown = set()

        # Read ports and instances of the one module in the file
        for statement in statements(path):
            if statement.startswith(("module ", "wire ", "endmodule")):
                continue
            match = DECLARATION.match(statement)
            if match:
                kind, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                continue
            match = ASSIGN.match(statement)
            if match:
                target, value = (side.lstrip("\\") for side in match.groups())
                self.alias[target] = value
                self.loads[value].append((None, target))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"scan_shift: FAIL, cannot read netlist statement: {statement[:80]}")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            self.masters[name] = master
            if master not in directions:
                unknown.add(master)
                continue
            for pin, net in PIN.findall(body):
                if not net:
                    continue
                net = net.lstrip("\\")
                self.pins[name][pin] = net
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise SystemExit(f"scan_shift: FAIL, no model for {', '.join(sorted(unknown))}")

    def source(self, net):
        """Follow a net back through buffers to the cell or port that drives it."""
        for _ in range(64):
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.ports:
                return None, net
            if net not in self.driver:
                return None, None
            name, _pin = self.driver[net]
            if not is_buffer(self.masters[name]):
                return name, net
            net = self.pins[name].get("A")
        return None, None

    def clock_root(self, net):
        for _ in range(64):
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.ports:
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            master = self.masters[name]
            if not master.startswith(PASS_THROUGH):
                return None
            net = self.pins[name].get("CLK", self.pins[name].get("A"))
        return None

    def reached(self, net):
        """Scan inputs and ports that a net reaches through buffers."""
        scan_inputs = []
        ports = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in self.ports:
                ports.add(current)
            for name, pin in self.loads.get(current, []):
                if name is None:
                    pending.append(pin)
                    continue
                master = self.masters[name]
                if pin == "SCD" and is_flop(master):
                    scan_inputs.append(name)
                elif is_buffer(master) and pin == "A" and "X" in self.pins[name]:
                    pending.append(self.pins[name]["X"])
        return scan_inputs, ports


def first_stage(netlist, flop, domain):
    """Say why a flop is a synchronizer's first stage, or return None."""
    source, _net = netlist.source(netlist.pins[flop].get("D", ""))
    if source and is_flop(netlist.masters[source]):
        other = netlist.clock_root(netlist.pins[source].get("CLK", ""))
        if other != domain:
            return f"it samples {source} from {other}"
    if source and netlist.masters[source].startswith("sg13g2_tie"):
        _reset_source, reset_port = netlist.source(netlist.pins[flop].get("RESET_B", ""))
        if reset_port in netlist.ports:
            return f"its data input is tied and its reset comes straight from {reset_port}"
    return None


def trace(netlist):
    flops = [name for name, master in netlist.masters.items() if is_flop(master)]
    visited = set()
    chains = []
    for index in range(CHAINS):
        chain = {"index": index, "length": 0, "last": None, "complete": False, "problems": []}
        chains.append(chain)
        scan_in = f"scan_in[{index}]"
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(f"scan_out[{index}]") != "output":
            chain["problems"].append(f"port {scan_in} or scan_out[{index}] is missing")
            continue

        # Walk from scan_in through SCD and Q until the net reaches no further scan input
        members = []
        net = scan_in
        while True:
            successors, ports = netlist.reached(net)
            if len(successors) != 1:
                break
            flop = successors[0]
            if flop in visited:
                chain["problems"].append(f"loops back to {flop}")
                break
            visited.add(flop)
            members.append(flop)
            net = netlist.pins[flop].get("Q")
            if net is None:
                break
        chain["members"] = members
        chain["length"] = len(members)
        chain["last"] = members[-1] if members else None
        if len(successors) > 1:
            chain["problems"].append(f"forks after {len(members)} flops into {len(successors)} scan inputs")
        if not members or f"scan_out[{index}]" not in ports or successors:
            chain["problems"].append(f"does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        chain["complete"] = True

        # Check the clock domain and the last flop
        domains = sorted({str(netlist.clock_root(netlist.pins[flop].get("CLK", ""))) for flop in members})
        wanted = ["bf_clk"] if index == BF_CHAIN else ["clk"]
        if domains != wanted:
            chain["problems"].append(f"is clocked by {', '.join(domains)}, not {wanted[0]}")
        reason = first_stage(netlist, members[-1], wanted[0])
        if reason:
            chain["problems"].append(f"ends on a synchronizer's first stage {members[-1]}, because {reason}")

    orphans = sorted(set(flops) - visited)
    return chains, orphans, len(flops)


def pattern(length):
    """Alternating bits, then a single one walking away from ever longer runs of zeros."""
    bits = [index % 2 for index in range(length + 8)]
    gap = 0
    walking = []
    while len(walking) < length + 8:
        walking += [1] + [0] * gap
        gap += 1
    return bits + walking


def prepare(arguments):
    directions = read_directions(arguments.models)
    print(f"scan_shift: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, directions)
    chains, orphans, total = trace(netlist)
    print(f"scan_shift: {total} scan flops in {len(netlist.masters)} cells")
    for chain in chains:
        print(f"scan_shift: chain {chain['index']} traced, {chain['length']} flops, last {chain['last']}")

    # Build one stream per chain, then pack the streams into scan_in words
    cycles = 0
    for chain in chains:
        stream = pattern(chain["length"])
        chain["stream"] = stream
        cycles = max(cycles, chain["length"] + len(stream))
    with open(arguments.stimulus, "w") as handle:
        for cycle in range(cycles):
            word = 0
            for chain in chains:
                if cycle < len(chain["stream"]) and chain["stream"][cycle]:
                    word |= 1 << chain["index"]
            handle.write(f"{word:02x}\n")
    for chain in chains:
        chain.pop("members", None)
    with open(arguments.chains, "w") as handle:
        json.dump({"cycles": cycles, "chains": chains, "orphans": orphans, "flops": total}, handle)
    print(f"scan_shift: {cycles} shifts written to {arguments.stimulus}")


def read_response(path, cycles):
    with open(path) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles + 1:
        raise SystemExit(f"scan_shift: FAIL, {path} holds {len(words)} samples, not {cycles + 1}")
    return [int(word, 16) for word in words]


def compare(arguments):
    with open(arguments.chains) as handle:
        plan = json.load(handle)
    cycles = plan["cycles"]
    runs = [read_response(path, cycles) for path in arguments.responses]
    failed = 0
    print("scan_shift: chain  flops  pattern  checked  mismatches  unknown  result")
    for chain in plan["chains"]:
        index = chain["index"]
        length = chain["length"]
        stream = chain["stream"]
        mismatches = []
        unknown = []

        # Sample j follows j shifts and must show bit j - length of the stream, padded with zeros
        checked = 0
        if chain["complete"]:
            for sample in range(length, cycles + 1):
                position = sample - length
                expected = stream[position] if position < len(stream) else 0
                seen = {(run[sample] >> index) & 1 for run in runs}
                checked += 1
                if len(seen) > 1:
                    unknown.append(sample)
                elif seen != {expected}:
                    mismatches.append((sample, expected))
        problems = list(chain["problems"])
        if chain["complete"] and len({(run[0] >> index) & 1 for run in runs}) < 2:
            problems.append("started from the same contents in every run, so unknown bits would go unseen")
        if checked == 0:
            problems.append("was not simulated")
        if mismatches:
            sample, expected = mismatches[0]
            problems.append(f"first mismatch after {sample} shifts, stream bit {sample - length} should be {expected}")
        if unknown:
            problems.append(f"first unknown after {unknown[0]} shifts, it depends on the initial state")
        result = "FAIL" if problems else "ok"
        print(f"scan_shift: {index:5d}  {length:5d}  {len(stream):7d}  {checked:7d}  "
              f"{len(mismatches):10d}  {len(unknown):7d}  {result}")
        for problem in problems:
            print(f"scan_shift:   chain {index} {problem}")
        failed += bool(problems)

    orphans = plan["orphans"]
    if orphans:
        failed += 1
        print(f"scan_shift: {len(orphans)} scan flops are on no chain, for example {', '.join(orphans[:3])}")
    on_chains = sum(chain["length"] for chain in plan["chains"])
    print(f"scan_shift: {on_chains} of {plan['flops']} scan flops on chains, {cycles} shifts, {len(runs)} runs")
    if failed:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


def connections(text, instance, master):
    """Locate an instance statement in the netlist text and read its raw pin connections."""
    for name in (f"\\{instance} ", f"{instance} "):
        found = re.search(rf"\n\s*{re.escape(master)}\s+{re.escape(name)}\s*\(", text)
        if found:
            end = text.index(";", found.start())
            return found.start(), end, dict(PIN.findall(text[found.start():end]))
    raise SystemExit(f"scan_shift: FAIL, {instance} is not in the netlist text")


def rewire(text, masters, edits):
    """Apply (instance, pin, raw net) edits, with every net read from the original text."""
    bodies = {}
    for instance, pin, net in edits:
        start, end, _pins = connections(text, instance, masters[instance])
        _end, body = bodies.get(start, (end, text[start:end]))
        body = re.sub(rf"\.{pin}\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _match: f".{pin}({net} )", body)
        bodies[start] = (end, body)
    pieces = []
    position = 0
    for start in sorted(bodies):
        end, body = bodies[start]
        pieces += [text[position:start], body]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def fault(arguments):
    netlist = Netlist(arguments.netlist, read_directions(arguments.models))
    chains, _orphans, _total = trace(netlist)
    with open(arguments.netlist) as handle:
        text = handle.read()
    members = [chain.get("members", []) for chain in chains]
    if any(len(flops) < 1000 for flops in members[:3]):
        raise SystemExit("scan_shift: FAIL, chains 0 to 2 are too short for the planted faults")

    # Read a flop's raw connection
    def pin(instance, name):
        return connections(text, instance, netlist.masters[instance])[2][name]

    tie = next(name for name, master in netlist.masters.items() if master == "sg13g2_tielo")
    low = pin(tie, "L_LO")
    if arguments.kind == "swap":
        first, second = members[0][100], members[0][900]
        edits = [(first, "SCD", pin(second, "SCD")), (second, "SCD", pin(first, "SCD"))]
        print(f"scan_shift: swapping the scan inputs of {first} and {second} in chain 0")
    elif arguments.kind == "cut":
        edits = [(members[1][700], "SCD", low)]
        print(f"scan_shift: tying the scan input of {members[1][700]} in chain 1 low")
    elif arguments.kind == "enable":
        edits = [(members[2][700], "SCE", low)]
        print(f"scan_shift: tying the scan enable of {members[2][700]} in chain 2 low")
    else:
        # Swap the last two flops of a chain that ends on a synchronizer's second stage
        edits = None
        for chain, flops in zip(chains, members):
            domain = "bf_clk" if chain["index"] == BF_CHAIN else "clk"
            if len(flops) < 3 or not first_stage(netlist, flops[-2], domain):
                continue
            first, last = flops[-2:]
            port = f"scan_out[{chain['index']}]"
            buffer = next(name for name, load in netlist.loads[netlist.pins[last]["Q"]]
                          if name and is_buffer(netlist.masters[name]) and load == "A"
                          and port in netlist.reached(netlist.pins[name]["X"])[1])
            edits = [(last, "SCD", pin(first, "SCD")), (first, "SCD", pin(last, "Q")), (buffer, "A", pin(first, "Q"))]
            print(f"scan_shift: moving {first} behind {last} at the end of chain {chain['index']}")
            break
        if edits is None:
            raise SystemExit("scan_shift: FAIL, no chain ends on a synchronizer's second stage")
    with open(arguments.output, "w") as handle:
        handle.write(rewire(text, netlist.masters, edits))
    print(f"scan_shift: faulty netlist written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--models", required=True, nargs="+")
    step.add_argument("--chains", required=True)
    step.add_argument("--stimulus", required=True)
    step = commands.add_parser("compare")
    step.add_argument("--chains", required=True)
    step.add_argument("responses", nargs="+")
    step = commands.add_parser("fault")
    step.add_argument("--kind", required=True, choices=["swap", "cut", "enable", "sync"])
    step.add_argument("--netlist", required=True)
    step.add_argument("--models", required=True, nargs="+")
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "fault":
        fault(arguments)
        return 0
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
