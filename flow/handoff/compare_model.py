#!/usr/bin/env python3
# rawc timing model against the block
import argparse
import re
import sys

LIMIT = 0.01


def fail(message):
    print(f"compare_model: FAILED, {message}")
    sys.exit(1)


def read_table(path, columns):
    """Rows of a timing table, keyed by their text columns."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != columns:
        fail(f"{path}: unexpected header {lines[:1]}")
    names = len(columns) - sum(1 for column in columns if column in ("slack", "arc", "span", "early", "late"))
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            values = [float(field) for field in fields[names:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: cannot parse {line!r}")
        key = tuple(fields[:names])
        if key in rows:
            fail(f"{path}:{number}: {' '.join(key)} given twice")
        rows[key] = values
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model's port arcs with the block's timing.")
    parser.add_argument("folder", help="hand-off build folder")
    parser.add_argument("comparison", help="corner, with the mode in front where it is not func (shift_slow, bist_fast)")
    options = parser.parse_args()
    if not re.fullmatch(r"((shift|bist)_)?(slow|fast)", options.comparison):
        fail(f"no comparison is named {options.comparison}")
    stem = f"{options.folder}/%s_{options.comparison}_%s.txt"

    # Compare every port check, as the arc that the model stands for
    block = read_table(stem % ("ports", "block"), ["port", "check", "clock", "slack", "arc", "span"])
    model = read_table(stem % ("ports", "model"), ["port", "check", "clock", "slack", "arc", "span"])
    if set(block) != set(model):
        only = sorted(set(block) ^ set(model))
        fail(f"{len(only)} checks are in one table only, first {' '.join(only[0])}")
    failed = 0
    worst = (0.0, None)
    for key in sorted(block):
        arc_block, span = block[key][1], block[key][2]
        difference = model[key][1] - arc_block
        share = abs(difference) / span if span > 0 else float("inf")
        if share > worst[0]:
            worst = (share, key, difference)
        if share > LIMIT:
            failed += 1
            print(f"FAIL  {' '.join(key)}: model {model[key][1]:.4f} ns, block {arc_block:.4f} ns, "
                  f"{difference * 1000:+.1f} ps of a {span:.3f} ns span")
    ports = len({key[0] for key in block})
    print(f"compare_model: {options.comparison}: {len(block)} checks on {ports} ports, "
          f"worst {worst[0] * 100:.2f}% ({' '.join(worst[1])}, {worst[2] * 1000:+.1f} ps)")

    # Compare the clock insertion delay, earliest and latest sink
    # Both are held to 1% of the clock's latest insertion delay, since the
    # earliest sinks are the macro clock pins on their short branches, where a
    # few picoseconds of slew make more than 1% of the branch itself.
    block = read_table(stem % ("latency", "block"), ["clock", "edge", "early", "late"])
    model = read_table(stem % ("latency", "model"), ["clock", "edge", "early", "late"])
    if set(block) != set(model) or not {key[0] for key in block} >= {"clk_pix", "clk_link"}:
        fail(f"the insertion delays cover {sorted(block)} in the block and {sorted(model)} in the model")
    for key in sorted(block):
        for index, side in enumerate(("early", "late")):
            share = abs(model[key][index] - block[key][index]) / block[key][1]
            verdict = "PASS" if share <= LIMIT else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict}  {' '.join(key)} insertion, {side}: model {model[key][index]:.4f} ns, "
                  f"block {block[key][index]:.4f} ns ({share * 100:.2f}% of the late insertion)")

    if failed:
        fail(f"{failed} figures differ by more than {LIMIT * 100:.0f}%")
    print(f"compare_model: {options.comparison}: passed")


if __name__ == "__main__":
    main()
