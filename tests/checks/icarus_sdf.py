#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# icarus_sdf.py
# OpenSTA SDF and netlist rewritten for Icarus annotation
# -----------------------------------------------------------------------------

import glob
import os
import re
import sys
from collections import Counter, defaultdict

# Icarus splits a port path at every dot, escaped or not, so a dot inside a flattened
# instance name is replaced by this character in the netlist copy and in the SDF.
DOT_STAND_IN = "@"
NO_LOGIC_CELLS = {"sg13g2_antennanp"}

# A scan flop's scan data reaches its output only while scan_en is high, and the benches
# that use the cone hold scan_en low, so the cone does not follow the chains.
SHIFT_ONLY_PINS = {"SCD"}

DROPPED = ("dropped COND IOPATH", "dropped TIMINGCHECK", "dropped INTERCONNECT to antenna",
           "dropped INTERCONNECT from shared vector port bit")

ESCAPED_NAME = re.compile(r"\\\S+")
INSTANCE_LINE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s")
VECTOR_PORT_BIT = re.compile(r"^[A-Za-z_][\w$]*\[\d+\]$")


def fail(text):
    print(f"FAIL icarus_sdf: {text}")
    sys.exit(1)


def depth_change(line):
    line = re.sub(r"\\.", "", line)
    return line.count("(") - line.count(")")


def instance_of(pin):
    # The divider is the last dot that no backslash escapes.
    match = re.match(r"^(.*[^\\])\.([^.]+)$", pin)
    return match.group(1) if match else None


# ---- Netlist copy ----
def output_pins():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    outputs = {}
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    files += glob.glob(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_*.v"))
    for path in files:
        module = None
        with open(path) as model:
            for line in model:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def net_names(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", re.sub(r"\d+'[bh][0-9a-fA-FxzXZ]+", "", text))


# Every instance whose output can reach one of the ports, through logic and flops alike.
def fan_in_cone(text, ports):
    outputs = output_pins()
    driver = {}
    inputs = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(.+)$", statement, re.S)
        if match:
            driver[match.group(1)] = ("assign", net_names(match.group(2)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, instance, connections = match.groups()
        if cell not in outputs:
            fail(f"no kit model gives the pin directions of {cell}")
        instance = instance.lstrip("\\")
        inputs[instance] = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            names = net_names(nets)
            if pin in outputs[cell]:
                for net in names:
                    driver[net] = ("cell", instance)
            elif pin not in SHIFT_ONLY_PINS:
                inputs[instance].extend(names)
    cone = set()
    pending = list(ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        kind, source = driver.get(net, (None, None))
        if kind == "assign":
            nets = source
        elif kind == "cell" and source not in cone:
            cone.add(source)
            nets = inputs[source]
        else:
            nets = []
        for name in nets:
            if name not in seen:
                seen.add(name)
                pending.append(name)
    if not cone:
        fail(f"no instance drives {' '.join(ports)}")
    return cone, {instance for instance in cone if inputs[instance]}


def rewrite_netlist(source, target, ports):
    no_logic = set()
    renamed = 0
    with open(source) as netlist:
        text = netlist.read()
    cone, timed = fan_in_cone(text, ports) if ports else (None, set())
    if DOT_STAND_IN in text:
        fail(f"{source} already holds '{DOT_STAND_IN}', so renaming would not be one to one")

    def rename(match):
        nonlocal renamed
        name = match.group(0)
        if "." in name:
            renamed += 1
            return name.replace(".", DOT_STAND_IN)
        return name

    text = ESCAPED_NAME.sub(rename, text)
    for line in text.splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) in NO_LOGIC_CELLS:
            no_logic.add(match.group(2).lstrip("\\").replace("\\", ""))
    with open(target, "w") as netlist:
        netlist.write(text)
    return no_logic, renamed, cone, timed


# ---- SDF blocks ----
def read_cells(source):
    header = []
    cells = []
    block = None
    depth = 0
    with open(source) as sdf:
        for line in sdf:
            if block is None:
                if line.strip().startswith("(CELL"):
                    block = [line]
                    depth = depth_change(line)
                elif cells:
                    continue
                else:
                    header.append(line)
                continue
            block.append(line)
            depth += depth_change(line)
            if depth == 0:
                cells.append(block)
                block = None
    if block is not None:
        fail(f"{source} ends inside a CELL block")
    if not header or not header[0].startswith("(DELAYFILE"):
        fail(f"{source} is not an SDF file")
    return header, cells


def sdf_name(name):
    return name.replace("\\", "")


# Icarus ignores COND and TIMINGCHECK entries, and a condition with the bitwise & of some
# kit cells ends its parse of the whole file. OpenSTA writes an unconditional IOPATH next to
# every group of conditional ones, and that one is kept.
def rewrite_cell(block, no_logic, cone, ports, counts, port_loads, found):
    for line in block[:4]:
        match = re.match(r"^\s*\(INSTANCE\s+(\S+)\)", line)
        if match and cone is not None:
            if sdf_name(match.group(1)) not in cone:
                counts["left out IOPATH outside the cone"] += sum("(IOPATH" in line for line in block)
                return []
            found.add(sdf_name(match.group(1)))
    kept = []
    skip_depth = 0
    skip_kind = None
    for line in block:
        stripped = line.strip()
        if skip_kind is None and (stripped.startswith("(COND") or stripped.startswith("(TIMINGCHECK")):
            skip_kind = "COND" if stripped.startswith("(COND") else "TIMINGCHECK"
            skip_depth = 0
        if skip_kind is not None:
            skip_depth += depth_change(line)
            if skip_kind == "COND":
                counts["dropped COND IOPATH"] += stripped.count("(IOPATH")
            elif not stripped.startswith("(TIMINGCHECK") and stripped.startswith("("):
                counts["dropped TIMINGCHECK"] += 1
            if skip_depth <= 0:
                skip_kind = None
            continue
        match = INTERCONNECT.match(line)
        if match:
            source, load = match.groups()
            load_instance = sdf_name(instance_of(load) or "")
            if cone is not None and load_instance not in cone and load not in ports:
                counts["left out INTERCONNECT outside the cone"] += 1
                continue
            if load_instance in no_logic:
                counts["dropped INTERCONNECT to antenna"] += 1
                continue
            if VECTOR_PORT_BIT.match(source):
                port_loads[source].append(len(kept))
            counts["INTERCONNECT"] += 1
        elif stripped.startswith("(IOPATH"):
            counts["IOPATH"] += 1
        kept.append(line.replace("\\.", "\\" + DOT_STAND_IN))
    return kept


def largest_delay(line):
    return max(float(value) for value in re.findall(r"(-?\d+\.\d+)", line))


# Icarus keeps only the last INTERCONNECT from one bit of a vector port when that bit has
# several loads and rejects the others, so all but the longest are dropped and counted.
def drop_shared_port_bits(kept, port_loads, counts):
    drop = set()
    for source, lines in port_loads.items():
        if len(lines) < 2:
            continue
        longest = max(lines, key=lambda index: largest_delay(kept[index]))
        for index in lines:
            if index != longest:
                drop.add(index)
    counts["dropped INTERCONNECT from shared vector port bit"] += len(drop)
    counts["INTERCONNECT"] -= len(drop)
    return [line for index, line in enumerate(kept) if index not in drop]


def main():
    if len(sys.argv) < 5:
        fail("usage: icarus_sdf.py SDF NETLIST SDF_OUT NETLIST_OUT [PORT ...]")
    sdf_in, netlist_in, sdf_out, netlist_out = sys.argv[1:5]
    ports = sys.argv[5:]
    no_logic, renamed, cone, timed = rewrite_netlist(netlist_in, netlist_out, ports)
    header, cells = read_cells(sdf_in)
    counts = Counter({key: 0 for key in DROPPED})
    found = set()
    with open(sdf_out, "w") as sdf:
        sdf.writelines(header)
        for block in cells:
            port_loads = defaultdict(list)
            kept = rewrite_cell(block, no_logic, cone, ports, counts, port_loads, found)
            kept = drop_shared_port_bits(kept, port_loads, counts)
            if any("(IOPATH" in line or "(INTERCONNECT" in line for line in kept):
                sdf.writelines(kept)
        sdf.write(")\n")
    if counts["INTERCONNECT"] + counts["IOPATH"] == 0:
        fail(f"{sdf_in} holds no delay entries")
    missing = sorted(timed - found)
    if missing:
        fail(f"{sdf_in} holds no delays for {len(missing)} instances of the cone, {missing[0]} first")
    print(f"sdf: {renamed} escaped names with a dot renamed")
    if cone is not None:
        print(f"sdf: {len(cone)} instances in the fan-in cone of {' '.join(ports)}, {len(found)} with delays")
    for key in ("INTERCONNECT", "IOPATH"):
        print(f"sdf: {counts[key]} {key} entries given to Icarus")
    for key in sorted(counts):
        if key.startswith("dropped") or key.startswith("left out"):
            print(f"sdf: {counts[key]} {key}")


if __name__ == "__main__":
    main()
