import argparse
import os
import random
import sys
from collections import Counter, defaultdict, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gbp_model import (CHANGE_NAMES, CONSTANTS, NEW_MESSAGE_NAMES, OPERATIONS, factor_index,
                       source_position)
from gbp_top_model import read_package

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')
OUTPUT_PATH = os.path.join(ROOT, 'rtl', 'gbp_tile_schedule.sv')

SIGN_BIT = 0x80000000
FIELDS_PER_BEAT = 16
OPERAND_BEATS = 5
GAUSSIAN_BEATS = {'B': 0, 'MS': 1, 'MD': 4}
FACTOR_BEAT = 2
FMS_ROLES = ('a', 'b', 'c')

# Relative cost of one 32-bit word against one 32-bit multiplexer input
WORD_COST = 2

Node = namedtuple('Node', 'name unit operands constants')
Read = namedtuple('Read', 'value negate port cycle')


# OPERATION GRAPH

class Graph:
    """Operations of one message with their operands, producers and consumers."""

    def __init__(self, package):
        self.interval = package['TILE_INTERVAL']
        self.cells = package['CELLS_PER_ROW']
        self.latency = {'fms': package['FMS_STAGES'], 'rcp': package['RCP_STAGES']}
        self.nodes = []
        for op in OPERATIONS:
            roles = ('x',) if op.kind == 'rcp' else FMS_ROLES
            names = (op.a,) if op.kind == 'rcp' else (op.a, op.b, op.c)
            operands, constants = [], {}
            for role, name in zip(roles, names):
                negate = name.startswith('-')
                base = name.lstrip('-')
                if base in CONSTANTS:
                    constants[role] = CONSTANTS[base] ^ (SIGN_BIT if negate else 0)
                else:
                    operands.append((role, base, negate))
            self.nodes.append(Node(op.name, op.kind, tuple(operands), constants))
        self.node = {node.name: node for node in self.nodes}
        self.consumers = defaultdict(list)
        for node in self.nodes:
            for role, value, negate in node.operands:
                self.consumers[value].append(node.name)
        self.new_names = list(NEW_MESSAGE_NAMES)
        self.change_names = list(CHANGE_NAMES)

    def delay(self, name):
        return self.latency[self.node[name].unit]

    def is_factor(self, value):
        return value[0] in 'EJ'

    def location(self, value, direction):
        """(beat, field) of an input value on the operand port."""
        if value[0] == 'E':
            index = source_position(int(value[1]), direction)
        elif value[0] == 'J':
            index = factor_index(source_position(int(value[1]), direction),
                                 source_position(int(value[2]), direction))
        else:
            prefix = value.rstrip('0123456789')
            return GAUSSIAN_BEATS[prefix], int(value[len(prefix):])
        return FACTOR_BEAT + index // FIELDS_PER_BEAT, index % FIELDS_PER_BEAT

    def first_read(self, value):
        """First cycle in which an input can be fetched.

        A Gaussian input is fetched from the port register in the cycle after
        its beat. A factor input is fetched from its word once both directions
        have written it.
        """
        if self.is_factor(value):
            return max(self.location(value, d)[0] for d in (0, 1)) + 2
        return self.location(value, 0)[0] + 1

    def store_start(self, value):
        if self.is_factor(value):
            return min(self.location(value, d)[0] for d in (0, 1)) + 2
        return self.location(value, 0)[0] + 2


# MODULO SCHEDULE

def earliest_issues(graph):
    asap = {}
    for node in graph.nodes:
        time = 0
        for role, value, negate in node.operands:
            if value in graph.node:
                time = max(time, asap[value] + graph.delay(value))
            else:
                time = max(time, graph.first_read(value) + 1)
        asap[node.name] = time
    return asap


def latest_issues(graph, change_cycle):
    """Latest issue of every operation when the change is on the result port in change_cycle.

    The new message is loaded into the result register as it leaves its cell,
    no later than two cycles before the change is shown.
    """
    alap = {}
    for node in reversed(graph.nodes):
        time = change_cycle
        if node.name in graph.new_names:
            time = min(time, change_cycle - 2 - graph.delay(node.name))
        if node.name in graph.change_names:
            time = min(time, change_cycle - 1 - graph.delay(node.name))
        for consumer in graph.consumers[node.name]:
            time = min(time, alap[consumer] - graph.delay(node.name))
        alap[node.name] = time
    return alap


class Schedule:
    """Issue cycle of every operation and the cell of every multiply-subtract."""

    def __init__(self, graph, change_cycle, issue, cell):
        self.graph = graph
        self.change_cycle = change_cycle
        self.issue = issue
        self.cell = cell

    @property
    def latency(self):
        return self.change_cycle + 1

    def done(self, value):
        return self.issue[value] + self.graph.delay(value)

    def unit(self, name):
        node = self.graph.node[name]
        return ('fms', self.cell[name]) if node.unit == 'fms' else ('rcp',)

    def copy(self):
        return Schedule(self.graph, self.change_cycle, dict(self.issue), dict(self.cell))


def issue_window(graph, schedule_issue, name, asap, alap):
    """Issue cycles open to one operation, given those already placed.

    The boundary cell takes its pivot only from the bypass, so a reciprocal
    issues in exactly the cycle its operand leaves the row.
    """
    low, high = asap[name], alap[name]
    node = graph.node[name]
    for role, value, negate in node.operands:
        if value in graph.node and value in schedule_issue:
            low = max(low, schedule_issue[value] + graph.delay(value))
            if node.unit == 'rcp':
                high = min(high, schedule_issue[value] + graph.delay(value))
    for consumer in graph.consumers[name]:
        if consumer in schedule_issue:
            high = min(high, schedule_issue[consumer] - graph.delay(name))
            if graph.node[consumer].unit == 'rcp':
                low = max(low, schedule_issue[consumer] - graph.delay(name))
    return low, high


def list_schedule(graph, change_cycle, generator, budget=3000):
    """Iterative modulo scheduling: critical operations first, each at its earliest free slot.

    An operation that finds no free slot in its window takes one anyway and
    sends the operation it displaces, or the neighbours that close its
    window, back to the queue. None when the budget runs out.
    """
    interval = graph.interval
    asap = earliest_issues(graph)
    alap = latest_issues(graph, change_cycle)
    if any(alap[n] < asap[n] for n in asap):
        return None
    priority = {n: (alap[n] - asap[n], alap[n], generator.random()) for n in graph.node}
    capacity = {'fms': graph.cells, 'rcp': 1}
    occupants = defaultdict(list)
    issue = {}
    pending = set(graph.node)

    def remove(name):
        occupants[(graph.node[name].unit, issue[name] % interval)].remove(name)
        del issue[name]
        pending.add(name)

    for step in range(budget):
        if not pending:
            break
        name = min(pending, key=priority.get)
        pending.remove(name)
        unit = graph.node[name].unit
        low, high = issue_window(graph, issue, name, asap, alap)
        if low > high:
            neighbours = [v for _, v, _ in graph.node[name].operands if v in issue] + \
                         [c for c in graph.consumers[name] if c in issue]
            for neighbour in neighbours:
                remove(neighbour)
            low, high = issue_window(graph, issue, name, asap, alap)
        free = [t for t in range(low, high + 1) if len(occupants[(unit, t % interval)]) < capacity[unit]]
        if free:
            time = free[0]
        else:
            time = generator.randint(low, high)
            remove(generator.choice(occupants[(unit, time % interval)]))
        issue[name] = time
        occupants[(unit, time % interval)].append(name)
    if pending:
        return None
    cell = {}
    used = defaultdict(int)
    for name in sorted(issue, key=lambda n: issue[n]):
        if graph.node[name].unit == 'fms':
            slot = issue[name] % interval
            cell[name] = used[slot]
            used[slot] += 1
    return Schedule(graph, change_cycle, issue, cell)


def shortest_schedule(graph, generator, attempts):
    asap = earliest_issues(graph)
    bound = max(max(asap[n] + graph.delay(n) + 2 for n in graph.new_names),
                max(asap[n] + graph.delay(n) + 1 for n in graph.change_names))
    for change_cycle in range(bound, 2 * graph.interval):
        for attempt in range(attempts):
            schedule = list_schedule(graph, change_cycle, generator)
            if schedule:
                return schedule, bound + 1
    raise SystemExit('no modulo schedule with a latency of at most %d cycles' % (2 * graph.interval))


# OPERAND TRANSFERS

def operand_reads(schedule):
    """Every operand transfer of one message.

    An operand is taken from a cell output in the cycle it leaves the cell
    (bypass), or else fetched into the operand register in the cycle before
    the issue, from a cell output, the port register or a word. The result
    register takes the new message from the cells and the change from a cell
    or a word.
    """
    graph = schedule.graph
    bypass, fetch, result = [], [], []
    for node in graph.nodes:
        time = schedule.issue[node.name]
        unit = schedule.unit(node.name)
        for role, value, negate in node.operands:
            port = unit + (role,)
            if value in graph.node and schedule.done(value) == time:
                bypass.append(Read(value, negate, port, time))
            else:
                fetch.append(Read(value, negate, port, time - 1))
        for role, bits in node.constants.items():
            fetch.append(Read(('const', bits), False, unit + (role,), time - 1))
    for index, value in enumerate(graph.new_names):
        result.append(Read(value, False, ('result', index), schedule.done(value)))
    for index, value in enumerate(graph.change_names):
        result.append(Read(value, False, ('result', index), schedule.change_cycle - 1))
    return bypass, fetch, result


def direct_source(schedule, value, cycle):
    """Source that needs no word: a cell output or a port register field, else None."""
    graph = schedule.graph
    if isinstance(value, tuple):
        return value
    if value in graph.node:
        if schedule.done(value) == cycle:
            return ('out',) + schedule.unit(value)
        return None
    if not graph.is_factor(value):
        beat, field = graph.location(value, 0)
        if beat + 1 == cycle:
            return ('beat', field)
    return None


# WORD ALLOCATION

Segment = namedtuple('Segment', 'value pool start end write readers')


def occupancy(start, end, interval):
    mask = 0
    for cycle in range(start, end + 1):
        mask |= 1 << (cycle % interval)
    return mask


def is_pivot(value):
    return value[0] in 'RL'


def storage_segments(schedule, reads):
    """Lifetimes of the values that need a word, split where they exceed the interval.

    A multiplier or reciprocal gets a copy for each cell that reads it. A
    lifetime longer than the interval is carried by a second word, which is
    copied from the first one in the last cycle of the first.
    """
    graph = schedule.graph
    interval = graph.interval
    stored = defaultdict(list)
    for read in reads:
        if direct_source(schedule, read.value, read.cycle) is None:
            pool = ('pivot', read.port[1]) if is_pivot(read.value) else ('file',)
            stored[(read.value, pool)].append(read)
    segments = []
    for (value, pool), value_reads in sorted(stored.items()):
        if value in graph.node:
            start = schedule.done(value) + 1
            write = ('out',) + schedule.unit(value)
        else:
            start = graph.store_start(value)
            write = ('capture', value)
        end = max(read.cycle for read in value_reads)
        assert min(read.cycle for read in value_reads) >= start
        if end - start + 1 <= interval:
            segments.append(Segment(value, pool, start, end, write, tuple(value_reads)))
            continue
        assert end - start + 1 <= 2 * interval
        split = start + interval - 1
        first = Segment(value, pool, start, split, write, tuple(r for r in value_reads if r.cycle <= split))
        second = Segment(value, pool, split + 1, end, ('move', first),
                         tuple(r for r in value_reads if r.cycle > split))
        segments += [first, second]
    return segments


class Allocation:
    """Words of the register file and the sources of every multiplexer."""

    def __init__(self, schedule, words, segment_word):
        self.schedule = schedule
        self.words = words
        self.segment_word = segment_word


def write_key(segment, segment_word):
    if segment.write[0] == 'move':
        return ('word', segment_word[segment.write[1]])
    return segment.write


def allocate(schedule, segments, generator):
    """Greedy binding of segments to words, cheapest in new words and multiplexer inputs."""
    interval = schedule.graph.interval
    order = sorted(segments, key=lambda s: (s.write[0] == 'move', -(s.end - s.start), generator.random()))
    words = []
    segment_word = {}
    for segment in order:
        mask = occupancy(segment.start, segment.end, interval)
        write = write_key(segment, segment_word)
        ports = {read.port for read in segment.readers}
        best, best_cost = None, WORD_COST + 1 + len(ports)
        for index, word in enumerate(words):
            if word['pool'] != segment.pool or word['mask'] & mask:
                continue
            cost = (write not in word['writes']) + len(ports - word['ports'])
            if cost < best_cost:
                best, best_cost = index, cost
        if best is None:
            words.append({'pool': segment.pool, 'mask': 0, 'writes': set(), 'ports': set(), 'segments': []})
            best = len(words) - 1
        word = words[best]
        word['mask'] |= mask
        word['writes'].add(write)
        word['ports'] |= ports
        word['segments'].append(segment)
        segment_word[segment] = best
    return Allocation(schedule, words, segment_word)


# MULTIPLEXER TABLES

class Tables:
    """Everything the RTL needs, per slot of the frame."""

    def __init__(self, allocation):
        schedule = allocation.schedule
        graph = schedule.graph
        interval = graph.interval
        self.schedule = schedule
        self.words = allocation.words
        self.fetch = defaultdict(dict)       # port -> slot -> (source, negate)
        self.select = defaultdict(dict)      # port -> slot before issue -> bypass source
        self.issue = defaultdict(dict)       # unit -> slot before issue -> context
        self.write = defaultdict(dict)       # word -> slot -> (source, direction or None)
        self.result = defaultdict(dict)      # field -> slot -> (source, context)
        self.result_valid = {}               # slot -> context

        bypass, fetch, result = operand_reads(schedule)
        word_of = {}
        for segment, index in allocation.segment_word.items():
            for read in segment.readers:
                word_of[(read.value, read.port, read.cycle)] = index

        def source(read):
            direct = direct_source(schedule, read.value, read.cycle)
            if direct is not None:
                return direct
            return ('word', word_of[(read.value, read.port, read.cycle)])

        def put(table, slot, entry):
            assert table.get(slot, entry) == entry, (slot, table.get(slot), entry)
            table[slot] = entry

        for node in graph.nodes:
            unit = schedule.unit(node.name)
            time = schedule.issue[node.name]
            put(self.issue[unit], (time - 1) % interval, time // interval)
            roles = ('x',) if node.unit == 'rcp' else FMS_ROLES
            for role in roles:
                put(self.select[unit + (role,)], (time - 1) % interval, ('register',))
        for read in bypass:
            target = source(read)
            assert read.negate == (target[1] == 'rcp')
            self.select[read.port][(read.cycle - 1) % interval] = target[1:]
        for read in fetch:
            assert read.port[0] == 'fms', 'the boundary cell has no operand register'
            target = source(read)
            assert not read.negate or target[0] == 'word' or target[1:] == ('rcp',)
            put(self.fetch[read.port], read.cycle % interval, (target, read.negate))
        for read in result:
            put(self.result[read.port[1]], read.cycle % interval, (source(read), read.cycle // interval))
        for cycle in (schedule.change_cycle - 2, schedule.change_cycle - 1):
            self.result_valid[cycle % interval] = cycle // interval
        for value in graph.new_names:
            assert schedule.change_cycle - interval <= schedule.done(value) <= schedule.change_cycle - 2

        for index, word in enumerate(self.words):
            for segment in word['segments']:
                if segment.write[0] == 'capture':
                    for direction in (0, 1):
                        beat, field = graph.location(segment.value, direction)
                        condition = direction if graph.is_factor(segment.value) else None
                        put(self.write[index], (beat + 1, condition), ('beat', field))
                elif segment.write[0] == 'move':
                    put(self.write[index], ((segment.start - 1) % interval, None),
                        ('word', allocation.segment_word[segment.write[1]]))
                else:
                    put(self.write[index], ((segment.start - 1) % interval, None), segment.write)

    def fetch_sources(self, port):
        return {entry for entry in self.fetch[port].values()}

    def cost(self):
        inputs = sum(len(self.fetch_sources(port)) for port in self.fetch)
        inputs += sum(len({source for source in table.values()}) for table in self.write.values())
        inputs += sum(len({source for source, context in table.values()}) for table in self.result.values())
        return WORD_COST * len(self.words) + inputs


def build_tables(schedule, generator, tries):
    bypass, fetch, result = operand_reads(schedule)
    segments = storage_segments(schedule, fetch + result)
    best = None
    for attempt in range(tries):
        tables = Tables(allocate(schedule, segments, generator))
        if best is None or tables.cost() < best.cost():
            best = tables
    return best


# LOCAL SEARCH

def neighbour(schedule, generator):
    """The schedule with one operation moved or one slot's cells exchanged, or None."""
    graph = schedule.graph
    interval = graph.interval
    result = schedule.copy()
    if generator.random() < 0.5:
        slot = generator.randrange(interval)
        names = [n for n in result.cell if result.issue[n] % interval == slot]
        if len(names) < 2:
            return None
        first, second = generator.sample(names, 2)
        result.cell[first], result.cell[second] = result.cell[second], result.cell[first]
        return result
    name = generator.choice(graph.nodes).name
    asap = earliest_issues(graph)
    alap = latest_issues(graph, schedule.change_cycle)
    others = dict(result.issue)
    del others[name]
    low, high = issue_window(graph, others, name, asap, alap)
    unit = graph.node[name].unit
    time = generator.randint(low, high)
    if time == result.issue[name]:
        return None
    slot = time % interval
    taken = [n for n in others if graph.node[n].unit == unit and others[n] % interval == slot]
    capacity = graph.cells if unit == 'fms' else 1
    if len(taken) < capacity:
        result.issue[name] = time
        if unit == 'fms':
            result.cell[name] = min(set(range(capacity)) - {result.cell[n] for n in taken})
        return result
    # exchange slots with an operation that may move to the old slot
    other = generator.choice(taken)
    old = result.issue[name]
    others[name] = time
    del others[other]
    low, high = issue_window(graph, others, other, asap, alap)
    for candidate in range(low, high + 1):
        if candidate % interval == old % interval:
            result.issue[name] = time
            result.issue[other] = candidate
            if unit == 'fms':
                result.cell[name], result.cell[other] = result.cell[other], result.cell[name]
            return result
    return None


def improve(schedule, generator, steps, tries):
    best = schedule
    best_tables = build_tables(best, generator, tries)
    for step in range(steps):
        candidate = neighbour(best, generator)
        if candidate is None:
            continue
        tables = build_tables(candidate, generator, tries)
        if tables.cost() <= best_tables.cost():
            best, best_tables = candidate, tables
    return best, best_tables


# CHECK BY SYMBOLIC SIMULATION

def simulate(tables, messages=6, seed=1):
    """Run the tables cycle by cycle on named values of overlapping messages.

    Every word, register and cell output holds a (message, name) pair. Each
    issue must receive exactly the operands of its operation, and the result
    port must show the new message and the change of every message in turn.
    """
    schedule = tables.schedule
    graph = schedule.graph
    interval = graph.interval
    generator = random.Random(seed)
    directions = [generator.randrange(2) for _ in range(messages)]
    units = [('fms', c) for c in range(graph.cells)] + [('rcp',)]
    operations_at = defaultdict(list)
    for node in graph.nodes:
        operations_at[schedule.issue[node.name]].append(node)

    def identity(message, value):
        if value in graph.node:
            return (message, value)
        return (message, ('in',) + graph.location(value, directions[message]))

    words = [None] * len(tables.words)
    held = {}
    selects, issues = {}, {}
    pipeline = {unit: {} for unit in units}
    results = [None] * 9
    shown = []
    valid_message = None
    for cycle in range(interval * (messages + 2)):
        slot = cycle % interval
        frame = cycle // interval
        beat = None
        if 1 <= slot <= OPERAND_BEATS and frame < messages:
            beat = (frame, slot - 1)
        outputs = {unit: pipeline[unit].pop(cycle, None) for unit in units}

        def resolve(entry, negate=False):
            source = entry
            if source[0] == 'const':
                return ('const', source[1] ^ (SIGN_BIT if negate else 0))
            if source[0] == 'out':
                value = outputs[source[1:]]
            elif source[0] == 'beat':
                value = None if beat is None else (beat[0], ('in', beat[1], source[1]))
            else:
                value = words[source[1]]
            return value if not negate else ('neg', value)

        # issue with operands from the selected sources
        for unit in units:
            if unit not in issues:
                continue
            context = issues.pop(unit)
            message = frame - context
            time = cycle - message * interval
            node = [n for n in operations_at.get(time, []) if schedule.unit(n.name) == unit]
            assert len(node) == 1 and 0 <= message < messages, (unit, cycle)
            node = node[0]
            for role, value, negate in node.operands:
                port = unit + (role,)
                select = selects[port]
                if select == ('register',):
                    got = held[port]
                elif select == ('rcp',):
                    got = ('neg', outputs[select])
                else:
                    got = outputs[select]
                expected = identity(message, value)
                if negate:
                    expected = ('neg', expected)
                assert got == expected, (cycle, node.name, role, got, expected)
            for role, bits in node.constants.items():
                assert held[unit + (role,)] == ('const', bits), (cycle, node.name, role)
            pipeline[unit][cycle + graph.latency[node.unit]] = (message, node.name)

        # result port
        if valid_message is not None:
            shown.append((valid_message, list(results)))
        valid_message = None
        if slot in tables.result_valid:
            valid_message = frame - tables.result_valid[slot]

        # register updates at the end of the cycle
        next_words = list(words)
        for index, table in tables.write.items():
            for (write_slot, condition), source in table.items():
                if write_slot != slot:
                    continue
                if condition is not None and (beat is None or condition != directions[beat[0]]):
                    continue
                next_words[index] = resolve(source)
        for port, table in tables.fetch.items():
            if slot in table:
                source, negate = table[slot]
                held[port] = resolve(source, negate)
        for field, table in tables.result.items():
            if slot in table:
                source, context = table[slot]
                results[field] = resolve(source)
        selects = {}
        for port, table in tables.select.items():
            if slot in table:
                selects[port] = table[slot]
        for unit in units:
            if slot in tables.issue[unit]:
                message = frame + (1 if (slot + 1) == interval else 0) - tables.issue[unit][slot]
                if 0 <= message < messages:
                    issues[unit] = tables.issue[unit][slot]
        words = next_words

    expected = []
    for message in range(messages):
        expected.append((message, [identity(message, v) for v in graph.new_names]))
        expected.append((message, [identity(message, v) for v in graph.change_names]))
    first = [entry for entry in shown if 0 <= entry[0] < messages]
    for got, want in zip(first, expected):
        assert got == want, (got, want)
    assert len(first) == len(expected)


# RTL

def slot_list(slots, bits):
    return ', '.join("%d'd%d" % (bits, s) for s in sorted(slots))


class Emitter:
    def __init__(self, tables):
        self.tables = tables
        self.graph = tables.schedule.graph
        self.cells = self.graph.cells
        self.interval = self.graph.interval
        self.bits = max(1, (self.interval - 1).bit_length())
        self.lines = []

    def out(self, text=''):
        self.lines.append(text)

    def source_text(self, source, negate):
        kind = source[0]
        if kind == 'const':
            bits = source[1] ^ (SIGN_BIT if negate else 0)
            return "32'h%04X_%04X" % (bits >> 16, bits & 0xFFFF)
        if kind == 'out' and source[1] == 'fms':
            text = 'fms_result[%d]' % source[2]
        elif kind == 'out':
            text = 'rcp_result'
        elif kind == 'beat':
            text = 'beat_value[%d]' % source[1]
        else:
            text = 'word_value[%d]' % source[1]
        if negate:
            return '{~%s[31], %s[30:0]}' % (text, text)
        return text

    def case_block(self, target, entries, slot_signal, texts):
        """A case on the slot assigning target, one item per source, the commonest as default."""
        by_source = defaultdict(list)
        for slot, key in entries.items():
            by_source[key].append(slot)
        ordered = sorted(by_source, key=lambda k: (-len(by_source[k]), texts[k]))
        if len(ordered) == 1:
            self.out('  assign %s = %s;' % (target, texts[ordered[0]]))
            self.out()
            return
        self.out('  always_comb begin')
        self.out('    case (%s)' % slot_signal)
        for key in ordered[1:]:
            tail = ': %s = %s;' % (target, texts[key])
            items = self.wrap(slot_list(by_source[key], self.bits), 6, 6, 100 - len(tail))
            self.out('      %s%s' % (items, tail))
        self.out('      default: %s = %s;' % (target, texts[ordered[0]]))
        self.out('    endcase')
        self.out('  end')
        self.out()

    def wrap(self, text, indent, lead=0, width=100):
        """A comma-separated list broken into lines of about width characters.

        lead is the length of the text before the list on its first line.
        """
        lines, line = [], ''
        for item in text.split(', '):
            used = (lead if not lines else indent) + len(line)
            if line and used + len(item) + 2 > width:
                lines.append(line + ',')
                line = item
            else:
                line = item if not line else line + ', ' + item
        lines.append(line)
        return ('\n' + ' ' * indent).join(lines)

    def flag(self, target, slots, slot_signal, terms=None):
        """A one-bit case on the slot, high in the given slots; terms gives a condition per slot."""
        terms = terms or {}
        if not slots:
            self.out("  assign %s = 1'b0;" % target)
            self.out()
            return
        if not terms and len(slots) <= 3:
            compare = ' || '.join("%s == %d'd%d" % (slot_signal, self.bits, s) for s in sorted(slots))
            self.out('  assign %s = %s;' % (target, compare))
            self.out()
            return
        by_term = defaultdict(list)
        for slot in slots:
            by_term[terms.get(slot, "1'b1")].append(slot)
        self.out('  always_comb begin')
        self.out('    case (%s)' % slot_signal)
        for term in sorted(by_term):
            tail = ': %s = %s;' % (target, term)
            items = self.wrap(slot_list(by_term[term], self.bits), 6, 6, 100 - len(tail))
            self.out('      %s%s' % (items, tail))
        self.out("      default: %s = 1'b0;" % target)
        self.out('    endcase')
        self.out('  end')
        self.out()

    def unit_slot(self, unit):
        return 'fms_slot[%d]' % unit[1] if unit[0] == 'fms' else 'rcp_slot'

    def emit(self):
        tables = self.tables
        schedule = tables.schedule
        bits = self.bits
        words = len(tables.words)
        out = self.out
        out('// Modulo schedule of the message tile, written by model/schedule.py.')
        out('module gbp_tile_schedule import gbp_pkg::*; (')
        out('  input  logic clk,')
        out('  input  logic rst_n,')
        out('  input  logic scan_en,')
        out('  input  logic [%d:0] slot,' % (bits - 1))
        out('  input  logic [CELLS_PER_ROW-1:0][%d:0] fms_slot,' % (bits - 1))
        out('  input  logic [%d:0] rcp_slot,' % (bits - 1))
        out('  input  logic direction,')
        out('  input  logic [1:0] current_valid,')
        out('  input  logic [15:0][31:0] beat_value,')
        out('  input  logic [CELLS_PER_ROW-1:0][31:0] fms_result,')
        out('  input  logic [31:0] rcp_result,')
        out('  output logic [CELLS_PER_ROW-1:0][2:0][31:0] fms_fetch_value,')
        out('  output logic [CELLS_PER_ROW-1:0][2:0] fms_fetch_load,')
        out('  output logic [CELLS_PER_ROW-1:0][2:0][CELLS_PER_ROW+1:0] fms_next_select,')
        out('  output logic [CELLS_PER_ROW-1:0][1:0] fms_next_issue,')
        out('  output logic [CELLS_PER_ROW+1:0] rcp_next_select,')
        out('  output logic [1:0] rcp_next_issue,')
        out('  output logic [8:0][31:0] result_next,')
        out('  output logic [8:0] result_load,')
        out('  output logic result_valid_next')
        out(');')
        out()
        out('  // Latency %d cycles at TILE_INTERVAL = %d, FMS_STAGES = %d, RCP_STAGES = %d, CELLS_PER_ROW = %d'
            % (schedule.latency, self.interval, self.graph.latency['fms'], self.graph.latency['rcp'],
               self.cells))
        out('  localparam int WORDS = %d;' % words)
        out()
        out('  logic [WORDS-1:0][31:0] word_value;')
        out('  logic [WORDS-1:0][31:0] word_next;')
        out('  logic [WORDS-1:0] word_load;')
        out()

        # words
        out('  // WORDS')
        out('  for (genvar i = 0; i < WORDS; i++) begin : g_word')
        out('    gbp_tile_word u_word (')
        out('      .clk,')
        out('      .rst_n,')
        out('      .scan_en,')
        out('      .load (word_load[i]),')
        out('      .next (word_next[i]),')
        out('      .value(word_value[i])')
        out('    );')
        out('  end')
        out()
        pools = defaultdict(list)
        for index, word in enumerate(tables.words):
            pools[word['pool']].append(index)
        for pool in sorted(pools):
            label = 'WORD WRITES' if pool == ('file',) else 'PIVOT WORD WRITES, CELL %d' % pool[1]
            out('  // %s' % label)
            for index in pools[pool]:
                self.emit_word(index)

        # operand fetch
        units = [('fms', c) for c in range(self.cells)] + [('rcp',)]
        for unit in units:
            roles = FMS_ROLES if unit[0] == 'fms' else ('x',)
            label = 'CELL %d' % unit[1] if unit[0] == 'fms' else 'BOUNDARY CELL'
            if unit[0] == 'fms':
                out('  // OPERAND FETCH, %s' % label)
            for number, role in enumerate(roles if unit[0] == 'fms' else ()):
                port = unit + (role,)
                table = tables.fetch[port]
                texts = {entry: self.source_text(entry[0], entry[1]) for entry in table.values()}
                self.flag('fms_fetch_load[%d][%d]' % (unit[1], number), table.keys(), self.unit_slot(unit))
                self.case_block('fms_fetch_value[%d][%d]' % (unit[1], number), table, self.unit_slot(unit), texts)

            # bypass selection and issue for the next cycle
            out('  // NEXT ISSUE, %s' % label)
            for number, role in enumerate(roles):
                port = unit + (role,)
                table = tables.select.get(port, {})
                if unit[0] == 'fms':
                    target = 'fms_next_select[%d][%d]' % (unit[1], number)
                else:
                    target = 'rcp_next_select'
                self.emit_select(target, table, self.unit_slot(unit))
            for context in (0, 1):
                slots = [s for s, c in tables.issue[unit].items() if c == context]
                if unit[0] == 'fms':
                    target = 'fms_next_issue[%d][%d]' % (unit[1], context)
                else:
                    target = 'rcp_next_issue[%d]' % context
                self.flag(target, slots, self.unit_slot(unit))
            out()

        # result register
        out('  // RESULT')
        for field in range(9):
            table = tables.result[field]
            entries = {slot: source for slot, (source, context) in table.items()}
            texts = {source: self.source_text(source, False) for source in entries.values()}
            self.flag('result_load[%d]' % field, entries.keys(), 'slot')
            self.case_block('result_next[%d]' % field, entries, 'slot', texts)
        terms = ["slot == %d'd%d && current_valid[%d]" % (bits, s, c)
                 for s, c in sorted(tables.result_valid.items())]
        out('  assign result_valid_next = %s;' % ' || '.join(terms))
        out()
        out('endmodule')
        return '\n'.join(self.lines) + '\n'

    def emit_word(self, index):
        """Load flag and data of one word; a factor word may take one of two fields by direction."""
        by_slot = defaultdict(dict)
        for (slot, condition), source in self.tables.write[index].items():
            by_slot[slot][condition] = source
        plain, directed = [], []
        entries, texts = {}, {}
        for slot, choices in sorted(by_slot.items()):
            if None in choices or set(choices) == {0, 1}:
                plain.append(slot)
            else:
                directed.append((slot, next(iter(choices))))
            if set(choices) == {0, 1} and choices[0] != choices[1]:
                key = ('direction', choices[0], choices[1])
                texts[key] = 'direction ? %s : %s' % (self.source_text(choices[1], False),
                                                      self.source_text(choices[0], False))
            else:
                key = next(iter(choices.values()))
                texts[key] = self.source_text(key, False)
            entries[slot] = key
        conditions = {slot: ('direction' if condition else '!direction') for slot, condition in directed}
        self.flag('word_load[%d]' % index, plain + [slot for slot, condition in directed], 'slot', conditions)
        self.lines.pop()
        self.case_block('word_next[%d]' % index, entries, 'slot', texts)

    def emit_select(self, target, table, slot_signal):
        width = self.cells + 2
        index = {('register',): 0, ('rcp',): self.cells + 1}
        for c in range(self.cells):
            index[('fms', c)] = c + 1
        entries = {slot: index[select] for slot, select in table.items()}
        by_bit = defaultdict(list)
        for slot, bit in entries.items():
            by_bit[bit].append(slot)
        for bit in range(width):
            self.flag('%s[%d]' % (target, bit), by_bit.get(bit, []), slot_signal)


# REPORT

def report(tables, bound):
    schedule = tables.schedule
    graph = schedule.graph
    pools = Counter(word['pool'] for word in tables.words)
    print('latency %d cycles (dependency bound %d), interval %d' % (schedule.latency, bound, graph.interval))
    print('words %d (%s)' % (len(tables.words), ', '.join(
        '%s %d' % ('file' if pool == ('file',) else 'pivot cell %d' % pool[1], count)
        for pool, count in sorted(pools.items()))))
    widths = []
    for port in sorted(tables.fetch, key=str):
        widths.append('%s:%d' % ('.'.join(str(p) for p in port), len(tables.fetch_sources(port))))
    print('fetch inputs %s' % ' '.join(widths))
    writes = Counter(len(set(table.values())) for table in tables.write.values())
    print('word write inputs %s' % ' '.join('%dx%d' % (n, k) for n, k in sorted(writes.items())))
    print('cost %d' % tables.cost())


def main():
    parser = argparse.ArgumentParser(description='Modulo schedule of the message tile.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--steps', type=int, default=2000)
    parser.add_argument('--output', default=OUTPUT_PATH)
    parser.add_argument('--check', action='store_true', help='compare with the committed RTL instead of writing it')
    arguments = parser.parse_args()

    package = read_package()
    graph = Graph(package)
    generator = random.Random(arguments.seed)
    schedule, bound = shortest_schedule(graph, generator, attempts=20)
    schedule, tables = improve(schedule, generator, arguments.steps, tries=1)
    tables = build_tables(schedule, generator, tries=40)
    simulate(tables)
    report(tables, bound)
    text = Emitter(tables).emit()
    if arguments.check:
        with open(arguments.output) as committed:
            if committed.read() != text:
                raise SystemExit('%s differs from the generator output' % arguments.output)
    else:
        with open(arguments.output, 'w') as output:
            output.write(text)
    latency = package.get('TILE_LATENCY')
    if latency is not None and latency != schedule.latency:
        raise SystemExit('TILE_LATENCY is %d in the package, the schedule gives %d' % (latency, schedule.latency))


if __name__ == '__main__':
    main()
