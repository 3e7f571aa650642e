#!/usr/bin/env python3
# =============================================================================
# scan_flush.py: scan chain tracer for the shift simulation
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SYNCHRONIZER = re.compile(r"(^|[\\./])u_reset_sync[./]")

INSTANCE = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
    re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DIRECTIVES = {"module", "input", "output", "inout", "wire", "assign"}


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in DIRECTIVES:
                continue
            name = name.strip()
            connections = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.masters[name] = master
            self.pins[name] = connections
            for pin, net in connections.items():
                self.loads[net].append((name, pin))

    def instances(self, pattern):
        return [name for name, master in self.masters.items() if pattern.match(master)]

    # Scan inputs of flops and port bits reached from a net through buffers
    # and inverters, each with the parity of the inverters on the way.
    def stops(self, net, inverted=0, depth=0):
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif depth < 32 and pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pins[name].get("Y")
                if output:
                    parity = inverted ^ (1 if INVERTER.match(master) else 0)
                    found += self.stops(output, parity, depth + 1)
        return found

    # Pins that a net drives through its buffer tree, with their parity.
    def fanout(self, net):
        reached = []
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    parity = inverted ^ (1 if INVERTER.match(master) else 0)
                    pending.append((self.pins[name].get("Y", ""), parity))
                else:
                    reached.append((name, pin, inverted))
        return reached


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace(netlist, chain):
    members = []
    inverters = 0
    seen = set()
    net = f"scan_in[{chain}]"
    while True:
        stops = netlist.stops(net)
        if len(stops) != 1:
            where = members[-1] if members else net
            places = ", ".join(stop[1] for stop in stops) or "nothing"
            return members, inverters, f"after {where} the chain reaches {places}"
        kind, name, inverted = stops[0]
        inverters += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return members, inverters, f"ends at {name}"
            return members, inverters, None
        if name in seen:
            return members, inverters, f"loops back to {name}"
        seen.add(name)
        members.append(name)
        net = netlist.pins[name].get("QN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--args", required=True, help="plusargs file for the testbench")
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        print(f"scan flush: no netlist {options.netlist}  FAIL")
        return 1
    netlist = Netlist(options.netlist)
    failed = False

    # chains
    plusargs = []
    on_chains = set()
    for chain in range(CHAINS):
        members, inverters, fault = trace(netlist, chain)
        on_chains.update(members)
        if fault:
            print(f"chain {chain:2d}  FAIL  {fault}")
            failed = True
            continue
        plusargs.append(f"+chain_length_{chain}={len(members)}")
        plusargs.append(f"+chain_invert_{chain}={inverters % 2}")
        print(f"chain {chain:2d}  {len(members):5d} flops  {inverters} inverters  traced")

    # flops off the chains
    scan_flops = netlist.instances(SCAN_FLOP)
    plain_flops = [name for name in netlist.instances(PLAIN_FLOP)
                   if not SYNCHRONIZER.search(name)]
    missing = sorted(set(scan_flops) - on_chains) + sorted(plain_flops)
    status = "PASS" if not missing and scan_flops else "FAIL"
    print(f"flops on chains  {len(on_chains)} of {len(scan_flops) + len(plain_flops)}  {status}")
    for name in missing[:10]:
        print(f"  off the chains: {name}")
    failed |= status == "FAIL"

    # scan enable
    enabled = {name for name, pin, inverted in netlist.fanout("scan_en")
               if pin == "SE" and not inverted}
    needing = set(scan_flops) | set(netlist.instances(CLOCK_GATE))
    loose = sorted(needing - enabled)
    status = "PASS" if not loose else "FAIL"
    print(f"scan_en reaches  {len(needing) - len(loose)} of {len(needing)} SE pins  {status}")
    for name in loose[:10]:
        print(f"  SE not on scan_en: {name}")
    failed |= status == "FAIL"

    with open(options.args, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
