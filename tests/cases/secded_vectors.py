#!/usr/bin/env python3
"""Write secded_vectors.hex: lines of outcome, decoded data and 72-bit word, in hex."""

import random
import sys
from pathlib import Path

CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def positions():
    found = []
    number = 3
    while len(found) < 64:
        if number & (number - 1):
            found.append(number)
        number += 1
    return found


POSITIONS = positions()


def check_bits(data):
    bits = 0
    for check in range(7):
        parity = 0
        for j, position in enumerate(POSITIONS):
            if position >> check & 1:
                parity ^= data >> j & 1
        bits |= parity << check
    return bits


def encode(data):
    word = data | check_bits(data) << 64
    return word | (bin(word).count("1") & 1) << 71


# the outcome and data expected with correction on
def decode(word):
    data = word & ((1 << 64) - 1)
    syndrome = (word >> 64 & 0x7F) ^ check_bits(data)
    odd = bin(word).count("1") & 1
    if syndrome == 0 and not odd:
        return CLEAN, data
    if not odd:
        return UNCORRECTABLE, data
    if syndrome & (syndrome - 1) == 0:
        return CORRECTED, data
    if syndrome in POSITIONS:
        return CORRECTED, data ^ 1 << POSITIONS.index(syndrome)
    return UNCORRECTABLE, data


def main():
    generator = random.Random(20)
    words = [0, (1 << 64) - 1, 1, 1 << 63, 0x5555_5555_5555_5555, 0xAAAA_AAAA_AAAA_AAAA]
    words += [1 << bit for bit in range(0, 64, 7)]
    while len(words) < 64:
        words.append(generator.getrandbits(64))
    received = [encode(data) for data in words]
    for data in words[:48]:
        flips = generator.choice([[generator.randrange(72)], [generator.randrange(64, 72)],
                                  generator.sample(range(72), 2), generator.sample(range(72), 3)])
        word = encode(data)
        for bit in flips:
            word ^= 1 << bit
        received.append(word)
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).with_suffix(".hex")
    lines = []
    for word in received:
        outcome, data = decode(word)
        lines.append(f"{outcome:01x}{data:016x}{word:018x}\n")
    target.write_text("".join(lines))


if __name__ == "__main__":
    main()
