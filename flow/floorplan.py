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
    # east edge, each pin at the height of its partner. Both lanes' control
    # fields take the south end of the edges on M4, next to the top's
    # distributor in the south channel, and above them lane 0's data and
    # offset and then lane 1's, in bit order, so that the top can build each
    # lane's wide path bit by bit at the height of its pins. The write and
    # metadata chains take the full height on M6 between the supply straps, the
    # lower half of the write data bytes at the south, the upper half at the
    # north and the chains' control in the middle. Scan lines leave by the north
    # edge, clock, reset, test and the slice's own status lines by the south
    # edge, clear of the SRAMs.
    stage_left = seam - stage_w - args.halo
    stage_right = seam + stage_w + args.halo
    lower_left = seam - valid_w - args.halo
    lower_right = seam + meta_w + args.halo
    edge_low = core[1] + 1.0
    edge_high = core[3] - 1.0
    # A data bit has five registers in its row at the top and a control field
    # one, so the 200 control pins stand four M4 tracks apart and the data and
    # offset pins share the rest of the edge, lane 0 below lane 1. At two
    # tracks apart the top's router could not reach the control pins.
    control_top = edge_low + 200 * 4 * 0.048 + 0.048
    data_middle = control_top + (edge_high - control_top) / 2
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
            {"name": "lane control", "west": [f"lane{lane}_in_{field}" for lane in (0, 1) for field in LANE_CONTROL],
             "east": [f"lane{lane}_out_{field}" for lane in (0, 1) for field in LANE_CONTROL], "layer": "M4",
             "windows": [[round(edge_low, 3), round(control_top, 3)]]},
            {"name": "lane 0 data", "west": ["lane0_in_data", "lane0_in_offset"],
             "east": ["lane0_out_data", "lane0_out_offset"], "layer": "M4",
             "windows": [[round(control_top, 3), round(data_middle, 3)]]},
            {"name": "lane 1 data", "west": ["lane1_in_data", "lane1_in_offset"],
             "east": ["lane1_out_data", "lane1_out_offset"], "layer": "M4",
             "windows": [[round(data_middle, 3), round(edge_high, 3)]]},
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
# the instance path of its unit. The wide paths are built bit by bit: every
# register of a lane's data and offset starts at the height of its bit's pin
# on slice 0's west edge, and every data and strobe register of the write
# port at the height of its bit's pin on the last slice's east edge, with the
# stages in data-flow order across the end region. The narrow units start in
# boxes at the channels' ends, and the registers of the pipelines that cross
# the strip at their share of the way between both ends.
LANE_REGISTER = re.compile(r"gen_ingress\[(\d)\]\.(u_\w+/[a-z]+\d?_)([a-z]+\d?)(?:\[(\d+)\])?\$")
LANE_STAGE_REGISTER = re.compile(r"u_distributor/u_lane(\d)_stage/out_([a-z]+\d?)(?:\[(\d+)\])?\$")
# Lane control fields in their order up the slice's edges
LANE_CONTROL = ("valid", "kind", "mask0", "mask1", "row", "slice0", "tile0", "slice1", "tile1")
LANE_COLUMNS = {"u_port/entry0_": 0, "u_port/entry1_": 1, "u_mapper/slot_": 2, "u_mapper/out_": 3}
LANE_STAGE_COLUMN = 4
MERGE_BIT = re.compile(r"u_write_port/gen_merge_word\[(\d+)\]\.word_q\[(\d+)\]\$")
ENTRY_BIT = re.compile(r"u_write_port/gen_entry\[(\d+)\]\.gen_word\[(\d+)\]\.(data|strb)_q\[(\d+)\]\$")
OUTPUT_BIT = re.compile(r"u_write_port/gen_out_word\[(\d+)\]\.(data|strb)_q\[(\d+)\]\$")
MERGE_STROBE = re.compile(r"u_write_port/m_strb\[(\d+)\]\$")
OUTPUT_SOURCE = re.compile(r"u_write_port/source_(low|high)_q\[")
HEAD_REGISTER = re.compile(r"(?:slot_|out_)\w")
# Registers of the distributor's loop that belong to one lane
LOOP_LANE_REGISTER = re.compile(r"u_distributor/(?:g_mirror\[(\d)\]\.|(?:take|match)_[ab]_q\[(\d)\]\[\d+\]"
                                r"|(?:fill_[ab]_q|row_valid|open_valid|last_sent|end_sent|end_pending_q)\[(\d)\])")
# Register stages of the metadata stall from the east end to a slice pin
# (junco_drw.sv)
STALL_STAGES = 2
WEST_CONTROL = ("u_job_control/", "u_bist_ctrl/", "u_chain_head/", "u_apb_regs.", "u_cdc.", "u_reset.",
                "u_apb_clock_mux")
REGISTER_FILE = ("u_apb_regs.", "u_cdc.", "u_apb_clock_mux")


# Pin places of a block's LEF: x of the first shape's lower left corner, the
# middle of its height, and its layer
def lef_pins(path):
    pins = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1", open(path).read(), re.S):
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+[\d.\-]+\s+([\d.\-]+)", match[2])
        if shape:
            pins[match[1]] = (float(shape[2]), (float(shape[3]) + float(shape[4])) / 2, shape[1])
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


# Lane, column and slice pin of a register of a lane's wide path
def lane_register(name):
    match = LANE_REGISTER.match(name)
    if match and match[2] in LANE_COLUMNS and match[3] in ("data", "offset"):
        lane, column, field, bit = int(match[1]), LANE_COLUMNS[match[2]], match[3], match[4]
    else:
        match = LANE_STAGE_REGISTER.match(name)
        if not match:
            return None
        lane, column, field, bit = int(match[1]), LANE_STAGE_COLUMN, match[2], match[3]
    pin = f"lane{lane}_in_{field}" + (f"[{bit}]" if bit is not None else "")
    return lane, column, pin


# Stage and last slice's pin of a write port data or strobe register. The
# merge register is stage -1 and the output register stage None.
def write_register(name):
    match = MERGE_BIT.match(name)
    if match:
        return -1, f"chain_out_data[{64 * int(match[1]) + int(match[2])}]"
    match = MERGE_STROBE.match(name)
    if match:
        return -1, f"chain_out_strb[{match[1]}]"
    match = ENTRY_BIT.match(name)
    if match:
        entry, word, kind, bit = (int(match[1]), int(match[2]), match[3], int(match[4]))
        return entry, f"chain_out_{kind}[{(64 if kind == 'data' else 8) * word + bit}]"
    match = OUTPUT_BIT.match(name)
    if match:
        word, kind, bit = int(match[1]), match[2], int(match[3])
        return None, f"chain_out_{kind}[{(64 if kind == 'data' else 8) * word + bit}]"
    return None


# Narrow units by where they stand. The distributor's loop, with the
# mapper's head and look-ahead slots that it reads, stands at the south
# channel's west end, next to both lanes' control pins at the south end of
# slice 0's west edge. Each lane's narrow front end (the port's control and
# the masks, window and division that feed the slots) stands at the west end
# of the channel on its LZ control pins' side, lane 0 after the loop in the
# south channel and lane 1 in the north channel. The job, test and reset
# control follows lane 0's front end, beside the slices' control pins on
# their south edges, since the job start enters the loop. The APB registers
# and their crossings stand at the north channel's west end, next to their
# pins, so that the APB lines keep out of lane 1's front end and the loop's
# stretch of channel. The metadata port stands at the south
# channel's east end and the write port's control in the east region at the
# height of the chain's control pins.
def group_of(name, register, ingress):
    if name in ingress:
        return ingress[name]
    if name.startswith("u_distributor/") and not name.startswith("u_distributor/u_lane"):
        return "loop"
    if name.startswith(REGISTER_FILE):
        return "register file"
    if name.startswith(WEST_CONTROL):
        return "control"
    if name.startswith("u_md_port/"):
        return "metadata"
    if name.startswith("u_write_port/") and register:
        return "write control"
    return None


# Place of a pipeline register as a share of the way from its source to its
# sink, given as an x and a channel (0 north, 1 south, None the east region).
def pipeline_point(name, ends):
    west, east, metadata, slice_x = ends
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
        if match[1] == "base_pipe":
            return (east, None) if stage == 3 else (between(west, east, (stage + 1) / 4), 1)
        return between(west, metadata, (stage + 1) / 4), 1
    match = re.match(r"empty_pipe\[(\d+)\]", name)
    if match:
        return between(east, west, int(match[1]) / 3), 1
    match = re.match(r"u_reset\.gen_slice\[(\d+)\]\.slice_pipe\[(\d)\]", name)
    if match:
        return between(west, slice_x[int(match[1])], (int(match[2]) + 1) / 2), 1
    match = re.match(r"u_reset\.east_pipe\[(\d)\]", name)
    if match:
        return between(west, east, (int(match[1]) + 1) / 2), 1
    match = re.match(r"u_stall_tree/gen_slice\[(\d+)\]\.\w+_pipe\[(\d)\]", name)
    if match:
        return between(metadata, slice_x[int(match[1])], (int(match[2]) + 1) / STALL_STAGES), 1
    if name.startswith("u_stall_tree/"):
        return metadata, 1
    return None


# Height in the die of the last slice's chain control pins (valid, owner,
# kind, tile and the like), where the write port keeps its control
def chain_control_height(pins, last):
    heights = [y for name, (_, y, _) in pins.items()
               if name.startswith("chain_out_") and not name.startswith(("chain_out_data[", "chain_out_strb["))]
    return last["y"] + sum(heights) / len(heights)


def plan_regions(args, slices, die_w, die_h):
    lef_paths = os.environ["SC_LEF"].split()
    sizes = lef_sizes(lef_paths)
    scan_growth = (sizes["SDFHx1_ASAP7_75t_L"][0] - sizes["DFFHQNx1_ASAP7_75t_L"][0]) * ROW_HEIGHT
    register_width = sizes["SDFHx1_ASAP7_75t_L"][0]
    netlist = os.path.join(os.path.dirname(args.count), "netlist.v")
    cells = netlist_cells(netlist, sizes, lef_outputs(lef_paths))
    pins = lef_pins(args.slice_lef)

    first, last = slices[0], slices[-1]
    south_top = snap_down(first["y"] - args.top_halo_y, ROW_HEIGHT)
    north_bottom = snap_up(first["y"] + first["height"] + args.top_halo_y, ROW_HEIGHT)
    west_right = snap_down(first["x"] - args.top_halo_x, SITE_WIDTH)
    east_left = snap_up(last["x"] + last["width"] + args.top_halo_x, SITE_WIDTH)
    middle = first["y"] + first["height"] / 2
    control_y = chain_control_height(pins, last)

    ingress = {}
    for lane in (0, 1):
        parts = lane_parts(cells, lane)
        narrow = set().union(*(parts[part] for part in NARROW_PARTS))
        mapper = f"gen_ingress[{lane}].u_mapper/"
        head = [name for name in narrow if name.startswith(mapper) and HEAD_REGISTER.match(name[len(mapper):])]
        head = fed_only(cells, head, mapper) & narrow
        for name in narrow:
            ingress[name] = "loop" if name in head else f"lane{lane} front"
    # Cells by kind. The pipelines' places follow from the boxes below, so
    # here they are only recognised, with the ends all at the origin.
    area = {}
    area_of = {}
    groups = {}
    pipeline = []
    wide = []
    origin = (0.0, 0.0, 0.0, [0.0] * len(slices))
    for name, cell_area, register, _, _ in cells:
        if name.endswith(":port"):
            continue
        placed_area = (cell_area + (scan_growth if register else 0.0)) * args.growth
        lane_place = lane_register(name) if register else None
        if register and (lane_place or write_register(name) or OUTPUT_SOURCE.match(name)):
            wide.append(name)
            group = f"lane{lane_place[0]} wide" if lane_place else "write port"
            area[group] = area.get(group, 0.0) + placed_area
            continue
        if (register or name.startswith("u_stall_tree/")) and pipeline_point(name, origin):
            pipeline.append(name)
            continue
        group = group_of(name, register, ingress)
        if group:
            groups[name] = group
            area_of[name] = placed_area
            area[group] = area.get(group, 0.0) + placed_area

    # The loop's state and slot terms of each lane stand in a half of the
    # loop's box of their own, lane 1 at the west end and lane 0 at the east
    # end next to its front end, with the arbiter and the buffer counts
    # between them, so that each lane's head and look-ahead fields spread
    # over its own half only.
    lane_of = {}
    for name, group in groups.items():
        if group != "loop":
            continue
        match = re.match(r"gen_ingress\[(\d)\]\.", name) or LOOP_LANE_REGISTER.match(name)
        if match:
            lane_of[name] = int(next(value for value in match.groups() if value is not None))
    for lane in (0, 1):
        seeds_of_lane = [name for name, value in lane_of.items() if value == lane]
        grown = feeding_only(cells, seeds_of_lane, "u_distributor/") | fed_only(cells, seeds_of_lane, "u_distributor/")
        for name in grown:
            if groups.get(name) == "loop" and name not in lane_of:
                lane_of[name] = lane
    for name, lane in lane_of.items():
        groups[name] = f"loop lane {lane}"
        area["loop"] -= area_of[name]
        area[f"loop lane {lane}"] = area.get(f"loop lane {lane}", 0.0) + area_of[name]

    # Boxes of the narrow units. The loop is packed at the placement density
    # to keep it short, the other units at the channels' west ends get the
    # region density, so that the repair, clock and hold cells there find
    # room, and the east end's units their own.
    def length(group, height, density):
        return snap_up(area[group] / density / height, SITE_WIDTH)

    lane1_loop = length("loop lane 1", south_top, args.place_density)
    core_loop = length("loop", south_top, args.place_density)
    loop_length = lane1_loop + core_loop + length("loop lane 0", south_top, args.place_density)
    front_length = length("lane0 front", south_top, args.region_density)
    north_length = length("lane1 front", die_h - north_bottom, args.region_density)
    register_length = length("register file", die_h - north_bottom, args.region_density)
    control_x = loop_length + front_length
    west_boxes = [
        {"name": "loop lane 1", "boxes": [[0.0, 0.0, lane1_loop, south_top]]},
        {"name": "loop", "boxes": [[lane1_loop, 0.0, lane1_loop + core_loop, south_top]]},
        {"name": "loop lane 0", "boxes": [[lane1_loop + core_loop, 0.0, loop_length, south_top]]},
        {"name": "lane0 front", "boxes": [[loop_length, 0.0, control_x, south_top]]},
        {"name": "control", "boxes": [[control_x, 0.0, control_x + length("control", south_top, args.region_density),
                                       south_top]]},
        {"name": "register file", "boxes": [[0.0, north_bottom, register_length, die_h]]},
        {"name": "lane1 front", "boxes": [[register_length, north_bottom, register_length + north_length, die_h]]},
    ]
    metadata_length = length("metadata", south_top, args.east_density)
    control_height = area["write control"] / args.east_density / (die_w - east_left)
    regions = [
        {"name": "lane0 wide", "boxes": [[0.0, south_top, west_right, middle]]},
        {"name": "lane1 wide", "boxes": [[0.0, middle, west_right, north_bottom]]},
        *west_boxes,
        {"name": "write port", "boxes": [[east_left, south_top, die_w, north_bottom]]},
        {"name": "write control", "boxes": [[east_left, control_y - control_height / 2, die_w,
                                             control_y + control_height / 2]]},
        {"name": "metadata", "boxes": [[die_w - metadata_length, 0.0, die_w, south_top]]},
    ]
    for region in regions:
        region["area_um2"] = round(area.get(region["name"], 0.0), 1)
        region["boxes"] = [[round(v, 3) for v in box] for box in region["boxes"]]

    # Seeds, drawn the same way on every run. A wide register stands in its
    # bit's row, and its stage gives its column: the port's entries at the LZ
    # pins, the lane stage at slice 0's pins, the write port's merge register
    # at the last slice's pins and its output register at the wr_ pins.
    random = Random(1)
    boxes = {region["name"]: region["boxes"][0] for region in regions}
    entries = 1 + max(int(ENTRY_BIT.match(name)[1]) for name in wide if ENTRY_BIT.match(name))
    west_step = (west_right - register_width) / LANE_STAGE_COLUMN
    east_step = (die_w - east_left - register_width) / (entries + 1)
    source_y = {}
    for half in ("low", "high"):
        heights = [y for name, (_, y, _) in pins.items() if name.startswith("chain_out_data[")
                   and (int(name.split("[")[1].rstrip("]")) < 256) == (half == "low")]
        source_y[half] = last["y"] + sum(heights) / len(heights)

    def row_of(block, pin):
        if pin not in pins:
            sys.exit(f"top: no slice pin {pin} for its wide path")
        return block["y"] + pins[pin][1] - ROW_HEIGHT / 2

    # The pipelines start at the control, whose lines run east along the south
    # channel, and the slices' control pins lie on their south edges, some
    # 40 % of the way along them from the west.
    control = boxes["control"]
    ends = ((control[0] + control[2]) / 2, (east_left + die_w) / 2, die_w - metadata_length / 2,
            [s["x"] + s["width"] * 0.4 for s in slices])

    seeds = []
    for name in sorted(wide):
        lane_place = lane_register(name)
        write_place = write_register(name)
        if lane_place:
            _, column, pin = lane_place
            seeds.append((name, column * west_step + random.uniform(-0.2, 0.2), row_of(first, pin)))
        elif write_place:
            stage, pin = write_place
            column = 0 if stage == -1 else entries + 1 if stage is None else stage + 1
            seeds.append((name, east_left + column * east_step + random.uniform(-0.2, 0.2), row_of(last, pin)))
        else:
            half = OUTPUT_SOURCE.match(name)[1]
            seeds.append((name, random.uniform(east_left, die_w - 1.5), source_y[half] + random.uniform(-2.0, 2.0)))
    for name, group in sorted(groups.items()):
        x0, y0, x1, y1 = boxes[group]
        seeds.append((name, random.uniform(x0, x1 - 1.5), random.uniform(y0, y1 - 0.3)))
    for name in pipeline:
        x, lane = pipeline_point(name, ends)
        if lane is None:
            low, high = control_y - 10.0, control_y + 10.0
        else:
            low, high = (north_bottom, die_h) if lane == 0 else (0.0, south_top)
        seeds.append((name, x + random.uniform(-2.0, 2.0), random.uniform(low, high - 0.3)))
    return regions, seeds


# ----------------------------------------------------------------------------
# End-region budget
# ----------------------------------------------------------------------------
# The west region holds each lane's data and offset, bit by bit from the LZ
# pins to the lane stage at slice 0's pins, in the half of its rows that faces
# the lane's pins. The byte masks are control of the distributor's one-cycle
# loop (the open-row mirror and the head and look-ahead slots), so their
# registers stand with the distributor at the channels' west end, together
# with the other narrow registers of the port and the mapper and the logic
# that feeds only them. The metadata port is narrow and stands at the south
# channel's east end, which leaves the east region to the write port.
WIDE_REGISTERS = (("u_port/", re.compile(r"entry\d_data\[")),
                  ("u_mapper/", re.compile(r"(?:slot_|out_)(?:data|offset)\[")))
WIDE_PARTS = ("port data", "mapper beat")
NARROW_PARTS = ("port control", "mapper control")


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


# Logic of a unit joins a set of cells when every driver of every net that
# it reads lies in the set.
def fed_only(cells, members, unit):
    drivers = {}
    for name, _, _, _, driven in cells:
        for net in driven:
            drivers.setdefault(net, set()).add(name)
    logic = [(name, set(nets) - set(driven)) for name, _, register, nets, driven in cells
             if not register and name.startswith(unit)]
    members = set(members)
    grown = True
    while grown:
        grown = False
        for name, inputs in logic:
            if name not in members and inputs and all(drivers.get(net) and drivers[net] <= members
                                                      for net in inputs):
                members.add(name)
                grown = True
    return members


# Rows of each end region: the strip beside the slices less the row halo,
# over the slices' height and the halo above and below. Each lane has half of
# slice 0's west edge, its data window and half of the control band at the
# south end, so each lane is given half of the rows.
def end_rows(slices, die_w, halo_x, halo_y):
    first, last = slices[0], slices[-1]
    low = snap_down(first["y"] - halo_y, ROW_HEIGHT)
    rows = round((snap_up(first["y"] + first["height"] + halo_y, ROW_HEIGHT) - low) / ROW_HEIGHT)
    west = snap_down(first["x"] - halo_x, SITE_WIDTH)
    east = snap_down(die_w, SITE_WIDTH) - snap_up(last["x"] + last["width"] + halo_x, SITE_WIDTH)
    return {"west lane 0": (west, rows // 2), "west lane 1": (west, rows - rows // 2), "east": (east, rows)}


# Cells of the wide and narrow parts of a lane's ingress. A unit's narrow
# part is every register that is not on the data path, the logic that feeds
# only those registers and the logic that only they feed.
def lane_parts(cells, lane):
    ingress = f"gen_ingress[{lane}]."
    parts = {}
    for (unit, wide), wide_part, narrow_part in zip(WIDE_REGISTERS, WIDE_PARTS, NARROW_PARTS):
        prefix = ingress + unit
        members = {name for name, _, _, _, _ in cells if name.startswith(prefix)}
        narrow = [name for name, _, register, _, _ in cells
                  if register and name.startswith(prefix) and not wide.match(name[len(prefix):])]
        narrow = feeding_only(cells, narrow, prefix) | fed_only(cells, narrow, prefix)
        parts[wide_part] = members - narrow
        parts[narrow_part] = members & narrow
    parts["lane stage"] = {name for name, _, _, _, _ in cells
                           if name.startswith(f"u_distributor/u_lane{lane}_stage/")}
    return parts


# Placed cell area of each end region's parts, and of the narrow units that
# stand at the channels' ends
def end_demand(cells, scan_growth, growth):
    area = {name: (cell_area + (scan_growth if register else 0.0)) * growth
            for name, cell_area, register, _, _ in cells}
    units = {}
    channel_units = {"west end, loop": {}, "west end, control": {}, "south, east end": {}}
    for lane in (0, 1):
        parts = lane_parts(cells, lane)
        units[f"west lane {lane}"] = {part: sum(area[name] for name in parts[part])
                                      for part in WIDE_PARTS + ("lane stage",)}
        channel_units["west end, loop"][f"lane {lane} narrow"] = sum(
            area[name] for part in NARROW_PARTS for name in parts[part])
    units["east"] = {"write port": sum(value for name, value in area.items() if name.startswith("u_write_port/"))}
    channel_units["west end, loop"]["distributor"] = sum(
        value for name, value in area.items()
        if name.startswith("u_distributor/") and not name.startswith("u_distributor/u_lane"))
    channel_units["west end, control"]["control"] = sum(
        value for name, value in area.items() if name.startswith(WEST_CONTROL))
    channel_units["south, east end"]["metadata port"] = sum(
        value for name, value in area.items() if name.startswith("u_md_port/"))
    return units, channel_units


# Budget table of both end regions, and the regions that the netlist
# overfills. A part with no cells fails too, since its region would pass
# on a renamed instance. The narrow units are listed with the length of
# channel that they take at the density.
def end_budget(netlist, lef_paths, slices, die_w, halo, density, growth):
    sizes = lef_sizes(lef_paths)
    scan_growth = (sizes["SDFHx1_ASAP7_75t_L"][0] - sizes["DFFHQNx1_ASAP7_75t_L"][0]) * ROW_HEIGHT
    tap_width = sizes["TAPCELL_ASAP7_75t_L"][0]
    cells = netlist_cells(netlist, sizes, lef_outputs(lef_paths))
    units, channel_units = end_demand(cells, scan_growth, growth)

    lines = [f"{'region':<12} {'rows um2':>9} {'capacity':>9} {'demand':>9} {'margin':>9}"]
    failures = []
    for region, (width, rows) in end_rows(slices, die_w, *halo).items():
        # Every row piece has a tap at each end.
        row_area = width * rows * ROW_HEIGHT
        capacity = (width - 2 * tap_width) * rows * ROW_HEIGHT * density
        need = sum(units[region].values())
        lines.append(f"{region:<12} {row_area:9.1f} {capacity:9.1f} {need:9.1f} {capacity - need:+9.1f}")
        empty = [part for part, value in units[region].items() if value == 0.0]
        if empty:
            failures.append((region, f"no cells of {', '.join(empty)} in the netlist"))
        elif need > capacity:
            failures.append((region, f"{need:.1f} um2 of cells over {capacity:.1f} um2 of rows at density "
                                     f"{density}, {need - capacity:.1f} um2 too many"))
    lines.append("")
    for region, parts in units.items():
        lines.append(f"{region:<12} " + ", ".join(f"{part} {value:.1f}" for part, value in parts.items()))

    channel_height = snap_down(slices[0]["y"] - halo[1], ROW_HEIGHT)
    lines.append("")
    lines.append(f"{'channel':<18} {'demand':>9} {'length um':>9}")
    for place, parts in channel_units.items():
        need = sum(parts.values())
        length = need / (channel_height * density)
        detail = ", ".join(f"{part} {value:.1f}" for part, value in parts.items())
        lines.append(f"{place:<18} {need:9.1f} {length:9.1f}  {detail}")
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


# The LZ data pins stand on the west edge at the heights of slice 0's lane
# pins, and the write data and strobe pins on the east edge at the heights of
# the last slice's chain pins, each on its partner's layer, so that every bit
# of both wide paths runs straight across its end region. The narrow ports
# take a stretch of their edge beside the unit that they serve, on the west
# edge only beside the channels, so that they draw no narrow cell into the
# west region.
def top_pins(args, slices, die_w, die_h):
    pins = lef_pins(args.slice_lef)
    first, last = slices[0], slices[-1]
    fixed = []
    for name, (_, y, layer) in sorted(pins.items()):
        match = re.match(r"lane(\d)_in_data(\[\d+\])$", name)
        if match:
            fixed.append([f"lz{match[1]}_data{match[2]}", layer, 0.0, round(first["y"] + y, 3)])
        match = re.match(r"chain_out_(data|strb)(\[\d+\])$", name)
        if match:
            fixed.append([f"wr_{match[1]}{match[2]}", layer, round(die_w, 3), round(last["y"] + y, 3)])
    span = args.east_pin_span
    control_y = chain_control_height(pins, last)
    south, north = first["y"], first["y"] + first["height"]
    return {
        "fixed": fixed,
        "groups": [
            {"patterns": ["lz0_*", "clk", "rst_n"], "region": f"left:0-{micron(south)}"},
            {"patterns": ["lz1_*", "apb_*", "scan_*", "test_mode"],
             "region": f"left:{micron(north - span / 2)}-{micron(die_h)}"},
            {"patterns": ["md_*"], "region": f"right:0-{micron(south)}"},
            {"patterns": ["wr_*"],
             "region": f"right:{micron(control_y - span / 2)}-{micron(control_y + span / 2)}"},
        ],
    }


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

    pins = top_pins(args, slices, die_w, die_h)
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
        "# The bottom row's rail, its vias and its cells would reach below the die",
        "foreach row [[ord::get_db_block] getRows] {",
        "  if {[[$row getBBox] yMin] == [[[ord::get_db_block] getDieArea] yMin]} {",
        "    odb::dbRow_destroy $row",
        "  }",
        "}",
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
        "# Wide path pins at their partners' heights",
        "set fixed {",
    ]
    for name, layer, x, y in plan["pins"]["fixed"]:
        lines.append(f"  {{{name}}} {layer} {micron(x)} {micron(y)}")
    lines += [
        "}",
        "foreach {name layer x y} $fixed {",
        "  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary",
        "}",
        "",
        "# Other pins by interface, beside the units that they serve",
        "set placed_ports [lmap {name layer x y} $fixed {set name}]",
    ]
    for group in plan["pins"]["groups"]:
        lines += [
            "set ports {}",
            f"foreach pattern {{{' '.join(group['patterns'])}}} {{",
            "  foreach port [get_ports -quiet $pattern] {",
            "    if {[lsearch -exact $placed_ports [get_name $port]] < 0} {",
            "      lappend ports [get_name $port]",
            "    }",
            "  }",
            "}",
            f"set_io_pin_constraint -pin_names $ports -region {group['region']}",
            "set placed_ports [concat $placed_ports $ports]",
        ]
    lines += [
        "",
        "foreach bterm [[ord::get_db_block] getBTerms] {",
        "  set name [$bterm getName]",
        "  if {[lsearch -exact $placed_ports $name] < 0} {",
        "    error \"port $name has no edge\"",
        "  }",
        "}",
        "# The narrow pins keep to M4: the grid, built after them, puts M6 straps",
        "# on the west edge that pins on M6 would short.",
        f"place_pins -hor_layers {{M4}} -ver_layers {{M5 M7}} -min_distance 2 -min_distance_in_tracks "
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
                        help="density at which the east end's narrow units are sized (top only)")
    parser.add_argument("--east-pin-span", type=float, default=60.0,
                        help="length of an end edge that takes the pins of one narrow unit (top only)")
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
