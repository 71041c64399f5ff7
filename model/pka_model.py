# Honeyeater-PKA reference model

from dataclasses import dataclass, field

DIGIT_BITS = 16
DIGIT_MASK = (1 << DIGIT_BITS) - 1
WORDS_MIN = 4
WORDS_MAX = 32
EXPLEN_MAX = 2112
WINDOW_WORDS = 66
LANES = 4


class ModelError(ValueError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def digit_count(words):
    return 4 * words + 2


def to_digits(value, count):
    check(0 <= value < 1 << (DIGIT_BITS * count), f"value does not fit in {count} digits")
    return [(value >> (DIGIT_BITS * k)) & DIGIT_MASK for k in range(count)]


def from_digits(digits):
    value = 0
    for digit in reversed(digits):
        value = (value << DIGIT_BITS) | digit
    return value


# Firmware values

def mprime(modulus):
    check(modulus > 0 and modulus % 2 == 1, "modulus must be odd")
    return -pow(modulus, -1, 1 << DIGIT_BITS) & DIGIT_MASK


def prescaled(modulus):
    return mprime(modulus) * modulus


def r_squared(modulus, words):
    return pow(2, 2 * DIGIT_BITS * digit_count(words), modulus)


@dataclass
class Operands:
    words: int
    explen: int
    modulus: int
    mprime: int
    mtilde: int
    r2: int
    exponent: int
    base: int


def firmware_operands(words, explen, modulus, exponent, base):
    return Operands(words, explen, modulus, mprime(modulus), prescaled(modulus),
                    r_squared(modulus, words), exponent, base)


def check_operands(op):
    check(WORDS_MIN <= op.words <= WORDS_MAX, f"w = {op.words} is outside {WORDS_MIN}..{WORDS_MAX}")
    check(1 <= op.explen <= EXPLEN_MAX, f"explen = {op.explen} is outside 1..{EXPLEN_MAX}")
    check(op.modulus % 2 == 1, "modulus must be odd")
    check(op.modulus < 1 << (64 * op.words), f"modulus does not fit in {op.words} words")
    check(0 <= op.mprime <= DIGIT_MASK, "m' must be one digit")
    check((op.mprime * op.modulus + 1) & DIGIT_MASK == 0, "m' is not -M^-1 mod 2^16")
    check(op.mtilde == op.mprime * op.modulus, "M~ is not m' * M")
    check(0 <= op.exponent < 1 << (32 * WINDOW_WORDS), "exponent does not fit in the window")


# Montgomery multiplication

def montgomery(a, b, mtilde):
    """Word-level recurrence on digit lists, no final subtraction."""
    s = len(mtilde)
    bound = 2 * from_digits(mtilde)
    check(from_digits(a) < bound, "operand A is not below 2M~")
    check(from_digits(b) < bound, "operand B is not below 2M~")

    t = [0] * s
    for i in range(s):
        q = (t[0] + a[i] * b[0]) & DIGIT_MASK
        following = [0] * s
        carry = 0
        for j in range(s):
            total = t[j] + a[i] * b[j] + q * mtilde[j] + carry
            if j == 0:
                check(total & DIGIT_MASK == 0, f"iteration {i} leaves a nonzero low digit (m' or M~ wrong)")
            else:
                following[j - 1] = total & DIGIT_MASK
            carry = total >> DIGIT_BITS
        check(carry <= DIGIT_MASK, f"iteration {i} overflows {s} digits")
        following[s - 1] = carry
        t = following

    check(from_digits(t) < bound, "product is not below 2M~")
    return t


# Modular exponentiation

@dataclass
class Run:
    result: int = 0
    z: int = 0
    d: int = 0
    borrow: bool = False
    products: list = field(default_factory=list)


def modexp(op, self_check=True):
    check_operands(op)
    s = digit_count(op.words)
    mtilde = to_digits(op.mtilde, s)
    run = Run()

    def multiply(label, a, b):
        product = montgomery(a, b, mtilde)
        run.products.append((label, from_digits(product)))
        return product

    # Convert into the Montgomery domain
    r2 = to_digits(op.r2, s)
    ladder = [None, None]
    ladder[1] = multiply("R1 = Mont(R^2, x)", r2, to_digits(op.base, s))
    ladder[0] = multiply("R0 = Mont(R^2, 1)", r2, to_digits(1, s))

    # Run the ladder, both products every bit
    for position in range(op.explen - 1, -1, -1):
        bit = (op.exponent >> position) & 1
        ladder[1 - bit] = multiply(f"bit {position}: R{1 - bit} = Mont(R{1 - bit}, R{bit})",
                                   ladder[1 - bit], ladder[bit])
        ladder[bit] = multiply(f"bit {position}: R{bit} = Mont(R{bit}, R{bit})",
                               ladder[bit], ladder[bit])

    # Leave the domain with one digit to spare
    y = multiply("Y = Mont(R0, 2^16)", ladder[0], to_digits(1 << DIGIT_BITS, s))
    check(from_digits(y) <= op.mtilde + 1, "Y is above M~ + 1")

    # Reduce once with the plain modulus
    q = (op.mprime * y[0]) & DIGIT_MASK
    m = to_digits(op.modulus, s)
    z = [0] * s
    carry = 0
    for j in range(s):
        total = y[j] + q * m[j] + carry
        if j == 0:
            check(total & DIGIT_MASK == 0, "reduction step leaves a nonzero low digit")
        else:
            z[j - 1] = total & DIGIT_MASK
        carry = total >> DIGIT_BITS
    check(carry <= DIGIT_MASK, "reduction step overflows")
    z[s - 1] = carry
    run.z = from_digits(z)
    check(run.z < 2 * op.modulus, "Z is not below 2M")

    # Subtract M whatever the borrow
    d = [0] * s
    borrow = 0
    for j in range(s):
        difference = z[j] - m[j] - borrow
        d[j] = difference & DIGIT_MASK
        borrow = 1 if difference < 0 else 0
    run.d = from_digits(d)
    run.borrow = bool(borrow)
    run.result = run.z if run.borrow else run.d

    if self_check:
        exponent = op.exponent & ((1 << op.explen) - 1)
        expected = pow(op.base, exponent, op.modulus)
        check(run.result == expected, "result differs from x^e mod M")
    return run


# Masked SRAM bank

BANK_WORDS = 256
WORD_MASK = (1 << 64) - 1


class MaskedBank:
    """Holds every word XORed with the bank's current mask, as the SRAM does."""

    def __init__(self, mask=0):
        self.mask = mask & WORD_MASK
        self.stored = [0] * BANK_WORDS

    def write(self, address, value):
        self.stored[address] = (value ^ self.mask) & WORD_MASK

    def read(self, address):
        return self.stored[address] ^ self.mask

    def erase(self, new_mask):
        # Commit the new mask first, so that the erase stores zero under it
        self.mask = new_mask & WORD_MASK
        for address in range(BANK_WORDS):
            self.write(address, 0)


def erase_cycles():
    """Cycles from the release of the engine reset, or an accepted abort, to READY, with the random words in time."""
    flush = 16
    commit = 1
    erase = BANK_WORDS
    return flush + commit + erase


# Cycle model

def timing_constants(lanes=LANES):
    # Pipeline figures of the RTL, checked by the testbench through vector word 3
    check(lanes in (2, 4), f"no pipeline exists for {lanes} lanes")
    constants = {
        "min_iteration": 11,
        "distance_odd": 10,
        "distance_even": 11,
        "prologue": 1,
        "pass_overhead": 3,
        "exponent_words": 33,
        "subtract_overhead": 7,
        "start_edge": 1,
        "fixed_drain": None,
    }

    # Two lanes take a word in two slots, which leaves the same drain at every w.
    if lanes == 2:
        constants["fixed_drain"] = 8
    return constants


def iteration_cycles(words, lanes=LANES):
    s = digit_count(words)
    return max(-(-s // lanes) + 3, timing_constants(lanes)["min_iteration"])


def drain_cycles(words, lanes=LANES):
    constants = timing_constants(lanes)
    if constants["fixed_drain"] is not None:
        return constants["fixed_drain"]
    n = iteration_cycles(words, lanes)
    distance = constants["distance_odd"] if n % 2 else constants["distance_even"]
    return distance + 1 + words - n


def multiplication_cycles(words, lanes=LANES):
    n = iteration_cycles(words, lanes)
    return timing_constants(lanes)["prologue"] + digit_count(words) * n + drain_cycles(words, lanes)


def pass_cycles(words, first=False):
    constants = timing_constants()
    bank_k_words = (3 if first else 2) * (words + 1)
    return 2 * max(bank_k_words, constants["exponent_words"]) + constants["pass_overhead"]


def bit_cycles(words, lanes=LANES):
    return 2 * (multiplication_cycles(words, lanes) + pass_cycles(words))


def run_cycles(words, explen, lanes=LANES):
    """Cycles from the clk edge that accepts START to the edge at which BUSY falls, no RNG waits."""
    constants = timing_constants(lanes)
    multiplication = multiplication_cycles(words, lanes)
    conversion = 2 * multiplication + pass_cycles(words, first=True) + pass_cycles(words)
    ladder = explen * bit_cycles(words, lanes)
    leaving = multiplication
    reduction = constants["prologue"] + 2 * iteration_cycles(words, lanes) + drain_cycles(words, lanes)
    subtraction = 2 * words + constants["subtract_overhead"]
    return constants["start_edge"] + conversion + ladder + leaving + reduction + subtraction
