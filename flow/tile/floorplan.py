import math
import os
import re
import sys

sys.path.insert(0, "flow/common")
from session import open_stage, tcl, write_stage

block = open_stage()
micron = block.getDbUnitsPerMicron()

# CORE SIZE
# The core is sized from the scan netlist's cell area, with room for the
# growth that the clock tree and timing repair bring, so that the routed tile
# ends at the target utilisation.
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()) / micron**2
utilisation = float(os.environ["UTILISATION"]) / 100
growth = float(os.environ["GROWTH"]) / 100
aspect = float(os.environ["ASPECT"])
core_area = cell_area * (1 + growth) / utilisation

column = 0.432  # site width 0.054 and M5 pitch 0.048 both divide it
row_pair = 0.54
width = math.ceil(math.sqrt(core_area / aspect) / column) * column
height = math.ceil(core_area / width / row_pair) * row_pair
margin_x = float(os.environ["CORE_MARGIN_X"])
margin_y = float(os.environ["CORE_MARGIN_Y"])
die_width = width + 2 * margin_x
die_height = height + 2 * margin_y
print(f"floorplan: cells {cell_area:.1f} um2, core {width:.3f} x {height:.3f} um, "
      f"die {die_width:.3f} x {die_height:.3f} um")

tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + width:.3f} {margin_y + height:.3f}}}")
tcl("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")

# TAPS
tcl(f"tapcell -distance {os.environ['TAP_DISTANCE']} "
    "-tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R")

# PIN ORDER
# Every port is on the south edge, which faces the feeder channel. Each bus
# is spread over the whole edge in bit order, so operand bit i and result
# bit j lie at the same fraction of the edge in every tile, mirrored or not.
# Scan chain c enters on the west half and leaves on the east half of the
# c-th sixteenth of the edge, where its flops are stitched. Clock and
# control sit in the middle.
chains = int(os.environ["SCAN_CHAINS"])
buses = {"op_data": 512, "res_data": 288}
control = ["rst_n", "op_valid", "op_dir", "op_ready", "clk_core", "res_valid", "scan_en"]


def edge_fraction(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return (int(match.group(2)) + 0.5) / buses[match.group(1)]
    if match and match.group(1) == "scan_in":
        return (int(match.group(2)) + 0.25) / chains
    if match and match.group(1) == "scan_out":
        return (int(match.group(2)) + 0.75) / chains
    if name in control:
        return 0.5 + (control.index(name) - len(control) // 2) * 1e-4
    sys.exit(f"floorplan: no place on the edge for port {name}")


ports = sorted((edge_fraction(port.getName()), port.getName()) for port in block.getBTerms())

# PIN PLACEMENT
# Pins take evenly spaced tracks of their layer across the core's width,
# 1 um in from each end. The core margin below them keeps them clear of the
# power straps.
layer = os.environ["PIN_LAYER"]
grid = block.findTrackGrid(block.getDataBase().getTech().findLayer(layer))
tracks = [x for x in grid.getGridX() if margin_x + 1.0 <= x / micron <= margin_x + width - 1.0]
if len(tracks) < len(ports):
    sys.exit(f"floorplan: {len(ports)} pins do not fit {len(tracks)} tracks of {layer}")
for index, (_, name) in enumerate(ports):
    x = tracks[(2 * index + 1) * len(tracks) // (2 * len(ports))] / micron
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} 0.120}} "
        "-pin_size {0.024 0.240} -force_to_die_boundary")
print(f"floorplan: {len(ports)} pins on the south edge")

write_stage("floorplan")
