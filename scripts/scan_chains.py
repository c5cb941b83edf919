#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    return re.sub(r"\s+", "", text.lstrip("\\"))


class Netlist:
    def __init__(self, path):
        self.text = text = pathlib.Path(path).read_text()
        start = text.find("module ")
        if start < 0:
            sys.exit(f"scan_chains: no module in {path}")
        self.cells = {}
        self.pin_spans = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for match in INSTANCE.finditer(text, start):
            cell, name = match.group(1), net_name(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (cell, pins)
            self.pin_spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"scan_chains: no cell instance in {path}")

    def cell(self, name):
        return self.cells[name][0]

    def driver_register(self, net):
        """The register behind net, through buffers and inverters."""
        while net in self.drivers:
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if pin in ("Q", "QN"):
                return name
            if not is_repeater(cell):
                return None
            net = self.cells[name][1].get("A")
        return None

    def reconnect(self, name, pin, net):
        """Netlist text with one pin of one instance moved to another net."""
        start, end = self.pin_spans[name]
        pins, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", self.text[start:end])
        if count != 1:
            raise ValueError(f"{name} has no single pin {pin}")
        return self.text[:start] + pins + self.text[end:]


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_lockup(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def is_repeater(cell):
    return cell.startswith(("BUF", "HB")) or is_inverter(cell)


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def next_element(netlist, net, chain):
    """Follow buffers and inverters from net to the next scan input, latch or the chain's port."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", current, inversions))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cell(name)
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif is_lockup(cell) and pin == "D":
                found.append(("lockup", name, inversions))
            elif is_repeater(cell) and pin == "A":
                output = netlist.cells[name][1].get("Y")
                if output:
                    pending.append((output, inversions + is_inverter(cell)))
    return found


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    inversions = 0
    flops = []
    lockups = []
    visited = set()
    while True:
        found = next_element(netlist, net, chain)
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            raise ValueError(f"chain {chain}: after {len(flops)} flops net {net} reaches {names}")
        kind, name, repeater_inversions = found[0]
        inversions += repeater_inversions
        if kind == "port":
            return {"chain": chain, "length": len(flops), "lockups": len(lockups),
                    "inverted": inversions % 2, "flops": flops, "lockup_latches": lockups}
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        pins = netlist.cells[name][1]
        if kind == "flop":
            flops.append(name)
            if "QN" in pins:
                inversions += 1
            net = pins.get("QN") or pins.get("Q")
        else:
            lockups.append(name)
            net = pins.get("Q")
        if not net:
            raise ValueError(f"chain {chain}: {name} has no output")


def write_include(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--json", type=pathlib.Path)
    parser.add_argument("--include", type=pathlib.Path, help="SystemVerilog parameters for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = []
    failed = False
    for chain in range(args.chains):
        try:
            chains.append(trace(netlist, chain))
        except ValueError as error:
            print(f"scan_chains: {error}")
            failed = True
    if failed:
        sys.exit(1)

    flops_in_chains = sum(chain["length"] for chain in chains)
    # Spare flops stay off the chains.
    scan_flops = sum(1 for name, (cell, _) in netlist.cells.items()
                     if is_scan_flop(cell) and not name.lstrip("\\").startswith("spare_"))
    for chain in chains:
        print(f"chain {chain['chain']:2d} length {chain['length']:4d} lockups {chain['lockups']} "
              f"inverted {chain['inverted']}")
    print(f"scan_chains: {len(chains)} chains, {flops_in_chains} of {scan_flops} scan flops")
    if flops_in_chains != scan_flops:
        print("scan_chains: some scan flops are on no chain")
        sys.exit(1)

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(chains, indent=1))
    if args.include:
        args.include.parent.mkdir(parents=True, exist_ok=True)
        write_include(args.include, chains)


if __name__ == "__main__":
    main()
