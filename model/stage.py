"""Stage geometry, grid plates and controller of the test cases"""

import math

from spc_model import (COEF_A, COEF_B, COEF_C, COEF_D, COEF_H, COEF_OFFSET, COEF_RAMP,
                       NODE_SHIFT, PLATE_HALF, on_plate, plate_of, wrap)

ROTATION_UNIT = 2.0 ** -27
NEAR = 1 << 25
FAR = 3 << 24

# Heads in pairs at the stage corners: (x offset, y offset, in-plane axis)
HEADS = [
    (NEAR, FAR, 0), (FAR, NEAR, 1),
    (-NEAR, FAR, 0), (-FAR, NEAR, 1),
    (-NEAR, -FAR, 0), (-FAR, -NEAR, 1),
    (NEAR, -FAR, 0), (FAR, -NEAR, 1),
]

# Axis A reads the in-plane direction with a little z, axis B mixes it with z
AXIS_A_MIX = (1.0, 0.03)
AXIS_B_MIX = (0.5, 0.8)


def jacobian_real():
    rows = []
    for off_x, off_y, direction in HEADS:
        if direction == 0:
            in_plane = [1.0, 0.0, 0.0, 0.0, 0.0, -off_y * ROTATION_UNIT]
        else:
            in_plane = [0.0, 1.0, 0.0, 0.0, 0.0, off_x * ROTATION_UNIT]
        vertical = [0.0, 0.0, 1.0, off_y * ROTATION_UNIT, -off_x * ROTATION_UNIT, 0.0]
        for plane_part, z_part in (AXIS_A_MIX, AXIS_B_MIX):
            rows.append([plane_part * p + z_part * v for p, v in zip(in_plane, vertical)])
    return rows


def jacobian_words():
    return [[round(value * 65536) for value in row] for row in jacobian_real()]


def ramp_words():
    return [round(65536 * j / 63) for j in range(64)]


def controller():
    """A 12-state controller: per axis a leaky integrator and a low-pass of the error."""
    A = [[0] * 12 for _ in range(12)]
    B = [[0] * 6 for _ in range(12)]
    C = [[0] * 12 for _ in range(6)]
    D = [[0] * 6 for _ in range(6)]
    gains = [6.0, 6.0, 9.0, 3.0, 3.0, 4.0]
    for k in range(6):
        A[2 * k][2 * k] = round(0.9985 * 4096)
        A[2 * k + 1][2 * k + 1] = round(0.55 * 4096)
        B[2 * k][k] = round(0.02 * 4096)
        B[2 * k + 1][k] = round(0.45 * 4096)
        C[k][2 * k] = round(0.4 * gains[k] * 4096)
        C[k][2 * k + 1] = round(-0.6 * gains[k] * 4096)
        D[k][k] = round(gains[k] * 4096)

    # couple x with rz and y with z a little
    A[0][11] = round(0.004 * 4096)
    A[10][1] = round(-0.003 * 4096)
    D[0][5] = round(0.25 * 4096)
    D[5][0] = round(-0.2 * 4096)
    D[2][1] = round(0.15 * 4096)
    return A, B, C, D


def stable(A):
    """A^1024 must have decayed, which holds when every eigenvalue lies inside the unit circle."""
    size = len(A)
    power = [[value / 4096 for value in row] for row in A]
    for _ in range(10):
        power = [[sum(power[i][k] * power[k][j] for k in range(size)) for j in range(size)]
                 for i in range(size)]
    return max(abs(value) for row in power for value in row) < 0.5


def node_word(plate, row, col):
    """Grid error of a node, LSB 1/16 count, both axes."""
    phase = 0.7 * plate
    a = 1400 * math.sin(0.31 * col + 0.17 * row + phase) + 500 * math.cos(0.57 * row - 0.23 * col)
    b = -900 * math.cos(0.27 * col - 0.41 * row + phase) + 350 * math.sin(0.83 * col + 0.19 * row)
    return wrap(round(a), 16) | wrap(round(b), 16) << 16


def coefficient_words():
    words = {}
    H = jacobian_words()
    for i in range(16):
        for k in range(6):
            words[COEF_H + 6 * i + k] = wrap(H[i][k], 32)
    for j, value in enumerate(ramp_words()):
        words[COEF_RAMP + j] = value
    A, B, C, D = controller()
    for base, matrix in ((COEF_A, A), (COEF_B, B), (COEF_C, C), (COEF_D, D)):
        cols = len(matrix[0])
        for j, row in enumerate(matrix):
            for l, value in enumerate(row):
                words[base + cols * j + l] = wrap(value, 32)
    for h, (off_x, off_y, _) in enumerate(HEADS):
        words[COEF_OFFSET + 2 * h] = wrap(off_x, 32)
        words[COEF_OFFSET + 2 * h + 1] = wrap(off_y, 32)
    return words


def node_value(plate, row, col, axis):
    word = node_word(plate, row, col) >> (16 * axis) & 0xFFFF
    return word - 65536 if word & 0x8000 else word


def grid_error(X, Y, axis):
    """Physical grating error in counts at a plate position (continuous bilinear)."""
    if not on_plate(X, Y):
        return 0.0
    plate = plate_of(X, Y)
    u = (X & (PLATE_HALF - 1)) / (1 << NODE_SHIFT)
    v = (Y & (PLATE_HALF - 1)) / (1 << NODE_SHIFT)
    col = min(int(u), 30)
    row = min(int(v), 30)
    fx = u - col
    fy = v - row
    total = 0.0
    for r, wy in ((row, 1 - fy), (row + 1, fy)):
        for c, wx in ((col, 1 - fx), (col + 1, fx)):
            total += node_value(plate, r, c, axis) * wx * wy
    return total / 16


class Stage:
    """True stage: pose in counts and rotation units, head counts from it."""

    def __init__(self, phases):
        self.H = [[value / 65536 for value in row] for row in jacobian_words()]
        self.phases = phases

    def counts(self, pose, glitch=None):
        words = []
        for h, (off_x, off_y, _) in enumerate(HEADS):
            X = math.floor(pose[0]) + off_x
            Y = math.floor(pose[1]) + off_y
            for axis in range(2):
                i = 2 * h + axis
                ideal = sum(self.H[i][k] * pose[k] for k in range(6))
                value = math.floor(ideal + grid_error(X, Y, axis) + 0.5) + self.phases[i]
                if glitch and i in glitch:
                    value += glitch[i]
                words.append(value)
        return words


def pose_words(pose):
    return [round(value * 16) for value in pose]
