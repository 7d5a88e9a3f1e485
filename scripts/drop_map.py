import argparse
import os
import struct
import sys
import zlib

# SCALE
# One pixel per um of the die, drawn at twice that. Each pixel shows the
# worst supply pin inside it, from 0 (blue) to FULL_SCALE_MV (red).
FULL_SCALE_MV = 14.0
SUPPLY_V = 0.7
PIXELS_PER_UM = 2
GAP = 6


def read_drops(path, supply):
    if not os.path.isfile(path):
        raise SystemExit(f"no voltage report {path}")
    drops = []
    with open(path) as handle:
        header = handle.readline().rstrip().split(",")
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip().split(",")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: unreadable line")
            drops.append((x, y, 1e3 * (supply - volts) if supply else 1e3 * volts))
    if not drops:
        raise SystemExit(f"{path}: no pins")
    return drops


def colour(drop):
    level = min(max(drop / FULL_SCALE_MV, 0.0), 1.0)
    if level < 0.5:
        return (int(510 * level), int(100 + 200 * level), int(255 * (1 - 2 * level)))
    return (255, int(400 * (1 - level)), 0)


def panel(drops, width, height):
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column, row = min(int(x), width - 1), min(int(y), height - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return [[(255, 255, 255) if value is None else colour(value) for value in row] for row in reversed(worst)]


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one row each")
    parser.add_argument("--png", required=True)
    parser.add_argument("--die", nargs=2, type=float, default=(232.0, 167.0), metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    width, height = int(arguments.die[0]) + 1, int(arguments.die[1]) + 1

    rows = []
    for run in arguments.runs:
        panels = []
        for net, supply in (("VDD", SUPPLY_V), ("VSS", 0.0)):
            drops = read_drops(os.path.join(run, "ir", f"{net}.voltage.csv"), supply)
            worst = max(drops, key=lambda item: item[2])
            print(f"{run} {net}: worst pin {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um")
            panels.append(panel(drops, width, height))
        gap = [(255, 255, 255)] * GAP
        if rows:
            rows.extend([[(255, 255, 255)] * (2 * width + GAP)] * GAP)
        rows.extend(left + gap + right for left, right in zip(*panels))

    scaled = []
    for row in rows:
        wide = [pixel for pixel in row for _ in range(PIXELS_PER_UM)]
        scaled.extend([wide] * PIXELS_PER_UM)
    write_png(arguments.png, scaled)
    print(f"wrote {arguments.png}")


if __name__ == "__main__":
    sys.exit(main())
