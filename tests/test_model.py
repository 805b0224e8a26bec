import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import dce_model as model  # noqa: E402


def random_tile(seed, height=model.TILE_HEIGHT, width=model.TILE_WIDTH, hole_share=0.5):
    rng = random.Random(seed)
    tile = []
    for row in range(height):
        line = []
        for col in range(width):
            conf = 0 if rng.random() < hole_share else rng.randrange(1, 4096)
            depth = 16000 + 40 * row + 25 * col + rng.randrange(-300, 300)
            line.append((rng.randrange(1024), rng.randrange(1024), rng.randrange(1024),
                         max(0, depth), conf))
        tile.append(line)
    return tile


def image_pass(image, config):
    height, width = len(image), len(image[0])
    out = []
    for row in range(height):
        line = []
        for col in range(width):
            neighbors = []
            for dr, dc in ((0, -1), (0, 1), (-1, 0), (1, 0)):
                r, c = row + dr, col + dc
                neighbors.append(image[r][c] if 0 <= r < height and 0 <= c < width else None)
            depth, conf = model.update_pixel(image[row][col], neighbors, config)
            line.append(image[row][col][:3] + (depth, conf))
        out.append(line)
    return out


def test_swept_order_equals_jacobi():
    config = model.Config(ratio=40, shift=1)
    for seed in range(3):
        tile = random_tile(seed)
        reference = model.diffuse(tile, config)
        assert model.diffuse(tile, config, swept=True, lanes=2) == reference
        assert model.diffuse(tile, config, swept=True, lanes=1) == reference


def test_swept_order_without_row_copy_differs():
    # the plan's first sweep let lane 0 see row 2s-1 already updated; that must not be what we model
    tile = random_tile(7, hole_share=0.2)
    config = model.Config(ratio=255, shift=3)
    first = model.jacobi_pass(tile, config)
    gauss = [list(line) for line in tile]
    for row in range(model.TILE_HEIGHT):
        for col in range(model.TILE_WIDTH):
            depth, conf = model.update_pixel(gauss[row][col], model.neighbors_of(gauss, row, col), config)
            gauss[row][col] = gauss[row][col][:3] + (depth, conf)
    assert gauss != first


def test_interior_isolated_from_tile_edge():
    # DR-1: the tile's interior equals the same region of a larger image computed whole
    config = model.Config(ratio=60, shift=2)
    image = random_tile(11, height=model.TILE_HEIGHT + 16, width=model.TILE_WIDTH + 16)
    top, left = 8, 8
    tile = [line[left:left + model.TILE_WIDTH] for line in image[top:top + model.TILE_HEIGHT]]
    whole = image
    for _ in range(model.PASSES):
        whole = image_pass(whole, config)
    cut = model.diffuse(tile, config)
    for row in model.INTERIOR_ROWS:
        for col in range(model.HALO, model.TILE_WIDTH - model.HALO):
            assert cut[row][col] == whole[row + top][col + left]
    # one pixel further out the tile edge already shows
    differs = any(cut[model.HALO - 1][col] != whole[model.HALO - 1 + top][col + left]
                  for col in range(model.TILE_WIDTH))
    assert differs


def test_hole_result_ignores_stored_depth():
    # DR-10
    config = model.Config()
    neighbors = [(500, 500, 500, 1600, 2048), (500, 500, 500, 1601, 2048), None, None]
    results = {model.update_pixel((500, 500, 500, stored, 0), neighbors, config)
               for stored in (0, 1, 3200, 2 ** 20 - 1)}
    assert len(results) == 1


def test_four_neighbors_only():
    # center 1000 mm, four neighbors at 1016 mm, confidence 0.25, table weight 0.5
    config = model.Config(table=[128] * 32)
    neighbor = (100, 200, 300, 1016 * 16, 1024)
    depth, conf = model.update_pixel((100, 200, 300, 1000 * 16, 1024), [neighbor] * 4, config)
    assert depth == 1016 * 16
    assert conf == 2048


def test_zero_weight_keeps_pixel():
    config = model.Config()
    center = (1, 2, 3, 12345, 77)
    assert model.update_pixel(center, [None, None, None, None], config) == (12345, 77)
    far = (1, 2, 3, 60000, 4095)
    assert model.update_pixel(center, [far] * 4, config) == (12345, 77)


def test_ties_round_away_from_zero():
    # with r1 = 2^a x odd, |N| = 2^(sh-1-a) lands exactly on a half
    for weight_sum in (1, 2, 3, 5, 100, 1000, 4095, 16383):
        refined, exponent = model.reciprocal(weight_sum)
        shift = 16 + exponent
        twos = (refined & -refined).bit_length() - 1
        magnitude = 1 << (shift - 1 - twos)
        assert (magnitude * refined) % (1 << shift) == 1 << (shift - 1)
        expected = ((magnitude * refined) >> shift) + 1
        assert model.divide(magnitude, weight_sum) == expected
        assert model.divide(-magnitude, weight_sum) == -expected


def test_reciprocal_accuracy():
    for weight_sum in range(1, 16384):
        refined, exponent = model.reciprocal(weight_sum)
        assert refined <= 1 << 16
        exact = (1 << (16 + exponent)) / weight_sum
        assert abs(exact - refined) / exact < 9e-5


def test_stream_framing_and_configuration():
    tile = random_tile(3)
    beats = model.tile_beats(tile)
    expected = model.output_beats(model.diffuse(tile, model.Config()))
    # stray pixel pairs, reserved kinds and a cut tile are dropped
    stream = beats[5:40] + [(7 << 124) | 5] + beats[:300] + beats
    assert model.run_stream(stream) == expected
    # a configuration word inside a tile applies to the next tile
    table = [200] * 32
    inside = beats[:10] + model.table_beats(table) + beats[10:] + beats
    changed = model.output_beats(model.diffuse(tile, model.Config(table=table)))
    assert model.run_stream(inside) == expected + changed
    assert len(expected) == model.OUT_BEATS_PER_TILE == 672
