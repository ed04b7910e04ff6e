#!/usr/bin/env python3
# ============================================================================
# views_top_bad_lef.py: abstract LEF with one pin taken out
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    name = re.escape(args.pin)
    pattern = re.compile(rf"^[ \t]*PIN {name}[ \t]*\n.*?^[ \t]*END {name}[ \t]*\n", re.S | re.M)
    bad, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"{args.lef} holds {count} pins named {args.pin}, not one")

    with open(args.out, "w") as out:
        out.write(bad)
    print(f"{args.out}: {args.lef} without pin {args.pin}")


if __name__ == "__main__":
    main()
