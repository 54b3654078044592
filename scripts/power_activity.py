#!/usr/bin/env python3
# Window activity from the workload run

import argparse
import re
import sys
from pathlib import Path

# Output pin of a sequential master, by master name
SEQUENTIAL_OUTPUT = [
    (re.compile(r"^SDF[HL]x\w+_ASAP7_75t_"), "QN"),
    (re.compile(r"^DFF\w*QNx\w+_ASAP7_75t_"), "QN"),
    (re.compile(r"^DFF[HL]Qx\w+_ASAP7_75t_"), "Q"),
    (re.compile(r"^D[HL]Lx\w+_ASAP7_75t_"), "Q"),
    (re.compile(r"^ICGx\w+_ASAP7_75t_"), "GCLK"),
]

# Synthesis appends the register kind to a flop's name (answer_q[0]$_DFF_P_)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEXED = re.compile(r"^(.*?)((?:\[\d+\])+)$")
FIGURE = re.compile(r"^FIGURE (\w+)_(start|end)_ns ([0-9.]+)")

FS_PER_NS = 1_000_000
FS_PER_PS = 1_000


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == section:
                inside = True
                continue
            if words[:2] == ["END", section]:
                return
            if not inside:
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    instances = []
    for words in def_statements(path, "COMPONENTS"):
        instances.append((unescape(words[1]), words[2]))
    ports = []
    for words in def_statements(path, "PINS"):
        if "SPECIAL" in words or "DIRECTION" not in words:
            continue
        direction = words[words.index("DIRECTION") + 1]
        if direction == "INPUT":
            ports.append(unescape(words[1]))
    return instances, ports


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, [])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_windows(log):
    bounds = {}
    for line in open(log):
        match = FIGURE.match(line)
        if match:
            bounds.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    windows = {}
    for name, ends in bounds.items():
        if "start" in ends and "end" in ends:
            windows[name] = (round(ends["start"] * FS_PER_NS), round(ends["end"] * FS_PER_NS))
    return windows


class Vcd:
    def __init__(self, path):
        self.path = path
        self.variables = {}
        self.widths = {}
        self.timescale_fs = 1
        scope = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    msb = lsb = 0
                    if len(words) > 6 and words[5].startswith("["):
                        bits = words[5].strip("[]").split(":")
                        msb, lsb = int(bits[0]), int(bits[-1])
                    elif width > 1:
                        msb, lsb = width - 1, 0
                    self.variables[(".".join(scope), name)] = (code, width, msb, lsb)
                    self.widths[code] = width
                elif words[0] == "$timescale":
                    unit = " ".join(words[1:]).replace("$end", "").strip() or next(text).strip()
                    self.timescale_fs = timescale_fs(unit)
                elif words[0] == "$enddefinitions":
                    break

    def find(self, scope, leaf):
        # Look up a register bit by its name in the netlist, as name, name[bit] or array[row][bit]
        direct = self.variables.get((scope, leaf))
        if direct and direct[1] == 1:
            return direct[0], 0
        match = INDEXED.match(leaf)
        if not match:
            return None
        base, indexes = match.group(1), re.findall(r"\d+", match.group(2))
        for split in range(len(indexes) - 1, -1, -1):
            name = base + "".join(f"[{index}]" for index in indexes[:split])
            rest = indexes[split:]
            variable = self.variables.get((scope, name))
            if variable is None or len(rest) != 1:
                continue
            code, width, msb, lsb = variable
            bit = int(rest[0])
            offset = bit - lsb if msb >= lsb else lsb - bit
            if 0 <= offset < width:
                return code, width - 1 - offset
        return None


def timescale_fs(unit):
    match = re.match(r"(\d+)\s*(\w+)", unit)
    scale = {"fs": 1, "ps": 1_000, "ns": 1_000_000, "us": 1_000_000_000}
    return int(match.group(1)) * scale[match.group(2)]


def rtl_scope(base, path):
    # Generate blocks show up as a.b in the netlist and as two scopes in the trace
    parts = [part for piece in path.split("/") for part in re.split(r"\.(?![^\[]*\])", piece)]
    return ".".join([base] + parts) if parts else base


def map_sources(vcd, scope, instances, ports, macro_outputs):
    sources = []
    missing = []
    gates = []
    for name, master in instances:
        pin = next((pin for pattern, pin in SEQUENTIAL_OUTPUT if pattern.match(master)), None)
        if pin == "GCLK":
            instance_scope = rtl_scope(scope, name)
            found = vcd.find(instance_scope, "GCLK")
            clock = vcd.find(instance_scope, "CLK")
            if found and clock:
                sources.append((f"{name}/GCLK", found, False))
                gates.append((name, found, clock))
            else:
                missing.append(f"{name}/GCLK")
        elif pin:
            register = REGISTER_SUFFIX.sub("", name)
            path, _, leaf = register.rpartition("/")
            found = vcd.find(rtl_scope(scope, path) if path else scope, leaf)
            if found:
                sources.append((f"{name}/{pin}", found, pin == "QN"))
            else:
                missing.append(f"{name}/{pin}")
        elif master in macro_outputs:
            instance_scope = rtl_scope(scope, name)
            for output in macro_outputs[master]:
                found = vcd.find(instance_scope, output)
                if found:
                    sources.append((f"{name}/{output}", found, False))
    for port in ports:
        found = vcd.find(scope, port)
        if found:
            sources.append((port, found, False))
        else:
            missing.append(port)
    return sources, missing, gates


def count_activity(vcd, bits, windows):
    # Count toggles and high time of each traced bit inside each window
    by_code = {}
    for code, index in bits:
        by_code.setdefault(code, set()).add(index)
    value = {bit: "0" for bit in bits}
    changed = {bit: 0 for bit in bits}
    high = {name: dict.fromkeys(bits, 0) for name in windows}
    toggles = {name: dict.fromkeys(bits, 0) for name in windows}
    now = 0

    def settle(bit, time, new, toggled=True):
        old = value[bit]
        if old == new:
            return
        for name, (start, end) in windows.items():
            if old == "1":
                overlap = min(time, end) - max(changed[bit], start)
                if overlap > 0:
                    high[name][bit] += overlap
            if toggled and start < time <= end:
                toggles[name][bit] += 1
        value[bit] = new
        changed[bit] = time

    with open(vcd.path) as text:
        for line in text:
            if line.startswith("$enddefinitions"):
                break
        for line in text:
            first = line[0]
            if first == "#":
                now = int(line[1:]) * vcd.timescale_fs
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in by_code:
                    settle((code, 0), now, "1" if first == "1" else "0")
            elif first in "bB":
                digits, code = line[1:].split()
                if code not in by_code:
                    continue
                width = vcd.widths[code]
                digits = digits.rjust(width, "0" if digits[0] in "01" else digits[0])
                for index in by_code[code]:
                    settle((code, index), now, "1" if digits[index] == "1" else "0")

    # Close the last high interval of each bit at the end of the run
    end_time = max(now, max(end for _, end in windows.values()))
    for bit in bits:
        settle(bit, end_time, "0", toggled=False)
    return high, toggles


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(path, design, sources, window, high, toggles, name):
    start, end = window
    duration = (end - start) // FS_PER_PS
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        saif.write(f'(DESIGN "{design}")\n(PROGRAM_NAME "power_activity.py")\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {design}\n  (NET\n")
        for pin, bit, inverted in sources:
            one = high[name][bit] // FS_PER_PS
            if inverted:
                one = duration - one
            saif.write(f"    ({escape(pin)} (T0 {duration - one}) (T1 {one}) (TX 0) (TC {toggles[name][bit]}))\n")
        saif.write("  )\n)\n)\n")


def main():
    parser = argparse.ArgumentParser(description="Write the activity of each window of the workload run as SAIF")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE bounds of the windows")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros and partitions")
    parser.add_argument("--scope", required=True, help="trace scope of the level, dot separated")
    parser.add_argument("--design", required=True)
    parser.add_argument("--windows", nargs="+", default=["load", "idle"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    windows = read_windows(args.log)
    lost = [name for name in args.windows if name not in windows]
    if lost:
        sys.exit(f"activity: no FIGURE bounds for {', '.join(lost)} in {args.log}")
    windows = {name: windows[name] for name in args.windows}
    for name, (start, end) in windows.items():
        print(f"activity: window {name} from {start / FS_PER_NS:.1f} to {end / FS_PER_NS:.1f} ns")
        if end <= start:
            sys.exit(f"activity: window {name} is empty")

    print(f"activity: reading the trace header of {args.vcd}")
    vcd = Vcd(args.vcd)
    if not any(key[0] == args.scope for key in vcd.variables):
        sys.exit(f"activity: scope {args.scope} is not in the trace")

    instances, ports = read_def(args.layout)
    sources, missing, gates = map_sources(vcd, args.scope, instances, ports, read_lef_outputs(args.lef))
    print(f"activity: {len(sources)} pins mapped to the trace, {len(missing)} register outputs or inputs not")
    for pin in missing[:20]:
        print(f"activity: not in the trace: {pin}")

    bits = sorted({bit for _, bit, _ in sources} | {bit for _, _, bit in gates})
    print(f"activity: counting {len(bits)} traced bits")
    high, toggles = count_activity(vcd, bits, windows)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, window in windows.items():
        write_saif(out / f"{name}.saif", args.design, sources, window, high, toggles, name)
        print(f"activity: wrote {out / f'{name}.saif'}")

    # Report how often each clock gate passes a clock edge
    with open(out / "clock_gates.txt", "w") as report:
        for name, gated, clock in gates:
            shares = []
            for window in windows:
                edges = toggles[window][clock]
                shares.append(f"{window} {toggles[window][gated] / edges if edges else 0.0:.1%}")
            line = f"clock gate {name} open for {', '.join(shares)} of its clock's edges"
            report.write(line + "\n")
            print(f"activity: {line}")
    (out / "unmapped.txt").write_text("".join(f"{pin}\n" for pin in missing))


if __name__ == "__main__":
    main()
