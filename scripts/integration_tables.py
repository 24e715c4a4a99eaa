#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
INTERFACES = ["north", "south", "apb"]
DIRECTIONS = ["inputs", "outputs"]
CHECKS = ["setup", "hold"]
CLOCKS = ["clk", "pclk"]
NUMBER = r"(-?\d+\.\d+)"


class LogError(Exception):
    pass


def read_log(path):
    try:
        with open(path) as log:
            return log.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: cannot be read ({error.strerror})")


def check_rows(path, corner):
    pattern = re.compile(rf"^(\w+)\s+(\w+)\s+(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
    rows = {}
    finished = False
    for line in read_log(path):
        match = pattern.match(line)
        if match:
            key = match.group(1, 2, 3)
            if key in rows:
                raise LogError(f"{path}: {' '.join(key)} appears twice")
            rows[key] = dict(zip(["wrapper", "block", "latency", "residual"], match.group(4, 5, 6, 7)))
        elif line.startswith("views check: "):
            if not re.match(rf"^views check: {corner}, worst residual {NUMBER} ns$", line):
                raise LogError(f"{path}: the check reported a fault: {line}")
            finished = True
    for key in rows:
        if key[0] not in INTERFACES or key[1] not in DIRECTIONS or key[2] not in CHECKS:
            raise LogError(f"{path}: unknown row {' '.join(key)}")
    for interface in INTERFACES:
        for direction in DIRECTIONS:
            for check in CHECKS:
                if (interface, direction, check) not in rows:
                    raise LogError(f"{path}: no row for {interface} {direction} {check}")
    if not finished:
        raise LogError(f"{path}: no closing line 'views check: {corner}, worst residual ...'")
    return rows


def block_figures(path):
    slack = re.compile(rf"^port slack (\w+) (\w+) \d+ setup {NUMBER} hold {NUMBER}$")
    arrival = re.compile(rf"^mean clock arrival (\w+) {NUMBER}$")
    slacks = {}
    arrivals = {}
    for line in read_log(path):
        match = slack.match(line)
        if match:
            slacks[match.group(1, 2)] = {"setup": match.group(3), "hold": match.group(4)}
        match = arrival.match(line)
        if match:
            arrivals[match.group(1)] = match.group(2)
    for interface in INTERFACES:
        for direction in DIRECTIONS:
            if (interface, direction) not in slacks:
                raise LogError(f"{path}: no 'port slack {interface} {direction}' line")
    for clock in CLOCKS:
        if clock not in arrivals:
            raise LogError(f"{path}: no 'mean clock arrival {clock}' line")
    return slacks, arrivals


# the check reads the block figures from the views log, so a mismatch means the check ran on other views
def compare(check_path, rows, views_path, slacks, arrivals):
    for (interface, direction, check), row in rows.items():
        clock = "pclk" if interface == "apb" else "clk"
        if row["block"] != slacks[interface, direction][check] or row["latency"].lstrip("-") != arrivals[clock]:
            raise LogError(f"{check_path}: {interface} {direction} {check} does not match {views_path}, "
                           "so the check did not run on these views")


def signed(text):
    return text if text.startswith("-") else "+" + text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the port slack and clock arrival tables of the "
                                     "integration notes from the views logs.")
    parser.add_argument("run", help="run name for the table titles, for example closure-4b")
    parser.add_argument("--logs", default="build/views/logs")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    args = parser.parse_args()

    # logs of every corner
    checks = {}
    arrivals = {}
    for short, corner in CORNERS:
        check_path = f"{args.logs}/views_check_{corner}.log"
        views_path = f"{args.logs}/views_func_{corner}.log"
        checks[short] = check_rows(check_path, corner)
        slacks, arrivals[short] = block_figures(views_path)
        compare(check_path, checks[short], views_path, slacks, arrivals[short])

    # port slack table
    header = ["Ports", "Check"]
    for short, _ in CORNERS:
        header += [f"{short} wrapper", f"{short} block", f"{short} residual"]
    rows = []
    for interface in INTERFACES:
        for direction in DIRECTIONS:
            for check in CHECKS:
                row = [f"{interface} {direction}", check]
                for short, _ in CORNERS:
                    figures = checks[short][interface, direction, check]
                    row += [figures["wrapper"], figures["block"], signed(figures["residual"])]
                rows.append(row)
    text = [
        f".. This file is generated by scripts/integration_tables.py from the logs that make views and",
        f"   make views-check leave in {args.logs}. Run it from the repository root with",
        f"   python3 scripts/integration_tables.py {args.run}",
        "",
    ]
    text += list_table(f"Worst port slack in ns, wrapper against block (functional mode, run {args.run})",
                       header, rows)
    text.append("")

    # clock arrival table
    rows = [[f"``{clock}``"] + [arrivals[short][clock] for short, _ in CORNERS] for clock in CLOCKS]
    text += list_table(f"Mean clock arrival at the registers in ns (functional mode, run {args.run})",
                       ["Clock"] + [short for short, _ in CORNERS], rows)
    text.append("")

    # residual margins quoted in the text
    for short, _ in CORNERS:
        for check in CHECKS:
            worst = max(float(checks[short][key]["residual"]) for key in checks[short]
                        if key[1] == "inputs" and key[2] == check)
            text.append(f".. |{short} input {check} residual| replace:: {worst:.2f}")
    worst = max(abs(float(row["residual"])) for short, _ in CORNERS for key, row in checks[short].items()
                if key[1] == "outputs")
    text.append(f".. |output residual| replace:: {worst:.2f}")

    with open(args.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print(f"integration tables: run {args.run}, {len(CORNERS)} corners, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except LogError as error:
        sys.exit(f"integration tables: {error}")
