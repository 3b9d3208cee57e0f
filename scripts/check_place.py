# ============================================================================
# check_place.py : hold the placed block to its floorplan and scan rules
# ============================================================================

import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_START = 52.0
UTILIZATION_TOLERANCE = 1.0
UTILIZATION_PLACED_MAX = 65.0
ASPECT = 2.0
DIE_AREA_MAX = 21200.0
ASPECT_TOLERANCE = 0.02
FLUSH_TOLERANCE = 0.1
EDGE_CLEARANCE = 14.0
MACRO_HALO = 1.0
CHANNEL = 10.0
CHAIN_COUNT = 20
CHAIN_LIMIT = 600
DOMAIN_CHAINS = {"rx": 2, "cfg": 2, "core": 16}
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
MIDDLE_TOLERANCE = 1.0

PORT_EDGES = [
    (r"rx_.*", "west"),
    (r"pkt_.*", "east"),
    (r"axi_.*|cfg_rst_n|cfg_phase|status_.*", "north"),
    (r"core_clk|core_rst_n|scan_clk|scan_en|test_mode|scan_in.*|scan_out.*", "south"),
]

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"check_place: FAIL {message}")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

config_path = os.environ["DPIN_CHECK_CONFIG"]
odb_path = os.environ["DPIN_CHECK_ODB"]
synth_path = os.environ.get("DPIN_CHECK_SYNTH",
                            os.path.join(os.path.dirname(odb_path), "1_synth.odb"))
print(f"check_place: settings {config_path}")
print(f"check_place: layout   {odb_path}")

settings = read_settings(config_path)
db = odb.read_db(odb.dbDatabase.create(), odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


core = block.getCoreArea()
die = block.getDieArea()
core_x0, core_y0, core_x1, core_y1 = (um(core.xMin()), um(core.yMin()),
                                      um(core.xMax()), um(core.yMax()))
width = core_x1 - core_x0
height = core_y1 - core_y0
core_area = width * height

instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]


def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP_LAYER:
    fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_TOP_LAYER}")
# The outline is set, not derived from a synthesis.
for name in ("DIE_AREA", "CORE_AREA"):
    if len(settings.get(name, "").split()) != 4:
        fail(f"{name} is not set as four numbers")
for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO"):
    if name in settings:
        fail(f"{name} is set, so a new synthesis would move the outline")

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

macro_area = sum(area(inst) for inst in macros)
cell_area = sum(area(inst) for inst in cells if not inst.getMaster().getName().startswith("TAPCELL"))
placed = 100.0 * (cell_area + macro_area) / core_area
print(f"check_place: core {width:.2f} x {height:.2f} um, {core_area:.0f} um2")
print(f"check_place: cells {len(cells)}, cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
print(f"check_place: placed utilization {placed:.1f}%")

die_area = um(die.xMax() - die.xMin()) * um(die.yMax() - die.yMin())
print(f"check_place: die {um(die.xMax() - die.xMin()):.2f} x {um(die.yMax() - die.yMin()):.2f} um, {die_area:.0f} um2")
if die_area > DIE_AREA_MAX:
    fail(f"die area {die_area:.0f} um2 is over {DIE_AREA_MAX:g} um2")
if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
    fail(f"outline is {width / height:.3f}:1, not {ASPECT:g}:1")
if placed > UTILIZATION_PLACED_MAX:
    fail(f"placed utilization {placed:.1f}% is over {UTILIZATION_PLACED_MAX:g}%")

if os.path.exists(synth_path):
    synth_db = odb.read_db(odb.dbDatabase.create(), synth_path)
    synth_area = sum(area(inst) for inst in synth_db.getChip().getBlock().getInsts())
    start = 100.0 * synth_area / core_area
    print(f"check_place: starting utilization {start:.1f}% ({synth_area:.0f} um2 synthesized)")
    if abs(start - UTILIZATION_START) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {start:.1f}% is not {UTILIZATION_START:g} +- {UTILIZATION_TOLERANCE:g}%")
else:
    fail(f"no synthesized netlist at {synth_path}")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def box_um(inst):
    box = inst.getBBox()
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


for inst in macros:
    name = plain(inst.getName())
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"macro {name} is in {inst.getOrient()}")
    if not inst.isFixed():
        fail(f"macro {name} is not fixed")
    left, bottom, right, top = box_um(inst)
    for edge, distance in (("west", left - core_x0), ("south", bottom - core_y0),
                           ("east", core_x1 - right), ("north", core_y1 - top)):
        if distance < -1e-6:
            fail(f"macro {name} crosses the {edge} core edge")
        elif FLUSH_TOLERANCE < distance < EDGE_CLEARANCE:
            fail(f"macro {name} is {distance:.2f} um from the {edge} core edge")

    # Regions, west to east
    centre = (left + right) / 2.0 - core_x0
    if "u_rx_fifo" in name:
        span = (0.0, 0.30)
    elif "u_stream_buffer" in name:
        span = (0.30, 0.75)
    elif "u_packet_buffer" in name:
        span = (0.75, 1.0)
    else:
        span = (0.0, 1.0)
    if not span[0] * width <= centre <= span[1] * width:
        fail(f"macro {name} is outside its region ({span[0]:.0%} to {span[1]:.0%} of the width)")

# Facing pairs: each MY macro has an R0 partner 10 um to its east.
for inst in macros:
    if inst.getOrient() != "MY":
        continue
    left, bottom, right, top = box_um(inst)
    partner = [other for other in macros if other.getOrient() == "R0"
               and abs(box_um(other)[1] - bottom) < 1e-3
               and abs(box_um(other)[0] - right - CHANNEL) < 0.2]
    if not partner:
        fail(f"macro {plain(inst.getName())} has no R0 partner {CHANNEL:g} um east of it")

# Keep-out: no standard cell within the halo of a macro
for inst in macros:
    left, bottom, right, top = box_um(inst)
    for cell in cells:
        cell_left, cell_bottom, cell_right, cell_top = box_um(cell)
        if (cell_right > left - MACRO_HALO and cell_left < right + MACRO_HALO
                and cell_top > bottom - MACRO_HALO and cell_bottom < top + MACRO_HALO):
            fail(f"cell {plain(cell.getName())} is inside the halo of {plain(inst.getName())}")
            break

print(f"check_place: {len(macros)} macros in R0 or MY pairs checked")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

die_x0, die_y0, die_x1, die_y1 = um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())


def pin_place(bterm):
    box = bterm.getBBox()
    return um(box.xMin() + box.xMax()) / 2.0, um(box.yMin() + box.yMax()) / 2.0, \
        [pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()]


def edge_of(x, y):
    distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    return min(distances, key=distances.get)


layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
signal_top = layers.index(SIGNAL_TOP_LAYER)
places = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    x, y, pin_layers = pin_place(bterm)
    if bterm.getSigType() in ("POWER", "GROUND"):
        if not pin_layers or set(pin_layers) != {SUPPLY_PIN_LAYER}:
            fail(f"supply pin {name} is on {sorted(set(pin_layers))}, not {SUPPLY_PIN_LAYER}")
        continue
    places[name] = (x, y)
    if any(layers.index(layer) > signal_top for layer in pin_layers):
        fail(f"pin {name} is above {SIGNAL_TOP_LAYER}")
    for pattern, edge in PORT_EDGES:
        if re.fullmatch(pattern, name):
            if edge_of(x, y) != edge:
                fail(f"pin {name} is on the {edge_of(x, y)} edge, not the {edge}")
            break
    else:
        fail(f"pin {name} belongs to no edge group")

if abs(places["rx_clk"][1] - (die_y0 + die_y1) / 2.0) > MIDDLE_TOLERANCE:
    fail(f"rx_clk is at y {places['rx_clk'][1]:.2f}, not the middle of the west edge")
if abs(places["core_clk"][0] - (die_x0 + die_x1) / 2.0) > MIDDLE_TOLERANCE:
    fail(f"core_clk is at x {places['core_clk'][0]:.2f}, not the middle of the south edge")

# Lane 0 at the top of the west edge, lane 3 at the bottom
lane_heights = []
for lane in range(4):
    ys = [places[f"rx_data[{bit}]"][1] for bit in range(66 * lane, 66 * lane + 66)]
    lane_heights.append((min(ys), max(ys)))
for lane in range(3):
    if lane_heights[lane][0] <= lane_heights[lane + 1][1]:
        fail(f"rx_data lanes {lane} and {lane + 1} are not in lane order")

# North and south groups sit between the stream pairs
stream_pairs = {}
for inst in macros:
    match = re.search(r"g_stream\[(\d)\]\.u_stream_buffer", plain(inst.getName()))
    if match:
        left, bottom, right, top = box_um(inst)
        low, high = stream_pairs.get(int(match.group(1)), (1e9, -1e9))
        stream_pairs[int(match.group(1))] = (min(low, left), max(high, right))
for (west, east, edge) in ((0, 1, "north"), (2, 3, "south")):
    if west not in stream_pairs or east not in stream_pairs:
        continue
    low, high = stream_pairs[west][1], stream_pairs[east][0]
    for name, (x, y) in places.items():
        if edge_of(x, y) == edge and not low <= x <= high:
            fail(f"pin {name} at x {x:.2f} is not between the stream {west} and {east} pairs")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def signal_input(inst, names=("A", "CLK")):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in names:
            return iterm
    return None


def clock_domain(flop):
    region, domain = "", ""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            for bterm in net.getBTerms() if net else []:
                domain = {"core_clk": "core", "rx_clk": "rx"}.get(bterm.getName(), domain)
            break
        inst = source.getInst()
        name = plain(inst.getName())
        if not region and inst.getMaster().getName().startswith("ICG"):
            match = re.search(r"u_gate_ingress|g_stream\[(\d)\]\.u_gate|u_gate_egress", name)
            if match:
                region = {"u_gate_ingress": "ingress", "u_gate_egress": "egress"}.get(
                    match.group(0), f"stream{match.group(1)}")
        if "u_core_mux" in name:
            domain = "core"
            break
        if "u_rx_mux" in name:
            domain = "rx"
            break
        if "u_cfg_mux" in name or "u_divider" in name:
            domain = "cfg"
            break
        following = signal_input(inst)
        if following is None:
            break
        net = following.getNet()
    return domain, region


def scan_loads(net, seen):
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_buffer(inst):
            output = [term for term in inst.getITerms() if term.isOutputSignal()]
            if output:
                found.extend(scan_loads(output[0].getNet(), seen))
    return found


def first_stage(flop, domains):
    if plain(flop.getName()).endswith("u_stage1"):
        return True
    source = driver(flop.findITerm("D").getNet())
    while source is not None and is_buffer(source.getInst()):
        source = driver(signal_input(source.getInst(), ("A",)).getNet())
    if source is None:
        return False
    other = source.getInst()
    return other in domains and domains[other][0] != domains[flop][0]


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
domains = {flop: clock_domain(flop) for flop in scan_flops}
chained = set()
chains = []
for index in range(CHAIN_COUNT):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    members = []
    net = scan_in.getNet() if scan_in else None
    end = None
    while True:
        loads = scan_loads(net, set())
        flops = [load for load in loads if isinstance(load, odb.dbInst)]
        ports = [load for load in loads if isinstance(load, odb.dbBTerm) and load.getName().startswith("scan_out")]
        if len(flops) == 1 and flops[0] not in chained:
            members.append(flops[0])
            chained.add(flops[0])
            net = flops[0].findITerm("QN").getNet()
            continue
        if ports:
            end = ports[0].getName()
        break
    chains.append((index, members, end))

total_by_domain = {}
for index, members, end in chains:
    if not members:
        fail(f"chain {index} is empty")
        continue
    if end != f"scan_out[{index}]":
        fail(f"chain {index} ends at {end}, not scan_out[{index}]")
    kinds = {domains[flop] for flop in members}
    domain_set = {kind[0] for kind in kinds}
    region_set = {kind[1] for kind in kinds if kind[1]}
    if len(domain_set) != 1:
        fail(f"chain {index} mixes clock domains {sorted(domain_set)}")
    if len(region_set) > 1:
        fail(f"chain {index} mixes regions {sorted(region_set)}")
    if len(members) > CHAIN_LIMIT:
        fail(f"chain {index} has {len(members)} flops")
    if first_stage(members[-1], domains):
        fail(f"chain {index} ends on the synchronizer stage {plain(members[-1].getName())}")
    domain = sorted(domain_set)[0]
    total_by_domain[domain] = total_by_domain.get(domain, 0) + 1
    print(f"check_place: chain {index:2d}  {domain:4s}  {','.join(sorted(region_set)) or '-':8s}"
          f"  {len(members):4d} flops  ends {plain(members[-1].getName())}")

if total_by_domain != DOMAIN_CHAINS:
    fail(f"chains by domain are {total_by_domain}, not {DOMAIN_CHAINS}")
loose = [flop for flop in scan_flops if flop not in chained]
if loose:
    fail(f"{len(loose)} scan flops are on no chain, such as {plain(loose[0].getName())}")
plain_flops = [inst for inst in cells if re.match(r"DFF[HL]Q", inst.getMaster().getName())
               and "u_clock_reset.u_divider." not in plain(inst.getName())]
for inst in plain_flops:
    fail(f"flop {plain(inst.getName())} ({inst.getMaster().getName()}) was not replaced")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_place: {len(failures)} failures")
    sys.exit(1)
print("check_place: pass")
