#!/usr/bin/env python3
"""Files of speed grade 1232 derived from release 1.0's and 1.1's.

grade.py sdc func|shift SOURCE TARGET   a mode SDC at the grade's period
grade.py design SOURCE TARGET           the grade's design file from release 1.1's
"""
import json
import sys

PERIOD_NS = 0.811688

# Each edit must match exactly as often as given, so that a changed source stops the script.
SDC_EDITS = {
    "func": [
        ("create_clock -name core_clk -period 892.857 ", "create_clock -name core_clk -period 811.688 ", 1),
        ("set_max_delay 890 ", "set_max_delay 810 ", 5),
        ("# the tester.\n", "# the tester at release 1.1's period, and the grade keeps those budgets.\n", 1),
    ],
    "shift": [
        ("set_max_delay 890 ", "set_max_delay 810 ", 4),
    ],
}


def fail(message):
    sys.exit(f"grade: {message}")


def write_sdc(mode, source, target):
    with open(source) as handle:
        text = handle.read()
    for old, new, count in SDC_EDITS[mode]:
        found = text.count(old)
        if found != count:
            fail(f"{source} holds {old.strip()!r} {found} times, not {count}")
        text = text.replace(old, new)
    first, rest = text.split("\n", 1)
    if not first.startswith("source "):
        fail(f"{source} does not begin with the sign-off helpers")
    header = f"# Written by grade1232/grade.py from {source} at the grade's period.\n"
    with open(target, "w") as handle:
        handle.write(first + "\n\n" + header + rest)


def write_design(source, target):
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        fail(f"{source} does not give core_clk as its first clock")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["flow"] = {"config": "grade1232/config.mk", "sdc": ["grade1232/func.sdc"]}
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] == "sdc" and arguments[1] in SDC_EDITS:
        write_sdc(*arguments[1:])
    elif len(arguments) == 3 and arguments[0] == "design":
        write_design(*arguments[1:])
    else:
        fail("usage: grade.py sdc func|shift SOURCE TARGET, or grade.py design SOURCE TARGET")


if __name__ == "__main__":
    main()
