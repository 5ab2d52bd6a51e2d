#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"faults: {message}")


def statement(text, pattern):
    # the first instance statement whose name matches, as the span of its pin list
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(pattern, match[2]):
            return match
    fail(f"no instance matches {pattern}")


def scan_cut(options):
    text = Path(options.netlist).read_text()
    flop = statement(text, options.instance)
    pin = re.search(r"\.SCD\(([^()]*)\)", flop[3])
    if not pin:
        fail(f"{flop[2]} has no scan input")
    start = flop.start(3) + pin.start(1)
    end = flop.start(3) + pin.end(1)
    Path(options.out).write_text(text[:start] + "1'b0" + text[end:])
    print(f"faults: scan input of {flop[2]} ({flop[1]}) tied low instead of {pin[1]}")


def flop_reset(options):
    text = Path(options.netlist).read_text()
    flop = statement(text, options.instance)
    pin = re.search(r"\.RESET_B\(([^()]*)\)", flop[3])
    if not pin:
        fail(f"{flop[2]} has no reset")
    start = flop.start(3) + pin.start(1)
    end = flop.start(3) + pin.end(1)
    Path(options.out).write_text(text[:start] + "1'b1" + text[end:])
    print(f"faults: reset of {flop[2]} ({flop[1]}) tied inactive instead of {pin[1]}")


def drop_line(options):
    source = Path(options.folder)
    target = Path(options.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = target / options.file
    lines = path.read_text().split("\n")
    found = [number for number, line in enumerate(lines) if line.strip() == options.line]
    if not found:
        fail(f"{options.file} has no line {options.line}")
    del lines[found[0]]
    path.write_text("\n".join(lines))
    print(f"faults: {options.file} line {found[0] + 1} ({options.line}) removed in {target}")


def swap_pads(options):
    text = Path(options.layout).read_text()
    partner = {options.first: options.second, options.second: options.first,
               f"IO_BOND_{options.first}": f"IO_BOND_{options.second}", f"IO_BOND_{options.second}": f"IO_BOND_{options.first}"}
    places = {}
    for instance in partner:
        match = re.search(rf"^\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \w+)", text, re.M)
        if not match:
            fail(f"no placed instance {instance}")
        places[instance] = match
    for instance, match in sorted(places.items(), key=lambda item: item[1].start(1), reverse=True):
        text = text[:match.start(1)] + places[partner[instance]][1] + text[match.end(1):]
    Path(options.out).write_text(text)
    print(f"faults: {options.first} and {options.second} swapped with their bond pads")


def swap_cells(options):
    text = Path(options.bsdl).read_text()
    entries = {}
    for number in (options.first, options.second):
        match = re.search(rf'"\s*{number} \(BC_\d, (\w+\(\d+\)|\w+), input,', text)
        if not match:
            fail(f"cell {number} is not an input cell")
        entries[number] = match
    first, second = entries[options.first], entries[options.second]
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)] + first[1] + text[second.end(1):])
    Path(options.out).write_text(text)
    print(f"faults: boundary-scan cells {options.first} and {options.second} swap their ports ({first[1]}, {second[1]})")


def move_source(options):
    lines = Path(options.config).read_text().split("\n")
    for number, line in enumerate(lines):
        match = re.match(rf'sources\.{options.net} = \[\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', line)
        if match:
            moved = f'["{match[1]}", {float(match[2]) + options.distance:.3f}, {match[3]}]'
            lines[number] = line[:match.start(1) - 2] + moved + line[match.end():]
            Path(options.out).write_text("\n".join(lines))
            print(f"faults: first {options.net} source moved {options.distance} um east, to {moved}")
            return
    fail(f"{options.config} has no sources of {options.net}")


def main():
    parser = argparse.ArgumentParser(description="copies of the derivative's inputs, each with one fault")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scan-cut", help="tie the scan input of the first matching flop low")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("instance", help="pattern of the flop's instance name")
    command.set_defaults(run=scan_cut)
    command = commands.add_parser("flop-reset", help="tie the reset of the first matching flop inactive")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("instance")
    command.set_defaults(run=flop_reset)
    command = commands.add_parser("drop-line", help="copy a folder and remove one line of one file")
    command.add_argument("folder")
    command.add_argument("out")
    command.add_argument("file")
    command.add_argument("line")
    command.set_defaults(run=drop_line)
    command = commands.add_parser("swap-pads", help="swap two pads of a DEF with their bond pads")
    command.add_argument("layout")
    command.add_argument("out")
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=swap_pads)
    command = commands.add_parser("swap-cells", help="swap the ports of two input cells of a BSDL file")
    command.add_argument("bsdl")
    command.add_argument("out")
    command.add_argument("first", type=int)
    command.add_argument("second", type=int)
    command.set_defaults(run=swap_cells)
    command = commands.add_parser("move-source", help="move the first feed point of a net in a sign-off configuration")
    command.add_argument("config")
    command.add_argument("out")
    command.add_argument("net")
    command.add_argument("distance", type=float)
    command.set_defaults(run=move_source)
    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
