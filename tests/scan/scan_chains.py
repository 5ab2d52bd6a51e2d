#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_[0-9]+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$")
INVERTER = re.compile(r"^sg13g2_inv_[0-9]+$")
PHYSICAL = re.compile(r"^sg13g2_(fill_[0-9]+|decap_[0-9]+|antennanp|Filler[0-9]+|Corner)$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = {"Q", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


def parse(text):
    start = re.search(r"^module\s+ima_chip\b", text, re.M)
    end = text.find("endmodule", start.end()) if start else -1
    if end < 0:
        raise NetlistError("no complete module ima_chip")

    instances = {}
    body = text[start.start():end].partition(";")[2]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError("cannot read statement: " + statement[:120])
        cell, name, pins = match.groups()
        instances[name] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return instances


def trace(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)

    # buffers and pairs of inverters pass a scan bit unchanged
    def root(net):
        inverted = False
        while net in drivers:
            name = drivers[net][0]
            cell, pins = instances[name]
            if INVERTER.match(cell):
                inverted = not inverted
            elif not PASS_THROUGH.match(cell):
                return name, inverted
            net = pins["A"]
        return None, inverted

    def is_test_mode(net):
        return root(net) == ("u_pad_test_mode", False)

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}

    # back from a scan input to a scan flop or a pad, through the gate with test_mode
    def source(net, path):
        inverted = False
        while True:
            if re.match(r"^[0-9]*'[bh][0-9a-fA-F]+$", net):
                raise NetlistError("%s: scan input tied to %s" % (path, net))
            if net not in drivers:
                raise NetlistError("%s: net %s has no driver" % (path, net))
            name, pin = drivers[net]
            cell, pins = instances[name]
            if inverted and (name in scan_flops or cell == "sg13g2_IOPadIn"):
                raise NetlistError("%s: scan path from %s is inverted" % (path, name))
            if name in scan_flops and pin == "Q":
                return "flop", name
            if PASS_THROUGH.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = pins["A"]
                continue
            if cell.startswith("sg13g2_and2_") and is_test_mode(pins["A"]) != is_test_mode(pins["B"]):
                net = pins["B"] if is_test_mode(pins["A"]) else pins["A"]
                continue
            if cell == "sg13g2_IOPadIn":
                match = re.match(r"^u_pad_utp_tx_data_([0-9]+)$", name)
                if not match:
                    raise NetlistError("%s: scan path starts at pad %s" % (path, name))
                return "pad", int(match.group(1))
            raise NetlistError("%s: scan path passes %s (%s)" % (path, name, cell))

    chains = []
    seen = set()
    for chain in range(CHAINS):
        buffer = "u_scan_out_%d" % chain
        if buffer not in instances:
            raise NetlistError("chain %d: no %s" % (chain, buffer))
        flops = []
        kind, item = source(instances[buffer][1]["A"], buffer)
        while kind == "flop":
            if item in seen:
                raise NetlistError("chain %d: flop %s reached twice" % (chain, item))
            seen.add(item)
            flops.append(item)
            kind, item = source(instances[item][1]["SCD"], item)
        if not flops:
            raise NetlistError("chain %d: no scan flop before %s" % (chain, buffer))
        flops.reverse()
        chains.append((item, flops))

    missing = sorted(scan_flops - seen)
    return chains, missing


# broken copies for the failing demonstration
def scan_input(text, flop):
    match = re.search(r"\s" + re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


def swap_heads(text, chains, first, second):
    spans = sorted(scan_input(text, chains[chain][1][0]) for chain in (first, second))
    (start0, end0), (start1, end1) = spans
    return text[:start0] + text[start1:end1] + text[end0:start1] + text[start0:end0] + text[end1:]


def cut(text, chains, chain):
    start, end = scan_input(text, chains[chain][1][len(chains[chain][1]) // 2])
    return text[:start] + "1'b0" + text[end:]


def strip_physical(text):
    lines = []
    for line in text.splitlines(keepends=True):
        words = line.split(None, 1)
        if words and PHYSICAL.match(words[0]) and line.rstrip().endswith("();"):
            continue
        lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--write", help="netlist for simulation, physical cells removed")
    parser.add_argument("--lengths", help="plusargs file with each chain's length")
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN", help="swap the first scan inputs of two chains")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie one scan input in the middle of a chain low")
    parser.add_argument("--spare", metavar="PATTERN", help="instance names of spare flops, which must all be on the chains")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        chains, missing = trace(parse(text))
    except (NetlistError, OSError) as error:
        print("scan chains: %s" % error)
        return 1
    except KeyError as error:
        print("scan chains: no pin or instance %s" % error)
        return 1

    if args.swap or args.cut is not None:
        text = swap_heads(text, chains, *args.swap) if args.swap else cut(text, chains, args.cut)
        try:
            chains, missing = trace(parse(text))
        except NetlistError as error:
            print("scan chains: %s" % error)
            return 1

    status = 0
    for chain, (pad, flops) in enumerate(chains):
        print("chain %d: %d flops from utp_tx_data[%d]" % (chain, len(flops), pad))
    chained = sum(len(flops) for _, flops in chains)
    print("scan flops: %d, in chains: %d" % (chained + len(missing), chained))
    if missing:
        print("scan flops on no chain: %d (first %s)" % (len(missing), missing[0]))
        status = 1
    if args.spare:
        instances = parse(text)
        spares = {name for name in instances if re.search(args.spare, name)}
        chained_spares = [sum(1 for flop in flops if flop in spares) for _, flops in chains]
        print("spare flops: %d, in chains: %d (%s)" % (len(spares), sum(chained_spares),
                                                      ", ".join("%d in chain %d" % (count, chain) for chain, count in enumerate(chained_spares) if count)))
        if not spares:
            print("spare flops: no instance matches %s" % args.spare)
            status = 1
        elif sum(chained_spares) != len(spares):
            print("spare flops: %d of %d on no chain" % (len(spares) - sum(chained_spares), len(spares)))
            status = 1

    if args.write:
        with open(args.write, "w") as handle:
            handle.write("// written by tests/scan/scan_chains.py from %s\n" % args.netlist)
            handle.write(strip_physical(text))
    if args.lengths:
        with open(args.lengths, "w") as handle:
            for chain, (_, flops) in enumerate(chains):
                handle.write("+length%d=%d\n" % (chain, len(flops)))
    return status


if __name__ == "__main__":
    sys.exit(main())
