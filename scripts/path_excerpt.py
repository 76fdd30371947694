#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"\s*(-?(?:\d+\.\d*|\.\d+|\d+))(?=\s|$)")
HEADER = re.compile(r"([A-Z][A-Za-z ]*): (.*)$")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
CHECK = re.compile(r"library (\S+) time$")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


class Row:
    """One line of a path: its numbers by column, and its description."""

    def __init__(self, number, text, values, digits, description):
        self.number = number
        self.text = text
        self.values = values
        self.digits = digits
        self.description = description
        words = description.split()
        self.edge = words[0] if words and words[0] in ("^", "v") else None
        self.pin = words[1] if self.edge and len(words) > 1 else None

    @property
    def delay(self):
        return self.values.get("Delay")

    @property
    def time(self):
        return self.values.get("Time")


def parse_row(number, text, columns, where):
    """Numbers are right-aligned under the column names; the rest is the description."""
    values = {}
    digits = 0
    position = 0
    used = -1
    while (match := NUMBER.match(text, position)) is not None:
        distance, index = min((abs(end - match.end()), index) for index, (name, end) in enumerate(columns))
        if distance > 3 or index <= used:
            raise ReportError(f"{where} line {number}: a number outside the columns: '{text}'")
        values[columns[index][0]] = float(match.group(1))
        digits = max(digits, len(match.group(1).partition(".")[2]))
        used = index
        position = match.end()
    description = text[position:].strip()
    if not description:
        raise ReportError(f"{where} line {number}: no description: '{text}'")
    if "Time" not in values and values:
        raise ReportError(f"{where} line {number}: no time: '{text}'")
    return Row(number, text, values, digits, description)


def parse_path(lines, first, where):
    """One path from its Startpoint line; returns the path and the index after it."""
    path = {"line": first + 1, "header": [], "arrival": [], "required": [], "fields": {}}
    index = first
    count = len(lines)

    def need(condition, message):
        if not condition:
            raise ReportError(f"{where} line {min(index, count - 1) + 1}: {message}")

    # header, with a description on the line below a name
    while index < count and lines[index].strip():
        line = lines[index].rstrip()
        if line.startswith(" ") and path["header"] and line.strip().startswith("("):
            path["header"][-1] += " " + line.strip()
        else:
            need(HEADER.match(line) is not None, f"unparsed header line '{line}'")
            path["header"].append(line)
        index += 1
    for line in path["header"]:
        key, value = HEADER.match(line).groups()
        path["fields"][key] = value
    for key in ("Startpoint", "Endpoint", "Path Type"):
        need(key in path["fields"], f"the path of line {first + 1} has no {key} line")
    need(path["fields"]["Path Type"] in ("max", "min"), f"path type '{path['fields']['Path Type']}'")
    while index < count and not lines[index].strip():
        index += 1

    # column names and the rule below them
    need(index < count, "the report ends before the path's columns")
    heading = lines[index].rstrip()
    columns = [(match.group(), match.end()) for match in re.finditer(r"\S+", heading)]
    need(columns and columns[-1][0] == "Description" and {"Delay", "Time"} <= {name for name, _ in columns},
         f"unparsed column line '{heading}'")
    columns = columns[:-1]
    path["heading"] = heading
    index += 1
    need(index < count and set(lines[index].strip()) == {"-"}, "no rule below the columns")
    path["rule"] = lines[index].rstrip()
    index += 1

    # data arrival, then the clock at the capture and the required time
    for section, last in (("arrival", "data arrival time"), ("required", "data required time")):
        while True:
            need(index < count, f"the report ends before the {last} line")
            line = lines[index].rstrip()
            index += 1
            if not line.strip():
                need(section == "required" and not path[section], "a blank line inside the path")
                continue
            row = parse_row(index, line, columns, where)
            path[section].append(row)
            if row.description == last:
                need(row.time is not None and len(row.values) == 1, f"unparsed line '{line}'")
                break

    # each time is the one above plus the line's own increment
    for section in ("arrival", "required"):
        previous = 0.0
        for row in path[section]:
            if row.time is None:
                continue
            expected = previous + (row.delay or 0.0)
            if abs(row.time - expected) > 2 * 10 ** -row.digits:
                raise ReportError(f"{where} line {row.number}: time {row.time} where the line above and the "
                                  f"increment give {expected:.{row.digits}f}")
            previous = row.time

    # the summary below the second rule
    summary = []
    while len(summary) < 5:
        need(index < count, "the report ends before the slack line")
        summary.append(lines[index].rstrip())
        index += 1
    need(set(summary[0].strip()) == {"-"} and set(summary[3].strip()) == {"-"}, "no rule around the summary")
    required, arrival, slack = (parse_row(index - 5 + offset + 1, summary[offset], columns, where) for offset in (1, 2, 4))
    need(required.description == "data required time" and arrival.description == "data arrival time",
         f"unparsed summary lines '{summary[1].strip()}', '{summary[2].strip()}'")
    match = SLACK.match(slack.description)
    need(match is not None and slack.time is not None, f"unparsed slack line '{summary[4].strip()}'")
    path["slack"] = slack
    path["slack_value"] = slack.time
    path["met"] = match.group(1) == "MET"

    # the printed figures must agree with each other
    digits = len(summary[4].split()[0].partition(".")[2])
    tolerance = 2 * 10 ** -digits
    arrival_time = path["arrival"][-1].time
    required_time = path["required"][-1].time
    need(abs(required.time - required_time) <= tolerance and abs(arrival.time + arrival_time) <= tolerance,
         "the summary does not repeat the arrival and required times")
    expected = required_time - arrival_time if path["fields"]["Path Type"] == "max" else arrival_time - required_time
    need(abs(expected - slack.time) <= tolerance, f"slack {slack.time} where the times give {expected:.{digits}f}")
    need(path["met"] == (slack.time >= 0), f"slack {slack.time} marked {match.group(1)}")
    return path, index


def port(description):
    return re.search(r"\((input|output) port", description or "") is not None


def analyse(path, where):
    """The launch and capture points, the check, and the rows of the data path."""
    def fail(message):
        raise ReportError(f"{where} path of line {path['line']}: {message}")

    start_name, _, start_description = path["fields"]["Startpoint"].partition(" ")
    end_name, _, end_description = path["fields"]["Endpoint"].partition(" ")
    arrival = path["arrival"][:-1]
    required = path["required"][:-1]

    # launch: the register's clock pin, or the port's external delay
    if port(start_description):
        points = [index for index, row in enumerate(arrival) if row.description.endswith("input external delay")]
        if not points:
            fail(f"no input external delay line for the port {start_name}")
    else:
        points = [index for index, row in enumerate(arrival) if row.pin and row.pin.startswith(start_name + "/")]
        if not points:
            fail(f"no clock pin of the startpoint {start_name} in the data arrival")
    launch = points[0]
    if arrival[launch].time is None:
        fail(f"no time on line {arrival[launch].number}")
    data = list(range(launch + 1, len(arrival)))
    if not any(arrival[index].delay is not None for index in data):
        fail("no line of the data path has an increment")

    # capture: the register's clock pin, the port's external delay or a path delay bound
    special = [index for index, row in enumerate(required)
               if row.description.endswith("output external delay") or row.description in ("max_delay", "min_delay")]
    pins = [index for index, row in enumerate(required) if row.pin]
    if port(end_description):
        if not special:
            fail(f"no output external delay line for the port {end_name}")
    elif not (pins and required[pins[-1]].pin.startswith(end_name + "/")) and not special:
        fail(f"no clock pin of the endpoint {end_name} in the data required time")
    capture = pins[-1] if pins else special[0]
    if required[capture].time is None:
        fail(f"no time on line {required[capture].number}")

    # the check from the required time's own lines
    kinds = [CHECK.match(row.description).group(1) for row in required if CHECK.match(row.description)]
    kinds += [row.description for index, row in enumerate(required) if index in special]
    if not kinds:
        fail("no library check, external delay or path delay line in the data required time")
    check = " and ".join(dict.fromkeys(kinds))
    if "clock gating" in end_description:
        check = "clock gating " + check

    path.update(launch=launch, data=data, capture=capture, check=check)
    return path


def read_report(name, group):
    """Every path of one report, each checked whole; returns the worst and the count."""
    file = Path(name)
    if not file.is_file():
        raise ReportError(f"{name}: no such file")
    lines = file.read_text(errors="replace").splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if line.startswith("Startpoint:"):
            path, index = parse_path(lines, index, name)
            paths.append(analyse(path, name))
            continue
        if line.strip() == "No paths found.":
            raise ReportError(f"{name}: holds no path (the report says 'No paths found.')")
        raise ReportError(f"{name} line {index + 1}: unparsed line outside a path '{line.rstrip()}'")
    if not paths:
        raise ReportError(f"{name}: holds no path")
    chosen = [path for path in paths if group is None or path["fields"].get("Path Group") == group]
    if not chosen:
        raise ReportError(f"{name}: no path in the path group {group}")
    worst = min(chosen, key=lambda path: path["slack_value"])
    return worst, paths.index(worst) + 1, len(paths)


def excerpt(name, path, position, total, lines):
    """A caption and a literal block of the report's own lines."""
    arrival = path["arrival"]
    required = path["required"]
    data = path["data"]

    # the largest increments, with the lines of hierarchical pins where the path crosses a level
    timed = [index for index in data if arrival[index].delay is not None]
    largest = set(sorted(timed, key=lambda index: -arrival[index].delay)[:lines])
    crossings = {index for index in data if not arrival[index].values}
    edges = [index for index, row in enumerate(arrival[:path["launch"]]) if CLOCK_EDGE.match(row.description)]
    shown = set(edges[:1]) | {path["launch"]} | largest | crossings
    if port(path["fields"]["Startpoint"]) and path["launch"] > 0 and arrival[path["launch"] - 1].pin:
        shown.add(path["launch"] - 1)
    shown.add(len(arrival) - 1)
    capture_edges = [index for index, row in enumerate(required[:path["capture"]]) if CLOCK_EDGE.match(row.description)]
    capture_shown = set(capture_edges[:1]) | set(range(path["capture"], len(required)))

    indent = " " * (len(path["heading"]) - len("Description"))
    block = path["header"] + ["", path["heading"], path["rule"]]
    for rows, chosen in ((arrival, shown), (required, capture_shown)):
        previous = -1
        for index in sorted(chosen):
            if index > previous + 1:
                block.append(indent + "...")
            block.append(rows[index].text)
            previous = index
        block.append("")
    block.append(path["slack"].text)

    where = "" if total == 1 else f"path {position} of {total}, "
    caption = f"Worst path of ``{name}`` ({where}{path['check']} check)::"
    return "\n".join([caption, ""] + ["    " + line if line else "" for line in block])


def main():
    parser = argparse.ArgumentParser(
        description="Print the worst path of each timing report (report_checks -format full_clock_expanded) as a "
        "reStructuredText excerpt for a run record.")
    parser.add_argument("reports", nargs="+", help="report files, each one or more paths")
    parser.add_argument("--lines", type=int, default=5, help="lines of the data path with the largest increments")
    parser.add_argument("--group", help="take the worst path of this path group only")
    arguments = parser.parse_args()
    if arguments.lines < 1:
        parser.error("--lines must be at least 1")

    # every report is read whole before anything is printed
    excerpts = []
    try:
        for name in arguments.reports:
            path, position, total = read_report(name, arguments.group)
            excerpts.append(excerpt(name, path, position, total, arguments.lines))
    except ReportError as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        print("path_excerpt: no excerpt printed", file=sys.stderr)
        sys.exit(1)
    print("\n\n".join(excerpts))


if __name__ == "__main__":
    main()
