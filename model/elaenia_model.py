"""Reference model of Elaenia-AOI, exact to the bit of every record."""

import argparse
import sys
from dataclasses import dataclass, replace
from pathlib import Path

LINE_PIXELS = 1024
LINE_BEATS = 128
REFERENCE_BEATS = 16
TILE_SIZE = 32
TILES_PER_BAND = 32
BAND_LINES = 32
CENTER_LIMIT = 6
MAX_RUNS = 128


def package_search_range():
    """SEARCH_RANGE as the RTL package sets it, so that model and RTL follow one value."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "elaenia_pkg.sv"
    for line in package.read_text().splitlines():
        words = line.replace("=", " = ").replace(";", " ").split()
        if words[:4] == ["localparam", "int", "SEARCH_RANGE", "="]:
            return int(words[4])
    raise RuntimeError(f"no SEARCH_RANGE in {package}")


SEARCH_RANGE = package_search_range()

TILE_MASK = (1 << TILE_SIZE) - 1
BEAT_MASK = (1 << 64) - 1

RECORD_BLOB = 0
RECORD_OVERFLOW = 1
RECORD_STATUS = 2

EXTRA = 0
MISSING = 1

EDGE_TOP = 8
EDGE_BOTTOM = 4
EDGE_LEFT = 2
EDGE_RIGHT = 1

SENT_LIMIT = (1 << 13) - 1
OVERFLOW_LIMIT = (1 << 7) - 1

CONTROL_ENABLE = 1
CONTROL_MASK_EXTRA = 4
CONTROL_MASK_MISSING = 8


@dataclass(frozen=True)
class FrameConfig:
    pixel_threshold: int = 128
    bands: int = 32
    area_extra: int = 4
    area_missing: int = 4
    mask_extra: bool = False
    mask_missing: bool = False

    def area_threshold(self, mark_class):
        return self.area_missing if mark_class == MISSING else self.area_extra

    def masked(self, mark_class):
        return self.mask_missing if mark_class == MISSING else self.mask_extra

    @property
    def control(self):
        """CONTROL as written for the frame: ENABLE and the class masks."""
        return (CONTROL_ENABLE | CONTROL_MASK_EXTRA * bool(self.mask_extra)
                | CONTROL_MASK_MISSING * bool(self.mask_missing))

    def with_control(self, control):
        return replace(self, mask_extra=bool(control & CONTROL_MASK_EXTRA),
                       mask_missing=bool(control & CONTROL_MASK_MISSING))


@dataclass(frozen=True)
class Blob:
    mark_class: int
    area: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int

    @property
    def edges(self):
        edges = 0
        if self.y_min == 0:
            edges |= EDGE_TOP
        if self.y_max == TILE_SIZE - 1:
            edges |= EDGE_BOTTOM
        if self.x_min == 0:
            edges |= EDGE_LEFT
        if self.x_max == TILE_SIZE - 1:
            edges |= EDGE_RIGHT
        return edges


@dataclass
class TileResult:
    tile: int
    center: tuple
    shift: tuple
    extra: list
    missing: list
    runs: int
    overflow: bool
    blobs: list
    records: list


class BandRecords(list):
    """The records of one band in stream order, with each tile's detail for debugging."""

    def __init__(self, records, band, tiles):
        super().__init__(records)
        self.band = band
        self.tiles = tiles

    @property
    def shifts(self):
        return [tile.shift for tile in self.tiles]


class Reference:
    def __init__(self, rows):
        self.rows = rows

    def window(self, row, start, width):
        """Bits and known mask of columns start to start + width - 1 of a row, bit i for column start + i."""
        if row < 0 or row >= len(self.rows):
            return 0, 0
        first = max(start, 0)
        last = min(start + width, LINE_PIXELS)
        if first >= last:
            return 0, 0
        mask = (1 << (last - first)) - 1
        offset = first - start
        return ((self.rows[row] >> first) & mask) << offset, mask << offset


# binarizer

def binarize(pixels, threshold):
    """One live line as an integer whose bit x is column x."""
    table = bytes(0x31 if value >= threshold else 0x30 for value in range(256))
    return int(bytes(pixels)[::-1].translate(table), 2)


def clamp(value, limit=CENTER_LIMIT):
    return max(-limit, min(limit, value))


# search

def search_tile(live_rows, reference, top, left, center, search_range=SEARCH_RANGE):
    center_x, center_y = center
    span = TILE_SIZE + 2 * search_range
    windows = [reference.window(top + center_y + offset, left + center_x - search_range, span)[0]
               for offset in range(-search_range, TILE_SIZE + search_range)]

    best = None
    for dy in range(-search_range, search_range + 1):
        for dx in range(-search_range, search_range + 1):
            column = dx + search_range
            score = 0
            for y, live in enumerate(live_rows):
                score += ((live ^ (windows[y + dy + search_range] >> column)) & TILE_MASK).bit_count()
            key = (score, abs(dx) + abs(dy), dy, dx)
            if best is None or key < best:
                best = key

    _, _, dy, dx = best
    return center_x + dx, center_y + dy


# compare

def compare_tile(live_rows, reference, top, left, shift):
    shift_x, shift_y = shift
    span = TILE_SIZE + 2
    span_mask = (1 << span) - 1
    windows = [reference.window(top + shift_y + offset, left + shift_x - 1, span)
               for offset in range(-1, TILE_SIZE + 1)]

    extra = []
    missing = []
    for y, live in enumerate(live_rows):
        dilated = 0
        eroded = TILE_MASK
        for bits, known in windows[y:y + 3]:
            # unknown pixels are copper for the dilate and bare for the erode
            spread = bits | (~known & span_mask)
            dilated |= spread | spread >> 1 | spread >> 2
            eroded &= bits & bits >> 1 & bits >> 2
        extra.append(live & ~dilated & TILE_MASK)
        missing.append(~live & eroded & TILE_MASK)
    return extra, missing


# labeling

def find_runs(row):
    runs = []
    while row:
        first = (row & -row).bit_length() - 1
        shifted = row >> first
        length = ((shifted + 1) & ~shifted).bit_length() - 1
        runs.append((first, first + length - 1))
        row &= ~(((1 << length) - 1) << first)
    return runs


def count_runs(rows):
    return sum(len(find_runs(row)) for row in rows)


def label_class(rows, mark_class):
    runs = []
    parent = []

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    previous = []
    for y, row in enumerate(rows):
        current = []
        for first, last in find_runs(row):
            index = len(runs)
            runs.append((y, first, last))
            parent.append(index)
            for other in previous:
                _, other_first, other_last = runs[other]
                if other_first <= last + 1 and other_last >= first - 1:
                    parent[root(other)] = root(index)
            current.append(index)
        previous = current

    boxes = {}
    for index, (y, first, last) in enumerate(runs):
        key = root(index)
        area, x_min, x_max, y_min, y_max = boxes.get(key, (0, first, last, y, y))
        boxes[key] = (area + last - first + 1, min(x_min, first), max(x_max, last), min(y_min, y), max(y_max, y))
    return [Blob(mark_class, *box) for box in boxes.values()]


def label_tile(extra, missing):
    """Run count and blobs of a tile, or no blobs when the tile overflows."""
    runs = count_runs(extra) + count_runs(missing)
    if runs > MAX_RUNS:
        return runs, True, []
    return runs, False, label_class(extra, EXTRA) + label_class(missing, MISSING)


# records

def signed_field(value, bits=5):
    return value & ((1 << bits) - 1)


def tile_fields(frame, band, tile, shift):
    shift_x, shift_y = shift
    return ((frame & 15) << 58 | band << 52 | tile << 47
            | signed_field(shift_x) << 6 | signed_field(shift_y) << 1)


def blob_record(frame, band, tile, shift, blob):
    return (RECORD_BLOB << 62 | tile_fields(frame, band, tile, shift)
            | blob.mark_class << 46 | blob.area << 35
            | blob.x_min << 30 | blob.x_max << 25 | blob.y_min << 20 | blob.y_max << 15
            | blob.edges << 11)


def overflow_record(frame, band, tile, shift):
    return RECORD_OVERFLOW << 62 | tile_fields(frame, band, tile, shift)


def status_record(frame, band, sent, overflow_tiles, bands=1, dropped=0, skipped=0, input_error=0):
    return (RECORD_STATUS << 62 | (frame & 15) << 58 | band << 52 | bands << 46
            | min(sent, SENT_LIMIT) << 33 | min(dropped, SENT_LIMIT) << 20
            | min(overflow_tiles, OVERFLOW_LIMIT) << 13 | min(skipped, OVERFLOW_LIMIT) << 6 | input_error)


def decode_record(word):
    def signed(value):
        return value - 32 if value & 16 else value

    kind = word >> 62
    fields = {"type": kind, "frame": word >> 58 & 15, "band": word >> 52 & 63}
    if kind == RECORD_STATUS:
        fields.update(bands=word >> 46 & 63, sent=word >> 33 & 0x1FFF, dropped=word >> 20 & 0x1FFF,
                      overflow=word >> 13 & 127, skipped=word >> 6 & 127, input_error=word & 1)
        return fields
    fields.update(tile=word >> 47 & 31, shift_x=signed(word >> 6 & 31), shift_y=signed(word >> 1 & 31))
    if kind == RECORD_BLOB:
        fields.update(mark_class=word >> 46 & 1, area=word >> 35 & 0x7FF,
                      x_min=word >> 30 & 31, x_max=word >> 25 & 31, y_min=word >> 20 & 31, y_max=word >> 15 & 31,
                      edges=word >> 11 & 15)
    return fields


def record_passes(blob, config):
    if config.masked(blob.mark_class):
        return False
    return blob.area >= config.area_threshold(blob.mark_class) or blob.edges != 0


# frame

def process_frame(live_pixels, reference_bits, config, frame_index, search_range=SEARCH_RANGE):
    """Records of one frame, a list of bands in stream order.

    live_pixels holds one line of 1024 grey levels per row, reference_bits one integer per row whose bit x is
    column x. Each band's list carries its tiles' shifts and labels for debugging.
    """
    lines = BAND_LINES * config.bands
    if not 1 <= config.bands <= 63:
        raise ValueError(f"bands must be 1 to 63, not {config.bands}")
    if len(live_pixels) != lines or len(reference_bits) != lines:
        raise ValueError(f"a frame of {config.bands} bands has {lines} lines of each image")
    if not 2 <= search_range <= 4:
        raise ValueError(f"search range must be 2 to 4, not {search_range}")

    live = [binarize(row, config.pixel_threshold) for row in live_pixels]
    reference = Reference(reference_bits)

    bands = []
    band_center = (0, 0)
    for band in range(config.bands):
        top = band * BAND_LINES
        center = band_center
        tiles = []
        records = []
        overflow_tiles = 0

        for tile in range(TILES_PER_BAND):
            left = tile * TILE_SIZE
            live_rows = [(row >> left) & TILE_MASK for row in live[top:top + BAND_LINES]]
            shift = search_tile(live_rows, reference, top, left, center, search_range)
            next_center = (clamp(shift[0]), clamp(shift[1]))
            if tile == 0:
                band_center = next_center

            extra, missing = compare_tile(live_rows, reference, top, left, shift)
            runs, overflow, blobs = label_tile(extra, missing)
            if overflow:
                overflow_tiles += 1
                tile_records = [overflow_record(frame_index, band, tile, shift)]
            else:
                tile_records = sorted(blob_record(frame_index, band, tile, shift, blob)
                                      for blob in blobs if record_passes(blob, config))

            records.extend(tile_records)
            tiles.append(TileResult(tile, center, shift, extra, missing, runs, overflow, blobs, tile_records))
            center = next_center

        records.append(status_record(frame_index, band, len(records), overflow_tiles))
        bands.append(BandRecords(records, band, tiles))
    return bands


# STATUS.OUTPUT_HELD (revision 1.2)

class OutputHeld:
    """The flag on clk, one cycle at a time. rst_n clears it and ctl_rst_n leaves it."""

    def __init__(self):
        self.value = False

    def cycle(self, valid=False, ready=True, clear=False):
        """One clk cycle of m_def_ and of the counters' clear.

        Returns what a STATUS read accepted at the clk_ctl edge that ends the cycle reads: the flag before that edge.
        """
        before = self.value
        if clear:
            self.value = False
        elif valid and not ready:
            self.value = True
        return before

    def core_reset(self):
        self.value = False


# Steps of a case of the flag, one word each with the operation in bits 31:24 and its argument below. Between the
# steps the record sink takes every record in the cycle that it is offered, so only HOLD, CLEAR and READ_AT_SET hold
# the output.
STEP_PLAY = 1           # play frame ARGUMENT of the case at the camera's pace
STEP_HOLD = 2           # from the next record offered, m_def_tready low for ARGUMENT cycles
STEP_DRAIN = 3          # wait for every record and for m_def_tvalid low
STEP_IDLE = 4           # ARGUMENT cycles
STEP_CLEAR = 5          # CLEAR_COUNTERS, the output held from a record offered before the write up to the ARGUMENT-th
                        # clk cycle after the edge that accepts it (0: not held)
STEP_READ = 6           # STATUS read, OUTPUT_HELD must be ARGUMENT
STEP_READ_AT_SET = 7    # one held cycle, ending at the clk_ctl edge that accepts a STATUS read, which reads ARGUMENT
STEP_CORE_RESET = 8     # rst_n at its minimum length
STEP_CONTROL_RESET = 9  # ctl_rst_n at its minimum length

STEP_NAMES = {STEP_PLAY: "PLAY", STEP_HOLD: "HOLD", STEP_DRAIN: "DRAIN", STEP_IDLE: "IDLE", STEP_CLEAR: "CLEAR",
              STEP_READ: "READ", STEP_READ_AT_SET: "READ_AT_SET", STEP_CORE_RESET: "CORE_RESET",
              STEP_CONTROL_RESET: "CONTROL_RESET"}

# The clear acts at the two clk edges after the clk_ctl edge that accepts the write (interface, Where requests meet).
CLEAR_CYCLES = 2


def step_word(operation, argument=0):
    return operation << 24 | argument


def held_reads(steps):
    """The steps (operation, argument) with the argument of every read set to what the flag gives."""
    flag = OutputHeld()
    result = []
    for operation, argument in steps:
        if operation == STEP_HOLD:
            for _ in range(argument):
                flag.cycle(valid=True, ready=False)
        elif operation == STEP_CLEAR:
            if argument:
                flag.cycle(valid=True, ready=False)
            for index in range(1, CLEAR_CYCLES + 2):
                flag.cycle(valid=index <= argument, ready=False, clear=index <= CLEAR_CYCLES)
        elif operation == STEP_READ:
            argument = int(flag.value)
        elif operation == STEP_READ_AT_SET:
            argument = int(flag.cycle(valid=True, ready=False))
        elif operation == STEP_CORE_RESET:
            flag.core_reset()
        elif operation not in STEP_NAMES:
            raise ValueError(f"unknown step {operation}")
        result.append((operation, argument))
    return result


# port streams

def live_beats(pixels):
    row = bytes(pixels)
    return [int.from_bytes(row[8 * beat:8 * beat + 8], "little") for beat in range(LINE_BEATS)]


def reference_beats(row):
    return [(row >> (64 * beat)) & BEAT_MASK for beat in range(REFERENCE_BEATS)]


def pixels_from_beats(beats):
    return b"".join(beat.to_bytes(8, "little") for beat in beats)


def row_from_beats(beats):
    return sum(beat << (64 * index) for index, beat in enumerate(beats))


# case folders

def read_hex(path):
    words = []
    for line in Path(path).read_text().split():
        words.append(int(line, 16))
    return words


def read_case(folder):
    folder = Path(folder)
    sizes = read_hex(folder / "sizes.hex")
    settings = read_hex(folder / "frames.hex")
    live = read_hex(folder / "live.hex")
    reference = read_hex(folder / "ref.hex")
    records = read_hex(folder / "records.hex")
    if len(sizes) != 4 or sizes[1:] != [len(live), len(reference), len(records)] or len(settings) != 4 * sizes[0]:
        raise ValueError(f"{folder}: sizes.hex does not match the files")

    # CONTROL of each frame, ENABLE alone where the case has no control.hex
    controls = [CONTROL_ENABLE] * sizes[0]
    if (folder / "control.hex").exists():
        controls = read_hex(folder / "control.hex")
    if len(controls) != sizes[0] or any(control & ~(CONTROL_MASK_EXTRA | CONTROL_MASK_MISSING) != CONTROL_ENABLE
                                        for control in controls):
        raise ValueError(f"{folder}: control.hex needs one CONTROL value with ENABLE set for each frame")

    # steps of a case of the flag
    steps = []
    if (folder / "steps.hex").exists():
        steps = [(word >> 24, word & 0xFFFFFF) for word in read_hex(folder / "steps.hex")]
        if not steps or any(operation == STEP_PLAY and argument >= sizes[0] for operation, argument in steps):
            raise ValueError(f"{folder}: steps.hex is empty or plays a frame that the case does not have")

    frames = []
    live_at = 0
    reference_at = 0
    for index in range(sizes[0]):
        config = FrameConfig(*settings[4 * index:4 * index + 4]).with_control(controls[index])
        lines = BAND_LINES * config.bands
        pixels = [pixels_from_beats(live[live_at + LINE_BEATS * y:live_at + LINE_BEATS * (y + 1)])
                  for y in range(lines)]
        rows = [row_from_beats(reference[reference_at + REFERENCE_BEATS * y:reference_at + REFERENCE_BEATS * (y + 1)])
                for y in range(lines)]
        live_at += LINE_BEATS * lines
        reference_at += REFERENCE_BEATS * lines
        frames.append((config, pixels, rows))
    if live_at != len(live) or reference_at != len(reference):
        raise ValueError(f"{folder}: the frames do not use every beat")
    return frames, records, steps


def check_case(folder, decode=False, out=sys.stdout):
    """Recomputes a case's records from its images and compares them with records.hex, word by word."""
    name = Path(folder).name
    try:
        frames, expected, steps = read_case(folder)
        reads = held_reads(steps)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, {error}", file=out)
        return False

    computed = []
    for index, (config, pixels, rows) in enumerate(frames):
        for band in process_frame(pixels, rows, config, index):
            computed.extend(band)

    if decode:
        for word in computed:
            print(f"{word:016x} {decode_record(word)}", file=out)

    mismatches = [index for index in range(max(len(computed), len(expected)))
                  if index >= len(computed) or index >= len(expected) or computed[index] != expected[index]]
    if mismatches:
        first = mismatches[0]
        print(f"{name}: FAIL, {len(mismatches)} of {len(expected)} words differ, the first at word {first}",
              file=out)
        return False
    wrong = [index for index, (step, read) in enumerate(zip(steps, reads)) if step != read]
    if wrong:
        operation, argument = steps[wrong[0]]
        print(f"{name}: FAIL, step {wrong[0]} ({STEP_NAMES[operation]}) expects OUTPUT_HELD {argument}, the model "
              f"gives {reads[wrong[0]][1]}", file=out)
        return False
    steps_note = f", {len(steps)} steps of the flag" if steps else ""
    print(f"{name}: {len(frames)} frames, {len(expected)} records match{steps_note}", file=out)
    return True


def main():
    parser = argparse.ArgumentParser(description="Recompute the records of test case folders with the model.")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/workload")
    parser.add_argument("--decode", action="store_true", help="print every computed record with its fields")
    arguments = parser.parse_args()
    results = [check_case(folder, arguments.decode) for folder in arguments.cases]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
