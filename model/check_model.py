#!/usr/bin/env python3
# ==========================================================================
# check_model.py  Hand-worked checks of the reference model
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import depth_model as model
from depth_model import UNREACHED as U

FLAT           = (512, 512, 512)
DEFAULT        = model.decode_config(model.RESET_WORDS)
DEFAULT_POINTS = DEFAULT.points
ZIGZAG_POINTS  = [10, 200, 20, 255, 0, 128, 64, 192, 32, 224, 96, 160, 1, 254, 37, 200]


def config(luma=2, chroma=1, steps=(10, 14, 22), points=DEFAULT_POINTS, width=48, rows=1):
    return model.Config(luma, chroma, steps, width, rows, points)


def flat(rows, columns):
    return [[FLAT] * columns for _ in range(rows)]


def distances(frame):
    return [[state[0] for state in row] for row in frame]


def labels(frame):
    return [[state[1] for state in row] for row in frame]


# --------------------------------------------------------------------------
# Propagation
# --------------------------------------------------------------------------

def test_seed_on_flat_guide():
    prior = [[U, (0, 7, 1234), U, U, U, U],
             [U, U, U, U, U, U]]

    five = model.run_pass(flat(2, 6), prior, config(), upper=5)
    assert distances(five) == [[16383, 0, 10, 20, 30, 40],
                               [14, 10, 14, 22, 32, 42]], distances(five)
    assert five[0][0] == U
    assert all(state[1:] == (7, 1234) for state in five[1])

    three = model.run_pass(flat(2, 6), prior, config(), upper=3)
    assert distances(three)[1] == [14, 10, 14, 24, 34, 44], distances(three)


def test_luma_edge_stops_propagation():
    guide = [[(0, 0, 0)] * 3 + [(1023, 0, 0)] * 3]
    seeds = [[(1, 100), None, None, None, None, (2, 200)]]
    states = model.run_frame(guide, seeds, config(luma=15, chroma=0, steps=(16, 16, 16)))

    # pass 1 runs right to left, pass 2 repairs the left side
    assert distances(states[0]) == [[0, 3900, 3884, 32, 16, 0]], distances(states[0])
    assert labels(states[0]) == [[1, 2, 2, 2, 2, 2]], labels(states[0])
    assert distances(states[5]) == [[0, 16, 32, 32, 16, 0]], distances(states[5])
    assert labels(states[5]) == [[1, 1, 1, 2, 2, 2]], labels(states[5])


def test_edge_cost_rounds_down():
    guide = [[(100, 200, 300), (105, 197, 302)]]
    result = model.run_pass(guide, [[(0, 4, 40), U]], config(steps=(16, 23, 36)))
    assert result[0][1] == (19, 4, 40), result[0][1]


def test_saturation():
    guide = [[(0, 0, 0), (1023, 1023, 1023), (0, 0, 0), (1023, 1023, 1023)]]
    prior = [[(0, 5, 500), U, U, (16383, 9, 900)]]
    result = model.run_pass(guide, prior, config(luma=15, chroma=15, steps=(255, 255, 255)))

    # a saturated candidate only ties with an unreached prior, so the prior stays
    assert result[0] == [(0, 5, 500), (11763, 5, 500), U, (16383, 9, 900)], result[0]


# --------------------------------------------------------------------------
# Tie-breaking
# --------------------------------------------------------------------------

def test_prior_wins_tie_with_upper():
    prior = [[(0, 1, 100), U],
             [(0, 2, 200), (10, 3, 300)]]
    result = model.run_pass(flat(2, 2), prior, config(steps=(10, 10, 10)))
    assert result == [[(0, 1, 100), (10, 1, 100)],
                      [(0, 2, 200), (10, 3, 300)]], result

    prior[1][1] = (11, 3, 300)
    result = model.run_pass(flat(2, 2), prior, config(steps=(10, 10, 10)))
    assert result[1][1] == (10, 1, 100), result[1][1]


def test_upper_wins_tie_with_left():
    prior = [[(0, 1, 100), U],
             [(0, 2, 200), U]]
    result = model.run_pass(flat(2, 2), prior, config(steps=(10, 10, 10)))
    assert result[1][1] == (10, 1, 100), result[1][1]

    result = model.run_pass(flat(2, 2), prior, config(steps=(9, 10, 10)))
    assert result[1][1] == (9, 2, 200), result[1][1]


def test_first_upper_wins_tie():
    prior = [[(0, 1, 100), U, (0, 2, 200)],
             [U, U, U]]
    result = model.run_pass(flat(2, 3), prior, config(steps=(10, 10, 10)))
    assert result[0] == [(0, 1, 100), (10, 1, 100), (0, 2, 200)], result[0]
    assert result[1] == [(10, 1, 100)] * 3, result[1]


# --------------------------------------------------------------------------
# Confidence
# --------------------------------------------------------------------------

def test_confidence_default_table():
    got = [model.confidence(d, DEFAULT_POINTS) for d in (0, 1023, 1024, 15359, 15360, 16383)]
    assert got == [255, 238, 238, 0, 0, 0], got


def test_confidence_zigzag_table():
    got = [model.confidence(d, ZIGZAG_POINTS)
           for d in (0, 512, 1023, 1024, 1536, 15359, 15360, 16383)]
    assert got == [10, 105, 199, 200, 110, 199, 200, 200], got


# --------------------------------------------------------------------------
# Words, passes and the DMA
# --------------------------------------------------------------------------

def test_word_formats():
    assert model.pack_state((0x3FFF, 0xABC, 0xBEEF)) == 0x2FBBEAF3FFF
    assert model.unpack_state(0x2FBBEAF3FFF) == (0x3FFF, 0xABC, 0xBEEF)
    assert model.pack_result((1024, 0xABC, 0xBEEF), DEFAULT_POINTS) == 0xEEABCBEEF

    word = model.pack_input((1, 2, 3), (4, 5, 6), seed=1, clip=1, reserved=0x3F)
    assert word == 0xFF000600500100300801, hex(word)
    assert model.unpack_input(word) == ((1, 2, 3), (4, 5, 6), 1)


def test_seed_rule_first_pass_only():
    lanes = [[model.pack_input(FLAT, (77, 3, 33), seed=1)],
             [model.pack_input(FLAT, (5, 6, 7), seed=0)],
             [model.pack_input(FLAT, (16383, 8, 88), seed=1)],
             [model.pack_input(FLAT, (3, 9, 9), seed=0)]]
    one_pixel = config(steps=(10, 10, 10), width=1, rows=1)

    first = model.engine_pass(lanes, one_pixel, 1)
    assert [model.unpack_state(w[0]) for w in first] == \
        [(0, 3, 33), (10, 3, 33), (0, 8, 88), (10, 8, 88)], first

    second = model.engine_pass(lanes, one_pixel, 2)
    assert [model.unpack_state(w[0]) for w in second] == \
        [(77, 3, 33), (5, 6, 7), (15, 6, 7), (3, 9, 9)], second


def test_backward_lane_order():
    camera = [[8 * r + c for c in range(8)] for r in range(2)]

    backward = model.dma_send(camera, 1, 2)
    assert backward == [[15, 14, 7, 6], [13, 12, 5, 4], [11, 10, 3, 2], [9, 8, 1, 0]], backward
    assert model.dma_send(camera, 2, 2)[1] == [2, 3, 10, 11]
    assert model.dma_receive(backward, 1, 2) == camera


# --------------------------------------------------------------------------
# Clipped pixels
# --------------------------------------------------------------------------

def test_clip_stops_left_recursion():
    prior = [[(0, 7, 1234), U, U, U, U, U]]
    clipped = [[False, False, True, False, False, False]]
    result = model.run_pass(flat(1, 6), prior, config(), clipped=clipped)
    assert result[0] == [(0, 7, 1234), (10, 7, 1234), U, U, U, U], result[0]


def test_clip_is_passed_round():
    prior = [[(0, 7, 1234), U, U, U, U],
             [U, U, U, U, U]]
    clipped = [[False, False, True, False, False],
               [False, False, False, False, False]]
    result = model.run_pass(flat(2, 5), prior, config(), upper=3, clipped=clipped)

    # row 0 stops at the clipped pixel, and row 1 carries the seed round it
    assert distances(result) == [[0, 10, 16383, 16383, 16383],
                                 [10, 14, 24, 34, 44]], distances(result)
    assert labels(result)[1] == [7] * 5


def test_clip_wins_over_seed():
    lanes = [[model.pack_input(FLAT, (77, 3, 33), seed=1, clip=1)],
             [model.pack_input(FLAT, (5, 6, 7), seed=0, clip=0)],
             [model.pack_input(FLAT, (16383, 8, 88), seed=1, clip=0)],
             [model.pack_input(FLAT, (3, 9, 9), seed=0, clip=1)]]
    one_pixel = config(steps=(10, 10, 10), width=1, rows=1)

    first = model.engine_pass(lanes, one_pixel, 1, clip_enable=True)
    assert [model.unpack_state(w[0]) for w in first] == \
        [U, (16383, 0, 0), (0, 8, 88), U], first

    second = model.engine_pass(lanes, one_pixel, 2, clip_enable=True)
    assert [model.unpack_state(w[0]) for w in second] == \
        [U, (5, 6, 7), (15, 6, 7), U], second


def test_clip_enable_off():
    lanes = [[model.pack_input(FLAT, (77, 3, 33), seed=1, clip=1)],
             [model.pack_input(FLAT, (5, 6, 7), seed=0, clip=1)],
             [model.pack_input(FLAT, (16383, 8, 88), seed=1, clip=1)],
             [model.pack_input(FLAT, (3, 9, 9), seed=0, clip=1)]]
    plain = [[word & ~(1 << 73) for word in lane] for lane in lanes]
    one_pixel = config(steps=(10, 10, 10), width=1, rows=1)
    for pass_number in (1, 2, 6):
        assert model.engine_pass(lanes, one_pixel, pass_number) == \
            model.engine_pass(plain, one_pixel, pass_number, clip_enable=True)


def test_clip_result_word():
    lanes = [[model.pack_input(FLAT, (40, 3, 33), clip=1)],
             [model.pack_input(FLAT, (0, 6, 7))],
             [model.pack_input(FLAT, (16383, 8, 88))],
             [model.pack_input(FLAT, (3, 9, 9))]]
    one_pixel = config(points=ZIGZAG_POINTS, width=1, rows=1)
    result = model.engine_pass(lanes, one_pixel, 6, clip_enable=True)
    assert result[0] == [200 << 28], hex(result[0][0])


def test_clip_frame():
    guide = flat(1, 8)
    seeds = [[(1, 100), None, None, None, None, None, None, (2, 200)]]
    clips = [[False, False, False, True, False, False, False, False]]
    states = model.run_frame(guide, seeds, config(steps=(10, 10, 10)), clips=clips, clip_enable=True)
    assert distances(states[5]) == [[0, 10, 20, 16383, 30, 20, 10, 0]], distances(states[5])
    assert labels(states[5]) == [[1, 1, 1, 0, 2, 2, 2, 2]], labels(states[5])

    plain = model.run_frame(guide, seeds, config(steps=(10, 10, 10)))
    assert model.run_frame(guide, seeds, config(steps=(10, 10, 10)), clips=clips) == plain


# --------------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------------

def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
