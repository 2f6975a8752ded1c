#!/usr/bin/env python3
# ==========================================================================
# test_model.py
# Self-test of the reference model
# ==========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import geoduck_model as model


# --------------------------------------------------------------------------
# Transform and quantizer
# --------------------------------------------------------------------------

def test_transform_round_trip():
    # Step 1 with recip 0xFFFF and round 0x8000 passes every coefficient
    rng = np.random.default_rng(11)
    for _ in range(2000):
        residual = [int(v) for v in rng.integers(-1023, 1024, 4)]
        levels = [model.quantize(value, 0xFFFF, 0x8000) for value in model.forward_transform(*residual)]
        restored = model.inverse_transform(*[model.dequantize(level, 1) for level in levels])
        assert all(abs(r - e) <= 1 for r, e in zip(restored, residual)), (residual, restored)

    settings = model.Settings(l1_recip=0xFFFF, l1_round=0x8000, l1_step=1)
    for _ in range(500):
        source = rng.integers(0, 1024, (4, 4)).tolist()
        base = rng.integers(0, 1024, (2, 2)).tolist()
        _, reconstruction = model.code_l1_block(source, base, settings)
        down = model.downsample(source)
        for y in range(2):
            for x in range(2):
                assert abs(reconstruction[y][x] - down[y][x]) <= 1, (source, base, reconstruction)


# --------------------------------------------------------------------------
# Upsampler
# --------------------------------------------------------------------------

def test_upsampler_constant():
    for value in (0, 1, 517, 1022, 1023):
        picture = np.full((6, 16), value, dtype=np.int64)
        up = model.upsample_plane(picture)
        prediction = model.predicted_average(up, picture)
        assert (up == value).all(), value
        assert (prediction == value).all(), value


def test_predicted_average_mean():
    # Values from 400 to 600 keep every sample clear of the clamp
    rng = np.random.default_rng(12)
    picture = rng.integers(400, 601, (12, 20))
    prediction = model.predict_plane(picture)
    for y in range(12):
        for x in range(20):
            total = int(prediction[2 * y:2 * y + 2, 2 * x:2 * x + 2].sum())
            assert -2 <= total - 4 * int(picture[y, x]) <= 1, (y, x, total, picture[y, x])


def test_edge_replication():
    # A column of 16 on the left and right picture edges, zero elsewhere
    picture = np.zeros((8, 16), dtype=np.int64)
    picture[:, 0] = 16
    picture[:, 15] = 16
    prediction = model.predict_plane(picture)
    expected = [18, 13, 2, 0, 0, 0] + [0] * 20 + [0, 0, 0, 2, 13, 18]
    for row in range(16):
        assert prediction[row].tolist() == expected, (row, prediction[row].tolist())

    # The same on the top and bottom edges
    prediction = model.predict_plane(picture.T.copy())
    for column in range(16):
        assert prediction[:, column].tolist() == expected, (column, prediction[:, column].tolist())


def test_tile_boundary_is_not_an_edge():
    # A step from 100 to 300 at the boundary between tile columns 0 and 1
    picture = np.full((8, 32), 100, dtype=np.int64)
    picture[:, 16:] = 300
    prediction = model.predict_plane(picture)
    for row in range(16):
        assert prediction[row, 30:34].tolist() == [69, 131, 268, 331], prediction[row, 28:36]


# --------------------------------------------------------------------------
# Costs and refresh on one tile
# --------------------------------------------------------------------------

def one_tile_plane(temporal_groups, force_refresh):
    # Flat picture and base, L-1 levels forced to 0, so the prediction is 100
    source = np.full((32, 32), 100, dtype=np.int64)
    source[0, 0] = 108
    source[0, 1] = 104
    source[2, 2] = 90
    base = np.full((16, 16), 100, dtype=np.int64)
    temporal = np.zeros((16, 16, 4), dtype=np.int64)
    for (gy, gx), values in temporal_groups.items():
        temporal[gy, gx] = values

    settings = model.Settings(l1_recip=0, l1_round=0x8000, l1_step=16,
                              l2_recip=0x4000, l2_round=0x8000, l2_step=4,
                              force_refresh=force_refresh)
    plane = model.Plane(model.LUMA, 32, 32, source, base, temporal, settings, filler_seed=3)
    streams, _ = model.run_engine([plane])
    return streams


def expected_beats(nonzero):
    beats = [[0] * 8 for _ in range(128)]
    for (beat, lane), value in nonzero.items():
        beats[beat][lane] = value
    return beats


def check_tile(streams, refresh, intra_cost, temporal_cost, l2, temporal_out):
    assert len(streams.source) == 162 and len(streams.base) == 81
    assert len(streams.temporal_in) == 128 and len(streams.l1) == 64
    assert len(streams.l2) == 128 and len(streams.temporal_out) == 128
    assert all(level == 0 for beat in streams.l1 for level in beat.lanes)

    tile = streams.tiles[0]
    decision = (tile.refresh, tile.intra_cost, tile.temporal_cost)
    assert decision == (refresh, intra_cost, temporal_cost), decision
    assert all(beat.refresh == refresh for beat in streams.l2), "l2_refresh"
    assert [beat.last for beat in streams.l2] == [False] * 127 + [True], "l2_last"
    assert [beat.lanes for beat in streams.l2] == expected_beats(l2), "L-2 levels"
    assert [beat.lanes for beat in streams.temporal_out] == expected_beats(temporal_out), \
        "temporal out"


def test_costs_and_refresh():
    # Intra candidates: group (0,0) is 12 4 12 4 and group (1,1) is -10 four times
    near = {(0, 0): [12, 4, 12, 0], (1, 1): [-10, -10, -10, -10], (5, 5): [7, 0, 0, 0]}

    # Temporal cost 11 against 72, so the temporal candidate is kept
    streams = one_tile_plane(near, False)
    check_tile(streams, False, 72, 11,
               {(0, 3): 1, (37, 4): -2},
               {(0, 0): 12, (0, 1): 4, (0, 2): 12, (0, 3): 4,
                (1, 4): -10, (1, 5): -10, (1, 6): -10, (1, 7): -10, (37, 4): -1})

    # The same tile with FORCE_REFRESH
    intra_levels = {(0, 0): 3, (0, 1): 1, (0, 2): 3, (0, 3): 1,
                    (1, 4): -3, (1, 5): -3, (1, 6): -3, (1, 7): -3}
    intra_restored = {(0, 0): 12, (0, 1): 4, (0, 2): 12, (0, 3): 4,
                      (1, 4): -12, (1, 5): -12, (1, 6): -12, (1, 7): -12}
    streams = one_tile_plane(near, True)
    check_tile(streams, True, 72, 11, intra_levels, intra_restored)

    # Zero temporal input ties the costs, and the temporal candidate is kept
    streams = one_tile_plane({}, False)
    check_tile(streams, False, 72, 72, intra_levels, intra_restored)

    # One more unit of temporal cost refreshes the tile
    streams = one_tile_plane({(7, 7): [1, 0, 0, 0]}, False)
    check_tile(streams, True, 72, 73, intra_levels, intra_restored)


# --------------------------------------------------------------------------
# Stream framing at the widest plane
# --------------------------------------------------------------------------

def test_widest_plane():
    width, height = 7680, 8
    settings = model.Settings()
    source = np.full((height, width), 300, dtype=np.int64)
    base = np.full((height // 2, width // 2), 290, dtype=np.int64)
    temporal = np.zeros((height // 2, width // 2, 4), dtype=np.int64)
    streams, _ = model.run_engine([model.Plane(model.CR, width, height, source, base,
                                               temporal, settings, filler_seed=5)])

    assert len(streams.tiles) == 240
    assert all(tile.coded_rows == 2 for tile in streams.tiles)
    assert [tile.first for tile in streams.tiles] == [True] + [False] * 239
    assert len(streams.source) == 240 * 162 and len(streams.base) == 240 * 81
    assert len(streams.l1) == 240 * 16 and len(streams.l2) == 240 * 32
    assert [k for k, beat in enumerate(streams.source) if beat.last] == [162 * n + 161 for n in range(240)]
    assert [k for k, beat in enumerate(streams.base) if beat.last] == [81 * n + 80 for n in range(240)]
    assert [k for k, beat in enumerate(streams.l2) if beat.last] == [32 * n + 31 for n in range(240)]
    assert [beat.user for beat in streams.source[::162]] == [5] + [4] * 239

    wider = model.Plane(model.CR, width + 32, height, np.full((height, width + 32), 300),
                        np.full((height // 2, width // 2 + 16), 290),
                        np.zeros((height // 2, width // 2 + 16, 4)), settings)
    try:
        model.run_engine([wider])
    except AssertionError:
        return
    raise AssertionError("a plane wider than 7,680 samples was accepted")


# --------------------------------------------------------------------------
# Restart after a core reset
# --------------------------------------------------------------------------

def test_restart_at_plane_start():
    rng = np.random.default_rng(11)
    planes = []
    for kind, width, height in ((model.LUMA, 64, 40), (model.CB, 32, 20), (model.CR, 32, 20)):
        source = rng.integers(0, 1024, (height, width))
        base = rng.integers(0, 1024, (height // 2, width // 2))
        temporal = rng.integers(-300, 301, (height // 2, width // 2, 4))
        planes.append(model.Plane(kind, width, height, source, base, temporal,
                                  model.Settings(), filler_seed=int(rng.integers(1 << 30))))

    whole, _ = model.run_engine(planes)
    head, _ = model.run_engine(planes[:1])
    restarted, _ = model.run_engine(planes, first=1)

    # Outputs from the restart plane on equal those of the whole sequence
    assert restarted.source[0].user & 1, "plane start mark on the first source beat"
    for name in ("source", "base", "temporal_in", "l1", "l2", "temporal_out", "tiles"):
        tail = getattr(whole, name)[len(getattr(head, name)):]
        assert getattr(restarted, name) == tail, name


def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
