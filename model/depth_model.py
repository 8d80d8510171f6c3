#!/usr/bin/env python3
# ==========================================================================
# depth_model.py  Bit-exact reference model of depth_completion
# ==========================================================================

import argparse
import os
import sys
from collections import namedtuple

MAX_DISTANCE    = 16383
LANES           = 4
PASSES          = 6
UNREACHED       = (MAX_DISTANCE, 0, 0)
CLIP_ENABLE_BIT = 3

Config = namedtuple(
    "Config", "luma_weight chroma_weight steps strip_width row_count points")


# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# WEIGHTS, STEPS, GEOMETRY, CONFIDENCE0 to CONFIDENCE3
RESET_WORDS = (0x00000102, 0x00241710, 0x087003C0,
               0xCCDDEEFF, 0x8899AABB, 0x44556677, 0x00112233)


def decode_config(words):
    weights, steps, geometry = words[0], words[1], words[2]
    points = [(words[3 + i // 4] >> (8 * (i % 4))) & 0xFF for i in range(16)]
    return Config(luma_weight   = weights & 0xF,
                  chroma_weight = (weights >> 8) & 0xF,
                  steps         = (steps & 0xFF, (steps >> 8) & 0xFF,
                                   (steps >> 16) & 0xFF),
                  strip_width   = geometry & 0x3FF,
                  row_count     = (geometry >> 16) & 0xFFF,
                  points        = points)


def encode_config(config):
    axial, diagonal, knight = config.steps
    words = [config.luma_weight | config.chroma_weight << 8,
             axial | diagonal << 8 | knight << 16,
             config.strip_width | config.row_count << 16]
    for k in range(4):
        words.append(sum(config.points[4 * k + j] << (8 * j) for j in range(4)))
    return words


# --------------------------------------------------------------------------
# Stream words
# --------------------------------------------------------------------------

def unpack_input(word):
    guide = (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF)
    state = ((word >> 30) & 0x3FFF, (word >> 44) & 0xFFF, (word >> 56) & 0xFFFF)
    seed  = (word >> 72) & 1
    return guide, state, seed


def clip_flag(word):
    return (word >> 73) & 1


def pack_input(guide, state, seed=0, clip=0, reserved=0):
    y, cb, cr = guide
    distance, label, depth = state
    return (y | cb << 10 | cr << 20 | distance << 30 | label << 44
            | depth << 56 | seed << 72 | clip << 73 | reserved << 74)


def pack_state(state):
    distance, label, depth = state
    return distance | label << 14 | depth << 26


def unpack_state(word):
    return word & 0x3FFF, (word >> 14) & 0xFFF, (word >> 26) & 0xFFFF


def pack_result(state, points):
    distance, label, depth = state
    return depth | label << 16 | confidence(distance, points) << 28


# --------------------------------------------------------------------------
# Computed values
# --------------------------------------------------------------------------

def sat(value):
    return min(value, MAX_DISTANCE)


def colour(p, q, config):
    luma   = abs(p[0] - q[0])
    chroma = abs(p[1] - q[1]) + abs(p[2] - q[2])
    return (config.luma_weight * luma + config.chroma_weight * chroma) >> 2


def run_pass(guide, prior, config, upper=5, clipped=None):
    """One raster over a frame of (Y, Cb, Cr) guide and (distance, label, depth) prior rows.

    clipped holds a true value for every pixel that leaves unreached (second
    revision with CLIP_ENABLE set), or is None.
    """
    if upper not in (3, 5):
        raise ValueError("UPPER_CANDIDATES must be 3 or 5, not %r" % upper)
    reach = upper // 2
    axial, diagonal, knight = config.steps
    step = {0: axial, 1: diagonal, 2: knight}
    rows, columns = len(guide), len(guide[0])
    result = []

    for r in range(rows):
        row = []
        for c in range(columns):
            p = guide[r][c]

            # a clipped pixel leaves unreached, whatever its candidates
            if clipped is not None and clipped[r][c]:
                row.append(UNREACHED)
                continue

            # own prior, then the upper candidates left to right
            best = prior[r][c]
            for k in range(-reach, reach + 1):
                if r == 0 or not 0 <= c + k < columns:
                    candidate = UNREACHED
                else:
                    distance, label, depth = result[r - 1][c + k]
                    cost = sat(distance + colour(p, guide[r - 1][c + k], config)
                               + step[abs(k)])
                    candidate = (cost, label, depth)
                if candidate[0] < best[0]:
                    best = candidate

            # left candidate wins only when strictly cheaper
            if c > 0:
                distance, label, depth = row[c - 1]
                cost = sat(distance + colour(p, guide[r][c - 1], config) + axial)
                if cost < best[0]:
                    best = (cost, label, depth)

            row.append(best)
        result.append(row)
    return result


def confidence(distance, points):
    if distance >= 15360:
        return points[15]
    i, f = distance >> 10, distance & 1023
    return (1024 * points[i] + (points[i + 1] - points[i]) * f) >> 10


# --------------------------------------------------------------------------
# Engine, one pass at the stream ports
# --------------------------------------------------------------------------

def engine_pass(lane_words, config, pass_number, upper=5, clip_enable=False):
    """Output words of every lane for one pass, from the input words of every lane."""
    width, rows = config.strip_width, config.row_count
    guide = [[None] * (LANES * width) for _ in range(rows)]
    prior = [[None] * (LANES * width) for _ in range(rows)]
    clipped = [[False] * (LANES * width) for _ in range(rows)]

    for n, words in enumerate(lane_words):
        if len(words) != width * rows:
            raise ValueError("lane %d has %d words, expected %d"
                             % (n, len(words), width * rows))
        for index, word in enumerate(words):
            r, j = divmod(index, width)
            pixel_guide, state, seed = unpack_input(word)
            if pass_number == 1:
                state = (0, state[1], state[2]) if seed else UNREACHED
            guide[r][n * width + j] = pixel_guide
            prior[r][n * width + j] = state
            clipped[r][n * width + j] = clip_enable and clip_flag(word) == 1

    state = run_pass(guide, prior, config, upper, clipped)

    lanes = []
    for n in range(LANES):
        strip = [s for row in state for s in row[n * width:(n + 1) * width]]
        if pass_number == PASSES:
            lanes.append([pack_result(s, config.points) for s in strip])
        else:
            lanes.append([pack_state(s) for s in strip])
    return lanes


# --------------------------------------------------------------------------
# DMA and whole frame
# --------------------------------------------------------------------------

def is_backward(pass_number):
    return pass_number % 2 == 1


def turn(frame):
    return [row[::-1] for row in reversed(frame)]


def dma_send(camera_frame, pass_number, width):
    """Split a camera-orientation frame into the lane streams of a pass."""
    frame = turn(camera_frame) if is_backward(pass_number) else camera_frame
    return [[value for row in frame for value in row[n * width:(n + 1) * width]]
            for n in range(LANES)]


def dma_receive(lanes, pass_number, width):
    """Reassemble the lane streams of a pass into camera orientation."""
    rows = len(lanes[0]) // width
    frame = [[lanes[c // width][r * width + c % width] for c in range(LANES * width)]
             for r in range(rows)]
    return turn(frame) if is_backward(pass_number) else frame


def run_frame(guide, seeds, config, upper=5, clips=None, clip_enable=False):
    """Camera-orientation state after each of the six passes.

    seeds holds None or (label, depth) for every pixel, and clips, if given,
    the clip flag of every pixel, which is the same on every pass.
    """
    clipped = clips if clip_enable and clips is not None else None
    state = [[(0,) + tuple(seed) if seed else UNREACHED for seed in row]
             for row in seeds]
    states = []
    for pass_number in range(1, PASSES + 1):
        if is_backward(pass_number):
            turned = turn(clipped) if clipped is not None else None
            state = turn(run_pass(turn(guide), turn(state), config, upper, turned))
        else:
            state = run_pass(guide, state, config, upper, clipped)
        states.append(state)
    return states


# --------------------------------------------------------------------------
# Case check
# --------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_clip_enable(directory):
    """CLIP_ENABLE written with START, from control.hex where a case has one."""
    path = os.path.join(directory, "control.hex")
    if not os.path.exists(path):
        return False
    words = read_hex(path)
    if len(words) != 1:
        raise ValueError("%s has %d words, expected 1" % (path, len(words)))
    return bool(words[0] >> CLIP_ENABLE_BIT & 1)


def check_case(directory, upper):
    words = read_hex(os.path.join(directory, "config.hex"))
    if len(words) != 7:
        raise ValueError("%s/config.hex has %d words, expected 7" % (directory, len(words)))
    config = decode_config(words)
    clip_enable = read_clip_enable(directory)
    failures = 0
    for pass_number in range(1, PASSES + 1):
        lane_in = [read_hex(os.path.join(directory, "in_p%d_l%d.hex" % (pass_number, n)))
                   for n in range(LANES)]
        lane_out = [read_hex(os.path.join(directory, "out_p%d_l%d.hex" % (pass_number, n)))
                    for n in range(LANES)]
        expected = engine_pass(lane_in, config, pass_number, upper, clip_enable)
        for n in range(LANES):
            if len(lane_out[n]) != len(expected[n]):
                raise ValueError("out_p%d_l%d.hex has %d words, expected %d"
                                 % (pass_number, n, len(lane_out[n]), len(expected[n])))
            bad = [i for i, (a, b) in enumerate(zip(lane_out[n], expected[n])) if a != b]
            status = "ok" if not bad else "%d words differ, first at word %d" % (len(bad), bad[0])
            failures += bool(bad)
            print("%s pass %d lane %d: %s" % (directory, pass_number, n, status))
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Recompute every output file of a case from its input files.")
    parser.add_argument("cases", nargs="+", help="case directory")
    parser.add_argument("--upper", type=int, choices=(3, 5), default=3)
    arguments = parser.parse_args()

    failures = sum(check_case(directory, arguments.upper) for directory in arguments.cases)
    print("%d lane files differ" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
