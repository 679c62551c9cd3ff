# ============================================================================
# congestion_picture.py
# Picture of the tile usage grid, one panel per layer
# ============================================================================

import os
import sys

import klayout.lay as lay

grid_file = os.environ["GRID"]
image_file = os.environ["IMAGE"]
scale = int(os.environ.get("SCALE", "3"))

# ---------------------------------------------------------------- grid
with open(grid_file) as grid:
    header = grid.readline().split()
    if not header or header[0] != "#" or "layers" not in header:
        sys.exit(f"congestion_picture: {grid_file} has no header")
    fields = dict(zip(header[1:header.index("layers"):2], header[2:header.index("layers"):2]))
    layers = header[header.index("layers") + 1:]
    columns = int(fields["columns"])
    rows = int(fields["rows"])
    usage = {}
    for line in grid:
        values = line.split()
        if len(values) != 2 + len(layers):
            sys.exit(f"congestion_picture: unreadable line in {grid_file}: {line.strip()}")
        usage[int(values[0]), int(values[1])] = [float(value) for value in values[2:]]
if len(usage) != columns * rows:
    sys.exit(f"congestion_picture: {len(usage)} tiles in {grid_file}, {columns * rows} expected")

# ---------------------------------------------------------------- colours
# Blue at no use, through green and yellow, to red at full use; white over.
def colour(value):
    if value > 1.0:
        return 0xFFFFFFFF
    stops = [(0.0, (20, 20, 90)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            mix = (value - low) / (high - low)
            red, green, blue = (round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
            return 0xFF000000 | (red << 16) | (green << 8) | blue
    return 0xFFDC1E1E

# ---------------------------------------------------------------- panels
gap = 2
width = columns * scale
height = len(layers) * (rows * scale + gap)
picture = lay.PixelBuffer(width, height)
picture.fill(0xFF000000)
for index, _ in enumerate(layers):
    top = index * (rows * scale + gap)
    for (column, row), values in usage.items():
        pixel = colour(values[index])
        for dx in range(scale):
            for dy in range(scale):
                picture.set_pixel(column * scale + dx, top + (rows - 1 - row) * scale + dy, pixel)
picture.write_png(image_file)

peak = {name: max(values[index] for values in usage.values()) for index, name in enumerate(layers)}
print("congestion_picture: panels " + ", ".join(layers) + " from the top; peak " +
      ", ".join(f"{name} {value:.2f}" for name, value in peak.items()))
