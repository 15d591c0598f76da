import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from picture import write_png

WIDTH = 640
LAYER_COLOURS = {
    "M2": (80, 160, 255), "M3": (255, 80, 80), "M4": (80, 220, 80),
    "M5": (255, 200, 40), "M6": (220, 80, 220), "M7": (40, 220, 220),
}


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    lines = [line.split() for line in Path(boxes_path).read_text().splitlines() if line]
    die = next(line for line in lines if line[0] == "die")
    x0, y0, x1, y1 = (int(value) for value in die[1:])
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    rows = [bytearray(b"\x18\x18\x18" * WIDTH) for _ in range(height)]

    def fill(bx0, by0, bx1, by1, colour, outline=False):
        left = max(0, int((bx0 - x0) * scale))
        right = min(WIDTH - 1, int((bx1 - x0) * scale))
        top = max(0, int((y1 - by1) * scale))
        bottom = min(height - 1, int((y1 - by0) * scale))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if outline and top < y < bottom and left < x < right:
                    continue
                rows[y][3 * x:3 * x + 3] = bytes(colour)

    # macros as outlines, then wires by layer, then new cells on top
    for line in lines:
        if line[0] == "macro":
            fill(*(int(value) for value in line[1:5]), (150, 150, 150), outline=True)
    for line in lines:
        if line[0] == "wire":
            fill(*(int(value) for value in line[2:6]), LAYER_COLOURS.get(line[1], (255, 255, 255)))
    for line in lines:
        if line[0] == "cell":
            fill(*(int(value) for value in line[1:5]), (255, 255, 255))
    fill(x0, y0, x1, y1, (200, 200, 200), outline=True)
    write_png(png_path, WIDTH, height, rows)


if __name__ == "__main__":
    main()
