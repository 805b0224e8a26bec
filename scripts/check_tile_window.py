#!/usr/bin/env python3
"""Hold the steady power window of a sign-off configuration to the tile times of a bench run."""
import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulator log with a TILE_FIRST line for each tile")
    parser.add_argument("config", help="sign-off configuration whose [power] window is checked")
    parser.add_argument("--first", type=int, default=3, help="tile that opens the window, counted from 1")
    parser.add_argument("--last", type=int, default=8, help="tile that closes it")
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        sys.exit(f"tile-window: FAIL the bench run did not pass, see {args.log}")
    times = [float(value) for value in re.findall(r"^TILE_FIRST (\S+)$", text, re.MULTILINE)]
    if len(times) < args.last:
        sys.exit(f"tile-window: FAIL {len(times)} tiles in {args.log}, {args.last} needed")
    with open(args.config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    window = (power.get("from_ns"), power.get("to_ns"))
    expected = (times[args.first - 1], times[args.last - 1])
    print(f"tiles {args.first} to {args.last} start their output at {expected[0]:.3f} and {expected[1]:.3f} ns; "
          f"{args.config} has {window[0]} and {window[1]}")
    if any(value is None or abs(value - target) > 0.001 for value, target in zip(window, expected)):
        sys.exit("tile-window: FAIL the power window does not match the tile times")
    print("tile-window: PASS")


if __name__ == "__main__":
    main()
