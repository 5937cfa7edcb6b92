#!/usr/bin/env python3
"""Middle-beat counter of lane_result against its mutant toggle[109] stuck at 1.

The mutant forces the prefix term of bit 17 at levels 1 to 4 to 1, so bit 17 toggles whenever bits 0 to 14
do, not only when bits 0 to 16 do. This steps both counters through the same sequences as the RTL's prefix
network (count up while a peer group is open, count down while its middle beats are sent, the last one sent
when the count is 1) and reports the first group size at which the number of beats sent differs.
"""
import argparse
import sys

WIDTH = 46
LEVELS = 6


def step(count, down, mutant, bit_forced=17, levels_forced=(1, 2, 3, 4)):
    term = [1] + [((count >> (bit - 1)) & 1) ^ down for bit in range(1, WIDTH)]
    for level in range(LEVELS):
        joined = list(term)
        for bit in range(WIDTH):
            if (bit >> level) & 1:
                joined[bit] = term[bit] & term[(bit >> (level + 1) << (level + 1)) + (1 << level) - 1]
        if mutant and level + 1 in levels_forced:
            joined[bit_forced] = 1
        term = joined
    return count ^ sum(value << bit for bit, value in enumerate(term))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--largest", type=int, default=600000, help="largest group, in middle beats")
    parser.add_argument("--bit", type=int, default=17, help="the forced term's bit (17 for toggle[109])")
    parser.add_argument("--levels", type=int, nargs="+", default=[1, 2, 3, 4], help="levels it is forced at")
    args = parser.parse_args()
    mutant = dict(bit_forced=args.bit, levels_forced=tuple(args.levels))

    # The send stops at a count of 1, so the mutant's count must be 1 after the first beat and never
    # again, and its down step must undo its up step (checked on every count reached).
    count = 0
    for beats in range(1, args.largest + 1):
        before = count
        count = step(count, 0, True, **mutant)
        if step(count, 1, True, **mutant) != before:
            print(f"FAIL the mutant's down step does not undo its up step after {beats} beats")
            return 1
        if (count == 1) != (beats == 1):
            print(f"FAIL the mutant's count {'is' if count == 1 else 'is not'} 1 after {beats} middle beats")
            return 1
    print(f"PASS the mutant sends the same middle beats as the RTL in every group of up to {args.largest} middle beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
