#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coupling_screen import EARLY_FACTOR, LATE_FACTOR, SHARE_LIMIT, read_spef, write_scaled


def main():
    parser = argparse.ArgumentParser(description="copies of a SPEF with the coupling of the nets over the share "
                                     "limit at the late and early switching factors")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()

    design, scale, names, nets, problems = read_spef(arguments.spef)
    if problems or not nets:
        print(f"FAIL coupling copies: {arguments.spef} has {len(problems)} problems"
              f"{': ' + problems[0] if problems else ''}")
        return 1
    listed = {key for key, net in nets.items() if net.share() > SHARE_LIMIT}
    if not listed:
        print(f"FAIL coupling copies: no net of {arguments.spef} is over the share limit {SHARE_LIMIT}")
        return 1
    write_scaled(arguments.spef, arguments.late, nets, scale, LATE_FACTOR, listed)
    write_scaled(arguments.spef, arguments.early, nets, scale, EARLY_FACTOR, listed)
    print(f"coupling copies: {len(listed)} of {len(nets)} nets over the share limit {SHARE_LIMIT}, "
          f"at factors {LATE_FACTOR:g} and {EARLY_FACTOR:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
