#!/usr/bin/env python3
"""Cut a gate-level VCD to the bench's power window and name its nets by the pins they reach.

OpenSTA's read_vcd annotates pins only, and counts activity from the time before $dumpvars to the last time
in the file. The output therefore has one scope, dut, with a variable for every pin of every traced net of
the design under test, and opens with a $dumpvars of every value at the window start.
"""

import argparse
import gzip
import re
import sys

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def window_from_log(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (window_start_ns|window_end_ns) (\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    if set(figures) != {"window_start_ns", "window_end_ns"}:
        sys.exit(f"{path} gives no FIGURE window_start_ns and window_end_ns")
    return figures["window_start_ns"], figures["window_end_ns"]


def read_pins(path):
    """Net name without escapes to the pins on the net."""
    pins = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            pins[fields[0].replace("\\", "")] = fields[1:]
    return pins


def identifier(number):
    text = ""
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        text += chr(33 + digit)
    return text


def bit_value(value, width, bit):
    """Bit of a VCD vector value, counted from the least significant, with the usual left extension."""
    digits = value[1:].lower()
    if len(digits) < width:
        fill = digits[0] if digits[0] in "xz" else "0"
        digits = fill * (width - len(digits)) + digits
    return digits[width - 1 - bit]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--pins", required=True, help="table of nets and their pins, tab separated")
    parser.add_argument("--log", help="bench log with the window figures")
    parser.add_argument("--start", type=float, help="window start in ns")
    parser.add_argument("--end", type=float, help="window end in ns")
    parser.add_argument("--scope", default="dut", help="instance name of the design under test")
    args = parser.parse_args()
    if args.log:
        start_ns, end_ns = window_from_log(args.log)
    elif args.start is not None and args.end is not None:
        start_ns, end_ns = args.start, args.end
    else:
        sys.exit("give --log or both --start and --end")
    if end_ns <= start_ns:
        sys.exit(f"empty window {start_ns} to {end_ns} ns")
    pins = read_pins(args.pins)

    # header
    # nets directly in the design's scope are kept, bit by bit, each under a new code
    source = gzip.open(args.vcd, "rt") if args.vcd.endswith(".gz") else open(args.vcd)
    tick_ns = None
    scopes = []
    dut_depth = None
    codes = {}
    variables = []
    unmatched = 0
    text = ""
    for line in source:
        text += line
        if "$end" not in line:
            continue
        fields = text.split()
        text = ""
        if fields[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(fields[1:-1]))
            if not match:
                sys.exit(f"unreadable timescale in {args.vcd}: {' '.join(fields)}")
            tick_ns = int(match.group(1)) * UNITS_NS[match.group(2)]
        elif fields[0] == "$scope":
            scopes.append(fields[2])
            if dut_depth is None and scopes[-1] == args.scope:
                dut_depth = len(scopes)
                dut_scopes = list(scopes)
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var" and fields[1] not in ("real", "event", "parameter") and dut_depth is not None \
                and len(scopes) == dut_depth and scopes[:dut_depth] == dut_scopes:
            width = int(fields[2])
            code = fields[3]
            name = fields[4]
            bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
            if len(fields) == 7 or (width > 1 and "[" in name):
                match = re.fullmatch(r"(.*?)\s*\[(\d+):(\d+)\]", " ".join(fields[4:-1]))
                if not match:
                    sys.exit(f"unreadable vector {' '.join(fields)}")
                base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if low <= high else -1
                bits = [f"{base}[{index}]" for index in range(low, high + step, step)]
                if len(bits) != width:
                    sys.exit(f"width {width} does not match {' '.join(fields)}")
            for bit, bit_name in enumerate(bits):
                net_pins = pins.get(bit_name.replace("\\", ""))
                if net_pins is None:
                    unmatched += 1
                    continue
                new_code = codes.setdefault((code, bit), identifier(len(codes)))
                variables.extend((new_code, pin) for pin in net_pins)
        elif fields[0] == "$enddefinitions":
            break
    if tick_ns is None:
        sys.exit(f"{args.vcd} has no $timescale")
    if dut_depth is None:
        sys.exit(f"{args.vcd} has no scope {args.scope}")
    if not variables:
        sys.exit(f"no net of {args.vcd} is a net of the design")
    widths = {}
    for code, bit in codes:
        widths[code] = max(widths.get(code, 0), bit + 1)
    start = round(start_ns / tick_ns)
    end = round(end_ns / tick_ns)
    # the bench prints whole nanoseconds, so the dump may open up to 1 ns after the printed start
    slack = round(1.0 / tick_ns)

    output = open(args.output, "w")
    output.write(f"$timescale {tick_ns * 1000:.0f}ps $end\n$scope module dut $end\n")
    for new_code, pin in variables:
        output.write(f"$var wire 1 {new_code} {pin} $end\n")
    output.write("$upscope $end\n$enddefinitions $end\n")

    # body
    # changes up to the window start only set the values. the window is half open, so the changes at its end,
    # a $dumpoff among them, are left out.
    values = {new_code: "x" for new_code in codes.values()}
    scalars = {code: new_code for (code, bit), new_code in codes.items() if widths[code] == 1}
    vectors = {code: [(bit, codes.get((code, bit))) for bit in range(width)]
               for code, width in widths.items() if width > 1}

    def vector_bits(code, value):
        return [(new_code, bit_value(value, widths[code], bit)) for bit, new_code in vectors[code] if new_code]

    time = None
    inside = False
    vector = None
    for line in source:
        for token in line.split():
            first = token[0]
            if first in "01xzXZ" and vector is None:
                new_code = scalars.get(token[1:])
                if new_code is None:
                    continue
                if inside:
                    output.write(f"{first.lower()}{new_code}\n")
                else:
                    values[new_code] = first.lower()
            elif vector is not None:
                if token in vectors and vector[0] in "bB":
                    for new_code, value in vector_bits(token, vector):
                        if inside:
                            output.write(f"{value}{new_code}\n")
                        else:
                            values[new_code] = value
                vector = None
            elif first == "#":
                if time is None and int(token[1:]) > start:
                    if int(token[1:]) > start + slack:
                        sys.exit(f"{args.vcd} starts at {int(token[1:]) * tick_ns:.0f} ns, after the window start")
                    start = int(token[1:])
                time = int(token[1:])
                if time >= end:
                    break
                if not inside and time > start:
                    output.write(f"#{start}\n$dumpvars\n")
                    output.writelines(f"{value}{code}\n" for code, value in values.items())
                    output.write("$end\n")
                    inside = True
                if inside:
                    output.write(f"{token}\n")
            elif first in "bBrR":
                vector = token
        else:
            continue
        break
    # a run that ends itself at the window end stops up to 1 ns before the printed whole nanosecond, and the
    # window then ends with the dump
    if time is None or time < end - slack:
        reached = "no time" if time is None else f"{time * tick_ns:.0f} ns"
        sys.exit(f"{args.vcd} ends at {reached}, before the window end at {end_ns:.0f} ns")
    end = min(end, time)
    if not inside:
        output.write(f"#{start}\n$dumpvars\n")
        output.writelines(f"{value}{code}\n" for code, value in values.items())
        output.write("$end\n")
    output.write(f"#{end}\n")
    output.close()
    print(f"{args.output}: {start_ns:.0f} to {end_ns:.0f} ns, {len(codes)} net bits on {len(variables)} pins, "
          f"{unmatched} net bits of the dump not in the design")


if __name__ == "__main__":
    main()
