"""Placement picture: cells coloured by unit, macros in grey, pins in white.

openroad -python -exit flow/scripts/layout_image.py, with IMAGE_ODB, IMAGE_FILE
and IMAGE_SCALE (pixels a micron) in the environment.
"""
import os
import struct
import zlib

import numpy as np
import odb

UNITS = [
    ("u_ingress", (230, 230, 90)),
    ("u_fft_row_fwd", (230, 80, 80)),
    ("u_transpose_1", (240, 160, 60)),
    ("u_fft_col_fwd", (90, 200, 90)),
    ("u_band_limit", (200, 120, 230)),
    ("u_fft_col_inv", (70, 190, 200)),
    ("u_transpose_2", (250, 200, 120)),
    ("u_fft_row_inv", (90, 130, 240)),
    ("u_encode", (240, 110, 190)),
    ("u_egress", (200, 240, 160)),
]
OTHER = (150, 150, 150)
MACRO = (110, 110, 110)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\0" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IMAGE_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
scale = float(os.environ.get("IMAGE_SCALE", "3"))
die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1


def pixel_box(box):
    x0 = int(box.xMin() / dbu * scale)
    x1 = max(x0 + 1, int(box.xMax() / dbu * scale))
    y0 = int(box.yMin() / dbu * scale)
    y1 = max(y0 + 1, int(box.yMax() / dbu * scale))
    return slice(height - y1, height - y0), slice(x0, x1)


# Cell area of each unit in each pixel, then the colour of the largest share
area = np.zeros((len(UNITS) + 1, height, width))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst.getBBox())
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    name = inst.getName()
    unit = next((index for index, (prefix, _) in enumerate(UNITS) if name.startswith(prefix + "/")), len(UNITS))
    rows, columns = pixel_box(inst.getBBox())
    area[unit, rows, columns] += 1.0

colours = np.array([colour for _, colour in UNITS] + [OTHER], dtype=np.float64)
total = area.sum(axis=0)
winner = area.argmax(axis=0)
shade = np.clip(total / max(np.percentile(total[total > 0], 90), 1e-9), 0.25, 1.0)
pixels = colours[winner] * shade[..., None]
pixels[total == 0] = (16, 16, 16)

for box in macros:
    rows, columns = pixel_box(box)
    pixels[rows, columns] = MACRO
    pixels[rows.start, columns] = (230, 230, 230)
    pixels[rows.stop - 1, columns] = (230, 230, 230)
    pixels[rows, columns.start] = (230, 230, 230)
    pixels[rows, columns.stop - 1] = (230, 230, 230)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        rows, columns = pixel_box(bpin.getBBox())
        pixels[max(rows.start - 1, 0):rows.stop + 1, max(columns.start - 1, 0):columns.stop + 1] = (255, 255, 255)

core = block.getCoreArea()
rows, columns = pixel_box(core)
pixels[rows.start, columns] = (200, 200, 200)
pixels[rows.stop - 1, columns] = (200, 200, 200)
pixels[rows, columns.start] = (200, 200, 200)
pixels[rows, columns.stop - 1] = (200, 200, 200)

write_png(os.environ["IMAGE_FILE"], pixels.astype(np.uint8))
print(f"{os.environ['IMAGE_FILE']}: {width} x {height} pixels")
