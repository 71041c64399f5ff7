#!/usr/bin/env python3
# Reference model self-test

import argparse
import random
import sys
from pathlib import Path

import pka_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
VECTORS = CASES_DIR / "modexp.hex"
CASE_LIST = CASES_DIR / "modexp_cases.txt"
RECORDS = 48


def expect_rejection(description, action):
    try:
        action()
    except model.ModelError as error:
        print(f"  rejected {description}: {error}")
        return
    raise AssertionError(f"{description} was accepted")


def test_random_moduli():
    rng = random.Random(256320)
    for words, explen, count in ((4, 64, 4), (5, 64, 4), (32, 8, 2)):
        for _ in range(count):
            modulus = rng.getrandbits(64 * words) | (1 << (64 * words - 1)) | 1
            exponent = rng.getrandbits(explen)
            base = rng.randrange(modulus)
            op = model.firmware_operands(words, explen, modulus, exponent, base)
            run = model.modexp(op)
            assert run.result == pow(base, exponent, modulus)
            assert len(run.products) == 2 * explen + 3
        print(f"  {64 * words}-bit: {count} runs equal pow()")


def test_short_modulus_padded():
    rng = random.Random(7)
    modulus = rng.getrandbits(200) | 1
    op = model.firmware_operands(4, 16, modulus, 0xBEEF, rng.randrange(modulus))
    assert model.modexp(op).result == pow(op.base, 0xBEEF, modulus)
    print("  200-bit modulus in w = 4 equals pow()")


def test_bounds():
    for words in (4, 5, 32):
        s = model.digit_count(words)
        modulus = (1 << (64 * words)) - 1
        mtilde = model.prescaled(modulus)
        assert 4 * mtilde < 1 << (model.DIGIT_BITS * s)

        # Feed the largest operands
        largest = model.to_digits(2 * mtilde - 1, s)
        product = model.from_digits(model.montgomery(largest, largest, model.to_digits(mtilde, s)))
        assert product < 2 * mtilde

        # Leave the domain from the largest value
        y = model.montgomery(largest, model.to_digits(1 << model.DIGIT_BITS, s), model.to_digits(mtilde, s))
        assert model.from_digits(y) <= mtilde + 1
        print(f"  w = {words}: 4M~ < R, product below 2M~, Y <= M~ + 1")

    op = model.firmware_operands(4, 8, (1 << 256) - 1, 0xA5, (1 << 256) - 2)
    run = model.modexp(op)
    assert run.z < 2 * op.modulus and run.result < op.modulus
    print("  Z < 2M and result < M at M = 2^256 - 1")


def test_rejects_bad_inputs():
    rng = random.Random(99)
    modulus = rng.getrandbits(256) | (1 << 255) | 1
    good = model.firmware_operands(4, 8, modulus, 0xC3, rng.randrange(modulus))
    model.modexp(good)

    def altered(**changes):
        values = dict(vars(good))
        values.update(changes)
        return model.Operands(**values)

    expect_rejection("even modulus", lambda: model.mprime(modulus - 1))
    expect_rejection("even modulus in a run", lambda: model.modexp(altered(modulus=modulus - 1)))
    expect_rejection("wrong m'", lambda: model.modexp(altered(mprime=good.mprime ^ 2)))
    wrong = model.to_digits((good.mprime ^ 2) * modulus, 18)
    expect_rejection("M~ from a wrong m' in the recurrence",
                     lambda: model.montgomery(model.to_digits(good.r2, 18), model.to_digits(good.base, 18), wrong))
    expect_rejection("wrong R^2", lambda: model.modexp(altered(r2=good.r2 ^ 1)))
    expect_rejection("w = 3", lambda: model.modexp(altered(words=3)))
    expect_rejection("explen 2113", lambda: model.modexp(altered(explen=2113)))
    expect_rejection("modulus wider than w", lambda: model.modexp(altered(modulus=modulus << 64 | 1)))
    expect_rejection("operand above 2M~",
                     lambda: model.montgomery(model.to_digits(2 * good.mtilde, 18),
                                              model.to_digits(1, 18), model.to_digits(good.mtilde, 18)))


def test_cycle_model():
    assert model.iteration_cycles(32) == 36
    assert model.iteration_cycles(4) == model.timing_constants()["min_iteration"]
    figure = model.bit_cycles(32)
    assert figure <= 9700, f"bit cycles {figure} above the specification's limit 9,700"
    for words in range(model.WORDS_MIN, model.WORDS_MAX + 1):
        assert model.run_cycles(words, 2) - model.run_cycles(words, 1) == model.bit_cycles(words)
        assert model.drain_cycles(words) >= 0
    expect_rejection("a cycle count at three lanes", lambda: model.run_cycles(32, 2, lanes=3))
    print(f"  w = 32: N = 36, {figure} cycles per bit")

    # Check the two-lane schedule
    assert model.iteration_cycles(32, lanes=2) == 68
    assert model.run_cycles(32, 6, lanes=2) - model.run_cycles(32, 2, lanes=2) == 4 * model.bit_cycles(32, lanes=2)
    print(f"  two lanes, w = 32: N = 68, {model.bit_cycles(32, lanes=2)} cycles per bit")


def test_erase():
    bank = model.MaskedBank(mask=0x0123_4567_89AB_CDEF)
    for address in range(model.BANK_WORDS):
        bank.write(address, address * 0x1_0000_0001)
    new_mask = 0xFEDC_BA98_7654_3210
    bank.erase(new_mask)
    assert all(bank.read(address) == 0 for address in range(model.BANK_WORDS)), "an erased word reads nonzero"
    assert all(word == new_mask for word in bank.stored), "the erase stored a word that is not under the new mask"
    assert model.erase_cycles() == 273
    print(f"  erase: {model.BANK_WORDS} words read 0, READY after {model.erase_cycles()} cycles")


def read_vectors(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def window_value(record, start):
    value = 0
    for j in range(model.WINDOW_WORDS):
        value |= record[start + j] << (32 * j)
    return value


def test_vector_file(path=None):
    path = path or VECTORS
    words = read_vectors(path)
    assert len(words) == 512 * RECORDS, f"{len(words)} words, expected {512 * RECORDS}"
    entries = [line.split(maxsplit=3) for line in CASE_LIST.read_text().splitlines() if not line.startswith("#")]
    assert len(entries) == RECORDS
    exponents = {}

    for index in range(RECORDS):
        record = words[512 * index:512 * (index + 1)]
        w, explen, mprime, cycles = record[:4]
        modulus, mtilde, r2, exponent, base, result = (window_value(record, start)
                                                       for start in (16, 82, 148, 214, 280, 346))
        assert [int(field) for field in entries[index][:3]] == [index, w, explen], f"case {index}: list differs"
        assert not any(record[4:16]) and not any(record[412:]), f"case {index}: reserved words not 0"
        assert (mprime * modulus + 1) % (1 << 16) == 0, f"case {index}: m'"
        assert mtilde == mprime * modulus, f"case {index}: M~"
        assert r2 == pow(2, 32 * model.digit_count(w), modulus), f"case {index}: R^2"
        assert exponent < 1 << explen and base < modulus, f"case {index}: operand range"
        assert result == pow(base, exponent, modulus), f"case {index}: result"
        assert cycles == model.run_cycles(w, explen), f"case {index}: cycles"
        exponents[index] = exponent

    assert exponents[40] != exponents[7] and exponents[40].bit_length() == exponents[7].bit_length()
    print(f"  {path.name}: {RECORDS} records equal pow(), firmware values and cycle words checked")


def main():
    global VECTORS
    parser = argparse.ArgumentParser(description="Run the reference model self-test.")
    parser.add_argument("--vectors", type=Path, help="vector file to check instead of tests/cases/modexp.hex")
    VECTORS = parser.parse_args().vectors or VECTORS

    tests = [test_random_moduli, test_short_modulus_padded, test_bounds, test_rejects_bad_inputs,
             test_cycle_model, test_erase, test_vector_file]
    failures = 0
    for test in tests:
        print(f"{test.__name__}")
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"  FAIL: {type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
