"""Writes the testbench's case folders under tests/cases from the reference model."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import elaenia_model as model  # noqa: E402
from elaenia_model import BAND_LINES, EXTRA, LINE_PIXELS, MISSING, TILE_SIZE, FrameConfig  # noqa: E402

LINE_MASK = (1 << LINE_PIXELS) - 1
MARGIN = 16
COPPER_LEVEL = 200
BARE_LEVEL = 50
NOISE = 40
CLEARANCE = 4


# board drawing

class Board:
    """A bare board in image coordinates, with MARGIN pixels of board beyond the image on every side."""

    def __init__(self, lines):
        self.lines = lines
        self.width = LINE_PIXELS + 2 * MARGIN
        self.rows = [0] * (lines + 2 * MARGIN)

    def paint(self, x0, y0, x1, y1, copper=True):
        x0 = max(x0 + MARGIN, 0)
        x1 = min(x1 + MARGIN, self.width - 1)
        y0 = max(y0 + MARGIN, 0)
        y1 = min(y1 + MARGIN, len(self.rows) - 1)
        if x0 > x1 or y0 > y1:
            return
        mask = ((1 << (x1 - x0 + 1)) - 1) << x0
        for y in range(y0, y1 + 1):
            self.rows[y] = self.rows[y] | mask if copper else self.rows[y] & ~mask

    def disc(self, x, y, radius, copper=True):
        for offset in range(-radius, radius + 1):
            half = math.isqrt(radius * radius - offset * offset)
            self.paint(x - half, y + offset, x + half, y + offset, copper)

    def trace(self, points, width):
        low = (width - 1) // 2
        high = width // 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            steps = max(abs(xb - xa), abs(yb - ya), 1)
            step_x = (xb > xa) - (xb < xa)
            step_y = (yb > ya) - (yb < ya)
            if step_x == 0 or step_y == 0:
                self.paint(min(xa, xb) - low, min(ya, yb) - low, max(xa, xb) + high, max(ya, yb) + high)
                continue
            for index in range(steps + 1):
                x = xa + step_x * index
                y = ya + step_y * index
                self.paint(x - low, y - low, x + high, y + high)

    def via(self, x, y, radius=3):
        self.disc(x, y, radius)
        self.disc(x, y, 1, False)

    def reference(self):
        return [(row >> MARGIN) & LINE_MASK for row in self.rows[MARGIN:MARGIN + self.lines]]


def random_board(rng, lines):
    board = Board(lines)
    scale = (lines + 2 * MARGIN) / 128

    # planes with clearances
    for _ in range(round(3 * scale)):
        width = rng.randint(40, 180)
        height = rng.randint(20, 56)
        x = rng.randint(-MARGIN, LINE_PIXELS + MARGIN - width)
        y = rng.randint(-MARGIN, lines + MARGIN - height)
        board.paint(x, y, x + width - 1, y + height - 1)
        for _ in range(rng.randint(0, width // 30)):
            hole_x = rng.randint(x + 8, x + width - 9)
            hole_y = rng.randint(y + 8, y + height - 9)
            board.disc(hole_x, hole_y, 5, False)
            board.disc(hole_x, hole_y, 2)

    # traces with pads or vias at their ends
    directions = [(1, 0), (1, 0), (0, 1), (0, 1), (1, 1), (1, -1), (-1, 1), (-1, -1), (-1, 0), (0, -1)]
    for _ in range(round(34 * scale)):
        width = rng.choice((1, 2, 2, 3, 3, 4, 5, 6, 8))
        x = rng.randint(-MARGIN, LINE_PIXELS + MARGIN - 1)
        y = rng.randint(-MARGIN, lines + MARGIN - 1)
        points = [(x, y)]
        for _ in range(rng.randint(1, 4)):
            step_x, step_y = rng.choice(directions)
            length = rng.randint(10, 160)
            x += step_x * length
            y += step_y * length
            points.append((x, y))
        board.trace(points, width)
        for end_x, end_y in (points[0], points[-1]):
            choice = rng.random()
            if choice < 0.3:
                board.via(end_x, end_y, max(3, width // 2 + 2))
            elif choice < 0.6:
                half = rng.randint(width // 2 + 2, width // 2 + 6)
                board.paint(end_x - half, end_y - half, end_x + half, end_y + half)

    # buses
    for _ in range(round(5 * scale)):
        width = rng.choice((1, 2, 3, 4))
        pitch = width + rng.randint(2, 6)
        count = rng.randint(3, 8)
        if rng.random() < 0.3:
            x = rng.randint(-MARGIN, LINE_PIXELS + MARGIN - count * pitch)
            top = rng.randint(-MARGIN, lines // 2)
            bottom = rng.randint(lines // 2, lines + MARGIN)
            for index in range(count):
                board.trace([(x + index * pitch, top), (x + index * pitch, bottom)], width)
        else:
            length = rng.randint(60, 400)
            x = rng.randint(-MARGIN, LINE_PIXELS + MARGIN - length)
            y = rng.randint(-MARGIN, lines + MARGIN - count * pitch)
            for index in range(count):
                board.trace([(x, y + index * pitch), (x + length, y + index * pitch)], width)

    # pad rows and loose vias
    for _ in range(round(4 * scale)):
        x = rng.randint(0, LINE_PIXELS - 120)
        y = rng.randint(0, max(0, lines - 20))
        size = rng.randint(4, 10)
        pitch = size + rng.randint(3, 9)
        for index in range(rng.randint(3, 10)):
            if rng.random() < 0.5:
                board.paint(x + index * pitch, y, x + index * pitch + size - 1, y + size - 1)
            else:
                board.disc(x + index * pitch + size // 2, y + size // 2, size // 2)
    for _ in range(round(20 * scale)):
        board.via(rng.randint(-MARGIN, LINE_PIXELS + MARGIN), rng.randint(-MARGIN, lines + MARGIN))

    # blank areas
    for _ in range(round(2 * scale)):
        width = rng.randint(60, 200)
        height = rng.randint(20, 60)
        x = rng.randint(0, LINE_PIXELS - width)
        y = rng.randint(-MARGIN, lines + MARGIN - height)
        board.paint(x, y, x + width - 1, y + height - 1, False)
    return board


# board stretch

@dataclass
class Stretch:
    """Displacement (ux, uy) of the live image against the reference: live(x, y) shows ref(x + ux, y + uy)."""

    offset_x: float = 0.0
    offset_y: float = 0.0
    slope_x: float = 0.0
    slope_y: float = 0.0
    cross_x: float = 0.0
    cross_y: float = 0.0
    wave: float = 0.0
    phase: float = 0.0
    limit: int = 5

    def __call__(self, x, y):
        wave = self.wave * math.sin(2 * math.pi * (x / LINE_PIXELS + self.phase))
        ux = self.offset_x + self.slope_x * x / LINE_PIXELS + self.cross_x * y / LINE_PIXELS + wave
        uy = self.offset_y + self.slope_y * y / LINE_PIXELS + self.cross_y * x / LINE_PIXELS
        return (max(-self.limit, min(self.limit, math.floor(ux + 0.5))),
                max(-self.limit, min(self.limit, math.floor(uy + 0.5))))


def random_stretch(rng):
    return Stretch(offset_x=rng.uniform(-1.5, 1.5), offset_y=rng.uniform(-1.5, 1.5),
                   slope_x=rng.uniform(-2.5, 2.5), slope_y=rng.uniform(-2.5, 2.5),
                   cross_x=rng.uniform(-2, 2), cross_y=rng.uniform(-2.5, 2.5),
                   wave=rng.uniform(0, 0.6), phase=rng.random())


@dataclass
class Steps:
    """Displacement that rises by whole pixels at given columns and rows."""

    start_x: int
    start_y: int
    columns: tuple
    rows: tuple

    def __call__(self, x, y):
        return (self.start_x + sum(x >= column for column in self.columns),
                self.start_y + sum(y >= row for row in self.rows))


def check_stretch(stretch, lines):
    """Each tile must see at most two neighbouring displacements per axis, so no stretch mark appears."""
    for top in range(0, lines, TILE_SIZE):
        for left in range(0, LINE_PIXELS, TILE_SIZE):
            values = [stretch(x, y) for y in (top, top + TILE_SIZE - 1) for x in range(left, left + TILE_SIZE, 4)]
            values += [stretch(x, y) for x in (left, left + TILE_SIZE - 1) for y in range(top, top + TILE_SIZE, 4)]
            for axis in (0, 1):
                spread = max(value[axis] for value in values) - min(value[axis] for value in values)
                if spread > 1:
                    raise SystemExit(f"stretch moves by {spread} pixels in the tile at ({left}, {top})")


def sample_live(board, stretch):
    """Binary live image of the board as the camera sees it under the stretch."""
    rows = []
    for y in range(board.lines):
        row = 0
        x = 0
        while x < LINE_PIXELS:
            ux, uy = stretch(x, y)
            end = x + 1
            while end < LINE_PIXELS and stretch(end, y) == (ux, uy):
                end += 1
            source = board.rows[y + uy + MARGIN]
            row |= ((source >> (x + ux + MARGIN)) & ((1 << (end - x)) - 1)) << x
            x = end
        rows.append(row)
    return rows


# grey levels

COPPER_TABLE = bytes(COPPER_LEVEL - NOISE + value % (2 * NOISE + 1) for value in range(256))
BARE_TABLE = bytes(BARE_LEVEL - NOISE + value % (2 * NOISE + 1) for value in range(256))


def grey_lines(rng, rows, levels=None):
    """Camera lines of 8-bit pixels, with noise that the threshold removes and the given pixels overridden."""
    lines = []
    for row in rows:
        noise = rng.randbytes(LINE_PIXELS)
        copper = noise.translate(COPPER_TABLE)
        bare = noise.translate(BARE_TABLE)
        bits = format(row, f"0{LINE_PIXELS}b")[::-1]
        line = bytearray(high if bit == "1" else low for high, low, bit in zip(copper, bare, bits))
        lines.append(line)
    for (x, y), level in (levels or {}).items():
        lines[y][x] = level
    return [bytes(line) for line in lines]


# defects

@dataclass
class Defect:
    kind: str
    mark_class: int
    x: int
    y: int
    pixels: set
    exact: bool = True
    level: int = None


@dataclass
class Plan:
    """A board frame under construction: the board, its stretch and the defects planted in live coordinates."""

    lines: int
    board: Board
    stretch: object
    defects: list = field(default_factory=list)
    levels: dict = field(default_factory=dict)
    taken: list = field(default_factory=list)

    def free(self, x0, y0, x1, y1):
        """A defect box is free when it keeps off the image border and its clearance meets no other's."""
        if x0 < 6 or y0 < 6 or x1 > LINE_PIXELS - 7 or y1 > self.lines - 7:
            return False
        x0 -= CLEARANCE + 1
        y0 -= CLEARANCE + 1
        x1 += CLEARANCE + 1
        y1 += CLEARANCE + 1
        for other_x0, other_y0, other_x1, other_y1 in self.taken:
            if x0 <= other_x1 and other_x0 <= x1 and y0 <= other_y1 and other_y0 <= y1:
                return False
        return True

    def take(self, x0, y0, x1, y1):
        if not self.free(x0, y0, x1, y1):
            raise SystemExit(f"no room for the defect at ({x0}, {y0})")
        self.taken.append((x0 - CLEARANCE - 1, y0 - CLEARANCE - 1, x1 + CLEARANCE + 1, y1 + CLEARANCE + 1))

    def board_box(self, x0, y0, x1, y1, margin):
        ux, uy = self.stretch((x0 + x1) // 2, (y0 + y1) // 2)
        return x0 + ux - margin, y0 + uy - margin, x1 + ux + margin, y1 + uy + margin


def blob_shape(rng, area):
    """A random 8-connected shape of about the given area, as offsets from its top left."""
    style = rng.random()
    if style < 0.25:
        width = rng.randint(1, max(1, min(8, area)))
        height = max(1, area // width)
        pixels = {(x, y) for x in range(width) for y in range(height)}
    elif style < 0.4:
        radius = max(1, round(math.sqrt(area / math.pi)))
        pixels = {(x, y) for x in range(-radius, radius + 1) for y in range(-radius, radius + 1)
                  if x * x + y * y <= radius * radius + 1}
    else:
        pixels = {(0, 0)}
        while len(pixels) < area:
            x, y = rng.choice(sorted(pixels))
            pixels.add((x + rng.choice((-1, 0, 1)), y + rng.choice((-1, 0, 1))))
    low_x = min(x for x, _ in pixels)
    low_y = min(y for _, y in pixels)
    return {(x - low_x, y - low_y) for x, y in pixels}


def place(plan, rng, width, height, where):
    """Top left of a free spot for a box, inside a tile, across a tile edge or across a tile corner."""
    if height > plan.lines - 12:
        return None
    bands = plan.lines // BAND_LINES
    for _ in range(400):
        x = rng.randint(6, LINE_PIXELS - 7 - width)
        y = rng.randint(6, plan.lines - 7 - height)
        if where in ("edge", "corner") and width > 1:
            x = TILE_SIZE * rng.randint(1, 31) - rng.randint(1, width - 1)
        if where == "corner" and height > 1 and bands > 1:
            y = TILE_SIZE * rng.randint(1, bands - 1) - rng.randint(1, height - 1)
        if where == "edge" and height > 1 and bands > 1 and rng.random() < 0.4:
            x = rng.randint(6, LINE_PIXELS - 7 - width)
            y = TILE_SIZE * rng.randint(1, bands - 1) - rng.randint(1, height - 1)
        if plan.free(x, y, x + width - 1, y + height - 1):
            return x, y
    return None


def plant_blob(plan, rng, mark_class, area, where="inside", at=None, shape=None, level=None):
    """Extra copper on bare board, or a hole in a copper pad, with CLEARANCE pixels of board around it."""
    pixels = shape or blob_shape(rng, area)
    width = max(x for x, _ in pixels) + 1
    height = max(y for _, y in pixels) + 1
    spot = at or place(plan, rng, width, height, where)
    if spot is None:
        return
    x, y = spot
    plan.take(x, y, x + width - 1, y + height - 1)
    plan.board.paint(*plan.board_box(x, y, x + width - 1, y + height - 1, CLEARANCE), mark_class == MISSING)
    defect = Defect("faint" if level is not None else ("extra" if mark_class == EXTRA else "missing"), mark_class, x, y,
                    {(x + dx, y + dy) for dx, dy in pixels}, level=level)
    if level is not None:
        for pixel in defect.pixels:
            plan.levels[pixel] = level
    plan.defects.append(defect)


def plant_open(plan, rng, where="inside"):
    """A trace of width 3 to 6 cut by a gap. Only the gap's pixels that the erode keeps are marked."""
    width = rng.randint(3, 6)
    gap = rng.randint(1, 4)
    length = gap + 24
    vertical = plan.lines > BAND_LINES and rng.random() < 0.4
    box_width, box_height = (width, length) if vertical else (length, width)
    spot = place(plan, rng, box_width, box_height, where)
    if spot is None:
        return
    x, y = spot
    plan.take(x, y, x + box_width - 1, y + box_height - 1)
    board_x0, board_y0, board_x1, board_y1 = plan.board_box(x, y, x + box_width - 1, y + box_height - 1, 0)
    plan.board.paint(board_x0 - CLEARANCE, board_y0 - CLEARANCE, board_x1 + CLEARANCE, board_y1 + CLEARANCE, False)
    plan.board.paint(board_x0, board_y0, board_x1, board_y1)
    start = 12
    if vertical:
        pixels = {(x + dx, y + start + dy) for dx in range(width) for dy in range(gap)}
    else:
        pixels = {(x + start + dx, y + dy) for dx in range(gap) for dy in range(width)}
    plan.defects.append(Defect("open", MISSING, x, y, pixels, exact=False))


def plant_short(plan, rng, where="inside"):
    """Two parallel traces 3 to 6 pixels apart joined by a copper bridge."""
    width = rng.randint(2, 3)
    spacing = rng.randint(3, 6)
    bridge = rng.randint(1, 3)
    length = 24
    vertical = plan.lines > BAND_LINES and rng.random() < 0.4
    across = 2 * width + spacing
    box_width, box_height = (across, length) if vertical else (length, across)
    spot = place(plan, rng, box_width, box_height, where)
    if spot is None:
        return
    x, y = spot
    plan.take(x, y, x + box_width - 1, y + box_height - 1)
    board_x0, board_y0, board_x1, board_y1 = plan.board_box(x, y, x + box_width - 1, y + box_height - 1, 0)
    plan.board.paint(board_x0 - CLEARANCE, board_y0 - CLEARANCE, board_x1 + CLEARANCE, board_y1 + CLEARANCE, False)
    start = rng.randint(6, length - 6 - bridge)
    if vertical:
        plan.board.paint(board_x0, board_y0, board_x0 + width - 1, board_y1)
        plan.board.paint(board_x1 - width + 1, board_y0, board_x1, board_y1)
        pixels = {(x + width + dx, y + start + dy) for dx in range(spacing) for dy in range(bridge)}
    else:
        plan.board.paint(board_x0, board_y0, board_x1, board_y0 + width - 1)
        plan.board.paint(board_x0, board_y1 - width + 1, board_x1, board_y1)
        pixels = {(x + start + dx, y + width + dy) for dx in range(bridge) for dy in range(spacing)}
    plan.defects.append(Defect("short", EXTRA, x, y, pixels, exact=False))


def plant_mix(plan, rng, count, edge_share=0.3, corner_share=0.1, largest=40):
    for _ in range(count):
        draw = rng.random()
        where = "corner" if draw < corner_share else ("edge" if draw < corner_share + edge_share else "inside")
        kind = rng.random()
        if kind < 0.35:
            plant_blob(plan, rng, EXTRA, rng.randint(1, largest), where)
        elif kind < 0.7:
            plant_blob(plan, rng, MISSING, rng.randint(1, largest), where)
        elif kind < 0.85:
            plant_open(plan, rng, where)
        else:
            plant_short(plan, rng, where)


def render(plan, rng, config):
    """Grey live lines and reference rows of a planned frame."""
    check_stretch(plan.stretch, plan.lines)
    reference = plan.board.reference()
    live = sample_live(plan.board, plan.stretch)
    for defect in plan.defects:
        for x, y in defect.pixels:
            if defect.mark_class == EXTRA:
                live[y] |= 1 << x
            else:
                live[y] &= ~(1 << x)
    return Frame(config, grey_lines(rng, live, plan.levels), reference, plan.defects)


# frames and cases

@dataclass
class Frame:
    config: FrameConfig
    pixels: list
    reference: list
    defects: list = field(default_factory=list)
    bands: list = None

    def compute(self, index):
        self.bands = model.process_frame(self.pixels, self.reference, self.config, index)
        return self.bands

    def tile_of(self, x, y):
        return self.bands[y // BAND_LINES].tiles[x // TILE_SIZE]

    def marked(self, mark_class, x, y):
        tile = self.tile_of(x, y)
        rows = tile.extra if mark_class == EXTRA else tile.missing
        return bool(rows[y % BAND_LINES] >> (x % TILE_SIZE) & 1)


def components(pixels):
    """8-connected groups of a set of pixels."""
    left = set(pixels)
    groups = []
    while left:
        stack = [left.pop()]
        group = set(stack)
        while stack:
            x, y = stack.pop()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if (x + dx, y + dy) in left:
                        left.remove((x + dx, y + dy))
                        group.add((x + dx, y + dy))
                        stack.append((x + dx, y + dy))
        groups.append(group)
    return groups


def check_defects(name, frame):
    """Each part of a planted blob in each tile must be one blob of exactly its pixels.

    An open or a short must leave at least one mark, and a faint blob below the threshold none.
    """
    for defect in frame.defects:
        where = f"{name}: the {defect.kind} defect at ({defect.x}, {defect.y})"
        hits = [frame.marked(defect.mark_class, x, y) for x, y in defect.pixels]
        if any(frame.tile_of(x, y).overflow for x, y in defect.pixels):
            continue
        if defect.level is not None and defect.level < frame.config.pixel_threshold:
            if any(hits):
                raise SystemExit(f"{where} is marked below the threshold")
            continue
        if not defect.exact:
            if not any(hits):
                raise SystemExit(f"{where} leaves no mark")
            continue

        pieces = {}
        for x, y in defect.pixels:
            pieces.setdefault((y // BAND_LINES, x // TILE_SIZE), set()).add((x % TILE_SIZE, y % BAND_LINES))
        for (band, tile_index), pixels in sorted(pieces.items()):
            tile = frame.bands[band].tiles[tile_index]
            for piece in components(pixels):
                box = (min(x for x, _ in piece), max(x for x, _ in piece),
                       min(y for _, y in piece), max(y for _, y in piece))
                blob = model.Blob(defect.mark_class, len(piece), *box)
                if blob not in tile.blobs:
                    raise SystemExit(f"{where} does not give the blob {blob} in band {band}, tile {tile_index}")


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(out, name, frames):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    records = []
    live = []
    reference = []
    settings = []
    for index, frame in enumerate(frames):
        if frame.bands is None:
            frame.compute(index)
        for band in frame.bands:
            records.extend(band)
        for pixels in frame.pixels:
            live.extend(model.live_beats(pixels))
        for row in frame.reference:
            reference.extend(model.reference_beats(row))
        config = frame.config
        settings += [config.pixel_threshold, config.bands, config.area_extra, config.area_missing]

    write_hex(folder / "sizes.hex", [len(frames), len(live), len(reference), len(records)], 8)
    write_hex(folder / "frames.hex", settings, 8)
    controls = [frame.config.control for frame in frames]
    if any(control != model.CONTROL_ENABLE for control in controls):
        write_hex(folder / "control.hex", controls, 8)
    write_hex(folder / "live.hex", live, 16)
    write_hex(folder / "ref.hex", reference, 16)
    write_hex(folder / "records.hex", records, 16)
    if getattr(frames, "steps", None):
        write_hex(folder / "steps.hex", frames.steps, 8)

    kinds = [word >> 62 for word in records]
    return (name, len(frames), sum(frame.config.bands for frame in frames), len(live), len(reference),
            kinds.count(model.RECORD_BLOB), kinds.count(model.RECORD_OVERFLOW), kinds.count(model.RECORD_STATUS))


def require(condition, message):
    if not condition:
        raise SystemExit(message)


def board_frame(rng, config, defects, edge_share=0.3, corner_share=0.1, faint=(), small=(), stretch=None):
    """A board frame with a mix of defects, faint blobs (level, area) and small blobs, by default under a random
    stretch."""
    lines = BAND_LINES * config.bands
    plan = Plan(lines, random_board(rng, lines), stretch or random_stretch(rng))
    plant_mix(plan, rng, defects, edge_share, corner_share)
    for level, area in faint:
        plant_blob(plan, rng, EXTRA, area, level=level)
    for mark_class, area in small:
        plant_blob(plan, rng, mark_class, area)
    return render(plan, rng, config)


def board_case(name, frames):
    for index, frame in enumerate(frames):
        frame.compute(index)
        check_defects(name, frame)
    return frames


def tile_rows(tile_bits):
    """Rows of a band from rows of tile marks, {tile: {row: bits}}."""
    rows = [0] * BAND_LINES
    for tile, marks in tile_bits.items():
        for y, bits in marks.items():
            rows[y] |= bits << (TILE_SIZE * tile)
    return rows


# cases

def workload(rng):
    config = FrameConfig(bands=3)
    frames = [board_frame(rng, config, 34, faint=((128, 6), (127, 6), (200, 3))) for _ in range(2)]
    return board_case("workload", frames)


def config_change(rng):
    first = FrameConfig(pixel_threshold=100, bands=2, area_extra=3, area_missing=6)
    second = FrameConfig(pixel_threshold=150, bands=1, area_extra=8, area_missing=2)
    small = [(mark_class, area) for mark_class in (EXTRA, MISSING) for area in range(1, 10)]
    frames = [board_frame(rng, first, 16, faint=((100, 5), (99, 5), (120, 4), (149, 7)), small=small),
              board_frame(rng, second, 8, faint=((150, 5), (149, 5), (120, 4)), small=small)]
    board_case("config_change", frames)

    # each frame's records must depend on its own settings
    for frame, other in ((frames[0], second), (frames[1], first)):
        swapped = FrameConfig(other.pixel_threshold, frame.config.bands, other.area_extra, other.area_missing)
        changed = model.process_frame(frame.pixels, frame.reference, swapped, frames.index(frame))
        require([list(band) for band in changed] != [list(band) for band in frame.bands],
                 "config_change: a frame's records do not depend on its settings")
    return frames


def random_runs(rng, target, rows, first, last):
    """Marks of exactly target runs of 1 to 4 pixels with gaps of 1 to 3, row after row."""
    marks = {}
    count = 0
    for y in rows:
        x = first + rng.randint(0, 2)
        bits = 0
        while x <= last and count < target:
            end = min(x + rng.randint(0, 3), last)
            bits |= ((1 << (end - x + 1)) - 1) << x
            count += 1
            x = end + 2 + rng.randint(0, 2)
        marks[y] = bits
        if count == target:
            return marks
    raise SystemExit(f"no room for {target} runs")


def alternating(rows, first, last):
    return {y: sum(1 << x for x in range(first, last + 1) if (x + y) % 2 == 0) for y in rows}


def spaced_dots(first, step, count):
    """One row of count single pixels, step columns apart from column first."""
    return sum(1 << x for x in range(first, first + step * count, step))


def separate_blobs(count, rows, first, last):
    """Blobs of two pixels, one run each, on every other row."""
    marks = {}
    for y in rows:
        bits = 0
        for x in range(first, last, 3):
            if count == 0:
                break
            bits |= 3 << x
            count -= 1
        marks[y] = bits
    require(count == 0, "no room for the separate blobs")
    return marks


def dense_runs(rng):
    # copper above row 16 and bare below: holes above are missing copper and copper below is extra copper
    config = FrameConfig(bands=1, area_extra=2, area_missing=2)
    reference = [LINE_MASK if y < 16 else 0 for y in range(BAND_LINES)]
    missing_rows = list(range(1, 15))
    extra_rows = list(range(17, 31))
    interleaved = [y for pair in zip(missing_rows, extra_rows) for y in pair]
    runs_wanted = {5: 129, 20: 131}
    blob_tile = 12
    alternating_tile = 13
    full_tile = 27

    marks = {}
    for tile in range(32):
        first = 1 if tile == 0 else 0
        last = TILE_SIZE - 2 if tile == 31 else TILE_SIZE - 1
        if tile == blob_tile:
            marks[tile] = separate_blobs(128, [1, 18, 3, 20, 5, 22, 7, 24, 9, 26, 11, 28, 13, 30], first, last)
        elif tile == alternating_tile:
            marks[tile] = alternating([1, 2, 3, 4, 17, 18, 19, 20], first, last)
        elif tile == full_tile:
            marks[tile] = alternating(missing_rows + extra_rows, first, last)
        else:
            marks[tile] = random_runs(rng, runs_wanted.get(tile, 128), interleaved, first, last)

    rows = tile_rows(marks)
    live = [(reference[y] & ~rows[y]) if y < 16 else rows[y] for y in range(BAND_LINES)]
    frame = Frame(config, grey_lines(rng, live), reference)
    tiles = frame.compute(0)[0].tiles

    require(all(tile.shift == (0, 0) for tile in tiles), "dense_runs: a tile is not aligned at (0, 0)")
    require([tile.tile for tile in tiles if tile.overflow] == [5, 20, full_tile], "dense_runs: wrong overflow tiles")
    require(all(tile.runs == 128 for tile in tiles if not tile.overflow), "dense_runs: a tile has not 128 runs")
    require(len(tiles[blob_tile].blobs) >= 100 and len(tiles[blob_tile].records) >= 100,
            "dense_runs: the blob tile has fewer than 100 blobs")
    require(len(tiles[alternating_tile].blobs) == 2, "dense_runs: the alternating runs do not merge")
    return [frame]


def comb(rng):
    # odd tiles are copper planes with comb-shaped holes, even tiles bare with comb-shaped copper
    config = FrameConfig(bands=1)
    plane = sum(model.TILE_MASK << (TILE_SIZE * tile) for tile in range(1, 32, 2))
    reference = [plane] * BAND_LINES
    comb_marks = {}
    for top in range(1, TILE_SIZE, 4):
        teeth = sum(1 << (left + 2 * index) for left in (1, 17) for index in range(7))
        base = sum(((1 << 13) - 1) << left for left in (1, 17))
        comb_marks[top] = teeth
        comb_marks[top + 1] = base
    rows = tile_rows({tile: comb_marks for tile in range(32)})
    live = [plane ^ row for row in rows]
    frame = Frame(config, grey_lines(rng, live), reference)
    tiles = frame.compute(0)[0].tiles

    require(all(tile.shift == (0, 0) for tile in tiles), "comb: a tile is not aligned at (0, 0)")
    require(all(tile.runs == 128 and len(tile.records) == 16 for tile in tiles), "comb: a tile has not 16 records")
    require(all(blob.area == 20 for tile in tiles for blob in tile.blobs), "comb: a comb is not one blob")
    return [frame]


def corner(rng):
    config = FrameConfig(bands=2)
    lines = 2 * BAND_LINES
    plan = Plan(lines, random_board(rng, lines), random_stretch(rng))

    def square(width, height):
        return {(x, y) for x in range(width) for y in range(height)}

    cross = {(3, y) for y in range(8)} | {(x, 4) for x in range(9)}
    planned = [
        (EXTRA, (126, 30), square(4, 4)),
        (EXTRA, (255, 31), square(2, 2)),
        (MISSING, (381, 29), square(6, 6)),
        (MISSING, (511, 31), square(3, 2)),
        (EXTRA, (637, 28), cross),
        (EXTRA, (763, 27), square(10, 10)),
        (EXTRA, (863, 31), {(0, 0), (1, 1)}),
        (EXTRA, (574, 14), square(6, 1)),
        (MISSING, (700, 28), square(1, 8)),
        (EXTRA, (928, 16), square(3, 1)),
        (EXTRA, (940, 48), square(3, 1)),
        (MISSING, (150, 31), square(2, 1)),
        (MISSING, (1000, 32), square(5, 3)),
    ]
    for mark_class, at, shape in planned:
        plant_blob(plan, rng, mark_class, len(shape), at=at, shape=shape)
    plant_mix(plan, rng, 14, edge_share=0.5, corner_share=0.5)
    frame = render(plan, rng, config)
    board_case("corner", [frame])

    # every part that touches a tile edge leaves a record with its edge flags
    for band in frame.bands:
        for tile in band.tiles:
            for blob in tile.blobs:
                if blob.edges:
                    record = model.blob_record(0, band.band, tile.tile, tile.shift, blob)
                    require(record in tile.records, f"corner: an edge blob in tile {tile.tile} is not reported")
    return [frame]


BORDER_STRETCH = Steps(1, 2, (200, 500, 800), (20, 50))


def border_frame(rng):
    config = FrameConfig(bands=2)
    lines = 2 * BAND_LINES
    board = random_board(rng, lines)
    board.paint(980, 6, LINE_PIXELS + MARGIN, 26)
    board.paint(1010, 40, LINE_PIXELS + MARGIN, 44)
    for x, width in ((90, 3), (300, 6), (520, 2), (760, 10), (944, 4)):
        board.trace([(x, lines - 24), (x, lines + MARGIN)], width)
    plan = Plan(lines, board, BORDER_STRETCH)
    frame = render(plan, rng, config)
    frame.compute(0)
    return frame


def border(rng):
    # The live image runs 4 pixels beyond the reference at the right and the bottom. Some random boards lose
    # the tracking on their own (traces that match at many shifts), so we draw until one gives no record at all.
    for _ in range(20):
        frame = border_frame(rng)
        if all(len(band) == 1 for band in frame.bands):
            break
    else:
        raise SystemExit("border: no board without records")

    # live copper that shows board beyond the reference, at the right and at the bottom
    lines = frame.config.bands * BAND_LINES
    live = [model.binarize(pixels, frame.config.pixel_threshold) for pixels in frame.pixels]
    right = 0
    bottom = 0
    for y, row in enumerate(live):
        for x in range(LINE_PIXELS):
            if row >> x & 1:
                ux, uy = BORDER_STRETCH(x, y)
                right += x + ux >= LINE_PIXELS
                bottom += y + uy >= lines
    require(right > 20 and bottom > 20, "border: no copper beyond the reference")
    return [frame]


def odd_even(rng):
    # the last frame's stretch grows to 8 pixels right and 8 up, past the tracking clamp
    steep = Stretch(offset_x=0.5, offset_y=-0.3, slope_x=7.5, cross_y=-7.5, limit=9)
    frames = [board_frame(rng, FrameConfig(bands=1), 8), board_frame(rng, FrameConfig(bands=2), 16),
              board_frame(rng, FrameConfig(bands=3), 24, stretch=steep)]
    board_case("odd_even", frames)
    shifts = [tile.shift for band in frames[2].bands for tile in band.tiles]
    require(max(shift[0] for shift in shifts) > 6 and min(shift[1] for shift in shifts) < -6,
            "odd_even: the tracking never reaches the clamp")
    return frames


def blank(rng):
    config = FrameConfig(bands=1)
    frame = Frame(config, grey_lines(rng, [0] * BAND_LINES), [0] * BAND_LINES)
    bands = frame.compute(0)
    require(len(bands[0]) == 1, "blank: records from a blank frame")
    return [frame]


def lane_scores(live_rows, reference, top, left, center):
    """Score of every shift (dx, dy) around the center, as the search defines it."""
    center_x, center_y = center
    search_range = model.SEARCH_RANGE
    span = TILE_SIZE + 2 * search_range
    windows = [reference.window(top + center_y + offset, left + center_x - search_range, span)[0]
               for offset in range(-search_range, TILE_SIZE + search_range)]
    scores = {}
    for dy in range(-search_range, search_range + 1):
        for dx in range(-search_range, search_range + 1):
            scores[dx, dy] = sum(((live ^ (windows[y + dy + search_range] >> (dx + search_range))) & model.TILE_MASK)
                                 .bit_count() for y, live in enumerate(live_rows))
    return scores


def near_ties(rng):
    # Tile t shows a 12-pixel line and a 2 x 2 blob of extra copper, with the reference displaced by the tile's
    # shift. The line pins dy by 24 pixels and dx by only 2, so every best shift wins by 2 over its horizontal
    # neighbours, and the blob's record shows the shift. Each step to the next tile's shift is undone by the
    # step after it, which visits every shift of the search range (or 32 of them at R = 3 and 4) without reaching
    # the clamp.
    config = FrameConfig(bands=1)
    search_range = model.SEARCH_RANGE
    steps = [(dx, dy) for dy in range(-search_range, search_range + 1) for dx in range(-search_range, search_range + 1)
             if (dy, dx) > (0, 0)]
    offsets = [(0, 0)]
    for dx, dy in steps + steps:
        offsets += [(dx, dy), (-dx, -dy)]
    offsets = offsets[:32]

    line_row = 15
    line_columns = range(10, 22)
    blob = {(x, y) for x in (2, 3) for y in (2, 3)}
    live = [0] * BAND_LINES
    reference = [0] * BAND_LINES
    shift = (0, 0)
    for tile, (dx, dy) in enumerate(offsets):
        shift = (shift[0] + dx, shift[1] + dy)
        left = TILE_SIZE * tile
        for x in line_columns:
            live[line_row] |= 1 << (left + x)
            reference[line_row + shift[1]] |= 1 << (left + x + shift[0])
        for x, y in blob:
            live[y] |= 1 << (left + x)
    frame = Frame(config, grey_lines(rng, live), reference)
    tiles = frame.compute(0)[0].tiles

    best_lanes = set()
    for tile in tiles:
        live_rows = [(row >> (TILE_SIZE * tile.tile)) & model.TILE_MASK for row in live]
        scores = lane_scores(live_rows, model.Reference(reference), 0, TILE_SIZE * tile.tile, tile.center)
        lane = (tile.shift[0] - tile.center[0], tile.shift[1] - tile.center[1])
        best_lanes.add(lane)
        others = [score for key, score in scores.items() if key != lane]
        require(min(others) - scores[lane] == 2, f"near_ties: tile {tile.tile} does not win by 2 pixels")
        require(len(tile.records) == 1, f"near_ties: tile {tile.tile} has not one record")
    require(len(best_lanes) == min((2 * search_range + 1) ** 2, len(tiles)),
            "near_ties: a shift of the search range never wins")
    return [frame]


def label_hazards(rng):
    # Tiles 0 to 15 are a copper plane in columns 0 to 15 and bare board in 16 to 31, so missing copper is marked
    # in columns 1 to 13 and extra copper in 17 to 29. Tiles 16 to 31 are bare, with extra copper in columns 0 to 30.
    # Marks stay on rows 1 to 30, and every blob is reported (both area thresholds are 1).
    config = FrameConfig(bands=1, area_extra=1, area_missing=1)
    plane = sum(((1 << (TILE_SIZE // 2)) - 1) << (TILE_SIZE * tile) for tile in range(16))
    reference = [plane] * BAND_LINES

    def dots(first, last):
        return sum(1 << x for x in range(first, last + 1, 2))

    extra = {tile: {} for tile in range(32)}
    missing = {tile: {} for tile in range(32)}
    joined = {}

    # Seven new blobs of extra copper open each tile while the tile before still has 14 blobs of both classes,
    # open on its last rows, waiting to be written.
    for tile in range(16):
        extra[tile][1] = dots(17, 29)
        for y in range(23, 31):
            extra[tile][y] = dots(17, 29)
            missing[tile][y] = dots(1, 13)

    # A comb of 16 runs in one blob fills the row FIFO, so the three rows after it reach the labeler in consecutive
    # cycles: k + 1 dots, then k runs that join them and a new dot B, then one run that touches only B. That run is
    # looked up while B is still being committed, and the row above B holds another blob at B's place in run order.
    # Each tile has three such blocks, and k runs from 0 to 14.
    orders = [(j, 14 - j, (j + 7) % 15) for j in range(15)] + [(3, 11, 10)]
    for tile in range(16, 32):
        for top, k in zip((1, 11, 21), orders[tile - 16]):
            extra[tile][top] = (1 << 29) - 1
            extra[tile][top + 1] = dots(0, 28)
            extra[tile][top + 3] = dots(0, 2 * k)
            extra[tile][top + 4] = (dots(1, 2 * k - 1) if k else 0) | 1 << (2 * k + 2)
            extra[tile][top + 5] = 1 << (2 * k + 3)
            joined.setdefault(tile, []).append(model.Blob(EXTRA, 2, 2 * k + 2, 2 * k + 3, top + 4, top + 5))

    extra_rows = tile_rows(extra)
    missing_rows = tile_rows(missing)
    live = [(reference[y] & ~missing_rows[y]) | extra_rows[y] for y in range(BAND_LINES)]
    frame = Frame(config, grey_lines(rng, live), reference)
    tiles = frame.compute(0)[0].tiles

    require(all(tile.shift == (0, 0) for tile in tiles), "label_hazards: a tile is not aligned at (0, 0)")
    for tile in tiles:
        require(tile.extra == [extra[tile.tile].get(y, 0) for y in range(BAND_LINES)]
                and tile.missing == [missing[tile.tile].get(y, 0) for y in range(BAND_LINES)],
                f"label_hazards: tile {tile.tile} is not marked as drawn")
        require(not tile.overflow and len(tile.records) == len(tile.blobs),
                f"label_hazards: tile {tile.tile} does not report every blob")
        require(all(blob in tile.blobs for blob in joined.get(tile.tile, [])),
                f"label_hazards: a run in tile {tile.tile} does not join the dot B above it")
    return [frame]


def sparse_rows(rng):
    # Each tile has 128 runs on eight rows of a checkerboard and 24 empty rows. Bands 0 and 2 are bare with extra
    # copper, band 1 is a copper plane with holes. The frame's outer columns get no marks, because the reference
    # beyond them is unknown, so tiles 0 and 31 have 124 runs.
    config = FrameConfig(bands=3)
    layouts = [range(1, 9), range(12, 20), range(23, 31), [3, 4, 5, 6, 21, 22, 23, 24], [2, 3, 10, 11, 18, 19, 26, 27]]

    live = []
    reference = []
    drawn = []
    for band in range(config.bands):
        plane = LINE_MASK if band == 1 else 0
        marks = {}
        for tile in range(32):
            first = 1 if tile == 0 else 0
            last = TILE_SIZE - 2 if tile == 31 else TILE_SIZE - 1
            marks[tile] = alternating(rng.choice(layouts), first, last)
            drawn.append([marks[tile].get(y, 0) for y in range(BAND_LINES)])
        reference += [plane] * BAND_LINES
        live += [plane ^ row for row in tile_rows(marks)]
    frame = Frame(config, grey_lines(rng, live), reference)
    tiles = [tile for band in frame.compute(0) for tile in band.tiles]

    require(all(tile.shift == (0, 0) for tile in tiles), "sparse_rows: a tile is not aligned at (0, 0)")
    for tile, rows in zip(tiles, drawn):
        require([extra | missing for extra, missing in zip(tile.extra, tile.missing)] == rows,
                f"sparse_rows: tile {tile.tile} is not marked as drawn")
        require(not tile.overflow and tile.runs == (124 if tile.tile in (0, 31) else 128),
                f"sparse_rows: tile {tile.tile} has {tile.runs} runs")
    return [frame]


def ending_blobs(rng, rows=8):
    # Copper above row 16 and bare below, as in dense_runs. Each tile has single pixels or vertical pairs, eight a
    # row on eight neighbouring rows of each class: holes on rows 3 to 10 and copper on rows 19 to 26. Each row's
    # pixels sit two columns away from those of the rows beside it, so every blob ends one or two rows after it
    # starts, while the rows go on. At most 16 blobs of a class touch two neighbouring rows, but each block holds 32
    # or 64, so the labeler must release the slots of the blobs that a row does not continue before the next rows can
    # open theirs. Every blob is reported (both area thresholds are 1).
    config = FrameConfig(bands=1, area_extra=1, area_missing=1)
    reference = [LINE_MASK if y < 16 else 0 for y in range(BAND_LINES)]
    blocks = {MISSING: range(3, 3 + rows), EXTRA: range(19, 19 + rows)}
    extra = {}
    missing = {}
    for tile in range(32):
        first = 1 if tile == 0 else 0
        last = TILE_SIZE - 2 if tile == 31 else TILE_SIZE - 1
        height = 1 + tile % 2
        for mark_class, rows in blocks.items():
            phase = (tile // 2 + mark_class) % 2
            marks = {}
            for index, y in enumerate(rows):
                offset = 2 * ((index // height + phase) % 2)
                marks[y] = sum(1 << x for x in range(offset, TILE_SIZE, 4) if first <= x <= last)
            (missing if mark_class == MISSING else extra)[tile] = marks

    extra_rows = tile_rows(extra)
    missing_rows = tile_rows(missing)
    live = [(reference[y] & ~missing_rows[y]) | extra_rows[y] for y in range(BAND_LINES)]
    frame = Frame(config, grey_lines(rng, live), reference)
    tiles = frame.compute(0)[0].tiles

    require(all(tile.shift == (0, 0) for tile in tiles), "ending_blobs: a tile is not aligned at (0, 0)")
    for tile in tiles:
        require(tile.extra == [extra[tile.tile].get(y, 0) for y in range(BAND_LINES)]
                and tile.missing == [missing[tile.tile].get(y, 0) for y in range(BAND_LINES)],
                f"ending_blobs: tile {tile.tile} is not marked as drawn")
        require(not tile.overflow and len(tile.records) == len(tile.blobs),
                f"ending_blobs: tile {tile.tile} does not report every blob")
        for mark_class in (EXTRA, MISSING):
            blobs = [blob for blob in tile.blobs if blob.mark_class == mark_class]
            require(len(blobs) > 16 and all(blob.y_max - blob.y_min == tile.tile % 2 for blob in blobs),
                    f"ending_blobs: tile {tile.tile} does not have more than 16 short blobs of class {mark_class}")
    return [frame]


@dataclass
class BandSteps:
    """One whole-pixel displacement for each band."""

    shifts: tuple

    def __call__(self, x, y):
        return self.shifts[min(y // BAND_LINES, len(self.shifts) - 1)]


def band_centers(rng, shifts=None):
    # A board of three bands, each displaced as a whole: band 0 by (R, -R), which its first tile reaches from
    # (0, 0), and each band after by two pixels right and one up more. A band's first tile is searched around the
    # clamped shift of the first tile of the band before, and its shift lies beyond the search range from (0, 0).
    # The first tile of each band has a planted blob, so its records show the shift.
    search_range = model.SEARCH_RANGE
    shifts = shifts or ((search_range, -search_range), (search_range + 2, -search_range - 1),
                        (search_range + 4, -search_range - 2))
    config = FrameConfig(bands=len(shifts))
    plan = Plan(BAND_LINES * config.bands, random_board(rng, BAND_LINES * config.bands), BandSteps(shifts))
    for band in range(config.bands):
        plant_blob(plan, rng, EXTRA, 6, at=(12, BAND_LINES * band + 12), shape={(x, y) for x in range(3) for y in range(2)})
    plant_mix(plan, rng, 24)
    frame = render(plan, rng, config)
    board_case("band_centers", [frame])

    for band, records in enumerate(frame.bands):
        first = records.tiles[0]
        require(first.shift == shifts[band], f"band_centers: tile 0 of band {band} is not found at {shifts[band]}")
        require(len(first.records) > 0, f"band_centers: tile 0 of band {band} has no record")
        if band > 0:
            require(first.center == tuple(model.clamp(value) for value in shifts[band - 1])
                    and max(abs(value) for value in first.shift) > search_range,
                    f"band_centers: tile 0 of band {band} can be found from (0, 0)")
    return [frame]


def cut_frames(rng):
    # Frames for restarts and discarded frames: A and E share a three-band board, the cut frames B and C another,
    # then two one-band boards (F, also played as the discarded frame, and G) and a two-band board for a band cut at
    # its deadline. The testbench decides which frames are cut.
    frames = [board_frame(rng, FrameConfig(bands=3), 34), board_frame(rng, FrameConfig(bands=3), 34),
              board_frame(rng, FrameConfig(bands=1), 12), board_frame(rng, FrameConfig(bands=1), 12),
              board_frame(rng, FrameConfig(bands=2), 24)]
    board_case("cut_frames", frames)
    require(all(len(band) > 4 for frame in frames for band in frame.bands), "cut_frames: a band with few records")

    # a frame paired with the reference of the frame cut before it must lose or change records
    for index, other in ((0, 1), (3, 2)):
        frame = frames[index]
        changed = model.process_frame(frame.pixels, frames[other].reference, frame.config, index)
        require([list(band) for band in changed] != [list(band) for band in frame.bands],
                f"cut_frames: frame {index} gives the same records with the reference of frame {other}")
    return frames


def overflow_tiles(rng):
    # Every tile overflows, on a blank reference. The first frame has the checkerboard of 16 runs a row in every
    # tile. The second has 129 runs in band 0 (15 bars on rows 1 to 8, 8 dots on row 9 and the 129th run alone on
    # row 20), 160 in band 1 (5 bars of the full height) and 129 in band 2 (4 bars on rows 0 to 29 and 9 dots on row
    # 30). The first and last rows of a frame and its outer columns face the unknown reference and get no marks.
    config = FrameConfig(bands=3)
    lines = BAND_LINES * config.bands
    checkerboard = alternating(range(BAND_LINES), 0, TILE_SIZE - 1)
    layouts = [
        {**{y: spaced_dots(1, 2, 15) for y in range(1, 9)}, 9: spaced_dots(1, 2, 8), 20: spaced_dots(16, 1, 1)},
        {y: spaced_dots(3, 6, 5) for y in range(BAND_LINES)},
        {**{y: spaced_dots(4, 8, 4) for y in range(30)}, 30: spaced_dots(2, 3, 9)},
    ]
    runs_wanted = [None, [129, 160, 129]]

    frames = []
    for index, band_marks in enumerate([[checkerboard] * 3, layouts]):
        live = []
        for marks in band_marks:
            live += tile_rows({tile: marks for tile in range(32)})
        frame = Frame(config, grey_lines(rng, live), [0] * lines)
        frame.compute(index)
        frames.append(frame)

        for band, records in enumerate(frame.bands):
            for tile in records.tiles:
                where = f"overflow_tiles: frame {index}, band {band}, tile {tile.tile}"
                drawn = []
                for y in range(BAND_LINES):
                    row = band_marks[band].get(y, 0)
                    if band * BAND_LINES + y in (0, lines - 1):
                        row = 0
                    if tile.tile == 0:
                        row &= ~1
                    if tile.tile == 31:
                        row &= ~(1 << (TILE_SIZE - 1))
                    drawn.append(row)
                require(tile.shift == (0, 0), f"{where} is not aligned at (0, 0)")
                require(tile.extra == drawn and not any(tile.missing), f"{where} is not marked as drawn")
                require(tile.overflow and len(tile.records) == 1, f"{where} does not give one overflow record")
                if runs_wanted[index]:
                    require(tile.runs == runs_wanted[index][band], f"{where} has {tile.runs} runs")
    return frames


# class masks

MASK_ORDER = ((False, False), (True, False), (False, True), (True, True))


def mask_variants(frame):
    """The frame's images once for each mask setting: none, extra, missing and both."""
    return [Frame(replace(frame.config, mask_extra=extra, mask_missing=missing), frame.pixels, frame.reference,
                  frame.defects) for extra, missing in MASK_ORDER]


def check_masks(name, frames):
    """Each variant must send the records of the unmasked frame less the blob records of its masked classes."""
    for index, frame in enumerate(frames):
        if frame.bands is None:
            frame.compute(index)
    plain = frames[0]
    for index, frame in enumerate(frames):
        for band, plain_band in zip(frame.bands, plain.bands):
            kept = []
            for word in plain_band[:-1]:
                fields = model.decode_record(word)
                if fields["type"] == model.RECORD_BLOB and frame.config.masked(fields["mark_class"]):
                    continue
                kept.append(word & ~(15 << 58) | (index & 15) << 58)
            overflow_tiles = sum(tile.overflow for tile in plain_band.tiles)
            kept.append(model.status_record(index, band.band, len(kept), overflow_tiles))
            require(list(band) == kept, f"{name}: frame {index} does not lose exactly its masked blobs in band "
                                        f"{band.band}")


def blob_fields(frame, mark_class):
    return [fields for band in frame.bands for fields in map(model.decode_record, band)
            if fields["type"] == model.RECORD_BLOB and fields["mark_class"] == mark_class]


def mask_classes(rng):
    # A two-band board with small blobs and edge parts of both classes, under each mask setting in turn.
    small = [(mark_class, area) for mark_class in (EXTRA, MISSING) for area in (1, 2, 3, 5, 8)]
    board = board_frame(rng, FrameConfig(bands=2), 30, edge_share=0.4, corner_share=0.2, small=small)
    frames = board_case("mask_classes", mask_variants(board))
    check_masks("mask_classes", frames)
    for mark_class in (EXTRA, MISSING):
        blobs = blob_fields(frames[0], mark_class)
        require(any(fields["edges"] and fields["area"] < 4 for fields in blobs)
                and any(fields["edges"] == 0 for fields in blobs),
                "mask_classes: a class lacks a small edge blob or an inner blob")
    require(all(len(band) == 1 for band in frames[3].bands), "mask_classes: a record with both classes masked")
    return frames


def mask_change(rng):
    # One band of board under each mask setting. The testbench plays the four frames in sequences of its own.
    board = board_frame(rng, FrameConfig(bands=1), 30, edge_share=0.3, corner_share=0.0)
    frames = board_case("mask_change", mask_variants(board))
    check_masks("mask_change", frames)
    require(all(len(blob_fields(frames[0], mark_class)) >= 4 for mark_class in (EXTRA, MISSING)),
            "mask_change: fewer than four records of a class")
    return frames


def single_runs(count, rows, first, last):
    """Runs of one pixel in every other column, row after row, so that they stack into vertical bars."""
    marks = {}
    for y in rows:
        columns = list(range(first, last + 1, 2))[:count]
        if not columns:
            break
        marks[y] = sum(1 << x for x in columns)
        count -= len(columns)
    require(count == 0, "no room for the single runs")
    return marks


HOLE_ROWS = list(range(1, 15))
COPPER_ROWS = list(range(17, 31))


def half_copper_frame(rng, config, layouts):
    """Bands of copper above row 16 and bare board below, with marks {tile: {row: bits}} per band: holes above
    row 16 are missing copper and copper below it is extra copper."""
    live = []
    reference = []
    for marks in layouts:
        band_reference = [LINE_MASK if y < 16 else 0 for y in range(BAND_LINES)]
        rows = tile_rows(marks)
        live += [(band_reference[y] & ~rows[y]) if y < 16 else rows[y] for y in range(BAND_LINES)]
        reference += band_reference
    return Frame(config, grey_lines(rng, live), reference)


def mask_overflow(rng):
    # Tiles 2, 9, 17 and 31 overflow with marks of extra copper, missing copper, both and both. Tiles 24 and 25
    # hold 128 runs of one class each, in bars, and tiles 3, 10 and 30 separate blobs of two pixels.
    config = FrameConfig(bands=1, area_extra=2, area_missing=2)
    extra_rows = COPPER_ROWS[1::2]
    missing_rows = HOLE_ROWS[1::2]
    marks = {
        2: single_runs(129, COPPER_ROWS, 1, 30),
        3: {**separate_blobs(30, missing_rows, 1, 30), **separate_blobs(30, extra_rows, 1, 30)},
        9: single_runs(129, HOLE_ROWS, 1, 30),
        10: separate_blobs(20, extra_rows, 1, 30),
        17: {**single_runs(65, HOLE_ROWS, 1, 30), **single_runs(65, COPPER_ROWS, 1, 30)},
        24: single_runs(128, COPPER_ROWS, 1, 30),
        25: single_runs(128, HOLE_ROWS, 1, 30),
        30: {**separate_blobs(10, missing_rows, 1, 30), **separate_blobs(10, extra_rows, 1, 30)},
        31: {**single_runs(100, HOLE_ROWS, 1, 30), **single_runs(100, COPPER_ROWS, 1, 30)},
    }
    frames = mask_variants(half_copper_frame(rng, config, [marks]))
    check_masks("mask_overflow", frames)

    for frame in frames:
        tiles = frame.bands[0].tiles
        require(all(tile.shift == (0, 0) for tile in tiles), "mask_overflow: a tile is not aligned at (0, 0)")
        require([tile.tile for tile in tiles if tile.overflow] == [2, 9, 17, 31], "mask_overflow: wrong overflow tiles")
        require(tiles[24].runs == 128 and tiles[25].runs == 128, "mask_overflow: tiles 24 and 25 have not 128 runs")
        require(all(len(tile.records) == 1 for tile in tiles if tile.overflow),
                "mask_overflow: an overflow tile has not its one record")
    return frames


HELD_LAYOUTS = (
    {4: (35, 35), 5: (60, 0), 6: (0, 60), 7: (20, 20), 15: (60, 0), 16: (0, 60), 28: (30, 30)},
    {1: (0, 60), 2: (60, 0), 3: (30, 30), 12: (60, 0), 13: (0, 60), 29: (35, 35), 30: (0, 60), 31: (60, 0)},
)


def mask_held(rng):
    # Two bands whose tiles hold up to 70 separate blobs of two pixels, some of one class only and some of both.
    config = FrameConfig(bands=2, area_extra=2, area_missing=2)
    extra_rows = COPPER_ROWS[1::2]
    missing_rows = HOLE_ROWS[1::2]
    layouts = []
    for layout in HELD_LAYOUTS:
        marks = {}
        for tile, (extra, missing) in layout.items():
            marks[tile] = {}
            if extra:
                marks[tile].update(separate_blobs(extra, extra_rows, 1, 30))
            if missing:
                marks[tile].update(separate_blobs(missing, missing_rows, 1, 30))
        layouts.append(marks)
    frames = mask_variants(half_copper_frame(rng, config, layouts))
    check_masks("mask_held", frames)

    for band, layout in zip(frames[0].bands, HELD_LAYOUTS):
        require(all(tile.shift == (0, 0) and not tile.overflow for tile in band.tiles),
                "mask_held: a tile is not aligned at (0, 0) or overflows")
        for tile, (extra, missing) in layout.items():
            classes = [blob.mark_class for blob in band.tiles[tile].blobs]
            require(classes.count(EXTRA) == extra and classes.count(MISSING) == missing
                    and len(band.tiles[tile].records) == extra + missing,
                    f"mask_held: tile {tile} of band {band.band} does not report its blobs")
    return frames


def mask_restarts(rng):
    # A two-band board with extra copper masked and a blob of extra copper in every tile of band 0, then a one-band
    # board without masks. The testbench cuts the first frame in its band 1 and restarts eight times after it.
    config = FrameConfig(bands=2, area_extra=1, area_missing=1, mask_extra=True)
    lines = 2 * BAND_LINES
    plan = Plan(lines, random_board(rng, lines), random_stretch(rng))
    for tile in range(model.TILES_PER_BAND):
        spot = (TILE_SIZE * tile + rng.randint(8, 12), rng.randint(8, 12))
        plant_blob(plan, rng, EXTRA, rng.randint(2, 8), at=spot)
    plant_mix(plan, rng, 24)
    masked = render(plan, rng, config)
    plain = board_frame(rng, FrameConfig(bands=1, area_extra=1, area_missing=1), 30)
    frames = board_case("mask_restarts", [masked, plain])

    unmasked = Frame(replace(config, mask_extra=False), masked.pixels, masked.reference, masked.defects)
    check_masks("mask_restarts", [unmasked, Frame(config, masked.pixels, masked.reference)])
    tiles = {fields["tile"] for fields in map(model.decode_record, unmasked.bands[0])
             if fields["type"] == model.RECORD_BLOB and fields["mark_class"] == EXTRA}
    require(tiles == set(range(model.TILES_PER_BAND)), "mask_restarts: a tile of band 0 has no extra copper record")
    require(all(blob_fields(plain, mark_class) for mark_class in (EXTRA, MISSING)),
            "mask_restarts: the frame without masks lacks records of a class")
    return frames


# OUTPUT_HELD (revision 1.2)

class StepCase(list):
    """The frames of a case of the flag, and its steps as words of steps.hex."""

    def __init__(self, frames, steps):
        super().__init__(frames)
        self.steps = steps


def held_case(name, rng, steps):
    # One band of board whose records come from many tiles, so that a step waiting for a record finds one soon.
    # The model sets the value of every read.
    frame = board_frame(rng, FrameConfig(bands=1), 30, edge_share=0.3, corner_share=0.0)
    frames = board_case(name, [frame])
    tiles = {model.decode_record(word)["tile"] for word in frame.bands[0][:-1]}
    require(len(tiles) >= 12, f"{name}: records in only {len(tiles)} tiles")
    return StepCase(frames, [model.step_word(*step) for step in model.held_reads(steps)])


PLAY = (model.STEP_PLAY, 0)
DRAIN = (model.STEP_DRAIN, 0)
READ = (model.STEP_READ, 0)
READ_AT_SET = (model.STEP_READ_AT_SET, 0)
CORE_RESET = (model.STEP_CORE_RESET, 0)
CONTROL_RESET = (model.STEP_CONTROL_RESET, 0)


def idle(cycles):
    return model.STEP_IDLE, cycles


def hold(cycles):
    return model.STEP_HOLD, cycles


def clear(held_cycles=0):
    return model.STEP_CLEAR, held_cycles


def held_set(rng):
    # Records flow with m_def_tready low between them, then one held cycle ends at the edge of a STATUS read.
    return held_case("held_set", rng, [PLAY, idle(7000), READ, READ_AT_SET, READ, DRAIN, READ])


def held_clear(rng):
    # The output held into the first and the second cycle of a clear, and one cycle beyond it
    return held_case("held_clear", rng, [PLAY, clear(1), READ, clear(2), READ, clear(3), READ, clear(2), READ_AT_SET,
                                         READ, DRAIN, READ, clear(), READ])


def held_drained(rng):
    # A long hold with drops, then the clear once def_tx has drained and its clock has stopped
    return held_case("held_drained", rng, [PLAY, hold(4000), DRAIN, idle(40), READ, clear(), READ])


def held_resets(rng):
    # ctl_rst_n in a held frame leaves the flag, rst_n after it and in a later frame clears it
    return held_case("held_resets", rng, [PLAY, hold(100), READ, CONTROL_RESET, READ, DRAIN, READ, CORE_RESET, READ,
                                          PLAY, hold(100), CORE_RESET, READ, PLAY, DRAIN, READ])


def held_none(rng):
    # a frame whose every record is taken when it is offered
    return held_case("held_none", rng, [PLAY, idle(8000), READ, DRAIN, READ])


CASES = {
    "workload": (workload, 11),
    "config_change": (config_change, 12),
    "dense_runs": (dense_runs, 13),
    "comb": (comb, 14),
    "corner": (corner, 15),
    "border": (border, 16),
    "odd_even": (odd_even, 17),
    "blank": (blank, 18),
    "near_ties": (near_ties, 19),
    "label_hazards": (label_hazards, 20),
    "sparse_rows": (sparse_rows, 21),
    "ending_blobs": (ending_blobs, 42),
    "band_centers": (band_centers, 43),
    "overflow_tiles": (overflow_tiles, 41),
    "mask_classes": (mask_classes, 22),
    "mask_change": (mask_change, 26),
    "mask_overflow": (mask_overflow, 24),
    "mask_held": (mask_held, 25),
    "cut_frames": (cut_frames, 41),
    "mask_restarts": (mask_restarts, 28),
    "held_set": (held_set, 31),
    "held_clear": (held_clear, 32),
    "held_drained": (held_drained, 33),
    "held_resets": (held_resets, 34),
    "held_none": (held_none, 35),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case folders.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="folder that receives one folder per case")
    parser.add_argument("--only", nargs="+", choices=sorted(CASES), help="write only these cases")
    arguments = parser.parse_args()

    print(f"{'case':14} {'frames':>6} {'bands':>5} {'live':>6} {'ref':>5} {'blob':>5} {'overflow':>8} {'status':>6}")
    for name, (builder, seed) in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        frames = builder(random.Random(seed))
        summary = write_case(arguments.out, name, frames)
        print(f"{summary[0]:14} {summary[1]:6} {summary[2]:5} {summary[3]:6} {summary[4]:5} {summary[5]:5} "
              f"{summary[6]:8} {summary[7]:6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
