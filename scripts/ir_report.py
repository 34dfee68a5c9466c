"""Static IR drop per rail from a sign-off run, with its feed points.

Reads the run's report.json (the ir check's items and figures), the voltage file that the run wrote for each rail
(ir/NET.voltage.csv), and the [power.sources] table of the configuration. Prints, for each rail, the drop that
sign-off found, the worst pin in the voltage file, and the feed points. It judges nothing that sign-off judges; it
fails when any of these cannot be read or do not agree on the rails.

Usage: ir_report.py SIGNOFF_OUT CONFIG.toml
"""
import csv
import json
import re
import sys
import tomllib


def fail(message):
    raise SystemExit(f"ir_report: FAIL: {message}")


def feed_points(config_path):
    """[power.sources] of a configuration or of the files it includes, paths counting from the project's root."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        sources.update(feed_points(path))
    return sources


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    out, config_path = sys.argv[1], sys.argv[2]
    try:
        with open(f"{out}/report.json") as handle:
            report = json.load(handle)
        sources = feed_points(config_path)
    except (OSError, ValueError) as error:
        fail(f"cannot read the run or the configuration: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{out}/report.json has no ir check with items")
    if not sources:
        fail(f"{config_path} and its included files have no [power.sources]")
    rails = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            fail(f"unparsed ir item: {item.get('name')!r}")
        number = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not number:
            fail(f"unparsed ir text: {item.get('text')!r}")
        rails[match.group(1)] = (float(number.group(1)), item["status"], item["text"])
    for rail in rails:
        if rail not in ("VDD", "VSS"):
            fail(f"rail {rail} is neither VDD nor VSS")
    if set(rails) != set(sources):
        fail(f"rails in the run {sorted(rails)} differ from the feed points' {sorted(sources)}")
    # The run's note gives the number of feed points of each rail; the table must be the one that the run read.
    counts = {}
    for note in check.get("notes", []):
        for rail, count in re.findall(r"(\w+) at the (\d+) points", note):
            counts[rail] = int(count)
    for rail in sources:
        if counts.get(rail) != len(sources[rail]):
            fail(f"the run fed {rail} at {counts.get(rail)} points, the configuration lists {len(sources[rail])}")
    print(f"ir_report: run {out}, verdict of the ir check: {check['status']}")
    for rail in sorted(rails):
        percent, status, text = rails[rail]
        worst = None
        try:
            with open(f"{out}/ir/{rail}.voltage.csv") as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            fail(f"no voltage file for {rail}: {error}")
        if not rows:
            fail(f"the voltage file of {rail} is empty")
        volts = [float(row["Voltage"]) for row in rows]
        # The ground rail rises where the supply falls.
        pick = max if rail == "VSS" else min
        row = rows[pick(range(len(volts)), key=volts.__getitem__)]
        points = sources[rail]
        print(f"{rail}: {percent:.2f} % ({status}); sign-off: {text}")
        print(f"  worst pin in the voltage file: {row['Instance']}/{row['Terminal']} on {row['Layer']} at "
              f"({row['X location']}, {row['Y location']}), {float(row['Voltage']):.4f} V")
        print(f"  fed at {len(points)} points on {', '.join(sorted({p[0] for p in points}))}: "
              + ", ".join(f"({p[1]:.3f}, {p[2]:.3f})" for p in points))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        fail("report.json has no ir_drop_pct figure")
    print(f"ir_report: worst rail {figure:.2f} % of the supply")


if __name__ == "__main__":
    main()
