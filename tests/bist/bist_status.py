#!/usr/bin/env python3
"""Decode the BIST_STATUS that the testbench printed and compare it with the planted fault."""

import argparse
import re
import sys

# Order of the fail bits [11:2] of BIST_STATUS
SRAMS = [f"gen_bank[{bank}].u_bank.u_way{way}.u_macro" for bank in range(4) for way in range(2)] + [
    "u_replay_queue.u_store.u_macro",
    "u_fault_buffer.u_store.u_macro",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--expect", required=True, help="the SRAM instance that holds the planted fault")
    args = parser.parse_args()

    if args.expect not in SRAMS:
        sys.exit(f"{args.expect} is not one of the ten SRAM instances")

    with open(args.log) as handle:
        text = handle.read()
    found = re.findall(r"BIST_STATUS ([0-9a-fA-FxXzZ]{3})", text)
    if not found:
        sys.exit("BIST FAULT CASE FAIL: the testbench printed no BIST_STATUS")
    if "BENCH PASS" in text:
        sys.exit("BIST FAULT CASE FAIL: the run passed with a fault planted")

    word = found[0]
    try:
        status = int(word, 16)
    except ValueError:
        sys.exit(f"BIST FAULT CASE FAIL: BIST_STATUS {word} holds unknown bits")
    failing = [name for index, name in enumerate(SRAMS) if status >> (2 + index) & 1]
    print(f"BIST_STATUS {word}: done {status & 1}, any fail {status >> 1 & 1}, "
          f"failing: {', '.join(failing) or 'none'}")

    if status & 3 != 3 or failing != [args.expect]:
        sys.exit(f"BIST FAULT CASE FAIL: expected done, any fail and {args.expect} alone")
    print(f"BIST FAULT CASE PASS: the BIST names {args.expect} and nothing else")


if __name__ == "__main__":
    main()
