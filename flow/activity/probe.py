#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# probe.py
# Toggle probes on every net of a flat netlist
# -----------------------------------------------------------------------------
"""Adds toggle and high-time counters to every net of the flat simulation netlist, and turns
their counts into net activities for the power report.

probe.py insert NETLIST FLAT OUT NETS
probe.py activity NETS COUNTS OUT
"""

import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


# ---- Nets of the netlist ----
# One bit a probe. A bus port or wire of the netlist is split into its bits.
def netlist_bits(path):
    bits = []
    seen = set()
    for line in open(path):
        match = DECLARATION.match(line)
        if not match:
            continue
        name = match.group(5)
        if name in seen:
            continue
        seen.add(name)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            step = 1 if high >= low else -1
            bits += [(name, bit) for bit in range(low, high + step, step)]
        else:
            bits.append((name, None))
    return bits


def reference(name, bit):
    text = name if bit is None else f"{name}[{bit}]"
    return text if not name.startswith("\\") else (f"{name} " if bit is None else f"{name} [{bit}]")


# The database keeps an escaped identifier with its hierarchy dividers and brackets escaped.
def plain(name, bit):
    if name.startswith("\\"):
        base = name[1:]
        for character in "/[]":
            base = base.replace(character, "\\" + character)
    else:
        base = name
    return base if bit is None else f"{base}[{bit}]"


def insert(netlist, flat, out, nets):
    bits = netlist_bits(netlist)
    if not bits:
        fail(f"no nets in {netlist}")
    text = open(flat).read()
    start = text.find("\nmodule bight_sync(")
    if start < 0:
        fail(f"no module bight_sync in {flat}")
    end = text.find("\nendmodule", start)
    if end < 0:
        fail(f"module bight_sync in {flat} has no end")

    # Nets are probed 64 to a word. A change counts once a time step, so that the settling
    # of a step makes no toggle. A probe for every single net took Verilator over 15 minutes
    # to build.
    words = (len(bits) + 63) // 64
    probes = [
        "",
        "  // ---- Activity probes ----",
        f"  localparam int ACTIVITY_WORDS = {words};",
        "  longint unsigned activity_toggles [ACTIVITY_WORDS * 64];",
        "  real             activity_high    [ACTIVITY_WORDS * 64];",
        "  real             activity_since   [ACTIVITY_WORDS * 64];",
        "  logic [63:0]     activity_settled [ACTIVITY_WORDS];",
        "  logic [63:0]     activity_value   [ACTIVITY_WORDS];",
        "  real             activity_time    [ACTIVITY_WORDS];",
        "",
        "  function automatic void activity_settle(int word);",
        "    logic [63:0] changed;",
        "    changed = activity_value[word] ^ activity_settled[word];",
        "    for (int position = 0; position < 64; position++) begin",
        "      if (changed[position]) begin",
        "        activity_toggles[word * 64 + position] += 1;",
        "        if (activity_settled[word][position]) begin",
        "          activity_high[word * 64 + position] += activity_time[word] - activity_since[word * 64 + position];",
        "        end",
        "        activity_since[word * 64 + position] = activity_time[word];",
        "      end",
        "    end",
        "    activity_settled[word] = activity_value[word];",
        "  endfunction",
        "",
        "  function automatic void activity_note(int word, logic [63:0] value);",
        "    if ($realtime != activity_time[word]) begin",
        "      activity_settle(word);",
        "    end",
        "    activity_value[word] = value;",
        "    activity_time[word] = $realtime;",
        "  endfunction",
        "",
    ]
    for word in range(words):
        members = bits[word * 64:(word + 1) * 64]
        members += [None] * (64 - len(members))
        fields = ", ".join("1'b0" if member is None else reference(*member) for member in reversed(members))
        probes.append(f"  wire [63:0] activity_word_{word} = {{{fields}}};")
        probes.append(f"  always @(activity_word_{word}) activity_note({word}, activity_word_{word});")

    # The value of every net after the first step is its start, not a toggle.
    probes += ["", "  initial begin", "    #0;"]
    for word in range(words):
        probes.append(f"    activity_value[{word}] = activity_word_{word};")
        probes.append(f"    activity_settled[{word}] = activity_word_{word};")
    probes += [
        "  end",
        "",
        "  final begin",
        "    string path;",
        "    int file;",
        "    if ($value$plusargs(\"activity_counts=%s\", path)) begin",
        "      file = $fopen(path, \"w\");",
        "      $fdisplay(file, \"%0.4f\", $realtime);",
        "      for (int word = 0; word < ACTIVITY_WORDS; word++) begin",
        "        activity_time[word] = $realtime;",
        "        activity_settle(word);",
        "        for (int position = 0; position < 64; position++) begin",
        "          if (activity_settled[word][position]) begin",
        "            activity_high[word * 64 + position] += $realtime - activity_since[word * 64 + position];",
        "          end",
        "        end",
        "      end",
        f"      for (int index = 0; index < {len(bits)}; index++) begin",
        "        $fdisplay(file, \"%0d %0.4f\", activity_toggles[index], activity_high[index]);",
        "      end",
        "      $fclose(file);",
        "    end",
        "  end",
    ]
    with open(out, "w") as handle:
        handle.write(text[:end] + "\n".join(probes) + text[end:])
    with open(nets, "w") as handle:
        for name, bit in bits:
            handle.write(plain(name, bit) + "\n")


# ---- Activities ----
# One line a net: name, toggles per ns and duty, over the whole run.
def activity(nets, counts, out):
    names = [line.rstrip("\n") for line in open(nets)]
    lines = open(counts).read().split("\n")
    try:
        duration = float(lines[0])
        rows = [line.split() for line in lines[1:] if line.strip()]
    except ValueError:
        fail(f"{counts} does not start with the run's length")
    if duration <= 0.0:
        fail(f"{counts} gives a run length of {duration} ns")
    if len(rows) != len(names):
        fail(f"{counts} has {len(rows)} nets, {nets} has {len(names)}")
    with open(out, "w") as handle:
        handle.write(f"duration_ns {duration}\n")
        for name, row in zip(names, rows):
            if len(row) != 2:
                fail(f"unparsed line in {counts}: {' '.join(row)}")
            toggles, high = int(row[0]), float(row[1])
            handle.write(f"{name} {toggles / duration:.9g} {min(max(high / duration, 0.0), 1.0):.6f}\n")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "insert":
        insert(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "activity":
        activity(*sys.argv[2:])
    else:
        fail(__doc__.strip().splitlines()[-2] + " | " + __doc__.strip().splitlines()[-1])
