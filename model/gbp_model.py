from collections import namedtuple

from gbp_fp import MINUS_ONE, MINUS_ZERO, ONE, fms, negate, rcp

GAUSSIAN_SIZE = 9
FACTOR_SIZE = 27
JOINT_SIZE = 6

# Gaussian index of each precision entry (i, j), i <= j < 3
GAUSSIAN_INDEX = {(0, 0): 3, (0, 1): 4, (0, 2): 5, (1, 1): 6, (1, 2): 7, (2, 2): 8}

CONSTANTS = {'ONE': ONE, 'MINUS_ONE': MINUS_ONE, 'MINUS_ZERO': MINUS_ZERO}

Operation = namedtuple('Operation', 'name kind a b c group')


def factor_index(i, j):
    """Position of F[i][j] (i <= j) in factor order."""
    if i > j:
        i, j = j, i
    return JOINT_SIZE + sum(JOINT_SIZE - row for row in range(i)) + (j - i)


def source_position(i, direction):
    """Factor variable that joint variable i reads."""
    return (i + 3) % JOINT_SIZE if direction else i


# OPERATION LIST
#
# Every value has a single-assignment name. Inputs are B<i> (source belief),
# MS<i> (message f->s), MD<i> (message f->d), E<i>.0 and J<i><j>.0 (the
# permuted factor). A write to a joint entry raises its version number. A
# leading '-' on an operand inverts its sign bit.

def build_operations():
    operations = []
    version = {}

    def current(key):
        return '%s.%d' % (key, version.get(key, 0))

    def write(key):
        version[key] = version.get(key, 0) + 1
        return current(key)

    def joint(i, j):
        return 'J%d%d' % (min(i, j), max(i, j))

    def eta(i):
        return 'E%d' % i

    # incoming message
    for i in range(GAUSSIAN_SIZE):
        operations.append(Operation('T%d' % i, 'fms', 'MS%d' % i, 'ONE', 'B%d' % i, 'incoming'))

    # source block
    for i in range(3):
        source = current(eta(i))
        operations.append(Operation(write(eta(i)), 'fms', 'T%d' % i, 'MINUS_ONE', source, 'source'))
    for (i, j), g in GAUSSIAN_INDEX.items():
        source = current(joint(i, j))
        operations.append(Operation(write(joint(i, j)), 'fms', 'T%d' % g, 'MINUS_ONE', source, 'source'))

    # pivot steps
    for k in range(3):
        operations.append(Operation('R%d' % k, 'rcp', current(joint(k, k)), None, None, 'reciprocal%d' % k))
        for m in range(k + 1, JOINT_SIZE):
            operations.append(Operation('L%d%d' % (k, m), 'fms', current(joint(k, m)), '-R%d' % k,
                                        'MINUS_ZERO', 'multiplier%d' % k))
        for m in range(k + 1, JOINT_SIZE):
            for n in range(m, JOINT_SIZE):
                pivot_row = current(joint(k, n))
                target = current(joint(m, n))
                operations.append(Operation(write(joint(m, n)), 'fms', 'L%d%d' % (k, m), pivot_row, target,
                                            'matrix%d' % k))
        for m in range(k + 1, JOINT_SIZE):
            pivot_eta = current(eta(k))
            target = current(eta(m))
            operations.append(Operation(write(eta(m)), 'fms', 'L%d%d' % (k, m), pivot_eta, target,
                                        'vector%d' % k))

    # new message, in Gaussian order
    new_names = [current(eta(3)), current(eta(4)), current(eta(5)),
                 current(joint(3, 3)), current(joint(3, 4)), current(joint(3, 5)),
                 current(joint(4, 4)), current(joint(4, 5)), current(joint(5, 5))]

    # change
    for i in range(GAUSSIAN_SIZE):
        operations.append(Operation('D%d' % i, 'fms', 'MD%d' % i, 'ONE', new_names[i], 'change'))

    return operations, new_names


OPERATIONS, NEW_MESSAGE_NAMES = build_operations()
CHANGE_NAMES = ['D%d' % i for i in range(GAUSSIAN_SIZE)]

assert sum(op.kind == 'fms' for op in OPERATIONS) == 82
assert sum(op.kind == 'rcp' for op in OPERATIONS) == 3


def message_inputs(belief_s, msg_fs, factor, msg_fd, direction):
    """Name-to-value map of the inputs of one message."""
    values = dict(CONSTANTS)
    for i in range(GAUSSIAN_SIZE):
        values['B%d' % i] = belief_s[i]
        values['MS%d' % i] = msg_fs[i]
        values['MD%d' % i] = msg_fd[i]
    for i in range(JOINT_SIZE):
        values['E%d.0' % i] = factor[source_position(i, direction)]
        for j in range(i, JOINT_SIZE):
            values['J%d%d.0' % (i, j)] = factor[factor_index(source_position(i, direction),
                                                             source_position(j, direction))]
    return values


def operand(values, name):
    if name.startswith('-'):
        return negate(values[name[1:]])
    return values[name]


def evaluate(values, operations=OPERATIONS):
    for op in operations:
        if op.kind == 'rcp':
            values[op.name] = rcp(operand(values, op.a))
        else:
            values[op.name] = fms(operand(values, op.a), operand(values, op.b), operand(values, op.c))
    return values


def message(belief_s, msg_fs, factor, msg_fd, direction):
    """New message and change of one directed message, as lists of 9 encodings."""
    values = evaluate(message_inputs(belief_s, msg_fs, factor, msg_fd, direction))
    return [values[name] for name in NEW_MESSAGE_NAMES], [values[name] for name in CHANGE_NAMES]


def fold(belief, change):
    """Destination belief after one change."""
    return [fms(change[i], MINUS_ONE, belief[i]) for i in range(GAUSSIAN_SIZE)]

