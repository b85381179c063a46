"""Tests of the reference model on frames whose answer is worked out by hand."""

import io
import random
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import elaenia_model as model  # noqa: E402
import gen_cases  # noqa: E402
from elaenia_model import EXTRA, MISSING, Blob, FrameConfig  # noqa: E402

COPPER = 200
BARE = 40


def box(x0, y0, x1, y1):
    return {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}


def grey(lines, copper):
    pixels = [bytearray([BARE]) * 1024 for _ in range(lines)]
    for x, y in copper:
        pixels[y][x] = COPPER
    return pixels


def bits(lines, copper):
    rows = [0] * lines
    for x, y in copper:
        rows[y] |= 1 << x
    return rows


# the hand-worked answers below assume a search range of 3, whatever the package sets
def run(live=(), reference=(), bands=1, search_range=3, **settings):
    lines = 32 * bands
    config = FrameConfig(bands=bands, **settings)
    return model.process_frame(grey(lines, live), bits(lines, reference), config, 0, search_range)


def marks(band, mark_class):
    found = set()
    for tile in band.tiles:
        rows = tile.extra if mark_class == EXTRA else tile.missing
        for y, row in enumerate(rows):
            found |= {(32 * tile.tile + x, y) for x in range(32) if row >> x & 1}
    return found


# copper above row 16 and bare below, so that holes above are missing copper and copper below is extra copper
HALF_COPPER = box(0, 0, 1023, 15)


# binarizer

def test_pixel_at_the_threshold_is_copper():
    line = bytes([99, 100, 255, 0]) + bytes(1020)
    assert model.binarize(line, 100) == 0b0110


# labeling

def test_single_blob():
    # 3 x 2 pixels of extra copper in tile 5, columns 10 to 12 and rows 7 and 8 of the tile
    band, = run(live=box(32 * 5 + 10, 7, 32 * 5 + 12, 8))
    blob = int("00" "0000" "000000" "00101" "0" "00000000110" "01010" "01100" "00111" "01000" "0000" "00000" "00000"
               "0", 2)
    status = int("10" "0000" "000000" "000001" "0000000000001" "0000000000000" "0000000" "0000000" "00000" "0", 2)
    assert list(band) == [blob, status]
    assert band.tiles[5].blobs == [Blob(EXTRA, 6, 10, 12, 7, 8)]


def test_diagonal_neighbours_form_one_blob():
    # tile 2 has both diagonals, tile 3 two pixels a knight's move apart
    live = {(64 + 4, 4), (64 + 5, 5), (64 + 12, 5), (64 + 11, 6), (96 + 4, 4), (96 + 6, 5)}
    band, = run(live=live)
    assert sorted(band.tiles[2].blobs, key=lambda blob: blob.x_min) == [
        Blob(EXTRA, 2, 4, 5, 4, 5), Blob(EXTRA, 2, 11, 12, 5, 6)]
    assert sorted(band.tiles[3].blobs, key=lambda blob: blob.x_min) == [
        Blob(EXTRA, 1, 4, 4, 4, 4), Blob(EXTRA, 1, 6, 6, 5, 5)]


def test_runs_that_meet_merge_into_one_blob():
    # tile 1 a U (two bars joined below), tile 2 a ring (one run splits in two and joins again),
    # tile 3 a fork (one run splits in two that never join)
    u_shape = box(32 + 2, 3, 32 + 3, 5) | box(32 + 8, 3, 32 + 9, 5) | box(32 + 2, 6, 32 + 9, 6)
    ring = box(64 + 10, 10, 64 + 14, 10) | box(64 + 10, 11, 64 + 10, 13) | box(64 + 14, 11, 64 + 14, 13)
    ring |= box(64 + 10, 14, 64 + 14, 14)
    fork = box(96 + 5, 20, 96 + 9, 20) | box(96 + 4, 21, 96 + 4, 23) | box(96 + 10, 21, 96 + 10, 23)
    band, = run(live=u_shape | ring | fork)
    assert band.tiles[1].blobs == [Blob(EXTRA, 20, 2, 9, 3, 6)]
    assert band.tiles[2].blobs == [Blob(EXTRA, 16, 10, 14, 10, 14)]
    assert band.tiles[3].blobs == [Blob(EXTRA, 11, 4, 10, 20, 23)]


def test_overflow_at_129_runs():
    # single pixels on every other row and column, holes above row 16 and copper below:
    # tile 3 holds 65 + 64 runs and overflows, tile 4 holds 64 + 64 and is labeled
    holes = {(x, y) for x in range(0, 32, 2) for y in (2, 4, 6, 8)}
    copper = {(x, y) for x in range(0, 32, 2) for y in (18, 20, 22, 24)}
    tile_3 = {(96 + x, y) for x, y in holes | copper | {(0, 10)}}
    tile_4 = {(128 + x, y) for x, y in holes | copper}
    live = (HALF_COPPER - {pixel for pixel in tile_3 | tile_4 if pixel[1] < 16}) | {
        pixel for pixel in tile_3 | tile_4 if pixel[1] >= 16}
    band, = run(live=live, reference=HALF_COPPER)

    assert band.shifts == [(0, 0)] * 32
    assert band.tiles[3].runs == 129 and band.tiles[3].overflow
    assert band.tiles[4].runs == 128 and not band.tiles[4].overflow and len(band.tiles[4].blobs) == 128
    overflow = int("01" "0000" "000000" "00011" + "0" * 36 + "00000" "00000" "0", 2)
    assert band[0] == overflow
    assert len(band) == 1 + 8 + 1
    status = int("10" "0000" "000000" "000001" "0000000001001" "0000000000000" "0000001" "0000000" "00000" "0", 2)
    assert band[-1] == status


# search and tracking

def test_tie_break_order():
    # one live pixel and two reference pixels, each matched at one shift, with equal scores
    def best(reference):
        live_rows = [1 << 10 if y == 10 else 0 for y in range(32)]
        rows = bits(32, reference)
        return model.search_tile(live_rows, model.Reference(rows), 0, 0, (0, 0))

    assert best({(11, 10), (10, 11)}) == (1, 0)
    assert best({(9, 10), (11, 10)}) == (-1, 0)
    assert best({(11, 10), (8, 8)}) == (1, 0)


def test_blank_tile_keeps_its_center():
    # tile 0 holds a block that the reference shows 2 columns right and 1 row down, the tiles after it are blank
    band, = run(live=box(6, 8, 18, 19), reference=box(8, 9, 20, 20))
    assert band.shifts[:3] == [(2, 1), (2, 1), (2, 1)]
    assert [tile.center for tile in band.tiles[:3]] == [(0, 0), (2, 1), (2, 1)]


def test_compare_follows_the_tile_shift():
    # the block of the test above with a hole and a stray pixel, both reported at area 1
    live = (box(6, 8, 18, 19) - {(12, 14)}) | {(25, 26)}
    band, = run(live=live, reference=box(8, 9, 20, 20), area_extra=1, area_missing=1)
    assert marks(band, EXTRA) == {(25, 26)}
    assert marks(band, MISSING) == {(12, 14)}
    shift = "00010" "00001"
    assert list(band[:2]) == [
        int("00" "0000" "000000" "00000" "0" "00000000001" "11001" "11001" "11010" "11010" "0000" + shift + "0", 2),
        int("00" "0000" "000000" "00000" "1" "00000000001" "01100" "01100" "01110" "01110" "0000" + shift + "0", 2)]


def test_center_is_clamped_to_six():
    # every tile has a block at columns 0 to 15 that the reference shows 8 columns further right
    live = set().union(*(box(32 * tile, 0, 32 * tile + 15, 63) for tile in range(32)))
    reference = set().union(*(box(32 * tile + 8, 0, 32 * tile + 23, 63) for tile in range(32)))
    first, second = run(live=live, reference=reference, bands=2)
    assert first.shifts[:4] == [(3, 0), (6, 0), (8, 0), (8, 0)]
    assert [tile.center for tile in first.tiles[:4]] == [(0, 0), (3, 0), (6, 0), (6, 0)]
    assert second.tiles[0].center == (3, 0)
    assert {model.decode_record(word)["shift_x"] for word in first[:-1]} == {3, 6}


def test_search_reads_outside_pixels_as_bare():
    # copper reference, and a live tile 0 bare in its first three columns: only a shift to the left matches
    everything = box(0, 0, 1023, 31)
    band, = run(live=everything - box(0, 0, 2, 31), reference=everything)
    assert band.shifts[0] == (-3, 0)


# border rule

def test_image_border_never_marks():
    # bare reference: copper in the last column or the first row is not extra, one pixel further in it is
    band, = run(live={(1023, 10), (1021, 20), (100, 0), (200, 1)}, area_extra=1)
    assert marks(band, EXTRA) == {(1021, 20), (200, 1)}

    # copper reference: a hole in the first column or the last row is not missing, one pixel further in it is
    everything = box(0, 0, 1023, 31)
    band, = run(live=everything - {(0, 10), (2, 10), (500, 31), (600, 30)}, reference=everything)
    assert band.shifts == [(0, 0)] * 32
    assert marks(band, MISSING) == {(2, 10), (600, 30)}


# records

def test_record_filter():
    # away from the edges, extra copper needs area 4 and missing copper area 3; an edge blob goes out at area 1
    holes = box(32 + 4, 4, 32 + 6, 4) | box(32 + 10, 4, 32 + 11, 4)
    copper = box(64 + 4, 20, 64 + 7, 20) | box(64 + 10, 20, 64 + 12, 20) | {(96, 24)}
    band, = run(live=(HALF_COPPER - holes) | copper, reference=HALF_COPPER, area_extra=4, area_missing=3)
    sent = [model.decode_record(word) for word in band[:-1]]
    assert [(fields["tile"], fields["mark_class"], fields["area"], fields["edges"]) for fields in sent] == [
        (1, MISSING, 3, 0), (2, EXTRA, 4, 0), (3, EXTRA, 1, model.EDGE_LEFT)]


def test_masks_remove_blob_records_of_their_class():
    # tile 1 a hole of area 3, tile 2 extra copper of area 4, tile 3 a pixel of extra copper at its left edge, tile 4
    # a one-pixel hole at its left edge
    holes = box(32 + 4, 4, 32 + 6, 4) | {(128, 5)}
    copper = box(64 + 4, 20, 64 + 7, 20) | {(96, 24)}
    live = (HALF_COPPER - holes) | copper

    def sent(**masks):
        band, = run(live=live, reference=HALF_COPPER, area_extra=4, area_missing=3, **masks)
        fields = [model.decode_record(word) for word in band]
        assert fields[-1]["type"] == model.RECORD_STATUS and fields[-1]["sent"] == len(band) - 1
        assert fields[-1]["dropped"] == 0
        return [(record["tile"], record["mark_class"], record["area"]) for record in fields[:-1]]

    assert sent() == [(1, MISSING, 3), (2, EXTRA, 4), (3, EXTRA, 1), (4, MISSING, 1)]
    assert sent(mask_extra=True) == [(1, MISSING, 3), (4, MISSING, 1)]
    assert sent(mask_missing=True) == [(2, EXTRA, 4), (3, EXTRA, 1)]
    assert sent(mask_extra=True, mask_missing=True) == []


def test_masked_tile_still_overflows():
    # the overflow tile of test_overflow_at_129_runs, with both classes masked: its record stays, tile 4's go
    holes = {(x, y) for x in range(0, 32, 2) for y in (2, 4, 6, 8)}
    copper = {(x, y) for x in range(0, 32, 2) for y in (18, 20, 22, 24)}
    tile_3 = {(96 + x, y) for x, y in holes | copper | {(0, 10)}}
    tile_4 = {(128 + x, y) for x, y in holes | copper}
    live = (HALF_COPPER - {pixel for pixel in tile_3 | tile_4 if pixel[1] < 16}) | {
        pixel for pixel in tile_3 | tile_4 if pixel[1] >= 16}
    for masks in ({"mask_extra": True}, {"mask_missing": True}, {"mask_extra": True, "mask_missing": True}):
        band, = run(live=live, reference=HALF_COPPER, **masks)
        assert band[0] == int("01" "0000" "000000" "00011" + "0" * 36 + "00000" "00000" "0", 2)
        assert len(band) == (2 if len(masks) == 2 else 1 + 4 + 1)
        assert model.decode_record(band[-1])["sent"] == len(band) - 1
        assert model.decode_record(band[-1])["overflow"] == 1


def test_control_value_of_a_frame():
    assert FrameConfig().control == 1
    assert FrameConfig(mask_extra=True).control == 5
    assert FrameConfig(mask_missing=True).control == 9
    assert FrameConfig().with_control(13) == FrameConfig(mask_extra=True, mask_missing=True)


def test_stream_order():
    # several blobs in tiles 7 and 2: tile order first, then the value of the record, then the status
    live = {(224 + 20, 5), (224 + 3, 9), (224 + 10, 28), (64 + 30, 30), (64 + 1, 2)}
    band, = run(live=live, area_extra=1)
    tiles = [model.decode_record(word)["tile"] for word in band[:-1]]
    assert tiles == [2, 2, 7, 7, 7]
    assert band[:2] == sorted(band[:2]) and band[2:5] == sorted(band[2:5])
    assert band[-1] >> 62 == model.RECORD_STATUS


def test_record_bit_layout():
    blob = model.blob_record(21, 3, 17, (-2, 9), Blob(MISSING, 1024, 0, 31, 0, 31))
    assert blob == int("00" "0101" "000011" "10001" "1" "10000000000" "00000" "11111" "00000" "11111" "1111" "11110"
                       "01001" "0", 2)
    overflow = model.overflow_record(4, 62, 31, (-9, -1))
    assert overflow == int("01" "0100" "111110" "11111" + "0" * 36 + "10111" "11111" "0", 2)
    status = model.status_record(3, 62, 9000, 2)
    assert status == int("10" "0011" "111110" "000001" "1111111111111" "0000000000000" "0000010" "0000000" "00000"
                         "0", 2)
    assert Blob(EXTRA, 1, 5, 5, 0, 0).edges == 0b1000
    assert Blob(EXTRA, 1, 31, 31, 31, 31).edges == 0b0101
    assert Blob(EXTRA, 2, 0, 1, 9, 9).edges == 0b0010
    assert model.decode_record(blob) == {
        "type": 0, "frame": 5, "band": 3, "tile": 17, "shift_x": -2, "shift_y": 9, "mark_class": MISSING,
        "area": 1024, "x_min": 0, "x_max": 31, "y_min": 0, "y_max": 31, "edges": 15}


# committed cases

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_matches_the_model(name):
    assert model.check_case(ROOT / "tests" / "cases" / name)


def test_case_check_fails_on_swapped_masks(tmp_path):
    # the first two frames of mask_change (no mask, then extra copper masked) with their CONTROL values swapped
    folder = tmp_path / "mask_change"
    shutil.copytree(ROOT / "tests" / "cases" / "mask_change", folder)
    controls = (folder / "control.hex").read_text().split()
    controls[0], controls[1] = controls[1], controls[0]
    (folder / "control.hex").write_text("".join(f"{word}\n" for word in controls))
    out = io.StringIO()
    assert not model.check_case(folder, out=out)
    assert "words differ" in out.getvalue()


# STATUS.OUTPUT_HELD

def test_ending_blobs_check_fails_with_few_blobs_a_class():
    # two rows of each class hold at most 16 blobs, which the slots take without releasing any
    with pytest.raises(SystemExit, match="more than 16 short blobs"):
        gen_cases.ending_blobs(random.Random(42), rows=2)


def test_band_centers_check_fails_when_a_first_tile_is_in_range():
    # every band at (2, 2), which lies within the search range from (0, 0)
    with pytest.raises(SystemExit, match="can be found from"):
        gen_cases.band_centers(random.Random(43), shifts=((2, 2), (2, 2), (2, 2)))


def test_output_held_sets_after_a_held_cycle():
    flag = model.OutputHeld()
    assert not flag.cycle(valid=True, ready=True)
    assert not flag.cycle(valid=False, ready=False)
    assert not flag.value
    # a read at the edge that ends the held cycle still sees 0, the next one 1
    assert not flag.cycle(valid=True, ready=False)
    assert flag.cycle(valid=False, ready=True)
    assert flag.value


def test_clear_wins_over_a_held_cycle():
    flag = model.OutputHeld()
    flag.cycle(valid=True, ready=False)
    flag.cycle(valid=True, ready=False, clear=True)
    assert not flag.value
    flag.cycle(valid=True, ready=False)
    assert flag.value


def test_reads_around_a_clear():
    # held into the first and the second cycle of the clear, then one cycle beyond it
    steps = [(model.STEP_CLEAR, 1), (model.STEP_READ, 0), (model.STEP_CLEAR, 2), (model.STEP_READ, 0),
             (model.STEP_CLEAR, 3), (model.STEP_READ, 0), (model.STEP_CLEAR, 0), (model.STEP_READ_AT_SET, 0),
             (model.STEP_READ, 0)]
    reads = [argument for operation, argument in model.held_reads(steps) if operation != model.STEP_CLEAR]
    assert reads == [0, 0, 1, 0, 1]


def test_core_reset_clears_the_flag_and_control_reset_leaves_it():
    steps = [(model.STEP_PLAY, 0), (model.STEP_HOLD, 1), (model.STEP_CONTROL_RESET, 0), (model.STEP_READ, 0),
             (model.STEP_DRAIN, 0), (model.STEP_IDLE, 50), (model.STEP_READ, 0), (model.STEP_CORE_RESET, 0),
             (model.STEP_READ, 0)]
    reads = [argument for operation, argument in model.held_reads(steps) if operation == model.STEP_READ]
    assert reads == [1, 1, 0]
    assert model.held_reads([(model.STEP_HOLD, 0), (model.STEP_READ, 1)]) == [(model.STEP_HOLD, 0),
                                                                              (model.STEP_READ, 0)]


def test_case_check_fails_on_a_wrong_read(tmp_path):
    # held_clear with the read after a clear held one cycle beyond it turned from 1 to 0
    folder = tmp_path / "held_clear"
    shutil.copytree(ROOT / "tests" / "cases" / "held_clear", folder)
    words = (folder / "steps.hex").read_text().split()
    index = words.index(f"{model.step_word(model.STEP_CLEAR, 3):08x}") + 1
    assert words[index] == f"{model.step_word(model.STEP_READ, 1):08x}"
    words[index] = f"{model.step_word(model.STEP_READ, 0):08x}"
    (folder / "steps.hex").write_text("".join(f"{word}\n" for word in words))
    out = io.StringIO()
    assert not model.check_case(folder, out=out)
    assert "expects OUTPUT_HELD 0, the model gives 1" in out.getvalue()
