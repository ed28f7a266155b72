# ============================================================================
# scan.py  --  scan flop swap and chain stitch on OpenDB
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

# Chains by level and clock, in scan port bits
CHAINS = {
    "dmu_slice": [("clk_pix", [0, 1, 2]), ("clk_ring", [3])],
    "dmu_top":   [("clk_pix", [24]), ("clk_axi", [25]), ("clk_ring", [26])],
}

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
ASYNC_FLOP = re.compile(r"^DFFASRHQNx\d_ASAP7_75t_(L|R|SL)$")

# The kit has no scan flop with an asynchronous clear, so such a flop takes
# its scan input through a mux on D: Y = D & !SE | SI & SE
SCAN_MUX = "AO22x1_ASAP7_75t_L"
SCAN_MUX_INVERTER = "INVx1_ASAP7_75t_L"
MUX_SUFFIX = "_scan_mux"

# First stage of a dmu_sync, by its register name
SYNC_FIRST_STAGE = re.compile(r"first_stage")

# Scan enable tree: leaf buffers drive a few dozen enables, branches eight
LEAF_FANOUT = 24
BRANCH_FANOUT = 8
LEAF_BUFFER = "BUFx4f_ASAP7_75t_L"
BRANCH_BUFFER = "BUFx6f_ASAP7_75t_L"

# Cells that pass the clock on, and the input they take it from
CLOCK_PASS = {"ICG": "CLK", "BUF": "A", "CKINV": "A", "INV": "A"}

# Scan order pieces: flops of one clock net, at most this wide and high
# together, in um. Smaller pieces cost more clock net changes and no less
# wire, since each piece is walked flop to nearest flop.
PIECE_REACH = 150.0


def open_block(path):
    # The Tech must outlive the block, so it is returned with it
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def write_report(name, lines):
    reports = os.path.join(os.environ["BUILD"], "reports")
    os.makedirs(reports, exist_ok=True)
    with open(os.path.join(reports, name), "w") as report:
        report.write("\n".join(lines) + "\n")


def scan_enable_net(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        sys.exit("scan: the design has no scan_en port")
    return port.getNet()


# ============================================================================
# Swap
# ============================================================================

def replace_master(block, inst, master):
    # swapMaster refuses masters with other pins, so the flop is rebuilt
    name = inst.getName()
    nets = {pin.getMTerm().getName(): pin.getNet() for pin in inst.getITerms() if pin.getNet()}
    inst.rename(name + "_plain")
    twin = odb.dbInst_create(block, master, name)
    for pin_name, net in nets.items():
        twin.findITerm(pin_name).connect(net)
    odb.dbInst_destroy(inst)
    return twin


def find_master(library, name):
    master = library.findMaster(name)
    if master is None:
        sys.exit(f"scan: {name} is not in the library")
    return master


def scan_mux(block, flop, enable):
    library = block.getDataBase()
    name = flop.getName()
    data = flop.findITerm("D")
    net = data.getNet()
    data.disconnect()

    # The inverter and its output net take different names, since a netlist
    # writer gives a cell and a wire of one name, which Yosys refuses
    inverter = odb.dbInst_create(block, find_master(library, SCAN_MUX_INVERTER), name + "_scan_enable_inverter")
    inverter.findITerm("A").connect(enable)
    enable_low = odb.dbNet_create(block, name + "_scan_enable_n")
    inverter.findITerm("Y").connect(enable_low)

    mux = odb.dbInst_create(block, find_master(library, SCAN_MUX), name + MUX_SUFFIX)
    mux.findITerm("A1").connect(net)
    mux.findITerm("A2").connect(enable_low)
    mux.findITerm("B2").connect(enable)
    selected = odb.dbNet_create(block, name + "_scan_d")
    mux.findITerm("Y").connect(selected)
    data.connect(selected)


def scan_input(block, flop):
    if SCAN_FLOP.match(flop.getMaster().getName()):
        return flop.findITerm("SI")
    return block.findInst(flop.getName() + MUX_SUFFIX).findITerm("B1")


def swap(block):
    library = block.getDataBase()
    enable = scan_enable_net(block)
    masters = {}
    count = 0
    muxed = []
    for inst in list(block.getInsts()):
        if ASYNC_FLOP.match(inst.getMaster().getName()):
            scan_mux(block, inst, enable)
            muxed.append(inst.getName())
            continue
        match = PLAIN_FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        drive, flavor = match.groups()
        name = f"SDFHx{drive}_ASAP7_75t_{flavor}"
        if name not in masters:
            masters[name] = library.findMaster(name)
            if masters[name] is None:
                sys.exit(f"scan: {name} is not in the library")

        # SDFH has the same D, CLK and QN, and in function mode the same QN = !D
        scan_flop = replace_master(block, inst, masters[name])
        scan_flop.findITerm("SE").connect(enable)
        count += 1

    left = [inst.getName() for inst in block.getInsts()
            if ANY_FLOP.match(inst.getMaster().getName())
            and not SCAN_FLOP.match(inst.getMaster().getName())
            and not ASYNC_FLOP.match(inst.getMaster().getName())]
    if left:
        sys.exit(f"scan: {len(left)} flops have no scan twin, first {left[0]}")
    print(f"scan: {count} flops swapped to scan flops, {len(muxed)} given a scan mux, SE on {enable.getName()}")
    report = [f"{'Scan flops swapped':<36}{count:>8}",
              f"{'Asynchronous flops with a scan mux':<36}{len(muxed):>8}"]
    report += [f"  {name}" for name in muxed]
    write_report("scan_swap.txt", report)


# ============================================================================
# Stitch
# ============================================================================

def clock_root(iterm):
    # Walk back from a clock pin through gates and buffers to the clock port
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        driver = None
        for pin in net.getITerms():
            if pin.isOutputSignal():
                driver = pin
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        kind = next((key for key in CLOCK_PASS if master.startswith(key)), None)
        if kind is None:
            return None
        net = driver.getInst().findITerm(CLOCK_PASS[kind]).getNet()
    return None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def snake_order(flops, block, strips):
    # Vertical strips across the core, run down and up in turn
    core = block.getCoreArea()
    width = max(1, (core.xMax() - core.xMin()) // strips)

    def key(inst):
        x, y = location(inst)
        strip = min(strips - 1, (x - core.xMin()) // width)
        return (strip, y if strip % 2 else -y)

    return sorted(flops, key=key)


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else None


def bisect(flops, reach):
    # Halve at the median across the longer side until the piece is compact
    xs = [location(inst)[0] for inst in flops]
    ys = [location(inst)[1] for inst in flops]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(flops) < 2 or width + height <= reach:
        return [flops]
    axis = 0 if width >= height else 1
    ordered = sorted(flops, key=lambda inst: location(inst)[axis])
    half = len(ordered) // 2
    return bisect(ordered[:half], reach) + bisect(ordered[half:], reach)


def clock_order(flops, block, strips):
    # A scan hop from one clock gate's branch to another's, or to the free
    # tree, sees the skew between the branches and draws hold buffers, so
    # flops run in pieces of one clock net, taken along the snake.
    core = block.getCoreArea()
    width = max(1, (core.xMax() - core.xMin()) // strips)
    reach = int(PIECE_REACH * block.getDbUnitsPerMicron())

    def strip_of(x):
        return min(strips - 1, max(0, (x - core.xMin()) // width))

    def key(strip, y):
        return (strip, y if strip % 2 else -y)

    # Pieces by clock net and strip
    groups = {}
    for inst in flops:
        strip = strip_of(location(inst)[0])
        groups.setdefault((clock_net(inst), strip), []).append(inst)
    pieces = []
    for (net, strip), members in groups.items():
        pieces += [(strip, piece) for piece in bisect(members, reach)]

    def centroid(entry):
        strip, piece = entry
        return key(strip, sum(location(inst)[1] for inst in piece) / len(piece))

    # Each piece is walked from the flop nearest the last one placed, and
    # the first from its end along the snake
    ordered = []
    for strip, piece in sorted(pieces, key=centroid):
        if ordered:
            start = location(ordered[-1])
        else:
            start = location(min(piece, key=lambda inst: key(strip, location(inst)[1])))
        ordered += nearest_walk(piece, start)
    return ordered


def nearest_walk(flops, start):
    # Greedy walk to the nearest flop not yet taken
    left = [(location(inst), inst) for inst in flops]
    walk = []
    x, y = start
    while left:
        index = min(range(len(left)), key=lambda i: abs(left[i][0][0] - x) + abs(left[i][0][1] - y))
        (x, y), inst = left.pop(index)
        walk.append(inst)
    return walk


def cut_chains(ordered, count):
    size = -(-len(ordered) // count)
    return [ending_off_sync(ordered[number * size:(number + 1) * size]) for number in range(count)]


def hop_figures(chains):
    # Flop to flop hops that change clock net, and their length in um
    changes = 0
    length = 0
    for chain in chains:
        for previous, inst in zip(chain, chain[1:]):
            if clock_net(previous) != clock_net(inst):
                changes += 1
            (x0, y0), (x1, y1) = location(previous), location(inst)
            length += abs(x1 - x0) + abs(y1 - y0)
    return changes, length


def ending_off_sync(chain):
    # A chain must not end on a synchronizer's first stage
    for index in range(len(chain) - 1, -1, -1):
        if not SYNC_FIRST_STAGE.search(chain[index].getName()):
            if index != len(chain) - 1:
                chain.append(chain.pop(index))
            return chain
    sys.exit("scan: a chain holds only synchronizer first stages")


def output_net(block, inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_qn")
        pin.connect(net)
    return net


def drop_idle_tie(net):
    if net.getBTerms() or any(not pin.isOutputSignal() for pin in net.getITerms()):
        return
    ties = [pin.getInst() for pin in net.getITerms()
            if pin.getInst().getMaster().getName().startswith("TIE")]
    for inst in ties:
        odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


def port_bit(block, name, bit):
    port = block.findBTerm(f"{name}[{bit}]")
    if port is None:
        sys.exit(f"scan: the design has no port {name}[{bit}]")
    return port


def stitch(block, level):
    flops = [inst for inst in block.getInsts()
             if SCAN_FLOP.match(inst.getMaster().getName()) or ASYNC_FLOP.match(inst.getMaster().getName())]

    domains = {}
    for inst in flops:
        root = clock_root(inst.findITerm("CLK"))
        domains.setdefault(root, []).append(inst)
    planned = {clock for clock, _ in CHAINS[level]}
    stray = set(domains) - planned
    if stray:
        sys.exit(f"scan: flops on clocks without a chain: {sorted(map(str, stray))}")

    report = [f"{'Chain':<7}{'Clock':<10}{'Flops':>7}  {'First':<40} Last"]
    hops = []
    for clock, bits in CHAINS[level]:
        members = domains.get(clock, [])
        if not members:
            sys.exit(f"scan: no flops on {clock}")

        # Two strips a chain, so each starts and ends near the spine side pins.
        # The plain snake is kept for the report's comparison only.
        strips = 2 * len(bits)
        chains = cut_chains(clock_order(members, block, strips), len(bits))
        snake_chains = cut_chains(snake_order(members, block, strips), len(bits))
        hops.append((clock, sum(len(chain) - 1 for chain in chains),
                     hop_figures(snake_chains), hop_figures(chains)))

        for bit, chain in zip(bits, chains):
            # Scan in, flop to flop, scan out
            source = port_bit(block, "scan_in", bit)
            if source.getNet() is None:
                odb.dbNet_create(block, source.getName())
                source.connect(block.findNet(source.getName()))
            previous = source.getNet()
            for inst in chain:
                scan_input(block, inst).connect(previous)
                previous = output_net(block, inst)

            # The RTL ties scan_out low, so the port leaves that net
            sink = port_bit(block, "scan_out", bit)
            tied = sink.getNet()
            sink.disconnect()
            sink.connect(previous)
            if tied is not None:
                drop_idle_tie(tied)
            report.append(f"{bit:<7}{clock:<10}{len(chain):>7}  {chain[0].getName():<40} "
                          f"{chain[-1].getName()}")

    # Flop to flop hops against the plain snake
    microns = block.getDbUnitsPerMicron()
    report.append("")
    report.append(f"{'Scan hops':<10}{'Count':>8}{'Net changes':>14}{'(snake)':>10}"
                  f"{'Length, um':>13}{'(snake)':>10}")
    for clock, count, (snake_changes, snake_length), (changes, length) in hops:
        report.append(f"{clock:<10}{count:>8}{changes:>14}{snake_changes:>10}"
                      f"{length / microns:>13.0f}{snake_length / microns:>10.0f}")

    pins, buffers = enable_tree(block)
    report.append("")
    report.append(f"scan_en drives {pins} pins through {buffers} buffers")
    print("\n".join(report))
    write_report("scan_chains.txt", report)


# ============================================================================
# Scan enable tree
# ============================================================================

def split(pins, parts):
    # Recursive bisection across the longer side of the pins' spread
    if parts <= 1 or len(pins) <= 1:
        return [pins]
    xs = [pin_location(pin)[0] for pin in pins]
    ys = [pin_location(pin)[1] for pin in pins]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(pins, key=lambda pin: pin_location(pin)[axis])
    half = len(ordered) // 2
    return split(ordered[:half], parts // 2) + split(ordered[half:], parts - parts // 2)


def pin_location(pin):
    return location(pin.getInst())


def supply(block, inst):
    for pin in inst.getITerms():
        if pin.getSigType() == "POWER":
            pin.connect(block.findNet("VDD"))
        elif pin.getSigType() == "GROUND":
            pin.connect(block.findNet("VSS"))


def drive(block, pins, source, masters, counter):
    if len(pins) <= LEAF_FANOUT:
        for pin in pins:
            pin.connect(source)
        return
    leaf_level = len(pins) <= LEAF_FANOUT * BRANCH_FANOUT
    for part in split(pins, BRANCH_FANOUT if not leaf_level else -(-len(pins) // LEAF_FANOUT)):
        counter[0] += 1
        name = f"scan_enable_buffer_{counter[0]}"
        master = masters["leaf" if len(part) <= LEAF_FANOUT else "branch"]
        buffer = odb.dbInst_create(block, master, name)
        supply(block, buffer)
        xs = [pin_location(pin)[0] for pin in part]
        ys = [pin_location(pin)[1] for pin in part]
        buffer.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(source)
        net = odb.dbNet_create(block, f"{name}_y")
        buffer.findITerm("Y").connect(net)
        drive(block, part, net, masters, counter)


def enable_sinks(net):
    # The enable pins behind any buffers on the net, with those buffers removed
    sinks = []
    for pin in list(net.getITerms()):
        if not pin.isInputSignal():
            continue
        inst = pin.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y").getNet()
            sinks += enable_sinks(output)
            odb.dbInst_destroy(inst)
            odb.dbNet_destroy(output)
        else:
            pin.disconnect()
            sinks.append(pin)
    return sinks


def enable_tree(block):
    # scan_en reaches every flop and clock gate, so it gets a tree by location
    # rather than the chains that slew repair would build
    enable = scan_enable_net(block)
    pins = enable_sinks(enable)
    library = block.getDataBase()
    masters = {"leaf": library.findMaster(LEAF_BUFFER), "branch": library.findMaster(BRANCH_BUFFER)}
    counter = [0]
    drive(block, pins, enable, masters, counter)
    print(f"scan: scan_en drives {len(pins)} pins through {counter[0]} buffers")
    return len(pins), counter[0]


def main():
    command, source, target = sys.argv[1:4]
    level = os.environ["LEVEL"]
    tech, design, block = open_block(source)
    if command == "swap":
        swap(block)
    elif command == "stitch":
        stitch(block, level)
    else:
        sys.exit(f"scan: unknown command {command}")
    design.writeDb(target)


if __name__ == "__main__":
    main()
