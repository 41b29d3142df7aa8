#!/usr/bin/env python3
# ==============================================================
# fingerprint.py  Wire, via and hash figures of one stage
# ==============================================================

import argparse
import hashlib
import re
import sys

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_OPTIONS = {"SHAPE", "MASK"}
VIA_NAME = re.compile(r"^[A-Za-z_][\w\[\]\.\-]*$")


def netlist_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            digest.update(line)
    return digest.hexdigest()[:12]


def netlist_cells(path):
    """Cell instances in a flat structural netlist, SRAMs included."""
    count = 0
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\($")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                count += 1
    return count


def point(values, previous, where):
    if len(values) not in (2, 3):
        raise ValueError(f"{where}: point {values}")
    if "*" in values[:2] and previous is None:
        raise ValueError(f"{where}: '*' without a previous point")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y


def net_figures(tokens, where):
    """Wire length in DEF units and via count of one net statement."""
    length = 0
    vias = 0
    in_route = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ROUTE_STARTS:
                in_route = True
                previous = None
                index += 3
            elif in_route and keyword in ROUTE_OPTIONS:
                index += 3
            else:
                in_route = False
                index += 2
            continue
        if not in_route:
            index += 1
            continue
        if token == "NEW":
            previous = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            current = point(tokens[index + 1:end], previous, where)
            if previous is not None:
                length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
            index = end + 1
        elif token in {"RECT", "VIRTUAL"}:
            end = tokens.index(")", index)
            if token == "VIRTUAL":
                previous = point(tokens[index + 2:end], previous, where)
            index = end + 1
        elif token == "MASK" or token in {"TAPERRULE", "STYLE"}:
            index += 2
        elif token == "TAPER":
            index += 1
        elif VIA_NAME.match(token):
            vias += 1
            index += 1
        else:
            raise ValueError(f"{where}: token {token!r}")
    return length, vias


def def_figures(path):
    """Hash without the header date, signal wire length in um and vias."""
    digest = hashlib.sha256()
    units = None
    in_nets = False
    statement = None
    length = 0
    vias = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("DATE"):
                continue
            digest.update(line.encode())
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets:
                if words[0] == "-":
                    statement = []
                elif statement is None:
                    raise ValueError(f"{path}:{number}: line outside a net statement")
                statement.extend(words)
                if statement[-1] == ";":
                    wire, count = net_figures(statement[:-1], f"{path}:{number}")
                    length += wire
                    vias += count
                    statement = None
    if units is None or in_nets or statement is not None:
        raise ValueError(f"{path}: no UNITS line, or a NETS section that does not end")
    return digest.hexdigest()[:12], length / units, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--figures", help="the fingerprint line of fingerprint.tcl")
    args = parser.parse_args()

    netlist = netlist_hash(args.netlist)
    if not args.def_file:
        cells = netlist_cells(args.netlist)
        print(f"{args.stage:14s} cells {cells:6d}  netlist {netlist}")
        return 0

    with open(args.figures) as stream:
        lines = [line.split() for line in stream if line.startswith("fingerprint ")]
    if len(lines) != 1:
        sys.exit(f"fingerprint: {args.figures} holds {len(lines)} fingerprint lines")
    fields = dict(zip(lines[0][2::2], lines[0][3::2]))
    def_hash, wire, vias = def_figures(args.def_file)
    print(f"{args.stage:14s} cells {int(fields['cells']):6d}  area {float(fields['area']):8.1f}  "
          f"hpwl {float(fields['hpwl']):9.0f}  wire {wire:9.0f}  vias {vias:7d}  "
          f"setup {float(fields['setup']):7.1f}  hold {float(fields['hold']):6.1f} ({fields['parasitics']})  "
          f"netlist {netlist}  def {def_hash}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
