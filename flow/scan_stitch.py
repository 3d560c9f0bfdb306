import json
import math
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

source, target, report_file = sys.argv[1:4]
chain_count = 16
scan_flop = re.compile(r"SDFHx\d_ASAP7_75t_\w+$")
end_window = 64
cone_limit = 400

# the cell that hands each capture domain its clock
roots = {
    "u_occ_sw.mode_mux.mux": "sw_clk",
    "u_occ_dev.mode_mux.mux": "dev_clk",
    "u_apb_clock_mux.mux": "register",
}

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {source}")
design.evalTclString("set_thread_count 3")
block = design.getBlock()
db = openroad.get_db()
dbu = block.getDbUnitsPerMicron()
errors = []


def fail(message):
    errors.append(message)


def stop_on_errors(stage):
    if errors:
        for message in errors[:40]:
            print(f"scan stitch: {message}")
        if len(errors) > 40:
            print(f"scan stitch: {len(errors) - 40} more")
        sys.exit(f"scan stitch: {len(errors)} errors while {stage}, nothing written")


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_behind(net):
    # the port behind a net, through buffers and inverters, and the inversions on the way
    inversions = 0
    for _ in range(100):
        if net is None:
            break
        if net.getBTermCount() > 0:
            return net.getBTerms()[0].getName(), inversions
        source_pin = driver(net)
        if source_pin is None:
            break
        inst = source_pin.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inst.getMaster().isSequential():
            break
        if inst.getMaster().getName().startswith("INV"):
            inversions += 1
        net = inputs[0].getNet()
    return None, 0


for name in roots:
    if block.findInst(name) is None:
        fail(f"clock root {name} is not in the design")
scan_out = {}
for bit in range(chain_count):
    for port in ("scan_in", "scan_out"):
        if block.findBTerm(f"{port}[{bit}]") is None:
            fail(f"the design has no port {port}[{bit}]")
    scan_out[bit] = block.findBTerm(f"scan_out[{bit}]")
stop_on_errors("looking for the clock roots and scan ports")

# clock domains
# A clock net is followed back through buffers, inverters and clock gates to the cell that hands it its domain.
net_domains = {}


def clock_domain(net):
    passed = []
    domain = None
    while net is not None and len(passed) < 200:
        if net.getId() in net_domains:
            domain = net_domains[net.getId()]
            break
        passed.append(net.getId())
        source_pin = driver(net)
        if source_pin is None:
            break
        inst = source_pin.getInst()
        if inst.getName() in roots:
            domain = roots[inst.getName()]
            break
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inst.getMaster().isSequential():
            break
        net = inputs[0].getNet()
    for net_id in passed:
        net_domains[net_id] = domain
    return domain


flops = {}
domains = {}
for inst in block.getInsts():
    if not scan_flop.match(inst.getMaster().getName()):
        continue
    name = inst.getName()
    flops[name] = inst
    clock = inst.findITerm("CLK").getNet()
    domain = clock_domain(clock) if clock is not None else None
    if domain is None:
        fail(f"{name}: its clock traces to no controller or register mux")
        continue
    domains.setdefault(domain, []).append(name)

    # every SI still waits on a tie net from the swap
    si = inst.findITerm("SI").getNet()
    if si is None or not si.getName().startswith("scan_si_low_"):
        fail(f"{name}: SI is on {si.getName() if si else 'no net'}, not a scan_si_low net")
    port, inversions = port_behind(inst.findITerm("SE").getNet())
    if port != "scan_en" or inversions % 2:
        fail(f"{name}: SE does not follow scan_en")
if not flops:
    fail("the database has no scan flops")
stop_on_errors("tracing clocks")

# chains per domain
# Each further chain goes to the domain whose chains are longest, which keeps the longest chain as short as it can be.
if len(domains) > chain_count:
    sys.exit(f"scan stitch: {len(domains)} domains for {chain_count} chains")
shares = {domain: 1 for domain in domains}
while sum(shares.values()) < chain_count:
    longest = max(sorted(shares), key=lambda domain: math.ceil(len(domains[domain]) / shares[domain]))
    shares[longest] += 1


def serpentine(names, downward):
    points = [(centre(flops[name]), name) for name in names]
    xs = [point[0] for point, _ in points]
    ys = [point[1] for point, _ in points]
    width = max(xs) - min(xs) + 1
    height = max(ys) - min(ys) + 1
    band = max(dbu, math.sqrt(2.0 * width * height / len(points)))
    base = max(ys) if downward else min(ys)

    def order(item):
        (x, y), name = item
        row = int(abs(y - base) // band)
        return row, x if row % 2 == 0 else -x, name

    return [name for _, name in sorted(points, key=order)]


# Each domain is cut into strips of equal flop count from west to east. A chain runs down the west half of its
# strip and back up the east half, so that it starts and ends near the north edge, where the scan pins are.
chains = []
for domain in sorted(domains):
    names = sorted(domains[domain], key=lambda name: (centre(flops[name]), name))
    count = shares[domain]
    size, extra = divmod(len(names), count)
    start = 0
    for index in range(count):
        strip = names[start:start + size + (1 if index < extra else 0)]
        start += len(strip)
        half = (len(strip) + 1) // 2
        chains.append({"domain": domain, "flops": serpentine(strip[:half], True) + serpentine(strip[half:], False)})

# chain ends
# No chain may end on a synchronizer, so a flop whose data comes from another domain or a port, or from such a
# flop through buffers alone, is kept off the end. A fan-in cone too large to judge also keeps a flop off the end.
flop_domain = {name: domain for domain, names in domains.items() for name in names}


def sequential_domain(inst):
    name = inst.getName()
    if name in flop_domain:
        return flop_domain[name]
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        return None
    return clock_domain(clock.getNet())


def crossing_input(name):
    domain = flop_domain[name]
    pending = [flops[name].findITerm("D").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if len(seen) > cone_limit:
            return True
        if any(bterm.getIoType() != "OUTPUT" for bterm in net.getBTerms()):
            return True
        source_pin = driver(net)
        if source_pin is None:
            continue
        inst = source_pin.getInst()
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            continue
        if master.isSequential():
            if sequential_domain(inst) != domain:
                return True
            continue
        pending.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
    return False


def fed_through_buffers(name):
    net = flops[name].findITerm("D").getNet()
    for _ in range(50):
        if net is None:
            return None
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        if inst.getMaster().isSequential():
            return inst.getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# instance names of the synchronizers, from the design sources
if os.environ.get("SYNTH_FILES"):
    sources = os.environ["SYNTH_FILES"].split()
else:
    sources = json.load(open("design.json"))["files"]
synchronizers = set()
for path in sources:
    text = re.sub(r"//.*", "", open(path).read())
    synchronizers.update(re.findall(r"\bsync_2ff\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S))
if not synchronizers:
    sys.exit("scan stitch: no sync_2ff instance found in the design sources")


def in_synchronizer(name):
    parts = name.split(".")
    return any(part in synchronizers and later.startswith("stage") for part, later in zip(parts, parts[1:]))


def synchronizer_stage(name):
    if in_synchronizer(name) or crossing_input(name):
        return True
    feeder = fed_through_buffers(name)
    return feeder in flops and crossing_input(feeder)


def unsafe_end(name):
    qn = flops[name].findITerm("QN").getNet()
    return (qn is not None and qn.getBTermCount() > 0) or synchronizer_stage(name)


pins_west_to_east = sorted(range(chain_count), key=lambda bit: pin_centre(block.findBTerm(f"scan_in[{bit}]")))

# The westmost chain start takes the westmost scan_in pin, and so on.
chains.sort(key=lambda chain: centre(flops[chain["flops"][0]]))
moved_ends = 0
for chain, bit in zip(chains, pins_west_to_east):
    chain["bit"] = bit
    order = chain["flops"]
    if unsafe_end(order[-1]):
        exit_pin = pin_centre(scan_out[bit])
        candidates = [name for name in order[-end_window:] if not unsafe_end(name)]
        if not candidates:
            candidates = [name for name in order if not unsafe_end(name)]
        if not candidates:
            fail(f"chain {bit}: no flop may end the chain")
            continue
        last = min(candidates, key=lambda name: distance(centre(flops[name]), exit_pin))
        order.remove(last)
        order.append(last)
        moved_ends += 1
stop_on_errors("choosing chain ends")


def prune(net):
    # a net left without loads goes, with a tie or buffer that drove only it
    if net is None or net.getBTermCount() > 0 or loads(net):
        return
    upstream = []
    for inst in [iterm.getInst() for iterm in net.getITerms()]:
        master = inst.getMaster()
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
        if master.isSequential() or master.getType() == "BLOCK" or len(outputs) != 1:
            continue
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if master.getType() not in ("CORE_TIELOW", "CORE_TIEHIGH") and len(inputs) != 1:
            continue
        upstream.extend(pin.getNet() for pin in inputs)
        odb.dbInst.destroy(inst)
    if net.getITermCount() == 0:
        odb.dbNet.destroy(net)
    for other in upstream:
        prune(other)


# stitch
exit_master = db.findMaster("AND2x2_ASAP7_75t_R")
scan_mode_net = block.findBTerm("scan_mode").getNet()
core = block.getCoreArea()
if exit_master is None or scan_mode_net is None:
    fail("no AND2x2_ASAP7_75t_R master or no scan_mode net for the chain exits")
stop_on_errors("preparing the chain exits")
tie_nets = {inst.findITerm("SI").getNet().getId(): inst.findITerm("SI").getNet() for inst in flops.values()}
for chain in chains:
    bit = chain["bit"]
    entry = block.findBTerm(f"scan_in[{bit}]")
    feed = entry.getNet()
    if feed is None:
        feed = odb.dbNet.create(block, f"scan_in[{bit}]")
        entry.connect(feed)
    if loads(feed):
        fail(f"scan_in[{bit}] already has loads")
        continue
    for index, name in enumerate(chain["flops"]):
        inst = flops[name]
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(feed)
        output = inst.findITerm("QN")
        feed = output.getNet()
        if feed is None:
            feed = odb.dbNet.create(block, f"scan_chain_{bit}_{index}")
            output.connect(feed)
    # scan_mode closes each chain's exit, so scan_out stays low in functional mode as the RTL has it
    exit_port = scan_out[bit]
    old = exit_port.getNet()
    exit_port.disconnect()
    gate = odb.dbInst.create(block, exit_master, f"scan_out_gate_{bit}")
    x, y = pin_centre(exit_port)
    gate.setLocation(min(max(x, core.xMin()), core.xMax() - gate.getMaster().getWidth()),
                     min(max(y, core.yMin()), core.yMax() - gate.getMaster().getHeight()))
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(feed)
    gate.findITerm("B").connect(scan_mode_net)
    exit_net = odb.dbNet.create(block, f"scan_out_gated_{bit}")
    gate.findITerm("Y").connect(exit_net)
    exit_port.connect(exit_net)
    prune(old)
stop_on_errors("stitching")
for net in tie_nets.values():
    prune(net)

# cross-check from the database
for inst in block.getInsts():
    if inst.getName().startswith("scan_si_tie_"):
        fail(f"tie cell {inst.getName()} is still in the design")
for net in block.getNets():
    if net.getName().startswith("scan_si_low_"):
        fail(f"tie net {net.getName()} is still in the design")

# domains and ends are judged again from the stitched database
net_domains.clear()
visited = {}
for chain in chains:
    bit = chain["bit"]
    net = block.findBTerm(f"scan_in[{bit}]").getNet()
    walked = []
    while True:
        shift_pins = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SI"]
        if not shift_pins:
            break
        if len(shift_pins) > 1:
            fail(f"chain {bit}: net {net.getName()} feeds {len(shift_pins)} SI pins")
            break
        name = shift_pins[0].getInst().getName()
        if name in visited:
            fail(f"{name} is on chains {visited[name]} and {bit}")
            break
        visited[name] = bit
        walked.append(name)
        net = shift_pins[0].getInst().findITerm("QN").getNet()
        if net is None:
            break
    exit_gate = block.findInst(f"scan_out_gate_{bit}")
    exit_net = block.findBTerm(f"scan_out[{bit}]").getNet()
    if net is None or exit_gate is None or exit_net is None or \
            exit_gate.findITerm("A").getNet() is None or \
            exit_gate.findITerm("A").getNet().getId() != net.getId() or \
            exit_gate.findITerm("B").getNet().getId() != scan_mode_net.getId() or \
            exit_gate.findITerm("Y").getNet().getId() != exit_net.getId():
        fail(f"chain {bit} does not reach scan_out[{bit}] through its scan_mode gate")
    crossed = {clock_domain(flops[name].findITerm("CLK").getNet()) for name in walked}
    if len(crossed) != 1:
        fail(f"chain {bit} crosses domains {sorted(map(str, crossed))}")
    if walked and synchronizer_stage(walked[-1]):
        fail(f"chain {bit} ends on {walked[-1]}, which may be a synchronizer stage")
    if walked != chain["flops"]:
        fail(f"chain {bit}: the database order differs from the planned one")
unstitched = set(flops) - set(visited)
if unstitched:
    fail(f"{len(unstitched)} scan flops are on no chain, {sorted(unstitched)[0]} first")
stop_on_errors("checking the chains")

design.evalTclString("global_connect")
design.evalTclString(f"write_db {target}")

# report
lengths = [len(chain["flops"]) for chain in chains]
rows = []
total_wire = 0.0
for chain in sorted(chains, key=lambda chain: chain["bit"]):
    bit = chain["bit"]
    points = [pin_centre(block.findBTerm(f"scan_in[{bit}]"))]
    points += [centre(flops[name]) for name in chain["flops"]]
    points.append(pin_centre(scan_out[bit]))
    wire = sum(distance(a, b) for a, b in zip(points, points[1:])) / dbu
    total_wire += wire
    count = len(chain["flops"])
    rows.append(f"{bit:<6} {chain['domain']:<9} {count:>6} {count:>11} {wire:>10.1f}  "
                f"{chain['flops'][0]}  {chain['flops'][-1]}")

with open(report_file, "w") as report:
    report.write(f"chains              {len(chains)}\n")
    report.write(f"scan flops          {len(flops)}\n")
    report.write(f"longest chain       {max(lengths)}\n")
    report.write(f"shortest chain      {min(lengths)}\n")
    report.write(f"ends moved          {moved_ends}\n")
    report.write(f"wire length         {total_wire:.1f} um\n\n")
    report.write("domain     chains   flops\n")
    for domain in sorted(domains):
        report.write(f"{domain:<9} {shares[domain]:>7} {len(domains[domain]):>7}\n")
    report.write("\nchain  domain     flops  inversions    wire_um  first  last\n")
    report.write("\n".join(rows) + "\n")
