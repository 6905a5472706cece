#!/usr/bin/env python3
"""Solve error against double precision, and live words per phase"""

import argparse
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spc_model
from spc_model import COEF_BASE, MAP_BASE, REG_CTRL, REG_POSE, SpcModel, sext, wrap
import stage

PERIOD = 2900


def preload(model):
    for address, data in stage.coefficient_words().items():
        model.reg_write(COEF_BASE + address, data)
    for plate in range(4):
        for row in range(32):
            for col in range(32):
                model.reg_write(MAP_BASE + 0x400 * plate + 32 * row + col,
                                stage.node_word(plate, row, col))


def scan_pose(n, samples):
    """x sweeps across two seams, y drifts onto a third, with small z and tilts."""
    phase = n / samples
    x = -42e6 + 84e6 * (0.5 - 0.5 * math.cos(math.pi * phase))
    y = 2e6 + 33.0e6 * phase * phase
    return [x, y,
            900 * math.sin(2 * math.pi * n / 170),
            120 * math.sin(2 * math.pi * n / 230),
            -90 * math.cos(2 * math.pi * n / 290),
            300 * math.sin(2 * math.pi * n / 410)]


def statistics(values):
    values = numpy.asarray(values)
    return values.mean(axis=0), numpy.sqrt((values ** 2).mean(axis=0)), numpy.abs(values).max(axis=0)


def scan(samples, report):
    model = SpcModel()
    preload(model)
    plant = stage.Stage([(0x1234567 * (i + 3)) & 0xFFFFFFFF for i in range(16)])
    H_words = stage.jacobian_words()
    H = numpy.array(H_words, dtype=float) / 65536

    start = scan_pose(0, samples)
    for k, value in enumerate(stage.pose_words(start)):
        model.reg_write(REG_POSE + 2 * k, wrap(value, 32))
        model.reg_write(REG_POSE + 2 * k + 1, wrap(value >> 32, 16))
    model.reg_write(REG_CTRL, 1)

    replica_pose = numpy.array([sext(v, 48) / 16 for v in model.pose])
    replica_refs = None
    solve_errors = []
    increments = []
    kinds = {}
    ramping = 0
    worst_true = numpy.zeros(6)
    worst_replica = numpy.zeros(6)

    for n in range(samples):
        true_pose = scan_pose(n, samples)
        counts = plant.counts(true_pose)
        for h in range(8):
            model.head_word(h, wrap(counts[2 * h], 32), wrap(counts[2 * h + 1], 32))
        model.setpoint(stage.pose_words(true_pose))
        corrections = list(model.corrections) if model.corrections else None
        event = model.strobe()
        model.wait(PERIOD)
        kinds[event.kind] = kinds.get(event.kind, 0) + 1

        latched = numpy.array([sext(c, 40) for c in model.latched], dtype=float)
        if event.kind == "first":
            replica_refs = latched - numpy.array(model.corrections) / 16
            continue
        measured = latched - numpy.array(corrections) / 16
        if event.kind != "accepted":
            continue

        # double-precision solve of the same increments
        w = numpy.array(event.weights, dtype=float) / 65536
        dy = numpy.array(event.dy, dtype=float) / 16
        if any(0 < weight < 65536 for weight in event.weights):
            ramping += 1
        normal = H.T @ (w[:, None] * H)
        x_double = numpy.linalg.solve(normal, H.T @ (w * dy))
        x_fixed = numpy.array(event.solve.x, dtype=float) / 16
        solve_errors.append((x_fixed - x_double) * 16)
        increments.append(x_double * 16)

        # the whole loop in double precision on the same counts
        active = w > 0
        dy_replica = numpy.where(active, measured - replica_refs, 0.0)
        d_pose = numpy.linalg.solve(normal, H.T @ (w * dy_replica))
        replica_pose += d_pose
        replica_refs = replica_refs + H @ d_pose

        pose = numpy.array([sext(v, 48) / 16 for v in model.pose])
        worst_true = numpy.maximum(worst_true, numpy.abs(pose - numpy.array(true_pose)))
        worst_replica = numpy.maximum(worst_replica, numpy.abs(pose - replica_pose))

    pose = numpy.array([sext(v, 48) / 16 for v in model.pose])
    final_true = pose - numpy.array(scan_pose(samples - 1, samples))
    final_replica = pose - replica_pose
    mean, rms, largest = statistics(solve_errors)
    increments = numpy.asarray(increments)
    errors = numpy.asarray(solve_errors)
    gain = [numpy.polyfit(increments[:, k], errors[:, k], 1)[0] for k in range(6)]
    span = numpy.abs(increments).max(axis=0)
    names = ["x", "y", "z", "rx", "ry", "rz"]

    print(f"scan: {samples} samples, {kinds}, {ramping} with ramping weights", file=report)
    travel = numpy.array(scan_pose(samples - 1, samples)) - numpy.array(scan_pose(0, samples))
    print(f"scan: travel x {travel[0]:.0f} counts, y {travel[1]:.0f} counts", file=report)
    print("", file=report)
    print("d_pose error of the fixed-point solve against double precision, same dy and weights, "
          "in d_pose LSB (1/16 count, 2^-31 rad)", file=report)
    print(f"{'axis':6}{'mean':>10}{'rms':>10}{'largest':>10}{'gain error ppm':>16}{'largest d_pose':>16}",
          file=report)
    for k in range(6):
        print(f"{names[k]:6}{mean[k]:10.3f}{rms[k]:10.3f}{largest[k]:10.3f}{gain[k] * 1e6:16.1f}"
              f"{span[k]:16.0f}", file=report)
    print("", file=report)
    print("accumulated pose, fixed-point model against the same loop in double precision and "
          "against the stage, in counts (translation) and rotation units (2^-27 rad)", file=report)
    print(f"{'axis':6}{'end vs double':>15}{'worst vs double':>17}{'end vs stage':>14}{'worst vs stage':>16}",
          file=report)
    for k in range(6):
        print(f"{names[k]:6}{final_replica[k]:15.3f}{worst_replica[k]:17.3f}{final_true[k]:14.3f}"
              f"{worst_true[k]:16.3f}", file=report)
    return kinds


# Live words

BANK = ("pose", "ref", "sp", "state", "cx")


class Schedule:
    """Operations in sample order, each with the values it defines and uses."""

    def __init__(self):
        self.steps = []

    def op(self, phase, defines=(), uses=()):
        self.steps.append((phase, list(defines), list(uses)))


def build_schedule(schedule, final):
    s = schedule

    # latch, dy into the register file
    for i in range(16):
        s.op("latch, dy", [f"dy{i}"], [f"corr{i}", f"ref{i}"])

    # normal equations, one Jacobian row per measurement
    for i in range(16):
        h = i >> 1
        s.op("normal equations", [f"H{i}.{k}" for k in range(6)])
        s.op("normal equations", [f"wdy{i}"], [f"w{h}", f"dy{i}"])
        s.op("normal equations", [f"g{i}.{l}" for l in range(6)], [f"w{h}"] + [f"H{i}.{l}" for l in range(6)])
        s.op("normal equations", [], [f"H{i}.{k}" for k in range(6)] + [f"g{i}.{l}" for l in range(6)]
             + [f"wdy{i}"])
    s.op("normal equations", [f"N{k}.{l}" for k in range(6) for l in range(k, 6)] + [f"b{k}" for k in range(6)])

    # Cholesky, b as a seventh column
    for j in range(6):
        s.op("Cholesky", [f"d{j}"], [f"N{j}.{j}"] + [f"L{j}.{k}" for k in range(j)])
        s.op("Cholesky", [f"r{j}"], [f"d{j}"])
        for i in range(j + 1, 6):
            s.op("Cholesky", [f"u{i}.{j}"], [f"N{j}.{i}"] + [f"L{i}.{k}" for k in range(j)]
                 + [f"L{j}.{k}" for k in range(j)])
            s.op("Cholesky", [f"L{i}.{j}"], [f"u{i}.{j}", f"r{j}"])
        s.op("Cholesky", [f"v{j}"], [f"b{j}"] + [f"L{j}.{k}" for k in range(j)] + [f"z{k}" for k in range(j)])
        s.op("Cholesky", [f"z{j}"], [f"v{j}", f"r{j}"])

    # back substitution
    for i in range(5, -1, -1):
        s.op("back substitution", [f"q{i}"], [f"z{i}"] + [f"L{k}.{i}" for k in range(i + 1, 6)]
             + [f"x{k}" for k in range(i + 1, 6)])
        s.op("back substitution", [f"x{i}"], [f"q{i}", f"r{i}"])

    # pose and error
    for k in range(6):
        s.op("pose, error", [f"pose{k}"], [f"x{k}", f"pose{k}"])
        s.op("pose, error", [f"e{k}"], [f"sp{k}", f"pose{k}"])

    # force
    for m in range(6):
        s.op("force", [], [f"cx{m}"] + [f"e{k}" for k in range(6)])

    # between samples
    for j in range(12):
        s.op("state update, C x", [f"xn{j}"], [f"state{l}" for l in range(12)] + [f"e{k}" for k in range(6)])
    for j in range(12):
        s.op("state update, C x", [f"state{j}"], [f"xn{j}"])
    for m in range(6):
        s.op("state update, C x", [f"cx{m}"], [f"state{j}" for j in range(12)])
    for i in range(16):
        s.op("reference advance", [f"ref{i}"], [f"ref{i}"] + [f"x{k}" for k in range(6)])
    for h in range(8):
        s.op("handover, interpolation", [f"w{h}", f"corr{2 * h}", f"corr{2 * h + 1}"],
             ["pose0", "pose1"])
    if final:
        s.op("end", [], [f"w{h}" for h in range(8)] + [f"corr{i}" for i in range(16)]
             + [f"ref{i}" for i in range(16)] + [f"pose{k}" for k in range(6)]
             + [f"sp{k}" for k in range(6)] + [f"state{j}" for j in range(12)] + [f"cx{m}" for m in range(6)])


def live_words():
    schedule = Schedule()
    persistent = ([f"w{h}" for h in range(8)] + [f"corr{i}" for i in range(16)]
                  + [f"ref{i}" for i in range(16)] + [f"pose{k}" for k in range(6)]
                  + [f"sp{k}" for k in range(6)] + [f"state{j}" for j in range(12)] + [f"cx{m}" for m in range(6)])
    schedule.op("start", persistent)
    build_schedule(schedule, final=False)
    first_of_second = len(schedule.steps)
    build_schedule(schedule, final=True)

    # give every definition its own instance, so a name reused by the next sample is a new value
    instance = {}
    steps = []
    for phase, defines, uses in schedule.steps:
        used = [(name, instance.get(name, 0)) for name in uses]
        for name in defines:
            instance[name] = instance.get(name, 0) + 1
        steps.append((phase, [(name, instance[name]) for name in defines], used))
    last_use = {}
    for index, (_, _, uses) in enumerate(steps):
        for value in uses:
            last_use[value] = index

    # A result may take the register of an operand that dies in the same step.
    live = set()
    peaks = {}
    order = []
    for index, (phase, defines, uses) in enumerate(steps):
        live = {value for value in live if last_use.get(value, -1) > index}
        live.update(defines)
        if index >= first_of_second and phase != "end":
            names = [name for name, _ in live]
            register_file = sum(1 for name in names if not name.startswith(BANK))
            bank = sum(1 for name in names if name.startswith(BANK))
            groups = {}
            for name in names:
                if not name.startswith(BANK):
                    group = name.rstrip("0123456789.")
                    groups[group] = groups.get(group, 0) + 1
            if phase not in peaks:
                order.append(phase)
                peaks[phase] = (-1, 0, {})
            best, best_bank, best_groups = peaks[phase]
            if register_file > best:
                best, best_groups = register_file, groups
            peaks[phase] = (best, max(best_bank, bank), best_groups)
    return order, peaks


def print_live_words(report):
    order, peaks = live_words()
    print("", file=report)
    print("live words per phase (largest count inside the phase)", file=report)
    print(f"{'phase':26}{'register file':>14}{'state bank':>12}  register-file words at the peak", file=report)
    for phase in order:
        register_file, bank, groups = peaks[phase]
        detail = ", ".join(f"{name} {count}" for name, count in sorted(groups.items()))
        print(f"{phase:26}{register_file:14}{bank:12}  {detail}", file=report)


def main():
    parser = argparse.ArgumentParser(description="Solve error and live words of the Dalby-SPC engine")
    parser.add_argument("--samples", type=int, default=4000)
    parser.add_argument("--exact-rsqrt", action="store_true",
                        help="replace the specified rsqrt by a correctly rounded one, to see its share")
    args = parser.parse_args()
    if args.exact_rsqrt:
        spc_model.rsqrt = lambda d: min(round(2 ** 29 / math.sqrt(d)), (1 << 24) - 1)
    print(f"solve_error: scanning {args.samples} samples", flush=True)
    scan(args.samples, sys.stdout)
    print_live_words(sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
