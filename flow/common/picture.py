import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# COLOURS
BACKGROUND = (250, 250, 250)
CORE = (225, 225, 225)
MACRO = (90, 90, 160)
PIN = (200, 40, 40)
FLOP = (70, 110, 170)
LOGIC = (170, 170, 170)
SLVT = (210, 120, 40)
CLOCK = (40, 150, 70)
MARK = (200, 30, 160)


def colour_of(master):
    name = master.getName()
    if name.startswith(('ICG', 'BUFx12', 'BUFx16', 'BUFx24')):
        return CLOCK
    if name.startswith(('DFF', 'SDF')):
        return FLOP
    if name.endswith('_SL'):
        return SLVT
    return LOGIC


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as output:
        output.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))


database_path, image_path = sys.argv[1], sys.argv[2]
width = int(os.environ.get('PICTURE_WIDTH', '800'))
# PICTURE_MARK names a file of instance names, one a line, which are drawn
# in the mark colour over the rest.
mark = None
if os.environ.get('PICTURE_MARK'):
    with open(os.environ['PICTURE_MARK']) as names:
        mark = {line.strip() for line in names if line.strip()}

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
core = block.getCoreArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        start = (y * width + max(0, x0)) * 3
        end = (y * width + min(width, x1)) * 3
        pixels[start:end] = bytes(colour) * ((end - start) // 3)


# DRAW
fill(core, CORE)
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        fill(instance.getBBox(), MACRO)
    elif master.getType() == 'CORE':
        fill(instance.getBBox(), colour_of(master))
marked = 0
if mark:
    for instance in block.getInsts():
        if instance.getName() in mark:
            fill(instance.getBBox(), MARK)
            marked += 1
for terminal in block.getBTerms():
    if terminal.getSigType() in ('POWER', 'GROUND'):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            fill(box, PIN)

write_png(image_path, width, height, pixels)
print('wrote %s, %d x %d pixels' % (image_path, width, height))
if mark:
    print('marked %d of the %d cells named in %s' % (marked, len(mark), os.environ['PICTURE_MARK']))
