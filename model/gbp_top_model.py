import os
import re
from collections import namedtuple

from gbp_fp import MINUS_ONE, ONE, PLUS_ZERO, fms
from gbp_model import FACTOR_SIZE, GAUSSIAN_SIZE, fold, message

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'gbp_pkg.sv')

KIND_FACTOR = 0
KIND_PRIOR = 1
KIND_POSE = 2
RECORD_BEATS = {KIND_FACTOR: 4, KIND_PRIOR: 2, KIND_POSE: 2}
RECORD_VALUES = {KIND_FACTOR: FACTOR_SIZE, KIND_PRIOR: GAUSSIAN_SIZE, KIND_POSE: GAUSSIAN_SIZE}
VALUES_PER_BEAT = 7

REGISTER_ID = 0x47425031
COUNTER_MASK = 0xFFFF


# PACKAGE PARAMETERS

def read_package(path=PACKAGE_PATH):
    """Integer localparams of the shared package, with simple sums and products resolved."""
    parameters = {}
    pattern = re.compile(r'localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);')
    with open(path) as source:
        text = re.sub(r'//[^\n]*', '', source.read())
    for name, expression in pattern.findall(text):
        expression = re.sub(r"\d+'h([0-9A-Fa-f_]+)", lambda m: str(int(m.group(1).replace('_', ''), 16)), expression)
        expression = re.sub(r'\b([A-Z_][A-Z0-9_]*)\b', lambda m: str(parameters[m.group(1)]), expression)
        if not re.fullmatch(r'[\d\s+*()-]+', expression):
            raise ValueError('cannot evaluate %s = %s' % (name, expression))
        parameters[name] = eval(expression)
    return parameters


# BEAT ENCODING

def pack_values(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * i)
    assert word < 1 << width
    return word


def unpack_values(word, count):
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(count)]


def record_tag(kind, beat, factor=0, pose_a=0, pose_b=0, valid=0):
    return kind | (beat << 2) | (factor << 4) | (pose_a << 11) | (pose_b << 17) | (valid << 23)


def record_beats(kind, values, factor=0, pose_a=0, pose_b=0, valid=0):
    """Stream beats of one record, each a 256-bit integer."""
    beats = []
    for beat in range(RECORD_BEATS[kind]):
        chunk = list(values[VALUES_PER_BEAT * beat:VALUES_PER_BEAT * (beat + 1)])
        tag = record_tag(kind, beat, factor, pose_a, pose_b, valid)
        beats.append(tag | (pack_values(chunk, 224) << 32))
    return beats


def factor_record(factor, pose_a, pose_b, values, valid=1):
    return record_beats(KIND_FACTOR, values, factor, pose_a, pose_b, valid)


def prior_record(pose, values):
    return record_beats(KIND_PRIOR, values, pose_a=pose)


def pose_record(pose, values):
    return record_beats(KIND_POSE, values, pose_a=pose)


def factor_header(pose_a, pose_b, valid):
    return pose_a | (pose_b << 6) | (valid << 12)


def factor_rows(values, pose_a, pose_b, valid):
    """Factor store rows 2f and 2f+1, as 512-bit integers."""
    row0 = pack_values(values[:16], 512)
    row1 = pack_values(list(values[16:]) + [factor_header(pose_a, pose_b, valid)], 512)
    return row0, row1


def dump_beat(pose, beat, belief):
    chunk = belief[:7] if beat == 0 else belief[7:]
    return pose | (beat << 6) | (pack_values(chunk, 224) << 32)


# SCHEDULER

Issue = namedtuple('Issue', 'slot position sweep row')


def edge_order(valid, num_factors):
    """Message rows of one sweep in the specification's edge order."""
    return ([2 * f for f in range(num_factors) if valid[f]] +
            [2 * f + 1 for f in range(num_factors) if valid[f]])


def edge_poses(row, poses):
    """Factor, direction, source and destination of message row."""
    factor = row // 2
    pose_a, pose_b = poses[factor]
    if row % 2 == 0:
        return factor, 1, pose_b, pose_a
    return factor, 0, pose_a, pose_b


def schedule(rows, poses, sweeps, window, inflight_slots):
    """Slot-by-slot issue of S copies of rows. Returns the issues and the idle slots."""
    sequence = [(sweep, row) for sweep in range(sweeps) for row in rows]
    waiting = list(range(len(sequence)))
    in_flight = []
    issues = []
    idle = []
    slot = 0
    while waiting:
        in_flight = [entry for entry in in_flight if slot - entry[0] < inflight_slots]
        busy_destinations = {entry[2] for entry in in_flight}
        busy_factors = {entry[1] for entry in in_flight}

        chosen = None
        for index, position in enumerate(waiting[:window]):
            factor, _, source, destination = edge_poses(sequence[position][1], poses)
            if source not in busy_destinations and factor not in busy_factors:
                chosen = index
                break

        if chosen is None:
            idle.append(slot)
        else:
            position = waiting.pop(chosen)
            sweep, row = sequence[position]
            factor, _, _, destination = edge_poses(row, poses)
            in_flight.append((slot, factor, destination))
            issues.append(Issue(slot, position, sweep, row))
        slot += 1
    return issues, idle


def first_issue_slots(issues, sweeps):
    first = [None] * sweeps
    for issue in issues:
        if first[issue.sweep] is None:
            first[issue.sweep] = issue.slot
    return first


def sweep_intervals(issues, sweeps, slot_cycles):
    first = first_issue_slots(issues, sweeps)
    return [(first[s] - first[s - 1]) * slot_cycles for s in range(1, sweeps)]


# SLOT TIMING
# Cycles count from the first cycle of a message's issue slot. Beat 0 is the
# source belief, read from the store in the first cycle of the next slot; the
# other four beats follow one a cycle. A store read returns its row a cycle
# later, and every register on the way adds a cycle.

READ_OFFSETS = {'belief': (0,), 'message': (1, 4), 'factor': (2, 3)}
FIRST_BEAT_STAGE = 2        # destination read to the adder's first beat
WRITE_AFTER_ADDER = 2       # third beat out of the adder to the belief write

SlotTiming = namedtuple('SlotTiming', 'tile_beat extra late accesses message_write belief_write '
                                      'inflight_cycles inflight_slots history_slots')


def slot_timing(package, extra=None):
    """Store accesses of one message and its in-flight time, as the collector places them.

    The collector adds a result register where the new message would be
    written in a message-read cycle or the destination read would meet the
    source read; extra forces that choice for a check of the rule itself.
    """
    slot = package['SLOT_CYCLES']
    source_read = slot
    band_beat = source_read + 2
    tile_beat = band_beat + package['OPERAND_MOUTH_STAGES'] + 1
    change_beat = tile_beat + package['TILE_LATENCY'] - 1
    message_beat = change_beat - 1
    collector = message_beat + 1 + package['RESULT_MOUTH_STAGES'] + 1

    if extra is None:
        extra = 0
        if (collector - slot) % slot in READ_OFFSETS['message'] or (collector - 1 - slot) % slot == 0:
            extra = 1
    message_write = collector + extra
    destination_read = message_write - 1
    belief_write = destination_read + FIRST_BEAT_STAGE + package['FMS_STAGES'] + WRITE_AFTER_ADDER
    late = 1 if (belief_write - slot) % slot == 0 else 0
    belief_write += late

    accesses = {'belief': [('source read', source_read), ('destination read', destination_read),
                           ('belief write', belief_write)],
                'message': [('message read', source_read + offset) for offset in READ_OFFSETS['message']]
                + [('message write', message_write)],
                'factor': [('factor read', source_read + offset) for offset in READ_OFFSETS['factor']]}

    # A later message reads its source belief in its own first operand cycle
    # and the rows of its factor's messages one and four cycles on.
    inflight_cycles = belief_write - source_read
    inflight_slots = inflight_cycles // slot + 1
    inflight_slots = max(inflight_slots, (message_write - source_read - 1) // slot + 1)

    # The collector takes an arriving result's destination from the issue
    # history two cycles before its message write, and the next older entry
    # for the forward compare. The history holds INFLIGHT_SLOTS - 1 issues.
    history_slots = (message_write - 2) // slot + 2
    return SlotTiming(tile_beat, extra, late, accesses, message_write, belief_write, inflight_cycles,
                      inflight_slots, history_slots)


def store_conflicts(timing, slot_cycles):
    """Accesses of consecutive messages, one issued every slot, that meet on one store cycle."""
    conflicts = []
    for store, accesses in timing.accesses.items():
        phases = {}
        for name, cycle in accesses:
            phase = cycle % slot_cycles
            if phase in phases:
                conflicts.append((store, phases[phase], name, phase))
            phases[phase] = name
    return conflicts


# TOP MODEL

class TopModel:
    """Stores, records, sweeps and dumps of the top, in the order in which they take effect."""

    def __init__(self, package=None):
        self.package = package or read_package()
        self.num_factors = self.package['NUM_FACTORS']
        self.num_poses = self.package['NUM_POSES']
        self.reset()

    def reset(self):
        self.factor_valid = [0] * self.num_factors
        self.factor_poses = [(0, 0)] * self.num_factors
        self.factor_values = [[PLUS_ZERO] * FACTOR_SIZE for _ in range(self.num_factors)]
        self.messages = [[PLUS_ZERO] * GAUSSIAN_SIZE for _ in range(2 * self.num_factors)]
        self.beliefs = [[PLUS_ZERO] * GAUSSIAN_SIZE for _ in range(self.num_poses)]
        self.sweeps = 1
        self.sweep_cycles = 0
        self.sweeps_done = 0
        self.records = 0
        self.open_kind = None
        self.open_beats = []
        self.pending = []
        self.dumps = []
        self.last_issues = []
        self.last_idle = []

    # registers

    def read_register(self, address):
        registers = {0x00: REGISTER_ID, 0x04: 0, 0x08: self.sweeps, 0x0C: self.status(),
                     0x10: self.sweep_cycles, 0x14: self.sweeps_done, 0x18: self.records}
        return registers.get(address & 0xFC, 0)

    def status(self):
        busy_record = 1 if self.open_kind is not None else 0
        busy_sweep = 1 if 'start' in self.pending else 0
        busy_dump = 1 if 'dump' in self.pending else 0
        return 1 | (busy_record << 1) | (busy_sweep << 2) | (busy_dump << 3)

    def write_register(self, address, data):
        address &= 0xFC
        if address == 0x08:
            self.sweeps = data & COUNTER_MASK
        elif address == 0x04:
            if data & 1 and 'start' not in self.pending:
                self.pending.append('start')
            if data & 2 and 'dump' not in self.pending:
                self.pending.append('dump')
            if self.open_kind is None:
                self.run_commands()

    def start(self):
        self.write_register(0x04, 1)

    def dump(self):
        self.write_register(0x04, 2)
        return self.dumps[-1] if self.dumps and not self.pending else None

    def run_commands(self):
        if 'start' in self.pending:
            self.run_sweeps()
        if 'dump' in self.pending:
            self.dumps.append(self.dump_beats())
        self.pending = []

    # factor stream

    def beat(self, data):
        tag = data & 0xFFFFFFFF
        kind = tag & 3
        number = (tag >> 2) & 3
        if self.open_kind is not None:
            if kind == self.open_kind and number == len(self.open_beats):
                self.open_beats.append(data)
                if len(self.open_beats) == RECORD_BEATS[kind]:
                    self.apply_record(self.open_beats)
                    self.open_kind = None
                    self.open_beats = []
                    self.run_commands()
                return
            self.open_kind = None
            self.open_beats = []
            if self.pending:
                # no new record starts while a command waits
                self.run_commands()
                return
        assert not self.pending
        if number == 0 and kind in RECORD_BEATS:
            self.open_kind = kind
            self.open_beats = [data]

    def apply_record(self, beats):
        tag = beats[0] & 0xFFFFFFFF
        kind = tag & 3
        values = []
        for data in beats:
            values += unpack_values(data >> 32, VALUES_PER_BEAT)
        values = values[:RECORD_VALUES[kind]]
        self.records = (self.records + 1) & COUNTER_MASK

        if kind == KIND_FACTOR:
            factor = (tag >> 4) & 0x7F
            pose_a = (tag >> 11) & 0x3F
            pose_b = (tag >> 17) & 0x3F
            valid = (tag >> 23) & 1
            if self.factor_valid[factor]:
                old_a, old_b = self.factor_poses[factor]
                self.beliefs[old_a] = [fms(m, ONE, b) for m, b in zip(self.messages[2 * factor], self.beliefs[old_a])]
                self.beliefs[old_b] = [fms(m, ONE, b)
                                       for m, b in zip(self.messages[2 * factor + 1], self.beliefs[old_b])]
            self.messages[2 * factor] = [PLUS_ZERO] * GAUSSIAN_SIZE
            self.messages[2 * factor + 1] = [PLUS_ZERO] * GAUSSIAN_SIZE
            self.factor_values[factor] = values
            self.factor_poses[factor] = (pose_a, pose_b)
            self.factor_valid[factor] = 1 if valid and pose_a != pose_b else 0
        elif kind == KIND_PRIOR:
            pose = (tag >> 11) & 0x3F
            self.beliefs[pose] = [fms(v, MINUS_ONE, b) for v, b in zip(values, self.beliefs[pose])]
        else:
            pose = (tag >> 11) & 0x3F
            for factor in range(self.num_factors):
                if not self.factor_valid[factor]:
                    continue
                pose_a, pose_b = self.factor_poses[factor]
                if pose_a == pose:
                    self.messages[2 * factor] = [PLUS_ZERO] * GAUSSIAN_SIZE
                if pose_b == pose:
                    self.messages[2 * factor + 1] = [PLUS_ZERO] * GAUSSIAN_SIZE
            self.beliefs[pose] = list(values)

    def records_in(self, beats):
        for data in beats:
            self.beat(data)

    # sweeps

    def message_inputs(self, row):
        factor, direction, source, destination = edge_poses(row, self.factor_poses)
        return (self.beliefs[source], self.messages[row ^ 1], self.factor_values[factor],
                self.messages[row], direction)

    def execute(self, row):
        factor, direction, source, destination = edge_poses(row, self.factor_poses)
        new, change = message(*self.message_inputs(row))
        self.messages[row] = new
        self.beliefs[destination] = fold(self.beliefs[destination], change)
        return new, change

    def run_sweeps(self):
        self.sweep_cycles = 0
        rows = edge_order(self.factor_valid, self.num_factors)
        issues, idle = [], []
        if self.sweeps and rows:
            issues, idle = schedule(rows, self.factor_poses, self.sweeps, self.package['SCHED_WINDOW'],
                                    self.package['INFLIGHT_SLOTS'])
            for issue in issues:
                self.execute(issue.row)
            intervals = sweep_intervals(issues, self.sweeps, self.package['SLOT_CYCLES'])
            self.sweep_cycles = min(max(intervals, default=0), COUNTER_MASK)
        self.last_issues = issues
        self.last_idle = idle
        self.sweeps_done = (self.sweeps_done + self.sweeps) & COUNTER_MASK

    # dump

    def dump_beats(self):
        beats = []
        for pose in range(self.num_poses):
            beats.append(dump_beat(pose, 0, self.beliefs[pose]))
            beats.append(dump_beat(pose, 1, self.beliefs[pose]))
        return beats
