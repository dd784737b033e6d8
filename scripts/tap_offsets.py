"""Clock skew of clk split by tree level, from the slow and fast files of tap_arrivals.tcl."""

import argparse
import statistics
import sys


def tcl_words(line):
    words, index = [], 0
    while index < len(line):
        if line[index] == " ":
            index += 1
        elif line[index] == "{":
            depth, end = 1, index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[index + 1:end - 1])
            index = end
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            words.append(line[index:end])
            index = end
    return words


def read_arrivals(path):
    registers = {}
    with open(path) as lines:
        for line in lines:
            words = tcl_words(line.strip())
            if len(words) != 14:
                sys.exit(f"{path}: cannot read line {line.strip()[:80]}")
            stages = [(words[k], words[k + 1], float(words[k + 2]), float(words[k + 3]))
                      for k in (2, 6, 10)]
            registers[words[0]] = (float(words[1]), stages)
    if len(registers) < 1000:
        sys.exit(f"{path}: only {len(registers)} registers")
    return registers


def spread(values):
    return min(values), max(values), max(values) - min(values)


def summary(label, registers):
    late = [arrival for arrival, _ in registers.values()]
    branch = {stages[2][0]: stages[2][2] for _, stages in registers.values()}
    tap = {stages[1][0]: stages[1][2] - stages[2][2] for _, stages in registers.values()}
    below = [arrival - stages[1][2] for arrival, stages in registers.values()]
    print(f"{label}: registers %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" %
          (*spread(late)[:2], spread(late)[2], statistics.mean(late)))
    print(f"{label}: second-level branch outputs %.1f to %.1f ps (%.1f)" % spread(list(branch.values())))
    print(f"{label}: branch output to tap output %.1f to %.1f ps (%.1f)" % spread(list(tap.values())))
    print(f"{label}: tap output to register %.1f to %.1f ps (%.1f)" % spread(below))


def tap_table(slow, fast):
    slow_mean = statistics.mean(arrival for arrival, _ in slow.values())
    fast_mean = statistics.mean(arrival for arrival, _ in fast.values())
    taps = {}
    for pin, (_, stages) in fast.items():
        taps.setdefault(stages[1][0], []).append(pin)
    rows = []
    for tap, pins in taps.items():
        stages = fast[pins[0]][1]
        rows.append((statistics.mean(fast[pin][0] for pin in pins) - fast_mean,
                     statistics.mean(slow[pin][0] for pin in pins) - slow_mean,
                     tap, len(pins), stages[1][1].replace("_ASAP7_75t_L", ""), stages[2][0],
                     stages[2][2], stages[1][2] - stages[2][2]))
    print("tap offset FF, SS (ps), tap, registers, cell, branch, branch output FF, to tap output FF")
    for row in sorted(rows):
        print("%6.1f %6.1f  %-18s %4d  %-8s %-18s %6.1f %5.1f" % row)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--taps", action="store_true", help="print every tap's offset")
    arguments = parser.parse_args()
    slow, fast = read_arrivals(arguments.slow), read_arrivals(arguments.fast)
    if slow.keys() != fast.keys():
        sys.exit("the slow and fast files name different registers")
    summary("SS", slow)
    summary("FF", fast)
    if arguments.taps:
        tap_table(slow, fast)


if __name__ == "__main__":
    main()
