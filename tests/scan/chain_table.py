#!/usr/bin/env python3
"""Write the chain lengths and inversions of a stitched netlist as an include file."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
KEYWORDS = ("module", "input", "output", "wire", "inout", "endmodule")

# Cell kinds that a chain may hold: scan input, output, cycles added and
# whether the output inverts. ASAP7's scan flops have QN only. A lockup latch
# is transparent while its clock is low, so it passes the bit that its flop
# launched within the same cycle.
KINDS = [
    (re.compile(r"^SDFH"), "SI", "QN", 1, True),
    (re.compile(r"^DLL"), "D", "Q", 0, False),
]
# Spare flops off the chains: their name and every input pin
SPARE_PREFIX = "spare_cell_"
SCAN_FLOP_INPUTS = {"D", "SI", "SE", "CLK"}

# Cells that a scan path may pass between two chain cells
PASSING = [(re.compile(r"^(BUF|HB)"), False), (re.compile(r"^INV"), True)]


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Cell of every instance, and the loads of every net as (instance, pin)."""
    cells = {}
    pins = {}
    loads = {}
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            ports.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS or match.group(1).startswith("module"):
            continue
        cell, instance = match.group(1), plain(match.group(2))
        cells[instance] = cell
        pins[instance] = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net:
                pins[instance][pin] = plain(net)
                loads.setdefault(plain(net), []).append((instance, pin))
    return cells, pins, loads, ports


def kind_of(cell):
    return next((kind for kind in KINDS if kind[0].match(cell)), None)


def scan_inputs(net, index, netlist):
    """Chain inputs and the chain's scan output behind a net, through buffers and
    inverters, each with the number of inverters passed."""
    cells, pins, loads, ports = netlist
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inverters = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if f"scan_out[{index}]" in ports.get(net, []) or net == f"scan_out[{index}]":
            found.append((f"scan_out[{index}]", inverters))
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            kind = kind_of(cell)
            if kind and pin == kind[1]:
                found.append((instance, inverters))
                continue
            passing = next((inverts for pattern, inverts in PASSING if pattern.match(cell)), None)
            if passing is not None and pin == "A" and "Y" in pins[instance]:
                pending.append((pins[instance]["Y"], inverters + passing))
    return found


def chain_entries(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "clock", "instance"]:
            sys.exit(f"chain_table: unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"chain_table: {path}:{number}: cannot parse '{line.rstrip()}'")
            chain, position, clock, instance = fields
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch stage")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--out", required=True, help="SystemVerilog include file to write")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    cells = netlist[0]
    chains = chain_entries(args.chains)
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"chain_table: chains {sorted(chains)} are not numbered 0 to n-1")

    # Each chain is followed through the netlist from its scan input, and every
    # cell that the path reaches must be the table's next entry
    lengths = []
    latches = []
    inversions = []
    clocks = []
    for index in range(len(chains)):
        entries = sorted(chains[index])
        if [position for position, _, _ in entries] != list(range(len(entries))):
            sys.exit(f"chain_table: chain {index} has missing or repeated positions")
        length = 0
        latch_count = 0
        inverted = 0
        net = f"scan_in[{index}]"
        for position, clock, instance in entries + [(len(entries), "", f"scan_out[{index}]")]:
            name = instance.replace("/", ".").replace("\\", "")
            reached = scan_inputs(net, index, netlist)
            if len(reached) != 1:
                sys.exit(f"chain_table: chain {index} position {position}: net {net} reaches "
                         f"{len(reached)} scan inputs {[cell for cell, _ in reached[:4]]}")
            cell_name, inverters = reached[0]
            if cell_name != name:
                sys.exit(f"chain_table: chain {index} position {position}: the netlist's scan path reaches "
                         f"{cell_name}, the table lists {name}")
            inverted += inverters
            if position == len(entries):
                break
            kind = kind_of(cells[name])
            length += kind[3]
            latch_count += kind[3] == 0
            inverted += kind[4]
            net = netlist[1][name].get(kind[2])
            if net is None:
                sys.exit(f"chain_table: chain {index} position {position}: {name} has no {kind[2]} net")
        lengths.append(length)
        latches.append(latch_count)
        inversions.append(inverted)
        clocks.append(list(dict.fromkeys(clock for _, clock, _ in entries)))
        print(f"chain_table: chain {index} {'/'.join(clocks[-1])} {length} flops, {latch_count} latches, "
              f"{inverted} inversions")

    # Every scan flop is on a chain, but spare flops whose every input is on
    # their own group's tie net (the output of spare_cell_GROUP_tielo)
    on_chains = {instance.replace("/", ".").replace("\\", "") for entries in chains.values() for _, _, instance in entries}
    tied = 0
    for name, cell in cells.items():
        if not re.match(r"^SDF", cell) or name in on_chains:
            continue
        group = name[:name.rfind("_") + 1]
        tie = netlist[1].get(group + "tielo", {}).get("L") if name.startswith(SPARE_PREFIX) else None
        inputs = {pin: net for pin, net in netlist[1][name].items() if pin in SCAN_FLOP_INPUTS}
        if tie is None or set(inputs) != SCAN_FLOP_INPUTS or set(inputs.values()) != {tie}:
            sys.exit(f"chain_table: scan flop {name} is on no chain and is not a tied spare")
        tied += 1
    print(f"chain_table: {tied} tied spare flops off the chains")

    def listed(values):
        return ", ".join(str(value) for value in values)

    with open(args.out, "w") as out:
        out.write(f"// Generated by tests/scan/chain_table.py from {args.chains} and {args.netlist}\n")
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{listed(lengths)}}};\n")
        out.write(f"localparam int CHAIN_LATCHES [CHAINS] = '{{{listed(latches)}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{listed(count % 2 for count in inversions)}}};\n")
        out.write(f"localparam int CHAIN_INVERSIONS [CHAINS] = '{{{listed(inversions)}}};\n")
        names = listed('"' + "/".join(clock) + '"' for clock in clocks)
        out.write(f"localparam string CHAIN_CLOCK [CHAINS] = '{{{names}}};\n")


if __name__ == "__main__":
    main()
