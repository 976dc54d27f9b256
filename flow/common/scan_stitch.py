import math
import os
import re
import sys

import odb
from session import open_stage, write_stage

block = open_stage()
chains = int(os.environ["SCAN_CHAINS"])
longest = int(os.environ["SCAN_MAX_FLOPS"])
not_last = re.compile(os.environ.get("SCAN_NOT_LAST") or "$^")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(flop):
    # Follow the clock back through buffers and clock gates to its port.
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        ports = [port.getName() for port in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        name = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(name) is None:
            break
        net = inst.findITerm(name).getNet()
    sys.exit(f"stitch: no clock port found for {flop.getName()}")


# DOMAINS
# Each chain holds flops of one clock. Every clock gets a chain, and each
# further chain goes to the clock whose chains are longest.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for flop in flops:
    domains.setdefault(clock_root(flop), []).append(flop)
if len(domains) > chains:
    sys.exit(f"stitch: {len(domains)} clocks need more than {chains} chains")
shares = {clock: 1 for clock in domains}
for _ in range(chains - len(domains)):
    busiest = max(sorted(domains), key=lambda clock: len(domains[clock]) / shares[clock])
    shares[busiest] += 1
for clock, members in domains.items():
    if math.ceil(len(members) / shares[clock]) > longest:
        sys.exit(f"stitch: {len(members)} flops on {clock} make chains longer than {longest}")

# ORDER
# A clock's flops are cut into stripes of equal count from west to east, one
# stripe a chain, so that chain c lies above its scan pins. Each chain runs
# north through the west half of its stripe and back south through the
# east half, so that both its ends are near the pin edge.
ordered = []
for clock in sorted(domains):
    members = sorted(domains[clock], key=lambda inst: (*inst.getLocation(), inst.getName()))
    count = shares[clock]
    for index in range(count):
        stripe = members[index * len(members) // count:(index + 1) * len(members) // count]
        half = len(stripe) // 2
        west = sorted(stripe[:half], key=lambda inst: (inst.getLocation()[1], inst.getName()))
        east = sorted(stripe[half:], key=lambda inst: (-inst.getLocation()[1], inst.getName()))
        chain = west + east
        while chain and not_last.search(chain[-1].getName()):
            chain.insert(0, chain.pop())
        ordered.append((clock, chain))

# STITCH
# ASAP7's scan flop has only QN, so the chain inverts at every stage.
emptied = set()
for index, (clock, chain) in enumerate(ordered):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"stitch: the design has no scan_in[{index}] or scan_out[{index}]")
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet.create(block, f"scan_in[{index}]")
        scan_in.connect(previous)
    for flop in chain:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
    if scan_out.getNet() is not None:
        emptied.add(scan_out.getNet())
        scan_out.disconnect()
    scan_out.connect(previous)
    print(f"stitch: chain {index} on {clock}: {len(chain)} flops, "
          f"{chain[0].getName()} to {chain[-1].getName()}")

# The tie cells that held the scan outputs low drive nothing now.
for net in emptied:
    if net.getBTermCount() == 0 and net.getITermCount() == 1:
        tie = driver(net)
        odb.dbInst.destroy(tie.getInst())
        odb.dbNet.destroy(net)

write_stage("gpl")
