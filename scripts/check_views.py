import argparse
import re
import sys

from verdict import Verdict

# Sides of the interface specification. The clock and the core reset enter at the south-west corner, which the
# floorplan check also reads as the lower half of the west edge or the western half of the south edge.
SIDES = {
    "west": [r"gram_.*"],
    "east": [r"sch_.*"],
    "south": [r"s_axi_.*", r"axi_.*", r"scan_.*", r"bist_.*", r"test_mode"],
    "southwest": [r"clk", r"rst_n"],
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="check", required=True)
ports = sub.add_parser("ports")
ports.add_argument("--rtl", required=True)
ports.add_argument("--lef", required=True)
ports.add_argument("--pins", required=True)
ports.add_argument("--liberty", nargs="+", required=True)
ports.add_argument("--report", required=True)
wrapper = sub.add_parser("wrapper")
wrapper.add_argument("--block", required=True, help="facts of the block's own session with the mode's SDC")
wrapper.add_argument("--wrapper", required=True, help="facts of the wrapper's session on the views")
wrapper.add_argument("--rtl", required=True)
wrapper.add_argument("--tolerance-ps", type=float, required=True)
wrapper.add_argument("--report", required=True)
args = parser.parse_args()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# RTL PORTS
# One port a line in the module header, and a line that is not a port stops the check.
def rtl_ports(path):
    found = {}
    header = re.search(r"^module srp_top\b.*?\)\s*\((.*?)^\);", open(path).read(), re.M | re.S)
    if not header:
        sys.exit(f"check_views: no srp_top header in {path}")
    for line in header.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s+(\w+),?\s*", line)
        if not match:
            sys.exit(f"check_views: unparsed port line in {path}: {line.strip()}")
        direction, msb, lsb, name = match.groups()
        width = None if msb is None else (int(msb), int(lsb))
        found[name] = (direction, width)
    return found


# LEF
def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"check_views: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = [(layer, tuple(map(float, rect)))
                  for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body)
                  for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects)]
        pins[match.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if section:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", section.group(1)):
            obstructions[layer] = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects)]
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return "inside"


# LIBERTY
def liberty_ports(path):
    text = open(path).read()
    buses = {name: (int(high), int(low)) for name, high, low in
             re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    pins = {}
    for name, direction in re.findall(r'\bpin\("([^"]+)"\) \{\s*direction : (\w+);', text):
        pins[name] = direction
    supplies = set(re.findall(r'pg_pin\("([^"]+)"\)', text))
    bus_pins = set(re.findall(r'bus\("(\w+)"\)', text))
    return buses, bus_pins, pins, supplies


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_ports():
    verdict = Verdict("views_ports")
    rtl = rtl_ports(args.rtl)
    expected = {}
    for name, (direction, width) in rtl.items():
        for bit in bits(name, *(width or (None, None))):
            expected[bit] = direction

    # LEF AGAINST RTL
    (width, height), pins, obstructions = lef_pins(args.lef)
    signal = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    for bit, direction in sorted(expected.items()):
        if bit not in signal:
            verdict.fail(f"LEF has no pin {bit}")
        elif signal[bit][0] != direction.upper():
            verdict.fail(f"LEF pin {bit} is {signal[bit][0]}, RTL {direction}")
    for name in sorted(set(signal) - set(expected)):
        verdict.fail(f"LEF pin {name} is no RTL port")
    verdict.check(set(signal) == set(expected), f"LEF has the {len(expected)} signal pins of the RTL")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        verdict.check(pin is not None and pin[1] == use and pin[2] and all(layer == SUPPLY_LAYER for layer, _ in pin[2]),
                      f"LEF supply pin {name} ({use}) on {SUPPLY_LAYER}")

    # OBSTRUCTIONS
    # Every routing layer is covered over the whole die, M9 less its supply straps.
    straps = sum(area(rect) for name in SUPPLIES for layer, rect in pins.get(name, (0, 0, []))[2])
    for index in range(1, 10):
        layer = f"M{index}"
        covered = sum(area(rect) for rect in obstructions.get(layer, []))
        target = width * height - (straps if layer == SUPPLY_LAYER else 0)
        verdict.check(abs(covered - target) < 1e-3 * target,
                      f"LEF obstruction on {layer} covers {covered:.1f} of {target:.1f} um2")

    # LIBERTY AGAINST RTL
    for path in args.liberty:
        buses, bus_pins, lib_pins, supplies = liberty_ports(path)
        label = path.rsplit("/", 1)[-1]
        for name, (direction, rtl_width) in sorted(rtl.items()):
            if rtl_width:
                verdict.check(name in bus_pins and buses.get(name) == rtl_width,
                              f"{label} bus {name} is [{rtl_width[0]}:{rtl_width[1]}]")
        mismatched = [bit for bit, direction in expected.items() if lib_pins.get(bit) != direction]
        extra = sorted(set(lib_pins) - set(expected))
        for bit in sorted(mismatched):
            verdict.fail(f"{label} pin {bit} is {lib_pins.get(bit, 'missing')}, RTL {expected[bit]}")
        for name in extra:
            verdict.fail(f"{label} pin {name} is no RTL port")
        verdict.check(not mismatched and not extra, f"{label} has the {len(expected)} RTL port bits with their directions")
        verdict.check(supplies == set(SUPPLIES), f"{label} supply pins {sorted(supplies)}")

    # PIN ORDER AGAINST LEF
    listed = []
    for line in open(args.pins):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "die":
            verdict.check((float(words[1]), float(words[2])) == (width, height),
                          f"pin order die {words[1]} x {words[2]} is the LEF's size")
            continue
        if len(words) != 4:
            sys.exit(f"check_views: unparsed pin order line: {line.strip()}")
        listed.append((words[0], float(words[1]), words[2], words[3]))
    from_lef = []
    for name, (_, use, shapes) in pins.items():
        for layer, rect in shapes:
            centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if use in ("POWER", "GROUND"):
                from_lef.append(("top", round(centre_x, 3), layer, name))
            else:
                side = side_of(rect, width, height)
                from_lef.append((side, round(centre_y if side in ("west", "east") else centre_x, 3), layer, name))
    order = {"west": 0, "east": 1, "south": 2, "north": 3, "top": 4, "inside": 5}
    from_lef.sort(key=lambda row: (order[row[0]], row[1]))
    verdict.check(listed == from_lef, f"pin order lists the LEF's {len(from_lef)} pin shapes by side and offset")
    for row in [row for row in listed if row not in from_lef][:5]:
        verdict.fail(f"pin order row {' '.join(map(str, row))} is not in the LEF")

    # SIDES OF THE SPECIFICATION
    wrong = 0
    for side, offset, layer, name in listed:
        if side == "top":
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = [target for target, patterns in SIDES.items() if any(re.fullmatch(p, base) for p in patterns)]
        if not wanted:
            verdict.fail(f"pin {name} has no side in the specification")
            wrong += 1
        elif wanted[0] == "southwest":
            near = (side == "west" and offset < height / 2) or (side == "south" and offset < width / 2)
            if not near:
                verdict.fail(f"pin {name} on the {side} edge at {offset:.3f} um, not at the south-west corner")
                wrong += 1
        elif side != wanted[0]:
            verdict.fail(f"pin {name} on the {side} edge, specification {wanted[0]}")
            wrong += 1
    verdict.check(wrong == 0, "every signal pin is on the side that the specification gives")
    return verdict


# WRAPPER AGAINST THE BLOCK
# Each port's worst setup and hold slack through the model must lie within the tolerance of the block's own, both
# without derates, since the model carries none. The block's budgets count from a reference register inside it, and
# its timing removes the early and late spread on the clock path that this register shares with the registers behind
# the ports (clock reconvergence pessimism removal, CRPR). The model has no such register and can't take that credit,
# so the model may be more pessimistic than the block by the port's own credit, which the block's session measures
# by timing the port once more without the removal ('uncredited'): the model may read at most the tolerance more than
# the block's own slack, and at most the tolerance less than the block's slack without the credit. The wrapper with
# the mode's derates must have no negative slack.
def facts(path):
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] in ("derated", "nominal", "uncredited"):
            found[tuple(words[:3])] = float(words[3])
    if not found:
        sys.exit(f"check_views: no port slack in {path}")
    return found


# Ports left out of the comparison: the clock pin, the pins under case analysis, and the asynchronous resets, whose
# bound in the block ignores the clock latency while the model's arc counts it. The SoC synchronizes nothing for them
# and holds them to the bound in the integration notes.
UNCOMPARED = {"clk", "test_mode", "bist_mode", "scan_en", "rst_n", "axi_rst_n"}
# Inputs that the interface specification leaves unread have no path in the block or the model.
UNREAD = {"gram_index[11]", "gram_index[12]", "gram_index[13]", "gram_index[14]",
          "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"}


def check_wrapper():
    verdict = Verdict("views_wrapper")
    block = {key: slack for key, slack in facts(args.block).items() if key[2] not in UNCOMPARED | UNREAD}
    model = {key: slack for key, slack in facts(args.wrapper).items() if key[2] not in UNCOMPARED | UNREAD}
    outputs = {bit for name, (direction, width) in rtl_ports(args.rtl).items() if direction == "output"
               for bit in bits(name, *(width or (None, None)))}

    # The model holds late arcs only, so the hold at the SoC behind an output is left out and reported.
    output_hold = [(model[key] - slack, key[2]) for key, slack in block.items()
                   if key[0] == "nominal" and key[1] == "min" and key[2] in outputs and key in model]
    if output_hold:
        verdict.notes.append(f"output hold, not modelled: the model is {min(output_hold)[0]:+.1f} to "
                             f"{max(output_hold)[0]:+.1f} ps off the block ({max(output_hold)[1]})")

    compared = 0
    worst = (0.0, None)
    credits = []
    for key, slack in sorted(block.items()):
        label, side, port = key
        if label != "nominal" or (side == "min" and port in outputs):
            continue
        if key not in model:
            verdict.fail(f"{side} slack of {port} is {slack:.1f} ps in the block and has no path through the model")
            continue
        uncredited = block.get(("uncredited", side, port))
        if uncredited is None:
            verdict.fail(f"{side} slack of {port} has no figure without CRPR in the block's facts")
            continue
        credit = slack - uncredited
        if credit < -0.05:
            verdict.fail(f"{side} slack of {port} is {-credit:.1f} ps higher without CRPR than with it in the block")
            continue
        credits.append((credit, f"{side} {port}"))
        compared += 1
        # Above the block's own slack the model is optimistic; below the slack without the credit it is pessimistic
        # beyond what it leaves out. In between, the difference counts as zero.
        difference = min(0.0, model[key] - uncredited) + max(0.0, model[key] - slack)
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{side} {port}")
        if abs(difference) > args.tolerance_ps:
            verdict.fail(f"{side} slack of {port}: {model[key]:.1f} ps through the model, {slack:.1f} ps in the block "
                         f"({uncredited:.1f} ps without CRPR)")
    for key in sorted(set(model) - set(block)):
        if key[0] == "nominal" and not (key[1] == "min" and key[2] in outputs):
            verdict.fail(f"{key[1]} slack of {key[2]} is {model[key]:.1f} ps through the model and untimed in the block")
    verdict.check(compared > 0, f"{compared} port slacks compared, largest difference {worst[0]:+.1f} ps ({worst[1]})")
    if credits:
        verdict.notes.append(f"CRPR credit in the block, which the model leaves out: {min(credits)[0]:.1f} to "
                             f"{max(credits)[0]:.1f} ps ({max(credits)[1]})")
    shifts = [(model[key] - slack, key[1], key[2]) for key, slack in block.items() if key[0] == "derated" and key in model]
    if shifts:
        low, high = min(shifts), max(shifts)
        verdict.check(True, f"with derates the model differs by {low[0]:+.1f} ps ({low[1]} {low[2]}) to "
                            f"{high[0]:+.1f} ps ({high[1]} {high[2]}) from the block")
    derated = {key: slack for key, slack in model.items() if key[0] == "derated"}
    negative = sorted((slack, key) for key, slack in derated.items() if slack < 0)
    for slack, key in negative:
        verdict.fail(f"{key[1]} slack {slack:.1f} ps at {key[2]} in the wrapper with derates")
    least = {side: min((slack for key, slack in derated.items() if key[1] == side), default=None) for side in ("max", "min")}
    verdict.check(not negative and None not in least.values(),
                  f"wrapper with derates: worst setup {least['max']} ps, worst hold {least['min']} ps")
    return verdict


Verdict.notes = []
verdict = {"ports": check_ports, "wrapper": check_wrapper}[args.check]()
lines = [f"note {note}" for note in verdict.notes] + verdict.lines()
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
shown = [line for line in lines if not line.startswith(("pass", "note"))]
print("\n".join(shown[:-1][:40] + ([f"... {len(shown) - 41} more in {args.report}"] if len(shown) > 41 else []) + shown[-1:]))
sys.exit(verdict.status())
