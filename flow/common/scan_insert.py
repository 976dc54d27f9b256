import os
import re
import sys

import odb
from session import design, open_stage, write_stage

block = open_stage()
db = block.getDb()

enable_name = os.environ["SCAN_ENABLE"]
chains = int(os.environ["SCAN_CHAINS"])
longest = int(os.environ["SCAN_MAX_FLOPS"])

# SCAN ENABLE
port = block.findBTerm(enable_name)
if port is None:
    sys.exit(f"scan: the design has no port {enable_name}")
enable = port.getNet()
if enable is None:
    enable = odb.dbNet.create(block, enable_name)
    port.connect(enable)

# SWAP
# Every flop becomes the scan flop of the same drive and threshold flavour.
# ASAP7's scan flops have only QN and no reset, so a plain DFFHQN is the only
# flop that can be swapped.
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not design.isSequential(master) or master.getName().startswith(("ICG", "SDFH")):
        continue
    match = plain.match(master.getName())
    if match is None:
        sys.exit(f"scan: {inst.getName()} is a {master.getName()}, which has no scan twin")
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable)
    swapped += 1

print(f"scan: {swapped} flops swapped for scan flops")
if swapped > chains * longest:
    sys.exit(f"scan: {swapped} flops do not fit {chains} chains of at most {longest}")

write_stage("scan")
