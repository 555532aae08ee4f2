"""Floorplan check of a placed partition or top database against its flow settings.

Run from the project root with OpenROAD's Python:

    openroad -python -exit scripts/check_floorplan.py \
        --odb build/partition/results/asap7/mma_partition/base/3_place.odb \
        --config flow/mma_partition/config.mk

    openroad -python -exit scripts/check_floorplan.py \
        --odb build/top/results/asap7/tubeworm_mma/base/3_place.odb \
        --config flow/tubeworm_mma/config.mk

It prints one line per rule and exits with 1 if any rule fails, or 2 if the
database or the settings can't be read. The top's config works out the outline
from the partition abstract it names. The check hands it the size of the partition
master in the database instead, so the outline is held to the partition that the
top was built with.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

import odb

LEVELS = {
    "mma_partition": {
        "utilization_pct": (52.0, 60.0),
        "aspect": (1.0, 1.4),
        "pin_edge": "east",
        "pin_span": "south",
        "pin_layers": {"M4"},
        "supply_pin_layers": {"M5"},
        "bank_master": "fakeregfile_64x64",
        "banks": 4,
        "channel_um": (7.5, 8.5),
        "hop_buffers": True,
        "scan_chains": 4,
        "scan_clocks": {"gclk"},
        "scan_enable": "scan_en",
        "first_stage": "*stage1*",
        "max_routing_layer": "M5",
        "slvt_pct": 28.0,
    },
    "tubeworm_mma": {
        "aspect": (1.5, 1.7),
        "max_routing_layer": "M7",
        "legalization_um": 50.0,
        "supply_above_top": True,
        "partition_master": "mma_partition",
        "partitions": {
            "u_part0": ("north", "west", "R0"),
            "u_part1": ("north", "east", "MY"),
            "u_part2": ("south", "west", "MX"),
            "u_part3": ("south", "east", "R180"),
        },
        "arm_max_um": 12.0,
        "sram_master": "fakeram_256x64",
        "srams": 16,
        "channel_um": (7.5, 8.5),
        "pin_groups": [
            ("south", "M5", ("mi_*", "mc_*", "scan_*", "gclk", "grst_n")),
            ("north", "M5", ("lsu_*", "fclk", "frst_n")),
            ("west", "M4", ("apb_*", "pclk", "prst_n")),
            ("west", "M6", ("tfb_in_*",)),
            ("east", "M6", ("tfb_out_*",)),
        ],
        "slvt_pct": 28.0,
        "scan_chains": 6,
        "scan_clocks": {"gclk", "fclk", "pclk"},
        "chains_per_clock": {"gclk": 4, "fclk": 1, "pclk": 1},
        "hop_buffers": True,
        "scan_enable": "scan_en",
        "first_stage": "*stage1*",
    },
}

SCAN_MASTER = "SDFH*"


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def make_variables(config, names, overrides=()):
    helper = "print-%:\n\t@echo '$*=$($*)'\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(helper)
        helper_path = handle.name
    try:
        result = subprocess.run(
            ["make", "--no-print-directory", "-f", config, "-f", helper_path]
            + list(overrides) + [f"print-{name}" for name in names],
            capture_output=True,
            text=True,
            check=True,
        )
    finally:
        os.unlink(helper_path)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = value.strip()
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(inst):
    return fnmatch.fnmatch(inst.getMaster().getName(), "BUFx*")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def source_port(net, depth=32):
    """The input port behind a net, through buffers, inverters and clock gates."""
    for _ in range(depth):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        follow = inst.findITerm("CLK") or inst.findITerm("A")
        if follow is None:
            return None
        net = follow.getNet()
    return None


def behind_buffers(net):
    for _ in range(32):
        driver = driver_of(net)
        if driver is None or not is_buffer(driver.getInst()):
            return net
        upstream = driver.getInst().findITerm("A").getNet()
        if upstream is None:
            return net
        net = upstream
    return net


def forward_through_buffers(net):
    while True:
        loads = loads_of(net)
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return net
        output = loads[0].getInst().findITerm("Y").getNet()
        if output is None:
            return net
        net = output


def output_port(net):
    """The output port that a net reaches, through buffers only. Every buffer branch is
    searched, since a hold buffer on a chain's last flop can sit beside the port's buffer."""
    front = [net] if net is not None else []
    seen = set()
    while front and len(seen) < 256:
        net = front.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                return bterm.getName()
        for iterm in loads_of(net):
            if is_buffer(iterm.getInst()):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    front.append(output)
    return None


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())
    return layers


def check_outline(report, block, spec, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = max(width, height) / min(width, height)
    low, high = spec["aspect"]
    report.rule("aspect", low <= aspect <= high,
                f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (allowed {low} to {high})")

    expected_die = [float(v) for v in settings["DIE_AREA"].split()]
    expected_core = [float(v) for v in settings["CORE_AREA"].split()]
    actual_die = [microns(block, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    actual_core = [microns(block, v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    same = all(abs(a - b) < 0.01 for a, b in zip(actual_die + actual_core, expected_die + expected_core))
    report.rule("outline", same,
                f"die {actual_die}, core {actual_core} against DIE_AREA and CORE_AREA")

    if "utilization_pct" not in spec:
        return
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    low, high = spec["utilization_pct"]
    report.rule("utilization", low <= utilization <= high,
                f"{utilization:.1f}% of the core (cells, taps and macros; allowed {low} to {high})")


def check_layers(report, block, spec, settings):
    tech = block.getDataBase().getTech()
    top = settings["MAX_ROUTING_LAYER"]
    report.rule("top routing layer", top == spec["max_routing_layer"], f"MAX_ROUTING_LAYER is {top}")
    if tech.findLayer(top) is None or tech.findLayer(top).getRoutingLevel() == 0:
        report.rule("wires above the top layer", False, f"{top} is no routing layer of the technology")
        return
    top_level = tech.findLayer(top).getRoutingLevel()

    high_signal = []
    high_supply = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None and any(layer.getRoutingLevel() > top_level for layer in wire_layers(wire)):
            (high_supply if supply else high_signal).append(net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if box.isVia() or layer is None:
                    continue
                if layer.getRoutingLevel() > top_level:
                    (high_supply if supply else high_signal).append(net.getName())
                    break
    if not spec.get("supply_above_top"):
        report.rule("wires above the top layer", not high_signal and not high_supply,
                    f"{len(set(high_signal))} signal and {len(set(high_supply))} supply nets above {top}")
        return

    # the grid may use the layers above; signal wires and pins may not
    routed = sum(1 for net in block.getNets()
                 if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    high_pins = [bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_level]
    report.rule("wires above the top layer", not high_signal and not high_pins,
                f"{len(set(high_signal))} signal nets and {len(set(high_pins))} signal pins above {top} "
                f"({routed} signal nets routed, supply nets not counted)"
                + (f", e.g. {(high_signal + high_pins)[0]}" if high_signal or high_pins else ""))


def check_legalization(report, spec, settings):
    limit = spec["legalization_um"]
    setting = settings.get("DETAIL_PLACEMENT_ARGS", "")
    match = re.search(r"-max_displacement\s+(\{[^}]*\}|\S+)", setting)
    try:
        values = [float(value) for value in match.group(1).strip("{}").split()]
    except (AttributeError, ValueError):
        report.rule("legalization bound", False, f"no bound in microns in DETAIL_PLACEMENT_ARGS '{setting}'")
        return
    ok = len(values) in (1, 2) and max(values) <= limit
    shown = " ".join(f"{value:g}" for value in values)
    report.rule("legalization bound", ok, f"-max_displacement {shown} um against {limit:g} um")


def check_pins(report, block, spec):
    die = block.getDieArea()
    signal_bad = []
    supply_bad = []
    ys = []
    clock_y = None
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    if layer not in spec["supply_pin_layers"]:
                        supply_bad.append(f"{bterm.getName()} on {layer}")
                    continue
                on_edge = box.xMax() == die.xMax() and box.xMin() >= die.xMin()
                if spec["pin_edge"] != "east" or not on_edge or layer not in spec["pin_layers"]:
                    signal_bad.append(f"{bterm.getName()} on {layer} at x {microns(block, box.xMax()):.3f}")
                y = microns(block, (box.yMin() + box.yMax()) / 2)
                ys.append(y)
                if bterm.getSigType() == "CLOCK" or bterm.getName() == "gclk":
                    clock_y = y
        if not bterm.getBPins():
            signal_bad.append(f"{bterm.getName()} unplaced")
    height = microns(block, die.dy())
    south = ys and max(ys) <= height / 2
    report.rule("pin side", not signal_bad,
                f"{len(ys)} signal pins on the east edge on M4" if not signal_bad
                else "; ".join(signal_bad[:5]))
    report.rule("pin span", bool(south),
                f"signal pins from {min(ys):.2f} to {max(ys):.2f} um, half height {height / 2:.2f}"
                if ys else "no signal pins")
    report.rule("clock pin", clock_y is not None and min(ys) <= clock_y <= max(ys),
                f"gclk at y {clock_y}" if clock_y is not None else "no clock pin")
    report.rule("supply pins", not supply_bad and any(
        b.getSigType() in ("POWER", "GROUND") for b in block.getBTerms()),
        "VDD and VSS pins on M5" if not supply_bad else "; ".join(supply_bad[:5]))


def check_macros(report, block, spec, settings):
    core = block.getCoreArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == spec["bank_master"]]
    report.rule("bank count", len(banks) == spec["banks"], f"{len(banks)} {spec['bank_master']}")
    if not banks:
        return

    problems = []
    low, high = spec["channel_um"]
    for inst in banks:
        orient = inst.getOrient()
        if orient not in ("MY", "R0"):
            problems.append(f"{inst.getName()} in {orient}")
            continue
        if orient != "MY":
            continue
        box = inst.getBBox()
        partner = None
        for other in banks:
            other_box = other.getBBox()
            if other.getOrient() == "R0" and other_box.yMin() == box.yMin() and other_box.xMin() > box.xMax():
                partner = other
        if partner is None:
            problems.append(f"{inst.getName()} (MY) has no R0 bank east of it")
            continue
        gap = microns(block, partner.getBBox().xMin() - box.xMax())
        if not low <= gap <= high:
            problems.append(f"channel {gap:.2f} um beside {inst.getName()}")
    if sum(1 for inst in banks if inst.getOrient() == "MY") != len(banks) // 2:
        problems.append("banks are not half MY and half R0")

    west = min(inst.getBBox().xMin() for inst in banks)
    top = max(inst.getBBox().yMax() for inst in banks)
    if microns(block, west - core.xMin()) > 2.0 or microns(block, core.yMax() - top) > 2.5:
        problems.append("banks are not in the north-west corner of the core")
    report.rule("macro orientation", not problems,
                "two MY and R0 pairs facing an 8 um channel in the north-west corner"
                if not problems else "; ".join(problems))

    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    dbu = block.getDbUnitsPerMicron()
    margin_x = int(halo_x * dbu) - 1
    margin_y = int(halo_y * dbu) - 1
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        cell = inst.getBBox()
        for bank in banks:
            box = bank.getBBox()
            if (cell.xMax() > box.xMin() - margin_x and cell.xMin() < box.xMax() + margin_x
                    and cell.yMax() > box.yMin() - margin_y and cell.yMin() < box.yMax() + margin_y):
                intruders.append(inst.getName())
                break
    report.rule("keep-outs", not intruders,
                f"no cell within {halo_x} x {halo_y} um of a bank" if not intruders
                else f"{len(intruders)} cells in a bank's keep-out, e.g. {intruders[0]}")

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.rule("placed", not unplaced,
                "every instance placed" if not unplaced else f"{len(unplaced)} unplaced, e.g. {unplaced[0]}")


def check_scan(report, block, spec):
    flops = [inst for inst in block.getInsts()
             if fnmatch.fnmatch(inst.getMaster().getName(), SCAN_MASTER)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    report.rule("scan flops", flops and not plain,
                f"{len(flops)} SDFH, {len(plain)} flops or latches without scan")

    enable_bad = [inst.getName() for inst in flops
                  if inst.findITerm("SE").getNet() is None
                  or source_port(inst.findITerm("SE").getNet()) != spec["scan_enable"]]
    report.rule("scan enable", not enable_bad,
                f"every SE on {spec['scan_enable']}" if not enable_bad
                else f"{len(enable_bad)} SE pins off {spec['scan_enable']}, e.g. {enable_bad[0]}")

    # Hold repair buffers some flop outputs that also feed the next SI, so a hop is looked
    # up from the net in front of its buffers.
    hop_buffers = spec.get("hop_buffers", False)
    by_si_net = {}
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        if net is not None:
            if hop_buffers:
                net = behind_buffers(net)
            by_si_net.setdefault(net.getName(), []).append(inst)

    chains = []
    problems = []
    scan_inputs = sorted((b for b in block.getBTerms()
                          if b.getIoType() == "INPUT" and fnmatch.fnmatch(b.getName(), "scan_in*")),
                         key=lambda b: b.getName())
    visited = set()
    for bterm in scan_inputs:
        net = bterm.getNet() if hop_buffers else forward_through_buffers(bterm.getNet())
        members = []
        while True:
            nxt = by_si_net.get(net.getName(), [])
            if len(nxt) != 1:
                if len(nxt) > 1:
                    problems.append(f"{len(nxt)} SI pins on {net.getName()}")
                break
            inst = nxt[0]
            if inst.getName() in visited:
                problems.append(f"loop at {inst.getName()}")
                break
            visited.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        end = output_port(net) if members and net is not None else None
        if members:
            chains.append((bterm.getName(), end, members))

    report.rule("chain count", len(chains) == spec["scan_chains"] and all(c[1] for c in chains),
                ", ".join(f"{start}->{end or 'open'} {len(m)}" for start, end, m in chains) or "no chains")

    loose = len(flops) - len(visited)
    report.rule("chain coverage", loose == 0 and not problems,
                f"{len(visited)} of {len(flops)} scan flops in chains"
                + (f"; {'; '.join(problems[:3])}" if problems else ""))

    mixed = []
    clocks_seen = set()
    per_clock = {}
    for start, _end, members in chains:
        clocks = {source_port(inst.findITerm("CLK").getNet()) for inst in members}
        clocks_seen |= clocks
        if len(clocks) != 1:
            mixed.append(f"{start}: {sorted(str(c) for c in clocks)}")
        else:
            clock = str(next(iter(clocks)))
            per_clock[clock] = per_clock.get(clock, 0) + 1
    expected = spec.get("chains_per_clock")
    counted = expected is None or per_clock == expected
    detail = (f"one clock per chain ({', '.join(sorted(str(c) for c in clocks_seen))})"
              if not mixed else "; ".join(mixed))
    if expected is not None:
        detail += "; chains per clock " + ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items()))
        detail += "" if counted else " against " + ", ".join(f"{c} {n}" for c, n in sorted(expected.items()))
    report.rule("chain clocks", chains and not mixed and clocks_seen <= spec["scan_clocks"] and counted, detail)

    bad_ends = [f"{start} ends on {m[-1].getName()}" for start, _end, m in chains
                if fnmatch.fnmatch(m[-1].getName(), spec["first_stage"])]
    report.rule("chain ends", chains and not bad_ends,
                "no chain ends on a synchronizer first stage" if not bad_ends else "; ".join(bad_ends))


def is_standard_cell(master):
    if master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        return False
    return not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def check_slvt(report, block, spec):
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    limit = spec["slvt_pct"]
    report.rule("slvt share", bool(cells) and share <= limit,
                f"{slvt} of {len(cells)} standard cells SLVT, {share:.1f}% (at most {limit}%, "
                "taps, fillers and macros not counted)")


def edge_of(die, box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def signal_pin_boxes(inst):
    return [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]


def check_top_pins(report, block, spec):
    die = block.getDieArea()
    wrong_edge = []
    wrong_layer = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = next((group for group in spec["pin_groups"]
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[2])), None)
        if group is None:
            wrong_edge.append(f"{name} has no edge in the rules")
            continue
        edge, layer, _patterns = group
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong_edge.append(f"{name} unplaced")
            continue
        edges = {edge_of(die, box) for box in boxes}
        layers = {box.getTechLayer().getName() for box in boxes}
        if edges != {edge}:
            wrong_edge.append(f"{name} on the {'/'.join(sorted(edges))} edge, not {edge}")
        if layers != {layer}:
            wrong_layer.append(f"{name} on {'/'.join(sorted(layers))}, not {layer}")
        counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("south", "north", "west", "east"))
    report.rule("pin edges", counts and not wrong_edge,
                f"signal pins {summary}" if not wrong_edge
                else f"{len(wrong_edge)} pins: {'; '.join(wrong_edge[:5])}")
    report.rule("pin layers", counts and not wrong_layer,
                "south and north on M5, apb and its clock on M4, pass-through on M6" if not wrong_layer
                else f"{len(wrong_layer)} pins: {'; '.join(wrong_layer[:5])}")


def check_partitions(report, block, spec):
    die = block.getDieArea()
    core = block.getCoreArea()
    master = spec["partition_master"]
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == master}
    expected = spec["partitions"]
    report.rule("partition count", sorted(found) == sorted(expected),
                f"{len(found)} {master}: {', '.join(sorted(found)) or 'none'}")

    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    places = []
    pins = []
    margin = block.getDbUnitsPerMicron()
    for name, (row, column, orient) in sorted(expected.items()):
        inst = found.get(name)
        if inst is None:
            places.append(f"no {name}")
            continue
        box = inst.getBBox()
        actual_row = "north" if (box.yMin() + box.yMax()) / 2 > middle_y else "south"
        actual_column = "west" if (box.xMin() + box.xMax()) / 2 < middle_x else "east"
        if not inst.isPlaced():
            places.append(f"{name} unplaced")
        if (actual_row, actual_column, inst.getOrient()) != (row, column, orient):
            places.append(f"{name} {actual_row}-{actual_column} in {inst.getOrient()}, not {row}-{column} in {orient}")
        if (box.xMin() < core.xMin() or box.xMax() > core.xMax()
                or box.yMin() < core.yMin() or box.yMax() > core.yMax()):
            places.append(f"{name} outside the core")

        boxes = signal_pin_boxes(inst)
        inner = box.xMax() if column == "west" else box.xMin()
        if not boxes:
            pins.append(f"{name} has no connected pins")
        elif column == "west" and min(pin.xMin() for pin in boxes) < inner - margin:
            pins.append(f"{name} has pins {microns(block, inner - min(p.xMin() for p in boxes)):.2f} um off its east edge")
        elif column == "east" and max(pin.xMax() for pin in boxes) > inner + margin:
            pins.append(f"{name} has pins {microns(block, max(p.xMax() for p in boxes) - inner):.2f} um off its west edge")

    report.rule("partition places", not places,
                ", ".join(f"{name} {row}-{column} {orient}" for name, (row, column, orient) in sorted(expected.items()))
                + ", inside the core" if not places else "; ".join(places))
    report.rule("partition pins", not pins,
                "every partition's pins within 1 um of its edge on the middle column"
                if not pins else "; ".join(pins))
    return found


def check_arms(report, block, spec, partitions):
    expected = spec["partitions"]
    limit = spec["arm_max_um"]
    problems = []
    widths = []
    for column in ("west", "east"):
        north = next((name for name, place in expected.items() if place[:2] == ("north", column)), None)
        south = next((name for name, place in expected.items() if place[:2] == ("south", column)), None)
        if north not in partitions or south not in partitions:
            problems.append(f"no partition pair in the {column} column")
            continue
        upper = partitions[north].getBBox()
        lower = partitions[south].getBBox()
        x0 = max(upper.xMin(), lower.xMin())
        x1 = min(upper.xMax(), lower.xMax())
        width = microns(block, upper.yMin() - lower.yMax())
        widths.append(f"{column} {width:.3f} um")
        if x1 <= x0:
            problems.append(f"{north} is not over {south}")
        if not 0 < width <= limit:
            problems.append(f"{column} arm {width:.3f} um wide")
        for inst in block.getInsts():
            box = inst.getBBox()
            if (inst.getMaster().isBlock() and box.xMax() > x0 and box.xMin() < x1
                    and box.yMax() > lower.yMax() and box.yMin() < upper.yMin()):
                problems.append(f"{inst.getName()} in the {column} arm")
    report.rule("spine arms", not problems,
                f"{', '.join(widths)} between the north and south partitions, no macro in them (at most {limit} um)"
                if not problems else "; ".join(problems))


def check_srams(report, block, spec, partitions):
    master = spec["sram_master"]
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    report.rule("sram count", len(srams) == spec["srams"], f"{len(srams)} {master}")
    if not srams:
        return

    expected = spec["partitions"]
    west = [partitions[name].getBBox().xMax() for name, place in expected.items()
            if place[1] == "west" and name in partitions]
    east = [partitions[name].getBBox().xMin() for name, place in expected.items()
            if place[1] == "east" and name in partitions]
    problems = []
    if len(west) != 2 or len(east) != 2:
        problems.append("the middle column has no partitions on both sides")
        left, right = core.xMin(), core.xMax()
    else:
        left, right = max(west), min(east)

    margin = block.getDbUnitsPerMicron()
    low, high = spec["channel_um"]
    partners = set()
    pairs = 0
    for inst in srams:
        box = inst.getBBox()
        if box.xMin() < left or box.xMax() > right or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} outside the middle column")
        orient = inst.getOrient()
        if orient not in ("MY", "R0"):
            problems.append(f"{inst.getName()} in {orient}")
            continue
        pins = signal_pin_boxes(inst)
        if orient == "MY" and pins and min(pin.xMin() for pin in pins) < box.xMax() - margin:
            problems.append(f"{inst.getName()} (MY) has pins away from its east edge")
        if orient == "R0" and pins and max(pin.xMax() for pin in pins) > box.xMin() + margin:
            problems.append(f"{inst.getName()} (R0) has pins away from its west edge")
        if orient != "MY":
            continue
        candidates = [other for other in srams if other.getOrient() == "R0"
                      and other.getBBox().yMin() == box.yMin() and other.getBBox().xMin() > box.xMax()]
        if not candidates:
            problems.append(f"{inst.getName()} (MY) has no R0 macro east of it")
            continue
        partner = min(candidates, key=lambda other: other.getBBox().xMin())
        gap = microns(block, partner.getBBox().xMin() - box.xMax())
        if not low <= gap <= high:
            problems.append(f"channel {gap:.2f} um beside {inst.getName()}")
        if partner.getName() in partners:
            problems.append(f"{partner.getName()} faces two MY macros")
        partners.add(partner.getName())
        pairs += 1
    if pairs * 2 != len(srams):
        problems.append(f"{pairs} MY and R0 pairs for {len(srams)} macros")
    report.rule("sram pairs", not problems,
                f"{pairs} MY and R0 pairs, pins facing an 8 um channel, in the middle column"
                if not problems else "; ".join(problems[:5]))


def check_placed(report, block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.rule("placed", not unplaced,
                "every instance placed" if not unplaced else f"{len(unplaced)} unplaced, e.g. {unplaced[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"ERROR no database {args.odb}")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"ERROR {args.odb} holds no block")
        return 2

    overrides = []
    partition_master = LEVELS.get(block.getName(), {}).get("partition_master")
    if partition_master:
        master = db.findMaster(partition_master)
        if master is None:
            print(f"ERROR {args.odb} holds no {partition_master}")
            return 2
        dbu = block.getDbUnitsPerMicron()
        overrides.append(f"PARTITION_SIZE={master.getWidth() / dbu:g} {master.getHeight() / dbu:g}")

    try:
        settings = make_variables(args.config, ["DESIGN_NAME", "DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER",
                                                "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                                                "DETAIL_PLACEMENT_ARGS"], overrides)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"ERROR cannot read the settings in {args.config}: {error}")
        return 2
    design = settings.get("DESIGN_NAME", "")
    if design not in LEVELS:
        print(f"ERROR no floorplan rules for level '{design}'")
        return 2
    if block.getName() != design:
        print(f"ERROR {args.odb} holds no block {design}")
        return 2

    spec = LEVELS[design]
    report = Report()
    check_outline(report, block, spec, settings)
    check_layers(report, block, spec, settings)
    if "legalization_um" in spec:
        check_legalization(report, spec, settings)
    if "partitions" in spec:
        check_top_pins(report, block, spec)
        partitions = check_partitions(report, block, spec)
        check_arms(report, block, spec, partitions)
        check_srams(report, block, spec, partitions)
        check_placed(report, block)
    else:
        check_pins(report, block, spec)
        check_macros(report, block, spec, settings)
    check_scan(report, block, spec)
    check_slvt(report, block, spec)

    if report.failed:
        print(f"FLOORPLAN CHECK FAILED: {report.failed} rule(s)")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
