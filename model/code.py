# Extended Gold code and its jump-ahead

CHIPS = 8192
PERIOD = 8191
WIDTH = 13
MASK = (1 << WIDTH) - 1

TAPS_A = (13, 4, 3, 1)
TAPS_B = (13, 12, 10, 9)
SEED_A = 0x0001
SEED_B = 0x1FFF


def feedback(state, taps):
    bit = 0
    for tap in taps:
        bit ^= (state >> (tap - 1)) & 1
    return bit


def step(state, taps):
    return ((state << 1) & MASK) | feedback(state, taps)


def output(state):
    return (state >> 12) & 1


# One-step matrices over GF(2), stored as 13 columns: column j is the
# image of the state with only bit j set.

def step_matrix(taps):
    return [step(1 << j, taps) for j in range(WIDTH)]


def apply(matrix, state):
    result = 0
    for j in range(WIDTH):
        if (state >> j) & 1:
            result ^= matrix[j]
    return result


def multiply(left, right):
    return [apply(left, column) for column in right]


def identity():
    return [1 << j for j in range(WIDTH)]


def power_table(taps):
    table = [step_matrix(taps)]
    for _ in range(1, WIDTH):
        table.append(multiply(table[-1], table[-1]))
    return table


POWERS_A = power_table(TAPS_A)
POWERS_B = power_table(TAPS_B)


def jump(k):
    # Square-and-multiply as the generator does it, bit 0 of k first
    steps = k % PERIOD
    state_a = SEED_A
    state_b = SEED_B
    for i in range(WIDTH):
        if (steps >> i) & 1:
            state_a = apply(POWERS_A[i], state_a)
            state_b = apply(POWERS_B[i], state_b)
    return state_a, state_b


def _walk():
    states = []
    state_a = SEED_A
    state_b = SEED_B
    for _ in range(PERIOD):
        states.append((state_a, state_b))
        state_a = step(state_a, TAPS_A)
        state_b = step(state_b, TAPS_B)
    return states


STATES = _walk()
CHIP_BITS = [output(a) ^ output(b) for a, b in STATES] + [0]


def states(k):
    return STATES[k % PERIOD]


def chip(k):
    return CHIP_BITS[k % CHIPS]


def chip_sign(k):
    return 1 - 2 * CHIP_BITS[k % CHIPS]
