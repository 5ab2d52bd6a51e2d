#!/usr/bin/env python3
import argparse
import csv
import difflib
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANUAL = "doc/interface.rst"
PINS = "runs/ima_chip_pins.csv"
DESIGN = "design.json"
ENTITY = "ima_chip"
TAP_ROLES = {"tdi": "TAP_SCAN_IN", "tms": "TAP_SCAN_MODE", "tdo": "TAP_SCAN_OUT", "trst_n": "TAP_SCAN_RESET"}
TAP_CLOCK = "tck"
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]
STANDARD_INSTRUCTIONS = {"EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "BYPASS", "INTEST", "CLAMP", "HIGHZ", "USERCODE", "RUNBIST"}
STANDARD_REGISTERS = {"boundary scan": "BOUNDARY", "identification": "DEVICE_ID", "bypass": "BYPASS"}
PAD_CELLS = {
    "in": "sg13g2_IOPadIn",
    "out": "sg13g2_IOPadOut16mA",
    "out, tri-state": "sg13g2_IOPadTriOut16mA",
}


def fail(message):
    sys.exit(f"bsdl: {message}")


def plain(text):
    return re.sub(r"\s+", " ", text.replace("``", "")).strip()


def list_tables(text):
    tables = {}
    for match in re.finditer(r"^\.\. list-table:: (.+)\n((?:[ \t]+.*\n|\n)+)", text, re.M):
        rows = []
        for line in match[2].splitlines():
            cell = re.match(r"\s*(\* )?- ?(.*)", line)
            if line.strip().startswith(":") or not line.strip():
                continue
            if cell:
                if cell[1]:
                    rows.append([])
                rows[-1].append(cell[2])
            else:
                rows[-1][-1] += " " + line.strip()
        tables[match[1].strip()] = [[column.strip() for column in row] for row in rows[1:]]
    return tables


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n[=~-]+\n(.*?)(?=^\S[^\n]*\n[=~-]{{3,}}\n|\Z)", text, re.M | re.S)
    if not match:
        fail(f"the interface manual has no section {title}")
    return re.sub(r"\s+", " ", match[1]).strip()


def expand_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        return match[1], int(match[2]), int(match[3])
    if not re.fullmatch(r"\w+", name):
        fail(f"port {name} is not a name or a bus")
    return name, None, None


def read_ports(tables):
    ports = []
    for title, rows in tables.items():
        if not title.startswith(("Framer bus", "UTOPIA bus", "Control, SPI")):
            continue
        for row in rows:
            direction = plain(row[1])
            if direction not in PAD_CELLS or PAD_CELLS[direction] != plain(row[2]):
                fail(f"port row {plain(row[0])}: direction {direction} and pad {plain(row[2])} do not agree")
            for name in re.findall(r"``([^`]+)``", row[0]):
                base, high, low = expand_bus(name)
                ports.append({"name": base, "high": high, "low": low, "direction": direction, "budget": plain(row[4])})
    if not ports:
        fail("no port tables found in the interface manual")
    return ports


def port_bits(port):
    if port["high"] is None:
        return [(port["name"], None)]
    step = -1 if port["high"] >= port["low"] else 1
    return [(port["name"], index) for index in range(port["high"], port["low"] + step, step)]


def bit_name(name, index, style="[]"):
    if index is None:
        return name
    return f"{name}{style[0]}{index}{style[1]}"


def parse_signal(text):
    match = re.fullmatch(r"(\w+)(?:\[(\w+)\])?", text)
    if not match:
        fail(f"cell order names an unreadable signal {text}")
    return match[1], match[2]


def read_cells(tables):
    rows = tables.get("Cell order")
    if not rows:
        fail("the interface manual has no cell order table")
    kinds = {"input": "input", "output": "output", "control": "control", "observe only": "observe"}
    cells = {}
    for position_text, signal_text, kind_text in rows:
        kind = kinds.get(plain(kind_text))
        if kind is None:
            fail(f"cell order: unknown cell kind {plain(kind_text)}")
        names = re.findall(r"``([^`]+)``", signal_text)
        position = plain(position_text)
        entries = []
        single = re.fullmatch(r"(\d+)", position)
        span = re.fullmatch(r"(\d+) to (\d+)", position)
        stride = re.fullmatch(r"(\d+) \+ (\d+)k \(k = (\d+) to (\d+)\)", position)
        if single and len(names) == 1:
            entries.append((int(single[1]), parse_signal(names[0])))
        elif span and len(names) == 2:
            first, last = int(span[1]), int(span[2])
            (base, start), (other, end) = parse_signal(names[0]), parse_signal(names[1])
            start, end = int(start), int(end)
            if base != other or abs(end - start) != last - first:
                fail(f"cell order: positions {position} do not match {names[0]} to {names[1]}")
            step = 1 if end >= start else -1
            for offset in range(last - first + 1):
                entries.append((first + offset, (base, str(start + step * offset))))
        elif stride and len(names) == 1:
            base, index = parse_signal(names[0])
            if index != "k":
                fail(f"cell order: {names[0]} has no index k")
            for k in range(int(stride[3]), int(stride[4]) + 1):
                entries.append((int(stride[1]) + int(stride[2]) * k, (base, str(k))))
        else:
            fail(f"cell order: unreadable row {position} {plain(signal_text)}")
        for number, (base, index) in entries:
            if number in cells:
                fail(f"cell order: position {number} is given twice")
            cells[number] = {"kind": kind, "port": base, "index": None if index is None else int(index)}
    length = len(cells)
    if sorted(cells) != list(range(length)):
        fail(f"cell order: positions are not 0 to {length - 1} without gaps")
    return [cells[number] for number in range(length)]


def read_instructions(tables, jtag):
    rows = tables.get("Instructions")
    if not rows:
        fail("the interface manual has no instruction table")
    width = re.search(r"with a (\d+)-bit instruction register, which captures ([01]+)", jtag)
    if not width or len(width[2]) != int(width[1]):
        fail("the JTAG section gives no instruction length and capture value")
    length = int(width[1])
    opcodes = {}
    registers = {}
    bypass = None
    for code, name, register, _ in rows:
        code, names, register = plain(code), plain(name).split("/"), plain(register)
        found = re.fullmatch(r"(.+), (\d+) bits?", register)
        if not found:
            fail(f"instruction {plain(name)}: register {register} has no length")
        register = STANDARD_REGISTERS.get(found[1]) or re.sub(r"\W+", "_", found[1].upper()) + f"[{found[2]}]"
        if code == "any other":
            bypass = names
            continue
        if not re.fullmatch(rf"[01]{{{length}}}", code):
            fail(f"instruction {plain(name)}: code {code} is not {length} bits")
        for one in names:
            opcodes[one] = [code]
            registers[one] = register
    if bypass != ["BYPASS"]:
        fail("the unused codes do not select BYPASS")
    used = {code for codes in opcodes.values() for code in codes}
    opcodes["BYPASS"] = [f"{value:0{length}b}" for value in range(2 ** length - 1, -1, -1) if f"{value:0{length}b}" not in used]
    registers["BYPASS"] = "BYPASS"
    if "1" * length not in opcodes["BYPASS"]:
        fail("the all-ones code is not BYPASS")
    return length, width[2], opcodes, registers


def read_idcode(jtag):
    match = re.search(r"The IDCODE is 0x([0-9A-Fa-f]{8}) \(version 0x([0-9A-Fa-f]+), part number 0x([0-9A-Fa-f]+), "
                      r"manufacturer field 0x([0-9A-Fa-f]+), bit 0 set\)", jtag)
    if not match:
        fail("the JTAG section gives no IDCODE")
    value = int(match[1], 16)
    fields = (int(match[2], 16) << 28) | (int(match[3], 16) << 12) | (int(match[4], 16) << 1) | 1
    if fields != value:
        fail(f"IDCODE 0x{value:08X} does not match its fields (0x{fields:08X})")
    return value


def read_pins():
    with open(ROOT / PINS) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    pins = {}
    for row in rows:
        pins.setdefault(row["signal"], []).append((int(row["position"]), row["cell"]))
    return len(rows), pins


def tck_frequency(ports):
    budget = next((port["budget"] for port in ports if port["name"] == TAP_CLOCK), "")
    match = re.match(r"(\d+) ns", budget)
    if not match:
        fail(f"no period given for {TAP_CLOCK}")
    return f"{1e3 / int(match[1]):.1f}e6"


def build(entity=ENTITY, part_number=None, target="bsdl"):
    text = (ROOT / MANUAL).read_text()
    tables = list_tables(text)
    jtag = section(text, "JTAG")
    boundary = section(text, "Boundary-scan register")
    ports = read_ports(tables)
    cells = read_cells(tables)
    length, capture, opcodes, registers = read_instructions(tables, jtag)
    idcode = read_idcode(jtag)
    if part_number is not None:
        idcode = (idcode & ~(0xFFFF << 12)) | (part_number << 12)
    pad_count, pins = read_pins()
    reset = json.loads((ROOT / DESIGN).read_text())["reset"]

    stated = re.search(r"The register has (\d+) cells", boundary)
    if not stated or int(stated[1]) != len(cells):
        fail(f"the cell order table has {len(cells)} cells, the text another count")
    for name in ("EXTEST", "SAMPLE"):
        if registers.get(name) != "BOUNDARY":
            fail(f"{name} does not select the boundary-scan register")
    enable = re.search(r"A control cell value of ([01]) enables its output", boundary)
    if not enable:
        fail("the manual gives no enable value of the control cells")
    disable = str(1 - int(enable[1]))
    uncelled = re.search(r"((?:``\w+``,? (?:and )?)+)have no cell", boundary)
    if not uncelled:
        fail("the manual does not list the pins without a cell")
    uncelled = re.findall(r"``(\w+)``", uncelled[1])

    # pins against the manual
    by_name = {port["name"]: port for port in ports}
    for port in ports:
        for name, index in port_bits(port):
            found = pins.get(bit_name(name, index), [])
            if len(found) != 1 or found[0][1] != PAD_CELLS[port["direction"]]:
                fail(f"pin list: {bit_name(name, index)} has pads {found}, one {PAD_CELLS[port['direction']]} expected")
    known = {bit_name(name, index) for port in ports for name, index in port_bits(port)} | set(SUPPLIES)
    extra = sorted(set(pins) - known)
    if extra:
        fail(f"pin list: pads {extra} are not in the interface manual")
    if pad_count != sum(len(found) for found in pins.values()):
        fail("pin list: pads counted twice")

    # tap and compliance pins
    for name in list(TAP_ROLES) + [TAP_CLOCK]:
        if name not in by_name or name not in uncelled:
            fail(f"TAP pin {name} is missing or has a cell")
    compliance = []
    for name in uncelled:
        if name in TAP_ROLES or name == TAP_CLOCK:
            continue
        held = re.search(r"held (low|high)", by_name[name]["budget"]) if name in by_name else None
        if not held:
            fail(f"{name} has no cell and is not held at a level")
        compliance.append((name, "0" if held[1] == "low" else "1"))

    # every other pin has exactly one data cell, every tri-state output a control cell
    data_cells = {}
    control_cells = {}
    for number, cell in enumerate(cells):
        key = (cell["port"], cell["index"])
        table = control_cells if cell["kind"] == "control" else data_cells
        if key in table:
            fail(f"cells {table[key]} and {number} both serve {bit_name(*key)}")
        table[key] = number
    for port in ports:
        for key in port_bits(port):
            if port["name"] in uncelled:
                continue
            if key not in data_cells:
                fail(f"{bit_name(*key)} has no boundary-scan cell")
            kind = cells[data_cells[key]]["kind"]
            expected = {"in": ("input", "observe"), "out": ("output",), "out, tri-state": ("output",)}[port["direction"]]
            if kind not in expected:
                fail(f"{bit_name(*key)} is a port of direction {port['direction']} with an {kind} cell")
            if (port["direction"] == "out, tri-state") != (key in control_cells):
                fail(f"{bit_name(*key)}: a control cell belongs to the tri-state outputs alone")
    if len(data_cells) + len(control_cells) != len(cells):
        fail("cells name signals that are not ports")

    # boundary register entries
    entries = []
    for number, cell in enumerate(cells):
        key = (cell["port"], cell["index"])
        port = bit_name(cell["port"], cell["index"], "()")
        if cell["kind"] == "input":
            safe = ("0" if reset["active"] == "low" else "1") if cell["port"] == reset["port"] else "X"
            entries.append(f"{number:4d} (BC_1, {port}, input, {safe})")
        elif cell["kind"] == "observe":
            entries.append(f"{number:4d} (BC_4, {port}, clock, X)")
        elif cell["kind"] == "control":
            entries.append(f"{number:4d} (BC_1, *, control, {disable})")
        elif key in control_cells:
            entries.append(f"{number:4d} (BC_1, {port}, output3, X, {control_cells[key]}, {disable}, Z)")
        else:
            entries.append(f"{number:4d} (BC_1, {port}, output2, X)")

    lines = []
    source = f"-- generated by scripts/bsdl.py from the interface manual ({MANUAL}) and the pin list ({PINS})"
    if part_number is not None:
        source += f", with part number 0x{part_number:04X}"
    lines.append(source)
    lines.append(f"-- regenerate with make {target}, never by hand")
    lines.append("--")
    lines.append("-- Pin numbers are the pad positions of the pin list, counted from 0: the south edge from west")
    lines.append("-- to east, the east edge from south to north, the north edge from west to east and the west")
    lines.append("-- edge from south to north. A package's own numbers replace them in a map of its own.")
    lines.append("")
    lines.append(f"entity {entity} is")
    lines.append("")
    lines.append('  generic (PHYSICAL_PIN_MAP : string := "PAD_RING");')
    lines.append("")
    lines.append("  port (")
    declarations = []
    for port in ports:
        mode = "in" if port["direction"] == "in" else "out"
        kind = "bit" if port["high"] is None else f"bit_vector ({port['high']} {'downto' if port['high'] >= port['low'] else 'to'} {port['low']})"
        declarations.append((port["name"], f"{mode} {kind}"))
    for supply in SUPPLIES:
        declarations.append((supply, f"linkage bit_vector (1 to {len(pins[supply])})"))
    width = max(len(name) for name, _ in declarations)
    for count, (name, kind) in enumerate(declarations):
        lines.append(f"    {name:<{width}} : {kind}{';' if count < len(declarations) - 1 else ''}")
    lines.append("  );")
    lines.append("")
    lines.append("  use STD_1149_1_2001.all;")
    lines.append("")
    lines.append(f'  attribute COMPONENT_CONFORMANCE of {entity} : entity is "STD_1149_1_2001";')
    lines.append("")
    lines.append(f"  attribute PIN_MAP of {entity} : entity is PHYSICAL_PIN_MAP;")
    lines.append("")
    lines.append("  constant PAD_RING : PIN_MAP_STRING :=")
    maps = []
    for port in ports:
        numbers = [str(pins[bit_name(name, index)][0][0]) for name, index in port_bits(port)]
        maps.append(f"{port['name']} : {numbers[0] if port['high'] is None else '(' + ', '.join(numbers) + ')'}")
    for supply in SUPPLIES:
        maps.append(f"{supply} : ({', '.join(str(number) for number, _ in sorted(pins[supply]))})")
    for count, item in enumerate(maps):
        lines.append(f'    "{item}{", " if count < len(maps) - 1 else ""}"{" &" if count < len(maps) - 1 else ";"}')
    lines.append("")
    for name, role in TAP_ROLES.items():
        lines.append(f"  attribute {role} of {name} : signal is true;")
    lines.append(f"  attribute TAP_SCAN_CLOCK of {TAP_CLOCK} : signal is ({tck_frequency(ports)}, BOTH);")
    lines.append("")
    names = ", ".join(name for name, _ in compliance)
    levels = "".join(level for _, level in compliance)
    lines.append(f'  attribute COMPLIANCE_PATTERNS of {entity} : entity is "({names}) ({levels})";')
    lines.append("")
    lines.append(f"  attribute INSTRUCTION_LENGTH of {entity} : entity is {length};")
    lines.append(f"  attribute INSTRUCTION_OPCODE of {entity} : entity is")
    order = list(opcodes)
    order.remove("BYPASS")
    order.append("BYPASS")
    for count, name in enumerate(order):
        last = count == len(order) - 1
        lines.append(f'    "{name} ({", ".join(opcodes[name])}){"" if last else ", "}"{";" if last else " &"}')
    lines.append(f'  attribute INSTRUCTION_CAPTURE of {entity} : entity is "{capture}";')
    private = [name for name in order if name not in STANDARD_INSTRUCTIONS]
    if private:
        lines.append(f'  attribute INSTRUCTION_PRIVATE of {entity} : entity is "{", ".join(private)}";')
    lines.append("")
    bits = f"{idcode:032b}"
    lines.append(f"  attribute IDCODE_REGISTER of {entity} : entity is")
    lines.append(f'    "{bits[0:4]}" &                -- version')
    lines.append(f'    "{bits[4:20]}" &    -- part number')
    lines.append(f'    "{bits[20:31]}" &         -- manufacturer')
    lines.append(f'    "{bits[31]}";')
    lines.append("")
    access = {}
    for name in order:
        access.setdefault(registers[name], []).append(name)
    lines.append(f"  attribute REGISTER_ACCESS of {entity} : entity is")
    items = [f"{register} ({', '.join(names)})" for register, names in access.items()]
    for count, item in enumerate(items):
        last = count == len(items) - 1
        lines.append(f'    "{item}{"" if last else ", "}"{";" if last else " &"}')
    lines.append("")
    lines.append(f"  attribute BOUNDARY_LENGTH of {entity} : entity is {len(cells)};")
    lines.append(f"  attribute BOUNDARY_REGISTER of {entity} : entity is")
    lines.append("    -- num cell port function safe [ccell disval rslt]")
    for count, entry in enumerate(entries):
        last = count == len(entries) - 1
        lines.append(f'    "{entry}{"" if last else ", "}"{";" if last else " &"}')
    lines.append("")
    held = " and ".join(f"{name} at {level}" for name, level in compliance)
    observed = " and ".join(bit_name(cell["port"], cell["index"]) for cell in cells if cell["kind"] == "observe")
    warnings = [
        f"Board test requires {held}. ",
        f"The cells of {observed} observe only, so these clocks reach the core under EXTEST. ",
        f"trst_n clears every update stage, so EXTEST without a preload holds the core in reset through the {reset['port']} cell. ",
        "MBIST holds the functional logic in reset while it is loaded and must not be used for board test.",
    ]
    lines.append(f"  attribute DESIGN_WARNING of {entity} : entity is")
    for count, warning in enumerate(warnings):
        last = count == len(warnings) - 1
        lines.append(f'    "{warning}"{";" if last else " &"}')
    lines.append("")
    lines.append(f"end {entity};")
    return "\n".join(lines) + "\n"


def rtl_cells(rtl):
    text = (rtl / "ima_bsr.sv").read_text()
    cells = {}
    for kind, name, body in re.findall(r"^\s*ima_bsr_cell_(input|output|observe) (u_\w+) \((.*)\);", text, re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*(?:\[\d+\])?)\)", body))
        number = int(re.fullmatch(r"chain\[(\d+)\]", pins["scan_out"])[1])
        if pins["scan_in"] != f"chain[{number + 1}]":
            fail(f"rtl: {name} shifts from {pins['scan_in']}, not from the next cell")
        signal = pins["data_in"] if kind != "output" else pins["data_out"]
        base, index = re.fullmatch(r"(\w+?)(?:_oe)?(?:_pad)?(?:\[(\d+)\])?", signal).groups()
        role = {"input": "input", "observe": "observe", "output": "output"}[kind]
        if kind == "output" and "_oe" in signal:
            role = "control"
        cells[number] = (role, base, None if index is None else int(index))
    return cells


def cross_check(text, entity=ENTITY, rtl=ROOT / "rtl", bench=None):
    problems = []
    cells = rtl_cells(rtl)
    entries = re.findall(r'"\s*(\d+) \((BC_\d), ([\w*]+)(?:\((\d+)\))?, (\w+), (\w)(?:, (\d+), (\d), (\w))?\)', text)
    length = int(re.search(r"BOUNDARY_LENGTH of \w+ : entity is (\d+);", text)[1])
    if len(entries) != length or len(cells) != length:
        problems.append(f"{len(entries)} entries, length {length}, {len(cells)} cells in the RTL")
    functions = {"input": "input", "clock": "observe", "observe_only": "observe", "control": "control", "output2": "output", "output3": "output"}
    for number, cell, port, index, function, _, control, _, _ in entries:
        number = int(number)
        index = None if index == "" else int(index)
        if control and cells.get(int(control)) != ("control", port, index):
            problems.append(f"cell {number} names cell {control} as its control, the RTL has {cells.get(int(control))} there")
        found = cells.get(number)
        if found is None:
            problems.append(f"cell {number} is not in the RTL")
        elif functions.get(function) != found[0] or (port != "*" and (port, index) != found[1:]):
            problems.append(f"cell {number}: {function} of {port} {index}, the RTL has {found}")
    tap = (rtl / "ima_tap.sv").read_text()
    codes = dict(re.findall(r"localparam logic \[3:0\] IR_(\w+) = 4'h([0-9A-Fa-f]);", tap))
    for name, code in codes.items():
        if not re.search(rf'"{name} \({int(code, 16):04b}\)', text):
            problems.append(f"instruction {name} has code {int(code, 16):04b} in the RTL")
    value = re.search(r"ID_VALUE = 32'h([0-9A-Fa-f]+);", tap)
    register = re.search(r"IDCODE_REGISTER of \w+ : entity is(.*?);", text, re.S)
    if not value or not register or "".join(re.findall(r'"([01]+)"', register[1])) != f"{int(value[1], 16):032b}":
        problems.append("the IDCODE differs from the RTL's")
    if bench is not None:
        expected = re.search(r"localparam logic \[31:0\] IDCODE = 32'h([0-9A-Fa-f]+);", bench.read_text())
        if not register or not expected or "".join(re.findall(r'"([01]+)"', register[1])) != f"{int(expected[1], 16):032b}":
            problems.append(f"the IDCODE differs from the one that {bench} expects")
    captured = re.search(r"ir_shift <= 4'b([01]{4});", tap)
    if not captured or f'INSTRUCTION_CAPTURE of {entity} : entity is "{captured[1]}"' not in text:
        problems.append("the instruction capture value differs from the RTL's")
    return problems


def syntax_check(path):
    jtag = shutil.which("jtag")
    if jtag is None:
        fail("no BSDL checker: the jtag command of UrJTAG (Debian package urjtag) is not installed")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "test.cmd"
        script.write_text(f"bsdl test {Path(path).resolve()}\nquit\n")
        result = subprocess.run([jtag, "-n", "-q", str(script)], capture_output=True, text=True, timeout=60)
    output = (result.stdout + result.stderr).strip()
    # the checker takes only the first code of an instruction, which it reports once for each
    lines = [line for line in output.splitlines() if "Multiple opcode patterns are not supported" not in line]
    passed = all(f"passed {stage} stage correctly" in output for stage in ("VHDL", "BSDL"))
    if not passed or any(re.search(r"error|warning", line, re.I) for line in lines):
        print("\n".join(lines), file=sys.stderr)
        fail(f"{path} does not pass the BSDL checker")
    return "\n".join(line for line in lines if "passed" in line)


def main():
    parser = argparse.ArgumentParser(description="writes the chip's BSDL file from the interface manual and the pin list")
    parser.add_argument("--check", action="store_true", help="compare FILE with the generated text instead of writing it")
    parser.add_argument("--entity", default=ENTITY, help="entity name, the chip's unless a derivative names its own")
    parser.add_argument("--part-number", type=lambda value: int(value, 16), help="IDCODE part number in hex, in place of the manual's")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder that the check compares the cells, codes and IDCODE with")
    parser.add_argument("--bench", type=Path, help="testbench whose IDCODE the check also compares")
    parser.add_argument("--target", default="bsdl", help="make target named in the file as its generator")
    parser.add_argument("file")
    options = parser.parse_args()
    if options.part_number is not None and not 0 <= options.part_number <= 0xFFFF:
        fail(f"part number 0x{options.part_number:X} is wider than 16 bits")
    text = build(options.entity, options.part_number, options.target)

    if not options.check:
        Path(options.file).write_text(text)
        print(f"bsdl: {options.file} written, {text.count('(BC_')} cells")
        return

    committed = Path(options.file).read_text() if Path(options.file).exists() else ""
    if committed != text:
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), options.file, "generated", lineterm="", n=0)
        print("\n".join(list(diff)[:40]), file=sys.stderr)
        fail(f"{options.file} differs from the generator's output (make bsdl)")
    problems = cross_check(text, options.entity, options.rtl, options.bench)
    for problem in problems:
        print(f"bsdl: {problem}", file=sys.stderr)
    if problems:
        fail(f"{options.file} disagrees with the RTL in {len(problems)} places")
    print(syntax_check(options.file))
    print(f"bsdl: {options.file} matches the generator, the RTL and the BSDL checker")


if __name__ == "__main__":
    main()
