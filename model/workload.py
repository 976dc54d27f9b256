import argparse
import math

import numpy as np

from gbp_fp import to_bits

NUM_POSES = 64
NUM_ODOMETRY = 63
NUM_LOOPS = 65
HUB_LOOPS = 11
WORKLOAD_SEED = 2024

ODOMETRY_SIGMA = (0.05, 0.05, 0.01)
LOOP_SIGMA = (0.10, 0.10, 0.02)


# PLANAR RELATIVE-POSE FACTOR

def wrap(angle):
    return (angle + math.pi) % (2.0 * math.pi) - math.pi


def relative_pose(pose_a, pose_b):
    """Pose b seen from pose a."""
    dx = pose_b[0] - pose_a[0]
    dy = pose_b[1] - pose_a[1]
    cos_a, sin_a = math.cos(pose_a[2]), math.sin(pose_a[2])
    return np.array([cos_a * dx + sin_a * dy, -sin_a * dx + cos_a * dy, wrap(pose_b[2] - pose_a[2])])


def relative_jacobian(pose_a, pose_b):
    """Jacobian of relative_pose with respect to (pose_a, pose_b), 3 x 6."""
    dx = pose_b[0] - pose_a[0]
    dy = pose_b[1] - pose_a[1]
    cos_a, sin_a = math.cos(pose_a[2]), math.sin(pose_a[2])
    jacobian = np.zeros((3, 6))
    jacobian[0, :3] = [-cos_a, -sin_a, -sin_a * dx + cos_a * dy]
    jacobian[1, :3] = [sin_a, -cos_a, -cos_a * dx - sin_a * dy]
    jacobian[2, :3] = [0.0, 0.0, -1.0]
    jacobian[0, 3:] = [cos_a, sin_a, 0.0]
    jacobian[1, 3:] = [-sin_a, cos_a, 0.0]
    jacobian[2, 3:] = [0.0, 0.0, 1.0]
    return jacobian


def linear_factor(pose_a, pose_b, measurement, sigma):
    """Information vector (6) and precision (6 x 6) of a factor linearised at (pose_a, pose_b)."""
    jacobian = relative_jacobian(pose_a, pose_b)
    omega = np.diag([1.0 / (s * s) for s in sigma])
    residual = measurement - relative_pose(pose_a, pose_b)
    residual[2] = wrap(residual[2])
    state = np.concatenate([pose_a, pose_b])
    precision = jacobian.T @ omega @ jacobian
    information = precision @ state + jacobian.T @ omega @ residual
    return information, precision


def factor_values(information, precision):
    """27 encodings in factor order."""
    values = [to_bits(float(v)) for v in information]
    for i in range(6):
        for j in range(i, 6):
            values.append(to_bits(float(precision[i, j])))
    return values


def gaussian_values(information, precision):
    """9 encodings in Gaussian order."""
    values = [to_bits(float(v)) for v in information]
    for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)):
        values.append(to_bits(float(precision[i, j])))
    return values


def random_precision(generator, scale, size=3):
    """Symmetric positive-definite matrix with eigenvalues near scale."""
    basis = np.linalg.qr(generator.normal(size=(size, size)))[0]
    eigenvalues = scale * generator.uniform(0.5, 2.0, size=size)
    return basis @ np.diag(eigenvalues) @ basis.T


# WORKLOAD GRAPH

class Workload:
    """A planar chain with loop closures, its factors indexed by a fixed seed."""

    def __init__(self, num_poses=NUM_POSES, num_loops=NUM_LOOPS, hub_loops=HUB_LOOPS, seed=WORKLOAD_SEED):
        generator = np.random.default_rng(seed)
        self.num_poses = num_poses

        # ground truth: a loop-shaped path so that loop closures are plausible
        self.truth = []
        for p in range(num_poses):
            angle = 2.0 * math.pi * p / num_poses
            radius = 8.0 + 0.5 * math.sin(3.0 * angle)
            self.truth.append(np.array([radius * math.cos(angle), radius * math.sin(angle), wrap(angle + math.pi / 2)]))

        # pose pairs
        pairs = [(p, p + 1, ODOMETRY_SIGMA) for p in range(num_poses - 1)]
        used = {(p, p + 1) for p in range(num_poses - 1)}
        self.hub = int(generator.integers(8, num_poses - 8))
        while len(pairs) < num_poses - 1 + num_loops:
            if len(pairs) < num_poses - 1 + hub_loops:
                first, second = self.hub, int(generator.integers(0, num_poses))
            else:
                first, second = (int(v) for v in generator.integers(0, num_poses, size=2))
            key = (min(first, second), max(first, second))
            if abs(first - second) < 2 or key in used:
                continue
            used.add(key)
            pairs.append((first, second, LOOP_SIGMA))

        # linearisation point: noisy truth
        self.estimate = [pose + generator.normal(scale=[0.05, 0.05, 0.01]) for pose in self.truth]

        # factor indices drawn by the seed
        order = generator.permutation(len(pairs))
        self.factors = [None] * len(pairs)
        for slot, index in zip(order, range(len(pairs))):
            first, second, sigma = pairs[index]
            measurement = relative_pose(self.truth[first], self.truth[second])
            measurement = measurement + generator.normal(scale=sigma)
            information, precision = linear_factor(self.estimate[first], self.estimate[second], measurement, sigma)
            self.factors[int(slot)] = (first, second, factor_values(information, precision))

        # priors: a firm one on pose 0 and a weak one on every pose
        self.priors = []
        for p in range(num_poses):
            strength = 1.0e4 if p == 0 else 1.0e-2
            precision = strength * np.eye(3)
            self.priors.append((p, gaussian_values(precision @ self.estimate[p], precision)))

    def degrees(self):
        counts = [0] * self.num_poses
        for first, second, _ in self.factors:
            counts[first] += 1
            counts[second] += 1
        return counts


# SWEEP REPORT

def blocking_reasons(issues, idle_slot, rows, poses, sweeps, window, inflight_slots):
    """Why each window edge waits in an idle slot: (row, blocking pose or None, blocking factor or None)."""
    from gbp_top_model import edge_poses
    issued_before = {issue.position for issue in issues if issue.slot < idle_slot}
    in_flight = [issue for issue in issues if 0 <= idle_slot - issue.slot < inflight_slots]
    sequence = [(sweep, row) for sweep in range(sweeps) for row in rows]
    waiting = [position for position in range(len(sequence)) if position not in issued_before][:window]
    reasons = []
    for position in waiting:
        factor, _, source, _ = edge_poses(sequence[position][1], poses)
        pose_block = any(edge_poses(issue.row, poses)[3] == source for issue in in_flight)
        factor_block = any(issue.row // 2 == factor for issue in in_flight)
        reasons.append((sequence[position][1], source if pose_block else None, factor if factor_block else None))
    return reasons


def sweep_report(workload, sweeps=4, windows=range(1, 33), inflight=(14, 15, 16)):
    from gbp_top_model import edge_order, read_package, schedule, slot_timing, sweep_intervals
    package = read_package()
    timing = slot_timing(package)
    print('mouth stages %d operand, %d result: tile beat 0 at cycle %d, message write %d, belief write %d; '
          'in flight %d cycles from the source read, at least %d slots'
          % (package['OPERAND_MOUTH_STAGES'], package['RESULT_MOUTH_STAGES'], timing.tile_beat,
             timing.message_write, timing.belief_write, timing.inflight_cycles, timing.inflight_slots))
    inflight = sorted(set(inflight) | {timing.inflight_slots})
    poses = [(first, second) for first, second, _ in workload.factors]
    rows = edge_order([1] * len(poses), len(poses))
    degrees = workload.degrees()
    print('poses %d, factors %d, degree min %d, mean %.2f, max %d (pose %d)'
          % (len(degrees), len(poses), min(degrees), sum(degrees) / len(degrees), max(degrees),
             degrees.index(max(degrees))))
    print('degree histogram: %s' % ', '.join('%d:%d' % (d, degrees.count(d)) for d in sorted(set(degrees))))

    window, inflight_slots, slot_cycles = package['SCHED_WINDOW'], package['INFLIGHT_SLOTS'], package['SLOT_CYCLES']
    issues, idle = schedule(rows, poses, sweeps, window, inflight_slots)
    intervals = sweep_intervals(issues, sweeps, slot_cycles)
    last = issues[-1].slot
    print('SCHED_WINDOW %d, INFLIGHT_SLOTS %d: intervals %s, sweep time %d cycles, %d issue slots, '
          'idle slots %s' % (window, inflight_slots, intervals, max(intervals), last + 1, idle))
    for slot in idle[:3]:
        print('  idle slot %d: %s' % (slot, blocking_reasons(issues, slot, rows, poses, sweeps, window,
                                                              inflight_slots)))

    for slots in inflight:
        times = []
        for size in windows:
            times.append(max(sweep_intervals(schedule(rows, poses, sweeps, size, slots)[0], sweeps, slot_cycles)))
        reaching = [size for size, time in zip(windows, times) if time <= 256 * slot_cycles]
        stable = [size for size in windows if all(t <= 256 * slot_cycles for s, t in zip(windows, times) if s >= size)]
        print('INFLIGHT_SLOTS %d: smallest SCHED_WINDOW reaching %d cycles %s, from which every larger one does %s; '
              'times for 8..24: %s' % (slots, 256 * slot_cycles, reaching[:1], stable[:1],
                                        times[7:24]))


def draw_report(seeds=range(1000), recipes=(HUB_LOOPS, 18), sweeps=4):
    """SWEEP_CYCLES of the package's scheduler over seeded draws of each recipe."""
    from gbp_top_model import edge_order, read_package, schedule, sweep_intervals
    package = read_package()
    window, inflight_slots, slot_cycles = package['SCHED_WINDOW'], package['INFLIGHT_SLOTS'], package['SLOT_CYCLES']
    target = 2 * package['NUM_FACTORS'] * slot_cycles
    results = {}
    for hub_loops in recipes:
        times = []
        for seed in seeds:
            workload = Workload(hub_loops=hub_loops, seed=seed)
            poses = [(first, second) for first, second, _ in workload.factors]
            rows = edge_order([1] * len(poses), len(poses))
            issues, _ = schedule(rows, poses, sweeps, window, inflight_slots)
            times.append((max(sweep_intervals(issues, sweeps, slot_cycles)), seed))
        worst = max(times, key=lambda item: item[0])
        over = sum(1 for time, _ in times if time > target)
        results[hub_loops] = (worst, over, len(times))
        print('hub_loops %d, seeds %d..%d, %d sweeps, SCHED_WINDOW %d, INFLIGHT_SLOTS %d: SWEEP_CYCLES worst %d '
              '(seed %d), over %d on %d of %d draws'
              % (hub_loops, min(seeds), max(seeds), sweeps, window, inflight_slots, worst[0], worst[1], target,
                 over, len(times)))
    return results


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--draws', type=int, default=0, help='also report seeds 0 to DRAWS - 1 of both recipes')
    arguments = parser.parse_args()
    print('workload graph')
    sweep_report(Workload())
    print('20-factor pose')
    sweep_report(Workload(hub_loops=18))
    if arguments.draws:
        print('seeded draws')
        draw_report(range(arguments.draws))
