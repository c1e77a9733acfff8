#!/usr/bin/env python3
"""Compare the 1.0 gates that the ECO removed with those that the frozen table excepts."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with the [frozen] table")
    parser.add_argument("patch", help="summary of the ECO patch, with one 'removed NAME' line a gate")
    args = parser.parse_args()
    try:
        listed = set(tomllib.load(open(args.config, "rb"))["frozen"]["except"])
        removed = {line.split(None, 1)[1].strip() for line in open(args.patch) if line.startswith("removed ")}
    except (OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"eco removed: FAIL, cannot read the lists: {error}")
        return 1
    if not removed:
        print(f"eco removed: FAIL, {args.patch} lists no removed gate")
        return 1
    print(f"eco removed: {len(removed)} gates removed, {len(listed)} excepted, "
          f"{len(removed - listed)} not excepted, {len(listed - removed)} excepted but kept")
    for name in sorted(removed - listed):
        print(f"eco removed: {name} removed but not excepted")
    for name in sorted(listed - removed):
        print(f"eco removed: {name} excepted but not removed")
    return 0 if removed == listed else 1


if __name__ == "__main__":
    sys.exit(main())
