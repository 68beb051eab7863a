#!/usr/bin/env python3
# Cells of both levels by unit, synthesized and routed
import argparse
import collections
import re
import sys
from pathlib import Path

PORT_UNITS = ["lane_receiver", "elastic_buffer", "deskew", "receive_link", "crc32_word", "transmit_link",
              "lane_transmitter", "port_registers", "link_training"]
SLICE_UNITS = ["receive_buffer", "send_buffer", "up_merge", "up_arbiter", "down_split", "down_credit"]
SRAM = "fakeregfile_128x64"
PARTITION = "link_port"
SMALL = "clock muxes, gates, resets, synchronizers"

# Cells that the flow adds after synthesis, by the leaf of their name. The
# repair rounds of the top put a round's name in front (func1_, shift3_).
ADDED = [
    ("clock tree", r"([a-z]+\d+_)?(clkbuf_\S+|clkload\d+|delaybuf_\S+|sram_clock_\d+|lclk_(repeater|root_driver|delay)_\S+)"),
    ("hold", r"([a-z]+\d+_)?(hold\d+|endpoint_hold_\d+)"),
    ("partition hold", r"([a-z]+\d+_)?partition_hold_\d+"),
    ("scan", r"scan_lockup_\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("repair", r"([a-z]+\d+_)?(place\d+|wire\d+|max_length\d+|load_slew\d+|rebuffer\d+|split\d+|clone\d+|"
               r"fix_split_\d+|gray_delay_\d+)"),
]
ADDED = [(group, re.compile(pattern + "$")) for group, pattern in ADDED]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# Cells of a level's own logic keep the names that Yosys gave them
GLUE_NAME = re.compile(r"_\d+_(_\d+)?$|.*\$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam", "supply0",
                "supply1", "tri", "defparam"}


class NetlistError(Exception):
    pass


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a structural netlist: {module: [(type, instance, {pin: [nets]})]}"""
    if not path.is_file():
        raise NetlistError(f"missing netlist {path}")
    tokens = [token for token in TOKEN.findall(path.read_text())
              if not token.startswith(("//", "/*", "(*"))]
    modules = {}
    position = 0

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: '{tokens[position]}' outside a module")
        module = name(tokens[position + 1])
        position = tokens.index(";", position) + 1
        instances = []
        while tokens[position] != "endmodule":
            start = position
            keyword = tokens[position]
            if keyword in DECLARATIONS:
                position = tokens.index(";", position) + 1
                continue
            cell = name(keyword)
            position += 1
            if tokens[position] == "#":
                raise NetlistError(f"{path}: parameters on instance of {cell}")
            instance = name(tokens[position])
            position += 1
            if tokens[position] != "(":
                raise NetlistError(f"{path}: unparsed statement at '{' '.join(tokens[start:start + 6])}'")
            pins = {}
            depth = 0
            pin = None
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                    continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    continue
                if depth == 1 and token == ".":
                    pin = name(tokens[position])
                    pins[pin] = []
                    position += 1
                    continue
                if depth == 1 and token == ",":
                    pin = None
                    continue
                if depth == 2 and pin is not None and token not in "{},":
                    if token == "[" and pins[pin]:
                        select = tokens[position:tokens.index("]", position) + 1]
                        pins[pin][-1] += "[" + "".join(select)
                        position += len(select)
                    elif not re.match(r"\d+'", token):
                        pins[pin].append(name(token))
            if tokens[position] != ";":
                raise NetlistError(f"{path}: no ';' after instance {instance}")
            position += 1
            instances.append((cell, instance, pins))
        modules[module] = instances
        position += 1
    return modules


def unit_type(module):
    """Yosys names a kept module by its type, its top and its path (deskew$link_port.u_deskew)"""
    return module.split("$")[0]


def synthesized(path, top, units):
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    counts = collections.Counter()
    flops = collections.Counter()
    buffers = collections.Counter()
    instances = collections.Counter()
    hierarchy = {}
    others = collections.Counter()

    def walk(module, prefix, unit):
        for cell, instance, _ in modules[module]:
            path_name = prefix + instance
            if cell in modules:
                kind = unit_type(cell)
                inner = kind if kind in units else SMALL if unit == "glue" else unit
                if kind in units:
                    instances[kind] += 1
                hierarchy[path_name] = inner
                walk(cell, path_name + "/", inner)
            elif cell in (SRAM, PARTITION):
                others[cell] += 1
            else:
                counts[unit] += 1
                flops[unit] += bool(FLOP.match(cell))
                buffers[unit] += cell.startswith("BUF")

    walk(top, "", "glue")
    return counts, flops, buffers, instances, hierarchy, others


def routed(path, top, hierarchy):
    modules = read_netlist(path)
    if list(modules) != [top]:
        raise NetlistError(f"{path}: modules {', '.join(modules)}, the flat {top} expected")
    cells = modules[top]
    counts = collections.Counter()
    others = collections.Counter()
    kinds = []
    for cell, instance, pins in cells:
        if cell in (SRAM, PARTITION):
            others[cell] += 1
            kinds.append(cell)
            continue
        *scopes, leaf = instance.split("/")
        group = next((group for group, pattern in ADDED if pattern.match(leaf)), None)
        if group:
            kinds.append(group)
            continue
        if not scopes:
            if not GLUE_NAME.match(leaf):
                raise NetlistError(f"{path}: {instance} ({cell}) is neither the level's own cell nor a known added cell")
            kinds.append("glue")
            continue
        scope = "/".join(scopes)
        while scope and scope not in hierarchy:
            scope = scope.rpartition("/")[0]
        if not scope:
            raise NetlistError(f"{path}: {instance} lies in no instance of the synthesized netlist")
        kinds.append(hierarchy[scope])

    # Where each hold buffer leads: forward through added buffers to the
    # first cell of a unit, an SRAM or a partition
    loads = collections.defaultdict(list)
    for index, (cell, instance, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if cell == SRAM and pin.endswith("_out") or cell != PARTITION and pin in OUTPUT_PINS:
                continue
            for net in nets:
                loads[net].append(index)
    passing = {group for group, _ in ADDED} - {"scan"}
    fed = collections.Counter()
    for index, (cell, instance, pins) in enumerate(cells):
        if kinds[index] not in ("hold", "partition hold"):
            continue
        if "Y" not in pins or "A" not in pins:
            raise NetlistError(f"{path}: hold buffer {instance} ({cell}) has no A and Y pins")
        ends = set()
        queue = [index]
        seen = {index}
        while queue:
            current = queue.pop()
            for net in cells[current][2].get("Y", []):
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if kinds[load] in passing and "Y" in cells[load][2]:
                        queue.append(load)
                    else:
                        ends.add(kinds[load])
        if SRAM in ends:
            counts["SRAM hold"] += 1
        else:
            counts[kinds[index]] += 1
        fed[ends.pop() if len(ends) == 1 else "several units" if ends else "none"] += 1

    for index, kind in enumerate(kinds):
        if kind not in (SRAM, PARTITION, "hold", "partition hold"):
            counts[kind] += 1
    return counts, others, fed


ROWS_AFTER = [("glue", "{top} glue"), (SMALL, SMALL), ("SRAM hold", "hold buffers at the SRAMs"),
              ("partition hold", "hold buffers at the partitions' inputs"), ("hold", "other hold buffers"),
              ("clock tree", "clock tree"), ("scan", "scan lockup latches"), ("port buffers", "input and output buffers"),
              ("repair", "timing and slew repair")]


def level_rows(top, units, synth, flops, buffers, route, instances):
    rows = []
    for unit in units:
        label = f"{unit} ({instances[unit]})" if instances[unit] > 1 else unit
        rows.append((label, synth[unit], flops[unit], buffers[unit], route[unit]))
    for key, label in ROWS_AFTER:
        if synth[key] or route[key]:
            rows.append((label.format(top=top), synth[key], flops[key], buffers[key], route[key]))
    rows.append((f"{top}, all cells", *(sum(counts.values()) for counts in (synth, flops, buffers, route))))
    return rows


def table(headers, rows):
    rows = [[f"{cell:,}" if isinstance(cell, int) else cell for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [headers, *rows]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [headers, None, *rows]:
        if row is None:
            lines.append(rule)
            continue
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{cell:>{width}}" for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells of link_port and link_slice by unit")
    parser.add_argument("--build", type=Path, default=Path(__file__).resolve().parent.parent / "build",
                        help="build folder that holds flow/ (default: the repository's build)")
    parser.add_argument("--port-variant", default="base")
    parser.add_argument("--slice-variant", default="fix", help="flow variant of the final top")
    arguments = parser.parse_args()

    flow = arguments.build / "flow"
    port = flow / "link_port/results/asap7/link_port"
    slice_ = flow / "link_slice/results/asap7/link_slice"
    files = {
        "port synthesized": port / "base/1_2_yosys.v",
        "port routed": port / arguments.port_variant / "6_final.v",
        "slice synthesized": slice_ / "base/1_2_yosys.v",
        "slice routed": slice_ / arguments.slice_variant / "6_final.v",
    }
    try:
        port_synth, port_flops, port_buffers, port_instances, port_hierarchy, _ = synthesized(files["port synthesized"], "link_port", PORT_UNITS)
        port_route, _, port_fed = routed(files["port routed"], "link_port", port_hierarchy)
        slice_synth, slice_flops, slice_buffers, slice_instances, slice_hierarchy, slice_others = synthesized(
            files["slice synthesized"], "link_slice", SLICE_UNITS)
        slice_route, slice_route_others, slice_fed = routed(files["slice routed"], "link_slice", slice_hierarchy)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"cell census: fail: {error}")
        return 1

    partitions = slice_others[PARTITION]
    if slice_route_others != slice_others or not partitions:
        print(f"cell census: fail: macros and partitions differ: synthesized {dict(slice_others)}, "
              f"routed {dict(slice_route_others)}")
        return 1

    for label, path in files.items():
        print(f"{label}: {path}")
    print(f"link_slice holds {partitions} partitions and {slice_others[SRAM]} SRAMs, counted apart from the cells")
    print()
    rows = level_rows("link_port", PORT_UNITS, port_synth, port_flops, port_buffers, port_route, port_instances)
    rows += level_rows("link_slice", SLICE_UNITS, slice_synth, slice_flops, slice_buffers, slice_route, slice_instances)
    rows.append((f"all levels ({partitions} partitions and the top)",
                 *(partitions * sum(port.values()) + sum(top.values()) for port, top in
                   ((port_synth, slice_synth), (port_flops, slice_flops), (port_buffers, slice_buffers),
                    (port_route, slice_route)))))
    print(table(["unit", "synthesized", "flops", "buffers", "routed"], rows))
    print()
    fed = [(f"link_port, {kind}", count) for kind, count in port_fed.most_common()]
    fed += [(f"link_slice, {kind}", count) for kind, count in slice_fed.most_common()]
    print(table(["hold buffers by the cells they feed", "routed"], fed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
