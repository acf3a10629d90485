#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py  Outline, macros and pins of the slice and the top
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
from random import Random

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID = 0.001

# SRAM placement grid and the gap inside a back-to-back SRAM pair
SRAM_Y_GRID = 2.16
SRAM_PAIR_GAP = 0.073

# Slice origin grid at the top: the slice's pins lie on its own M3 and M5
# tracks (x pitches 0.036 and 0.048 um) and M4 and M6 tracks (y pitches 0.048
# and 0.064 um), so the origin steps by the least common multiple of each
# pair and every pin lands on a top track.
SLICE_X_GRID = 0.144
SLICE_Y_GRID = 0.192

# Slice M6 supply straps of flow/pdn.tcl: first strap's y in the die, pitch,
# and the span of one VDD and VSS pair (2 x 0.288 um straps, 0.096 um apart)
STRAP_Y0 = 2.44
STRAP_PITCH = 4.32
STRAP_SPAN = 0.672


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def micron(value):
    return f"{round(value, 3):.3f}"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


# ----------------------------------------------------------------------------
# Slice outline
# ----------------------------------------------------------------------------
# The top is a row of N slices with gaps g and channels c around it, and its
# width is `aspect` times its height.  With the slice area A fixed:
#   2c + N w + (N - 1) g = aspect (2c + h)  and  w h = A
# give a quadratic in the slice width w.
def slice_shape(area, slices, gap, channel, aspect):
    linear = slices * gap - gap + 2 * channel - aspect * 2 * channel
    width = (-linear + math.sqrt(linear ** 2 + 4 * slices * aspect * area)) / (2 * slices)
    return width, area / width


def plan_slice(args, sizes):
    count = json.load(open(args.count))
    scan_growth = sizes["SDFHx1_ASAP7_75t_L"][0] * ROW_HEIGHT - sizes["DFFHQNx1_ASAP7_75t_L"][0] * ROW_HEIGHT
    cell_area = count["cell_area_um2"] + count["registers"] * scan_growth
    placed_area = cell_area * args.growth

    macros = {}
    for master, number in count["macros"].items():
        width, height = sizes[master]
        macros[master] = {"count": number, "width": width, "height": height}
    macro_area = sum(m["count"] * m["width"] * m["height"] for m in macros.values())

    # Taps are counted at one tap every 25 um of every row.
    utilization = args.utilization / 100.0
    core_area = (placed_area + macro_area) / utilization
    core_area *= 1.0 + sizes["TAPCELL_ASAP7_75t_L"][0] / 25.0 / utilization
    core_w, core_h = slice_shape(core_area, args.num_slices, args.slice_gap, args.channel, args.aspect)

    # Both SRAM columns must fit in the height, with room for the logic band.
    staging_h = macros["fakeram_256x128"]["height"]
    lower_h = max(macros["fakeram_256x64"]["height"], macros["fakeram7_256x32"]["height"])
    core_h = max(core_h, staging_h + lower_h + 2 * args.halo + 10.0)
    core_w = core_area / core_h

    margin = args.core_margin
    core_w = snap_up(core_w, SITE_WIDTH)
    core_h = snap_up(core_h, ROW_HEIGHT)
    die_w = snap_up(core_w + 2 * margin, 0.096)
    die_h = snap_up(core_h + 2 * margin, 0.192)
    core = [margin, margin, margin + core_w, margin + core_h]

    # SRAMs: the staging pair back to back against the north edge, the
    # validity and metadata pair back to back against the south edge, with
    # pins facing outward into the logic on both sides.
    seam = snap_down(die_w / 2, SITE_WIDTH)
    stage_w = macros["fakeram_256x128"]["width"]
    valid_w, valid_h = macros["fakeram7_256x32"]["width"], macros["fakeram7_256x32"]["height"]
    meta_w, meta_h = macros["fakeram_256x64"]["width"], macros["fakeram_256x64"]["height"]
    # The SRAMs stand on a 2.16 um grid (8 rows, 45 M4 tracks), so that their
    # M4 pins lie on the routing tracks; off it the router finds no access.
    north_y = snap_down(core[3] - staging_h, SRAM_Y_GRID)
    south_y = snap_up(core[1], SRAM_Y_GRID)
    placement = [
        {"master": "fakeram_256x128", "index": 0, "x": seam - stage_w, "y": north_y, "orient": "R0"},
        {"master": "fakeram_256x128", "index": 1, "x": seam, "y": north_y, "orient": "MY"},
        {"master": "fakeram7_256x32", "index": 0, "x": seam - valid_w, "y": south_y, "orient": "R0"},
        {"master": "fakeram_256x64", "index": 0, "x": seam, "y": south_y, "orient": "MY"},
    ]
    # The west SRAM of each back-to-back pair steps west by more than the M4
    # wide-metal spacing (0.072 um), which the two obstructions would break;
    # the step is taken before snapping down to the site grid, so the gap
    # that is left is never below it.
    for place in placement:
        step = SRAM_PAIR_GAP if place["orient"] == "R0" else 0.0
        place["x"] = round(snap_down(place["x"] - step, SITE_WIDTH), 3)
        place["y"] = round(place["y"], 3)
        place["width"], place["height"] = sizes[place["master"]]

    # The lanes and chains pass through the slice from the west edge to the
    # east edge, each pin at the height of its partner. Lane 0 takes the south
    # half of both edges and lane 1 the north half, on M4 in bit order, so
    # that the top can build each lane's path bit by bit at the height of its
    # pins. The write and metadata chains take the full height on M6 between
    # the supply straps, the lower half of the write data bytes at the south,
    # the upper half at the north and the chains' control in the middle. Scan
    # lines leave by the north edge, clock, reset, test and the slice's own
    # status lines by the south edge, clear of the SRAMs.
    stage_left = seam - stage_w - args.halo
    stage_right = seam + stage_w + args.halo
    lower_left = seam - valid_w - args.halo
    lower_right = seam + meta_w + args.halo
    edge_low = core[1] + 1.0
    edge_high = core[3] - 1.0
    middle = (edge_low + edge_high) / 2
    # M6 pins keep 0.2 um from the straps on either side.
    free = []
    bottom = edge_low
    strap = STRAP_Y0
    while bottom < edge_high:
        top = min(strap - 0.2, edge_high)
        if top > bottom:
            free.append([round(bottom, 3), round(top, 3)])
        bottom = strap + STRAP_SPAN + 0.2
        strap += STRAP_PITCH
    pins = {
        "north": {"patterns": ["scan_in*", "scan_out*"],
                  "regions": [f"top:2-{micron(stage_left)}", f"top:{micron(stage_right)}-{micron(die_w - 2)}"]},
        "south": {"patterns": ["clk", "rst_n", "scan_en", "bist_*", "hold", "busy", "busy_in*", "mdreq_stall",
                               "done", "slice_id*"],
                  "regions": [f"bottom:2-{micron(lower_left)}", f"bottom:{micron(lower_right)}-{micron(die_w - 2)}"]},
        "pass": [
            {"name": "lane 0", "west": ["lane0_in_"], "east": ["lane0_out_"], "layer": "M4",
             "windows": [[round(edge_low, 3), round(middle, 3)]]},
            {"name": "lane 1", "west": ["lane1_in_"], "east": ["lane1_out_"], "layer": "M4",
             "windows": [[round(middle, 3), round(edge_high, 3)]]},
            {"name": "chains", "west": ["chain_in_", "mdreq_in_", "mdrsp_out_"],
             "east": ["chain_out_", "mdreq_out_", "mdrsp_in_"], "layer": "M6", "bytes": "chain_in_",
             "windows": free},
        ],
    }

    # The input unit stands between the lane pins and the staging SRAMs, clear
    # of a strip along the west SRAM's pins, which the stage unit drives, and
    # of a strip along the edge for the port buffers. Below its block a narrow
    # strip along the edge takes the slot registers of lane 0 at their pins.
    # Left alone, the placer puts the unit on either side of the SRAMs from
    # run to run. A region keeps every other cell out, the clock and repair
    # buffers of its own cells included, so it is cut into bands of rows with
    # a gap between them for those buffers.
    x0, x1 = core[0] + args.port_strip, stage_left - args.sram_strip
    y_low = north_y - args.input_reach
    strips = []
    top = core[3]
    while top - args.region_band > edge_low - args.region_band / 2:
        right = x1 if top - args.region_band > y_low else x0 + args.slot_strip
        strips.append([round(x0, 3), round(max(top - args.region_band, core[1]), 3), round(right, 3), round(top, 3)])
        top -= args.region_band + args.region_gap
    regions = [{"name": "input_unit", "prefix": "u_input.", "boxes": strips}]

    return {
        "level": "slice",
        "num_slices": args.num_slices,
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [round(v, 3) for v in core],
        "cells": count["cells"],
        "registers": count["registers"],
        "synth_cell_area_um2": count["cell_area_um2"],
        "scan_cell_area_um2": round(cell_area, 3),
        "placed_cell_area_estimate_um2": round(placed_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "target_utilization_pct": args.utilization,
        "macros": placement,
        "halo": args.halo,
        "pins": pins,
        "regions": regions,
        "max_routing_layer": "M6",
    }


# ----------------------------------------------------------------------------
# Top unit areas and seeds
# ----------------------------------------------------------------------------
# The top is synthesized with its units kept as modules, so every cell carries
# the instance path of its unit. Each unit gets an area next to the slice pins
# it drives, sized from its cells at the region density, and its cells start
# global placement there. Registers of the pipelines that cross the strip
# start at their share of the way between both ends.
LANE_STAGE = re.compile(r"gen_lane\[(\d)\]\.gen_stage\[(\d)\]\.")
WRITE_BYTE = re.compile(r"(?:data_q|word_q|wr_data|e1_data)\[(\d+)\]\$")
WRITE_STROBE = re.compile(r"(?:strb_q|wr_strb|e1_strb|m_strb)\[(\d+)\]\$")
MERGE_WORD = re.compile(r"gen_merge_word\[(\d+)\]\.word_q\[(\d+)\]\$")
GATED_BYTE = re.compile(r"gen_(?:capture_|out_)?word\[(\d+)\]\.data_q\[(\d+)\]\$")
GATED_STROBE = re.compile(r"gen_(?:capture_|out_)?word\[(\d+)\]\.strb_q\[(\d+)\]\$")
LANE_FIELD = re.compile(r"(?:stage1_|stage2_|out_)(data|mask0|mask1|tile0|tile1|slice0|slice1|row|kind)\[(\d+)\]\$")
# Height of the gap's end where each lane's mapper control starts (um)
MAPPER_GAP_SPAN = 40.0
# Register stages of the stall from the east end to a slice pin (junco_drw.sv)
STALL_STAGES = 2
WEST_CONTROL = ("u_job_control/", "u_bist_ctrl/", "u_chain_head/", "u_apb_regs.", "u_cdc.", "u_reset.",
                "u_apb_clock_mux")


# Pin places of a block's LEF, lower left corner of the first shape
def lef_pins(path):
    pins = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1", open(path).read(), re.S):
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)", match[2])
        if rect:
            pins[match[1]] = (float(rect[1]), float(rect[2]))
    return pins


# Output pins of every cell of some LEF files
def lef_outputs(paths):
    outputs = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
    return outputs


# Leaf cells of the synthesized top by instance path, with their area, whether
# they are registers, and the nets of their own module that they touch. Given
# the cells' output pins, each cell also lists the nets that it drives.
def netlist_cells(path, sizes, outputs=None):
    modules = {}
    ports = {}
    module = None
    instance = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            modules[module] = []
            ports[module] = set()
        elif words[0] == "endmodule":
            module = None
        elif module and words[0] == "output":
            ports[module].add(words[-1].rstrip(";"))
        elif module and len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "assign") \
                and (words[1].startswith("\\") or re.match(r"[\w$]+$", words[1])) and line.rstrip().endswith("("):
            instance = (words[0], words[1].lstrip("\\"), [])
            modules[module].append(instance)
        elif instance and words[0].startswith("."):
            net = re.match(r"\.(\w+)\((.*)\),?$", line.strip())
            if net and net[2]:
                instance[2].append((net[1], net[2].strip()))

    cells = []

    def walk(module, prefix):
        for master, name, pins in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/")
            elif master in sizes:
                width, height = sizes[master]
                register = master.startswith(("DFF", "SDF"))
                nets = [prefix + net for _, net in pins]
                if outputs is None:
                    cells.append((prefix + name, width * height, register, nets))
                    continue
                driven = [prefix + net for pin, net in pins if pin in outputs.get(master, ())]
                cells.append((prefix + name, width * height, register, nets, driven))
                # Nets are named within their module, so a net that leaves
                # through an output port gets a load of no area in its place.
                for net in driven:
                    if net[len(prefix):].split("[")[0] in ports[module]:
                        cells.append((f"{net}:port", 0.0, False, [net], []))

    walk("junco_drw", "")
    return cells


# A write port logic cell joins a data half when every register and cell next
# to it on a net of at most 40 pins lies in that half. The multiplexer trees
# are a few cells deep, so a few passes reach their middle. The rest is the
# port's control and stays in the east strip.
def write_port_halves(cells, groups):
    pins = {}
    for name, _, _, nets in cells:
        if name.startswith("u_write_port/"):
            for net in nets:
                pins.setdefault(net, []).append(name)
    logic = [(name, nets) for name, _, register, nets in cells if name.startswith("u_write_port/") and not register]
    for _ in range(4):
        for name, nets in logic:
            if name in groups:
                continue
            near = {groups.get(other) for net in nets if len(pins[net]) <= 40 for other in pins[net]}
            near.discard(None)
            if len(near) == 1 and near <= {"east_north", "east_south"}:
                groups[name] = near.pop()
    for name, _ in logic:
        groups.setdefault(name, "east")


# Byte of a write port data or strobe register, or None for its control
def write_port_byte(name):
    local = name.split("/", 1)[1]
    byte = None
    if MERGE_WORD.search(local):
        word, bit = (int(v) for v in MERGE_WORD.search(local).groups())
        byte = (64 * word + bit) // 8
    elif GATED_BYTE.search(local):
        word, bit = (int(v) for v in GATED_BYTE.search(local).groups())
        byte = 8 * word + bit // 8
    elif GATED_STROBE.search(local):
        word, bit = (int(v) for v in GATED_STROBE.search(local).groups())
        byte = 8 * word + bit
    elif WRITE_BYTE.search(local):
        byte = int(WRITE_BYTE.search(local)[1]) // 8
    elif WRITE_STROBE.search(local):
        byte = int(WRITE_STROBE.search(local)[1])
    if local.startswith("source_low_q"):
        byte = 0
    elif local.startswith("source_high_q"):
        byte = 32
    return byte


# The write port's bytes 0..31 go to the south channel and 32..63 to the north
# channel, with their output pins on the same half of the east edge, and each
# half takes its own copy of the output register's source. The control stays
# in the east strip.
def write_port_group(name):
    byte = write_port_byte(name)
    if byte is None:
        return "east"
    return "east_south" if byte < 32 else "east_north"


def group_of(name, register):
    if name.startswith("gen_ingress["):
        lane = name[len("gen_ingress[")]
        unit = name.split("/", 1)[0].split(".")[1]
        if unit == "u_port":
            return f"lane{lane}_port"
        if unit == "u_rotator":
            return f"lane{lane}_rotator"
        return f"lane{lane}_mapper"
    for lane in (0, 1):
        if name.startswith(f"u_distributor/u_lane{lane}_stage/"):
            return f"lane{lane}_mapper"
    stage = LANE_STAGE.match(name)
    if stage:
        return f"lane{stage[1]}_stage{int(stage[2]) + 1}"
    if name.startswith("u_distributor/"):
        return "west"
    if name.startswith(WEST_CONTROL):
        return "west_control"
    if name.startswith("u_md_port/"):
        return "east"
    if name.startswith("u_write_port/"):
        return write_port_group(name) if register else None
    return None


# Place of a pipeline register as a share of the way from its source to its
# sink, given as an x and a channel (0 north, 1 south, None the east strip).
def pipeline_point(name, ends):
    west, east, slice_x = ends
    stage = re.search(r"(?:pipe|stage)\[(\d+)\]", name)
    index = int(stage[1]) if stage else 0

    def between(source, sink, share):
        return source + share * (sink - source)

    match = re.match(r"gen_slice\[(\d+)\]\.(\w+?)(\d)?\[", name)
    if match:
        k = int(match[1])
        field = match[2]
        if field == "busy_stage":
            other = int(re.search(r"busy_stage\d\[(\d+)\]", name)[1])
            step = int(match[3])
            return between(slice_x[other], slice_x[k], step / 2), 1
        if field in ("done_pipe", "fail_pipe"):
            return between(slice_x[k], west, index / 2), 1
        return between(west, slice_x[k], (index + 1) / 2), 1
    match = re.match(r"(md_base_pipe|base_pipe)\[(\d+)\]", name)
    if match:
        stage = int(match[2])
        if stage == 3:
            return east, None
        return between(west, east, (stage + 1) / 4), 0 if match[1] == "base_pipe" else 1
    match = re.match(r"empty_pipe\[(\d+)\]", name)
    if match:
        return between(east, west, int(match[1]) / 3), 0
    match = re.match(r"u_reset\.gen_slice\[(\d+)\]\.slice_pipe\[(\d)\]", name)
    if match:
        return between(west, slice_x[int(match[1])], (int(match[2]) + 1) / 2), 1
    match = re.match(r"u_reset\.east_pipe\[(\d)\]", name)
    if match:
        return between(west, east, (int(match[1]) + 1) / 2), 1
    match = re.match(r"u_stall_tree/gen_slice\[(\d+)\]\.\w+_pipe\[(\d)\]", name)
    if match:
        return between(east, slice_x[int(match[1])], (int(match[2]) + 1) / STALL_STAGES), 1
    match = re.match(r"u_stall_tree/head_pipe\[(\d)\]", name)
    if match:
        return between(east, west, (int(match[1]) + 1) / (STALL_STAGES + 1)), 1
    if name.startswith("u_stall_tree/"):
        return east, 1
    return None


def plan_regions(args, slices, die_w, die_h):
    sizes = lef_sizes(os.environ["SC_LEF"].split())
    scan_growth = (sizes["SDFHx1_ASAP7_75t_L"][0] - sizes["DFFHQNx1_ASAP7_75t_L"][0]) * ROW_HEIGHT
    netlist = os.path.join(os.path.dirname(args.count), "netlist.v")
    cells = netlist_cells(netlist, sizes)

    first, last = slices[0], slices[-1]
    south_top = first["y"]
    north_bottom = first["y"] + first["height"]
    west_right = first["x"]
    east_left = last["x"] + last["width"]
    row_band = snap_down(south_top - args.top_halo_y, ROW_HEIGHT)
    strip_width = snap_down(west_right - args.top_halo_x, SITE_WIDTH)
    # The control pins of a slice lie on its south edge, some 40 % of the way
    # along it from the west.
    ends = (west_right / 2, (east_left + die_w) / 2, [s["x"] + s["width"] * 0.4 for s in slices])

    pipeline = []
    groups = {}
    for name, _, register, _ in cells:
        point = pipeline_point(name, ends) if register or name.startswith("u_stall_tree/") else None
        if point:
            pipeline.append((name, point))
            continue
        group = group_of(name, register)
        if group:
            groups[name] = group
    write_port_halves(cells, groups)

    area = {}
    grouped = []
    registers = {name for name, _, register, _ in cells if register}
    for name, cell_area, register, _ in cells:
        if name in groups:
            placed = (cell_area + (scan_growth if register else 0.0)) * args.growth
            area[groups[name]] = area.get(groups[name], 0.0) + placed
            grouped.append((name, groups[name]))

    density = args.region_density

    def channel(lane):
        return (north_bottom, die_h) if lane == 0 else (0.0, south_top)

    def length(group):
        return snap_up(area[group] / density / row_band, SITE_WIDTH)

    middle = (south_top + north_bottom) / 2
    control_half = area["west_control"] / density / strip_width / 2
    regions = []
    # Each lane's port stands in the west strip next to its channel, with
    # its rotator beside it (the seeds below). The channel's west end up to
    # the first lane pin of slice 0 is left to the mapper's logic. The lane's
    # field registers of the mapper and of the first lane stage start over
    # their own slice 0 pins, so the lane leaves them bit by bit, and the
    # mapper's other registers start in the wide gap after slice 0 with the
    # distributor, which serves both lanes.
    pins = lef_pins(args.slice_lef)
    lane_span = {}
    band = {}
    for lane in (0, 1):
        low, high = channel(lane)
        xs = [x for name, (x, _) in pins.items() if name.startswith(f"lane{lane}_")]
        rotator_right = snap_down(first["x"] + min(xs) - 0.5, SITE_WIDTH)
        # The registers of the lane's fields stand over the pins that they
        # feed, so the mapper ends at slice 0's last lane pin.
        mapper_right = snap_up(first["x"] + max(xs) + 1.0, SITE_WIDTH)
        lane_span[lane] = (min(xs), max(xs), rotator_right, mapper_right)
        regions.append({"name": f"lane{lane}_rotator", "boxes": [[0.0, low, rotator_right, high]]})
        regions.append({"name": f"lane{lane}_mapper", "boxes": [[rotator_right, low, mapper_right, high]]})
        band[lane] = area[f"lane{lane}_port"] / density / strip_width
        port_low = north_bottom - band[lane] if lane == 0 else south_top
        regions.append({"name": f"lane{lane}_port", "boxes": [[0.0, port_low, west_right, port_low + band[lane]]]})
    gap_left = first["x"] + first["width"]
    gap_right = slices[1]["x"]
    regions.append({"name": "west", "boxes": [[gap_left, south_top, gap_right, north_bottom]]})
    regions.append({"name": "west_control",
                    "boxes": [[0.0, middle - control_half, west_right, middle + control_half]]})
    regions.append({"name": "east", "boxes": [[east_left, south_top, die_w, north_bottom]],
                    "capacity": strip_width * (north_bottom - south_top) * density})
    east_reach = {}
    for group, lane in (("east_north", 0), ("east_south", 1)):
        low, high = channel(lane)
        east_reach[lane] = die_w - snap_up(area[group] / args.east_density / row_band, SITE_WIDTH)
        regions.append({"name": group, "boxes": [[east_reach[lane], low, die_w, high]]})

    # Lane stages 2 and 3 feed the slices that read them and the next stage,
    # all east of them, so each stands over the lane pins of its first
    # reader: its field registers over their own pins (seeds below), the rest
    # of it from that slice's first lane pin on.
    count = len(slices)
    first_reader = {1: slices[0]}
    for stage in (2, 3):
        first_reader[stage] = [s for s in slices if (3 * s["index"]) // count == stage - 1][0]
    for lane in (0, 1):
        low, high = channel(lane)
        xs = [x for name, (x, _) in pins.items() if name.startswith(f"lane{lane}_")]
        for stage in (2, 3):
            left = first_reader[stage]["x"] + min(xs)
            regions.append({"name": f"lane{lane}_stage{stage}",
                            "boxes": [[left, low, left + length(f"lane{lane}_stage{stage}"), high]]})

    for region in regions:
        region["area_um2"] = round(area.get(region["name"], 0.0), 1)
        region["boxes"] = [[round(v, 3) for v in box] for box in region["boxes"]]
        if region.get("capacity") is not None and region["area_um2"] > region["capacity"]:
            sys.exit(f"region {region['name']}: {region['area_um2']:.0f} um2 of cells over "
                     f"{region['capacity']:.0f} um2 at density {density}")

    # Seeds, drawn the same way on every run. The write port takes its beats
    # in and sends them out at the east end, so it is bit-sliced: each byte's
    # capture, merge, entry and output registers start in a column of their
    # own across the channel, bytes 0 and 32 at the east end, and its
    # multiplexers start at the mean place of their registers. Only the words'
    # copies and the control then run along the channel. The output source
    # copies start at the middle column.
    random = Random(1)
    boxes = {region["name"]: region["boxes"][0] for region in regions}
    seeds = []
    for name, group in grouped:
        x0, y0, x1, y1 = boxes[group]
        stage = LANE_STAGE.match(name)
        field = LANE_FIELD.search(name) if name in registers else None
        if stage and field:
            # A lane stage's register starts over its bit's pin on the first
            # slice that reads the stage, so the lane only runs east.
            lane, index = int(stage[1]), int(stage[2]) + 1
            pin = f"lane{lane}_{field[1]}[{field[2]}]"
            pin_x = first_reader[index]["x"] + pins[pin if pin in pins else f"lane{lane}_{field[1]}"][0]
            seeds.append((name, pin_x + random.uniform(-0.5, 0.5), random.uniform(y0, y1 - 0.3)))
            continue
        if group.endswith("_mapper"):
            if name not in registers:
                continue
            lane = group[4]
            field = LANE_FIELD.search(name)
            if field:
                pin = f"lane{lane}_{field[1]}[{field[2]}]"
                pin_x = pins[pin if pin in pins else f"lane{lane}_{field[1]}"][0]
                low_x, high_x, x0, x1 = lane_span[int(lane)]
                x = first["x"] + pin_x
                seeds.append((name, x + random.uniform(-0.5, 0.5), random.uniform(y0, y1 - 0.3)))
                continue
            if name.startswith("gen_ingress"):
                # The mapper's other registers (address, window check and the
                # next slot's fields) feed the distributor, so they start in
                # the gap at their lane's end of it.
                gap_x0, gap_y0, gap_x1, gap_y1 = boxes["west"]
                x0, x1 = gap_x0 + 1.0, gap_x1 - 1.0
                y0, y1 = (gap_y1 - MAPPER_GAP_SPAN, gap_y1) if lane == "0" else (gap_y0, gap_y0 + MAPPER_GAP_SPAN)
        if group.endswith("_rotator"):
            # The rotator starts in the west strip next to its port, and sends
            # its beat into the channel already rotated.
            port_x0, port_y0, port_x1, port_y1 = boxes[group.replace("rotator", "port")]
            x0, x1 = 0.0, port_x1 - 1.0
            band_height = area[group] / density / strip_width
            y0, y1 = (port_y0 - band_height, port_y0) if group.startswith("lane0") else (port_y1, port_y1 + band_height)
        if group in ("east_north", "east_south"):
            if name not in registers:
                continue
            column = write_port_byte(name) % 32
            if name.split("/", 1)[1].startswith(("source_low_q", "source_high_q")):
                column = 16
            step = (x1 - x0) / 32
            x1 -= column * step
            x0 = x1 - step
        seeds.append((name, random.uniform(x0, x1 - 1.5), random.uniform(y0, y1 - 0.3)))
    for name, (x, lane) in pipeline:
        low, high = channel(lane) if lane is not None else (middle - 20.0, middle + 20.0)
        seeds.append((name, x + random.uniform(-2.0, 2.0), random.uniform(low, high - 0.3)))
    return regions, seeds


# ----------------------------------------------------------------------------
# End-region budget
# ----------------------------------------------------------------------------
# The west region holds each lane's wide path in the half of its rows that
# faces the lane's pins on slice 0, and the east region holds the write and
# metadata ports. Each path is sized from its synthesized cells as the unit
# areas are, and held to its rows at the placement density.
MASK_UNITS = ("u_rotator/", "u_masks/")
BEAT_REGISTER = re.compile(r"(?:stage1_|stage2_|out_)(?:data|mask0|mask1|offset)\[\d+\]\$")
ROTATED_DATA = re.compile(r"out_data\[\d+\]\$")
LATE_ENTRY = re.compile(r"gen_entry\[(?:[2-9]|\d\d+)\]\.")
EAST_UNITS = ("u_write_port/", "u_md_port/")


# Logic of a unit joins a set of cells when every load of every net that it
# drives lies in the set.
def feeding_only(cells, members, unit):
    loads = {}
    for name, _, _, nets, driven in cells:
        for net in set(nets) - set(driven):
            loads.setdefault(net, set()).add(name)
    logic = [(name, driven) for name, _, register, _, driven in cells
             if not register and driven and name.startswith(unit)]
    members = set(members)
    grown = True
    while grown:
        grown = False
        for name, driven in logic:
            if name not in members and all(loads.get(net) and loads[net] <= members for net in driven):
                members.add(name)
                grown = True
    return members


# Rows of each end region: the strip beside the slices less the row halo,
# over the slices' height and the halo above and below
def end_rows(slices, die_w, halo_x, halo_y):
    first, last = slices[0], slices[-1]
    low = snap_down(first["y"] - halo_y, ROW_HEIGHT)
    rows = round((snap_up(first["y"] + first["height"] + halo_y, ROW_HEIGHT) - low) / ROW_HEIGHT)
    west = snap_down(first["x"] - halo_x, SITE_WIDTH)
    east = snap_down(die_w, SITE_WIDTH) - snap_up(last["x"] + last["width"] + halo_x, SITE_WIDTH)
    return {"west lane 0": (west, rows // 2), "west lane 1": (west, rows - rows // 2), "east": (east, rows)}


# Cell area of each end region's units as synthesized, and with the
# rotation moved into the slices (west) or with two entries in the write
# port's buffer (east)
def end_demand(cells, scan_growth, growth):
    area = {name: (cell_area + (scan_growth if register else 0.0)) * growth
            for name, cell_area, register, _, _ in cells}
    registers = [name for name, _, register, _, _ in cells if register]
    demand = {}
    units = {}
    for lane in (0, 1):
        ingress = f"gen_ingress[{lane}]."
        mapper = ingress + "u_mapper/"
        stage = f"u_distributor/u_lane{lane}_stage/"
        masks = tuple(ingress + unit for unit in MASK_UNITS)
        beat = [name for name in registers if name.startswith(mapper) and BEAT_REGISTER.match(name[len(mapper):])]
        parts = {
            "port": {name for name in area if name.startswith(ingress + "u_port/")},
            "row masks": {name for name in area if name.startswith(masks)},
            "mapper beat": feeding_only(cells, beat, mapper),
            "lane stage": {name for name in area if name.startswith(stage)},
        }
        shift = set()
        for unit in masks:
            rotated = [name for name in registers if name.startswith(unit) and ROTATED_DATA.search(name)]
            shift |= feeding_only(cells, rotated, unit) - set(rotated)
        path = set().union(*parts.values())
        region = f"west lane {lane}"
        units[region] = {part: sum(area[name] for name in names) for part, names in parts.items()}
        demand[region] = {"as synthesized": sum(area[name] for name in path),
                          "rotation in the slices": sum(area[name] for name in path - shift)}
    parts = {unit.rstrip("/"): {name for name in area if name.startswith(unit)} for unit in EAST_UNITS}
    write_port = EAST_UNITS[0]
    late = [name for name in registers if name.startswith(write_port) and LATE_ENTRY.match(name[len(write_port):])]
    late = feeding_only(cells, late, write_port)
    east = set().union(*parts.values())
    units["east"] = {part: sum(area[name] for name in names) for part, names in parts.items()}
    demand["east"] = {"as synthesized": sum(area[name] for name in east),
                      "two-entry write buffer": sum(area[name] for name in east - late)}
    return demand, units


# Budget table of both end regions, and the regions that the netlist
# overfills. A unit with no cells fails too, since its region would pass
# on a renamed instance.
def end_budget(netlist, lef_paths, slices, die_w, halo, density, growth):
    sizes = lef_sizes(lef_paths)
    scan_growth = (sizes["SDFHx1_ASAP7_75t_L"][0] - sizes["DFFHQNx1_ASAP7_75t_L"][0]) * ROW_HEIGHT
    tap_width = sizes["TAPCELL_ASAP7_75t_L"][0]
    cells = netlist_cells(netlist, sizes, lef_outputs(lef_paths))
    demand, units = end_demand(cells, scan_growth, growth)

    lines = [f"{'region':<12} {'case':<24} {'rows um2':>9} {'capacity':>9} {'demand':>9} {'margin':>9}"]
    failures = []
    for region, (width, rows) in end_rows(slices, die_w, *halo).items():
        # Every row piece has a tap at each end.
        row_area = width * rows * ROW_HEIGHT
        capacity = (width - 2 * tap_width) * rows * ROW_HEIGHT * density
        for case, need in demand[region].items():
            lines.append(f"{region:<12} {case:<24} {row_area:9.1f} {capacity:9.1f} {need:9.1f} {capacity - need:+9.1f}")
        need = demand[region]["as synthesized"]
        empty = [part for part, value in units[region].items() if value == 0.0]
        if empty:
            failures.append((region, f"no cells of {', '.join(empty)} in the netlist"))
        elif need > capacity:
            failures.append((region, f"{need:.1f} um2 of cells over {capacity:.1f} um2 of rows at density "
                                     f"{density}, {need - capacity:.1f} um2 too many"))
    lines.append("")
    for region, parts in units.items():
        lines.append(f"{region:<12} " + ", ".join(f"{part} {value:.1f}" for part, value in parts.items()))
    return lines, failures


# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
# Slices sit on the track grid at most one channel from the west and south
# edges, and the die ends one channel past the last slice, so no gap grows
# past the channel by snapping.
def top_slices(count, slice_w, slice_h, channel, gap, wide_gaps):
    slices = []
    x = channel
    for index in range(count):
        slices.append({"index": index, "x": round(snap_down(x, SLICE_X_GRID), 3),
                       "y": round(snap_down(channel, SLICE_Y_GRID), 3),
                       "width": slice_w, "height": slice_h, "orient": "R0"})
        x = slices[-1]["x"] + slice_w + (channel if index in wide_gaps else gap)
    return slices, slices[-1]["x"] + slice_w + channel, slices[0]["y"] + slice_h + channel


def plan_top(args):
    block = json.load(open(args.slice_outline))
    count = json.load(open(args.count)) if args.count else {"cells": 0, "cell_area_um2": 0.0}
    slice_w = block["die"][2]
    slice_h = block["die"][3]
    channel = args.channel
    gap = args.slice_gap
    slices, die_w, die_h = top_slices(args.num_slices, slice_w, slice_h, channel, gap, args.wide_gaps)

    # The end regions must hold their units before anything is placed.
    if args.count:
        if args.place_density <= 0:
            sys.exit("top: no placement density for the end-region budget")
        netlist = os.path.join(os.path.dirname(args.count), "netlist.v")
        lines, failures = end_budget(netlist, os.environ["SC_LEF"].split(), slices, die_w,
                                     (args.top_halo_x, args.top_halo_y), args.place_density, args.growth)
        print("\n".join(lines))
        if failures:
            sys.exit("\n".join(f"end region {region}: {detail}" for region, detail in failures))

    pins = {
        "west": ["lz0_*", "lz1_*", "apb_*", "scan_*", "test_mode", "clk", "rst_n"],
        "east": ["wr_*", "md_*"],
    }
    channel_area = die_w * die_h - args.num_slices * slice_w * slice_h
    regions, seeds = plan_regions(args, slices, die_w, die_h) if args.regions else ([], [])
    return {
        "level": "top",
        "num_slices": args.num_slices,
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "cells": count["cells"],
        "synth_cell_area_um2": count["cell_area_um2"],
        "channel_area_um2": round(channel_area, 3),
        "slices": slices,
        "slice_gap": gap,
        "channel": channel,
        "halo": [args.top_halo_x, args.top_halo_y],
        "pins": pins,
        "max_routing_layer": "M7",
        "east_pin_span": args.east_pin_span,
        "regions": regions,
    }, seeds


# ----------------------------------------------------------------------------
# Tcl for the slice
# ----------------------------------------------------------------------------
def slice_tcl(plan):
    die = " ".join(micron(v) for v in plan["die"])
    core = " ".join(micron(v) for v in plan["core"])
    lines = [
        "# Written by flow/floorplan.py",
        "",
        "# Outline",
        f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site $::env(PLACE_SITE)",
        "source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl",
        "",
        "# SRAMs by master, in name order",
        "proc instances_of {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} {",
        "      lappend found [$inst getName]",
        "    }",
        "  }",
        "  return [lsort $found]",
        "}",
        "",
    ]
    for master in sorted({m["master"] for m in plan["macros"]}):
        number = sum(1 for m in plan["macros"] if m["master"] == master)
        lines += [
            f"set sram({master}) [instances_of {master}]",
            f"if {{[llength $sram({master})] != {number}}} {{",
            f"  error \"expected {number} {master}, found [llength $sram({master})]\"",
            "}",
        ]
    lines.append("")
    for place in plan["macros"]:
        lines.append(
            f"place_macro -macro_name [lindex $sram({place['master']}) {place['index']}] "
            f"-location {{{micron(place['x'])} {micron(place['y'])}}} -orientation {place['orient']} -exact")
    halo = micron(plan["halo"])
    lines += [
        "",
        "# Halos",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] isBlock]} {",
        "    $inst setPlacementStatus FIRM",
        f"    odb::dbBox_create $inst [ord::microns_to_dbu {halo}] [ord::microns_to_dbu {halo}] "
        f"[ord::microns_to_dbu {halo}] [ord::microns_to_dbu {halo}]",
        "  }",
        "}",
        "",
    ]
    for region in plan["regions"]:
        lines += [
            f"# Cells of {region['prefix'].rstrip('.')} held in their bands",
            "set block [ord::get_db_block]",
            f"set region [odb::dbRegion_create $block {region['name']}]",
        ]
        for box in region["boxes"]:
            lines.append("odb::dbBox_create $region " + " ".join(f"[ord::microns_to_dbu {micron(v)}]" for v in box))
        lines += [
            f"set group [odb::dbGroup_create $region {region['name']}]",
            "set members {}",
            "foreach inst [$block getInsts] {",
            f"  if {{[string match {region['prefix']}* [$inst getName]]}} {{",
            "    dict set members $inst 1",
            "  }",
            "}",
            "set registers [dict size $members]",
            "",
            "# The unit's logic is not named after it, so a cell joins when all that it",
            "# drives goes to the unit or all that drives it comes from the unit.",
            "set grown 1",
            "while {$grown} {",
            "  set grown 0",
            "  foreach inst [$block getInsts] {",
            "    if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [string match u_* [$inst getName]]} {",
            "      continue",
            "    }",
            "    set loads 0",
            "    set drivers 0",
            "    set all_loads 1",
            "    set all_drivers 1",
            "    foreach iterm [$inst getITerms] {",
            "      set net [$iterm getNet]",
            "      if {$net eq \"NULL\" || [$net isSpecial]} {",
            "        continue",
            "      }",
            "      set ported [expr {[llength [$net getBTerms]] > 0}]",
            "      foreach other [$net getITerms] {",
            "        if {[$iterm isOutputSignal] && [$other isInputSignal]} {",
            "          incr loads",
            "          set all_loads [expr {$all_loads && !$ported && [dict exists $members [$other getInst]]}]",
            "        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {",
            "          incr drivers",
            "          set all_drivers [expr {$all_drivers && !$ported && [dict exists $members [$other getInst]]}]",
            "        }",
            "      }",
            "    }",
            "    if {($all_loads && $loads > 0) || ($all_drivers && $drivers > 0)} {",
            "      dict set members $inst 1",
            "      set grown 1",
            "    }",
            "  }",
            "}",
            "set area 0",
            "foreach inst [dict keys $members] {",
            "  $group addInst $inst",
            "  set master [$inst getMaster]",
            "  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]",
            "}",
            f"puts [format \"region {region['name']}: $registers registers, [dict size $members] cells, %.0f um2\" $area]",
            "",
        ]
    pass_tcl = r"""# Pass-through pins
proc pass_ports {prefixes} {
  set names {}
  foreach prefix $prefixes {
    set found [lmap port [get_ports -quiet ${prefix}*] {get_name $port}]
    set names [concat $names [lsort -dictionary $found]]
  }
  return $names
}

# Data bytes of a chain, each followed by its strobe, the lower half of them
# first and the upper half last
proc byte_order {names prefix} {
  set bytes {}
  set other {}
  foreach name $names {
    if {[string first ${prefix}data\[ $name] == 0} {
      scan [string range $name [string length ${prefix}data\[] end] %d bit
      dict lappend bytes [expr {$bit / 8}] $name
    } elseif {[string first ${prefix}strb\[ $name] == 0} {
      scan [string range $name [string length ${prefix}strb\[] end] %d byte
      dict lappend bytes $byte $name
    } else {
      lappend other $name
    }
  }
  set lower {}
  set upper {}
  set half [expr {[dict size $bytes] / 2}]
  foreach byte [lsort -integer [dict keys $bytes]] {
    if {$byte < $half} {
      lappend lower {*}[dict get $bytes $byte]
    } else {
      lappend upper {*}[dict get $bytes $byte]
    }
  }
  return [concat $lower $other $upper]
}

# Pairs spread evenly over the tracks of their windows, at least two tracks
# apart. M4 tracks lie on 0.012 + 0.048k um and M6 tracks on 0.016 + 0.064k um.
proc place_pairs {name west_names west_prefixes east_prefixes layer windows} {
  array set grid {M4 {0.012 0.048} M6 {0.016 0.064}}
  lassign $grid($layer) offset pitch
  set tracks {}
  foreach window $windows {
    lassign $window low high
    set k [expr {int(ceil(($low - $offset) / $pitch))}]
    while {$offset + $k * $pitch <= $high} {
      lappend tracks [format %.3f [expr {$offset + $k * $pitch}]]
      incr k
    }
  }
  set count [llength $west_names]
  if {$count == 0 || [llength $tracks] < 2 * $count} {
    error "$name: $count pin pairs for [llength $tracks] $layer tracks"
  }
  set index 0
  foreach west_name $west_names {
    set east_name {}
    foreach from $west_prefixes to $east_prefixes {
      if {[string first $from $west_name] == 0} {
        set east_name $to[string range $west_name [string length $from] end]
      }
    }
    if {[get_ports -quiet $east_name] eq ""} {
      error "port $west_name has no partner $east_name"
    }
    set y [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $west_name -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east_name -layer $layer -location [list DIE_WIDTH $y] -force_to_die_boundary
    incr index
  }
  puts [format "%s: %d pairs on %d %s tracks from %s to %s um" $name $count [llength $tracks] $layer \
    [lindex $tracks 0] [lindex $tracks end]]
}
"""
    lines += pass_tcl.replace("DIE_WIDTH", micron(plan["die"][2])).split("\n")
    for group in plan["pins"]["pass"]:
        west = " ".join(group["west"])
        east = " ".join(group["east"])
        names = f"[pass_ports {{{west}}}]"
        if "bytes" in group:
            names = f"[byte_order {names} {group['bytes']}]"
        windows = " ".join(f"{{{micron(low)} {micron(high)}}}" for low, high in group["windows"])
        lines.append(f"place_pairs {{{group['name']}}} {names} {{{west}}} {{{east}}} {group['layer']} {{{windows}}}")
    lines += [
        "",
        "# Edge pins by interface",
    ]
    # A port takes one region, so each edge's ports are split between the
    # stretches west and east of the SRAMs.
    for side in ("north", "south"):
        group = plan["pins"][side]
        lines.append(f"set ports_{side} {{}}")
        lines.append(f"foreach pattern {{{' '.join(group['patterns'])}}} {{")
        lines.append(f"  foreach port [get_ports -quiet $pattern] {{ lappend ports_{side} [get_name $port] }}")
        lines.append("}")
        lines.append(f"set ports_{side} [lsort -dictionary $ports_{side}]")
        lines.append(f"set half [expr {{[llength $ports_{side}] / 2}}]")
        west_region, east_region = group["regions"]
        lines.append(f"set_io_pin_constraint -pin_names [lrange $ports_{side} 0 [expr {{$half - 1}}]] -region {west_region}")
        lines.append(f"set_io_pin_constraint -pin_names [lrange $ports_{side} $half end] -region {east_region}")
    lines += [
        "",
        "# Every port must belong to one interface",
        "set placed_ports [concat $ports_north $ports_south]",
        "foreach bterm [[ord::get_db_block] getBTerms] {",
        "  set name [$bterm getName]",
        "  if {[$bterm getFirstPinPlacementStatus] eq \"NONE\" && [lsearch -exact $placed_ports $name] < 0} {",
        "    error \"port $name has no edge\"",
        "  }",
        "}",
        "place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Tcl for the top
# ----------------------------------------------------------------------------
# Fences (placement regions) are not used: the placer keeps every other cell
# out of them, the timing buffers of their nets included, which then end up
# on the fence edges.
def seed_tcl():
    return [
        "# Unit seeds, listed by floorplan.py",
        "set block [ord::get_db_block]",
        "set seeds {}",
        "set handle [open [file join [file dirname [info script]] seeds.txt]]",
        "while {[gets $handle line] >= 0} {",
        "  dict set seeds [lindex $line 2] [lrange $line 0 1]",

        "}",
        "close $handle",
        "set seeded 0",
        "foreach inst [$block getInsts] {",
        "  set name [string map {\\\\ {}} [$inst getName]]",
        "  if {[dict exists $seeds $name]} {",
        "    lassign [dict get $seeds $name] x y",
        "    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]",
        "    $inst setPlacementStatus PLACED",
        "    incr seeded",
        "  }",
        "}",
        "if {$seeded != [dict size $seeds]} {",
        "  error \"seeds: [dict size $seeds] cells listed, $seeded found in the design\"",
        "}",
        "",
        "# Other cells start at the mean place of their seeded neighbours",
        "for {set pass 0} {$pass < 4} {incr pass} {",
        "  foreach inst [$block getInsts] {",
        "    if {[$inst isPlaced]} {",
        "      continue",
        "    }",
        "    set sum_x 0",
        "    set sum_y 0",
        "    set count 0",
        "    foreach iterm [$inst getITerms] {",
        "      set net [$iterm getNet]",
        "      if {$net eq \"NULL\" || [$net isSpecial] || [llength [$net getITerms]] > 40} {",
        "        continue",
        "      }",
        "      foreach other [$net getITerms] {",
        "        set neighbour [$other getInst]",
        "        if {$neighbour ne $inst && [$neighbour getPlacementStatus] eq \"PLACED\"} {",
        "          lassign [$neighbour getLocation] x y",
        "          set sum_x [expr {$sum_x + $x}]",
        "          set sum_y [expr {$sum_y + $y}]",
        "          incr count",
        "        }",
        "      }",
        "    }",
        "    if {$count > 0} {",
        "      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]",
        "      $inst setPlacementStatus PLACED",
        "    }",
        "  }",
        "}",
        "puts \"seeds: $seeded cells by unit\"",
        "",
    ]


def top_tcl(plan):
    die = " ".join(micron(v) for v in plan["die"])
    lines = [
        "# Written by flow/floorplan.py",
        "",
        "# Outline",
        f"initialize_floorplan -die_area {{{die}}} -core_area {{{die}}} -site $::env(PLACE_SITE)",
        "source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl",
        "",
        "# Slices by master, in name order, all R0",
        "set slices {}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"junco_slice\"} {",
        "    lappend slices [$inst getName]",
        "  }",
        "}",
        "set slices [lsort -dictionary $slices]",
        f"if {{[llength $slices] != {plan['num_slices']}}} {{",
        f"  error \"expected {plan['num_slices']} slices, found [llength $slices]\"",
        "}",
    ]
    for block in plan["slices"]:
        lines.append(
            f"place_macro -macro_name [lindex $slices {block['index']}] "
            f"-location {{{micron(block['x'])} {micron(block['y'])}}} -orientation R0 -exact")
    halo_x, halo_y = (micron(v) for v in plan["halo"])
    lines += [
        "",
        "# Halos, wide enough in x to keep rows out of the gaps between slices",
        "foreach name $slices {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  $inst setPlacementStatus FIRM",
        f"  odb::dbBox_create $inst [ord::microns_to_dbu {halo_x}] [ord::microns_to_dbu {halo_y}] "
        f"[ord::microns_to_dbu {halo_x}] [ord::microns_to_dbu {halo_y}]",
        "}",
        "",
    ]
    # The narrow gaps carry the chains from slice to slice and hold no cells:
    # the run removes the rows and taps that the row cutting leaves in them.
    gaps = []
    for left, right in zip(plan["slices"], plan["slices"][1:]):
        x0 = left["x"] + left["width"]
        if right["x"] - x0 < plan["channel"] - 0.5:
            gaps.append(f"{{{micron(x0)} {micron(left['y'])} {micron(right['x'])} {micron(left['y'] + left['height'])}}}")
    lines += [
        "proc after_taps {} {",
        "  set block [ord::get_db_block]",
        "  set rows 0",
        "  set taps 0",
        f"  foreach gap {{{' '.join(gaps)}}} {{",
        "    lassign [lmap v $gap {ord::microns_to_dbu $v}] x0 y0 x1 y1",
        "    set boxes {}",
        "    foreach row [$block getRows] {",
        "      set box [$row getBBox]",
        "      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {",
        "        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]",
        "        odb::dbRow_destroy $row",
        "        incr rows",
        "      }",
        "    }",
        "    foreach inst [$block getInsts] {",
        "      lassign [$inst getLocation] x y",
        "      foreach box $boxes {",
        "        lassign $box bx0 by0 bx1 by1",
        "        if {[string match TAPCELL* [[$inst getMaster] getName]] && $x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {",
        "          odb::dbInst_destroy $inst",
        "          incr taps",
        "          break",
        "        }",
        "      }",
        "    }",
        "  }",
        "  puts \"narrow gaps: $rows rows and $taps taps removed\"",
        "}",
        "",
    ]
    if plan["regions"]:
        lines += seed_tcl()
    lines += [
        "# Pins: west and east edges only",
    ]
    for side in ("west", "east"):
        lines.append(f"set ports_{side} {{}}")
        lines.append(f"foreach pattern {{{' '.join(plan['pins'][side])}}} {{")
        lines.append(f"  foreach port [get_ports -quiet $pattern] {{ lappend ports_{side} [get_name $port] }}")
        lines.append("}")
    lines += [
        "set_io_pin_constraint -pin_names $ports_west -region left:*",
        "",
        "# Write data and strobes leave beside their half of the write port, bytes",
        "# 32 to 63 at the upper end of the east edge and bytes 0 to 31 at the lower.",
        "set ports_upper {}",
        "set ports_lower {}",
        "set ports_other {}",
        "foreach name $ports_east {",
        "  if {[regexp {^wr_data\\[(\\d+)\\]$} $name -> bit]} {",
        "    set byte [expr {$bit / 8}]",
        "  } elseif {![regexp {^wr_strb\\[(\\d+)\\]$} $name -> byte]} {",
        "    lappend ports_other $name",
        "    continue",
        "  }",
        "  if {$byte < 32} {",
        "    lappend ports_lower $name",
        "  } else {",
        "    lappend ports_upper $name",
        "  }",
        "}",
        f"set_io_pin_constraint -pin_names $ports_upper -region right:{micron(plan['die'][3] - plan['east_pin_span'])}-{micron(plan['die'][3])}",
        f"set_io_pin_constraint -pin_names $ports_lower -region right:0-{micron(plan['east_pin_span'])}",
        "set_io_pin_constraint -pin_names $ports_other -region right:*",
        "",
        "set placed_ports [concat $ports_west $ports_east]",
        "foreach bterm [[ord::get_db_block] getBTerms] {",
        "  set name [$bterm getName]",
        "  if {[lsearch -exact $placed_ports $name] < 0} {",
        "    error \"port $name has no edge\"",
        "  }",
        "}",
        f"place_pins -hor_layers {{M4 M6}} -ver_layers {{M5 M7}} -min_distance 2 -min_distance_in_tracks "
        f"-exclude top:* -exclude bottom:*",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--count", help="cell_count.py output of the level")
    parser.add_argument("--slice-outline", help="outline.json of the slice (top only)")
    parser.add_argument("--slice-lef", help="LEF view of the slice (top only)")
    parser.add_argument("--east-density", type=float, default=0.6,
                        help="density at which the write port's halves are sized (top only)")
    parser.add_argument("--east-pin-span", type=float, default=60.0,
                        help="length of the east edge at each end that takes a half's write data pins")
    parser.add_argument("--wide-gaps", type=int, nargs="*", default=[],
                        help="slices followed by a gap of the channel width (top only)")
    parser.add_argument("--num-slices", type=int, default=int(os.environ.get("NUM_SLICES", 8)))
    parser.add_argument("--utilization", type=float, default=float(os.environ.get("CORE_UTILIZATION", 54)))
    parser.add_argument("--growth", type=float, default=float(os.environ.get("PLACED_AREA_GROWTH", 1.12)))
    parser.add_argument("--slice-gap", type=float, default=6.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--aspect", type=float, default=float(os.environ.get("DIE_ASPECT", 4)))
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--input-reach", type=float, default=60.0,
                        help="reach of the slice's input unit below the staging SRAMs (um)")
    parser.add_argument("--sram-strip", type=float, default=6.0,
                        help="strip along the west staging SRAM's pins left to the stage unit (um)")
    parser.add_argument("--port-strip", type=float, default=4.0,
                        help="strip along the west edge left to the slice's port buffers (um)")
    parser.add_argument("--slot-strip", type=float, default=4.0,
                        help="width of the input unit's strip for lane 0's slot registers (um)")
    parser.add_argument("--region-band", type=float, default=8.1,
                        help="height of each band of the input unit's region (um)")
    parser.add_argument("--region-gap", type=float, default=1.08,
                        help="gap between the bands, for clock and repair buffers (um)")
    parser.add_argument("--top-halo-x", type=float, default=3.0)
    parser.add_argument("--top-halo-y", type=float, default=1.0)
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--region-density", type=float, default=float(os.environ.get("TOP_REGION_DENSITY", 0)))
    parser.add_argument("--place-density", type=float, default=float(os.environ.get("TOP_PLACE_DENSITY", 0)),
                        help="density at which the end regions must hold their units (top only)")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not 6 <= args.num_slices <= 8:
        sys.exit(f"NUM_SLICES {args.num_slices} is outside 6..8")
    os.makedirs(args.out, exist_ok=True)

    if args.level == "slice":
        plan = plan_slice(args, lef_sizes(args.lef))
        tcl = slice_tcl(plan)
    else:
        args.regions = args.region_density > 0
        plan, seeds = plan_top(args)
        tcl = top_tcl(plan)
        with open(os.path.join(args.out, "seeds.txt"), "w") as handle:
            for name, x, y in seeds:
                handle.write(f"{micron(x)} {micron(y)} {{{name}}}\n")
        for region in plan["regions"]:
            box = region["boxes"][0]
            print(f"region {region['name']:<12} {region['area_um2']:8.1f} um2 in "
                  f"x {box[0]:.1f}-{box[2]:.1f}, y {box[1]:.1f}-{box[3]:.1f}")

    with open(os.path.join(args.out, "outline.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(os.path.join(args.out, "floorplan_geometry.tcl"), "w") as handle:
        handle.write(tcl)
    die = plan["die"]
    print(f"{args.level}: die {die[2]:.3f} x {die[3]:.3f} um")


if __name__ == "__main__":
    main()
