#!/usr/bin/env python3
# Reset pins and asynchronously cleared flops may reach only clear pins and synchronizer stages
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time


class CheckError(Exception):
    pass


# Accepted findings as (receiver pattern, port, reason), none so far
EXCEPTIONS = []

# Cell kinds by type
BITWISE_UNARY = {"$not", "$pos", "$buf"}
BITWISE_BINARY = {"$and", "$or", "$xor", "$xnor", "$bweqx"}
WHOLE_WORD = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le",
    "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lut", "$sop", "$alu", "$lcu",
    "$macc",
}
MUXES = {"$mux", "$pmux", "$bwmux", "$bmux", "$demux"}

# Flop pins: clock, data, sync (reset or enable) and clear (asynchronous, whole word or per bit)
FLOPS = {
    "$dff": {},
    "$dffe": {"EN": "enable"},
    "$sdff": {"SRST": "sync reset"},
    "$sdffe": {"SRST": "sync reset", "EN": "enable"},
    "$sdffce": {"SRST": "sync reset", "EN": "enable"},
    "$adff": {"ARST": "clear"},
    "$adffe": {"ARST": "clear", "EN": "enable"},
    "$aldff": {"ALOAD": "clear", "AD": "clear bit"},
    "$aldffe": {"ALOAD": "clear", "AD": "clear bit", "EN": "enable"},
    "$dffsr": {"SET": "clear bit", "CLR": "clear bit"},
    "$dffsre": {"SET": "clear bit", "CLR": "clear bit", "EN": "enable"},
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORY = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$mem", "$mem_v2"}
SIMULATION_ONLY = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}

# Library cells that the RTL instantiates by name
LIBRARY_GATE = re.compile(r"^(INV|BUF|AND[2-5]|OR[2-5]|NAND[2-5]|NOR[2-5]|XOR2|XNOR2|AOI?\d+|OAI?\d+)"
                          r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
LIBRARY_LATCH = re.compile(r"^(DLL|DHL|ICG)x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$")

STD_LIBS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]


def parameter(cell, name, default=None):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        if default is None:
            raise CheckError(f"cell {cell['name']} ({cell['type']}) has no parameter {name}")
        return default
    if isinstance(value, int):
        return value
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    if value == "" and default is not None:
        return default
    raise CheckError(f"cell {cell['name']} ({cell['type']}) has parameter {name} = '{value}'")


def source_list(rtl, design, root):
    files = design.get("files")
    if not files:
        raise CheckError("design.json lists no files")
    if rtl is None:
        paths = [os.path.join(root, name) for name in files]
    elif os.path.isdir(rtl):
        paths = [os.path.join(rtl, os.path.basename(name)) for name in files]
    elif os.path.isfile(rtl):
        with open(rtl) as listing:
            paths = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    else:
        raise CheckError(f"no RTL directory or file list at {rtl}")
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        raise CheckError(f"missing RTL file {missing[0]}{more}")
    return paths


def reset_pins(design):
    pins = []
    for entry in [design.get("reset")] + list(design.get("more_resets", [])):
        if not entry:
            continue
        if entry.get("sync") is not False:
            raise CheckError(f"reset {entry.get('port')} is not marked asynchronous in design.json")
        pins.append(entry["port"])
    if not pins:
        raise CheckError("design.json names no reset pin")
    return pins


def run_yosys(yosys, paths, top, macros, platform, out):
    if shutil.which(yosys) is None:
        raise CheckError(f"no yosys found as '{yosys}'")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    libs = [os.path.join(lib_dir, name) for name in STD_LIBS]
    libs += [os.path.join(lib_dir, macro + ".lib") for macro in macros]
    for lib in libs:
        if not os.path.isfile(lib):
            raise CheckError(f"missing liberty file {lib}")

    netlist = os.path.join(out, "resets.json")
    script = os.path.join(out, "resets.ys")
    log = os.path.join(out, "resets.yosys.log")
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [
        "read_slang --ignore-assertions " + " ".join(paths),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "",
        "# Functional mode: test_mode becomes a constant and its muxes fold away",
        f"delete -port {top}/test_mode",
        f"cd {top}",
        "connect -set test_mode 1'b0",
        "cd",
        "opt -fast",
        "",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(netlist):
        os.remove(netlist)

    result = subprocess.run([yosys, "-q", "-l", log, "-s", script], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        error_line = re.compile(r"^ERROR:|: error:")
        errors = [line for line in result.stdout.splitlines() if error_line.search(line)]
        if os.path.isfile(log):
            with open(log) as handle:
                errors = [line.rstrip() for line in handle if error_line.search(line)] or errors
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise CheckError(f"yosys failed, see {log}: {detail}")
    if not os.path.isfile(netlist):
        raise CheckError(f"yosys wrote no netlist at {netlist}")
    return netlist


class Netlist:
    def __init__(self, path, top, macros):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"no module {top} in {path}")
        self.modules = modules
        self.module = modules[top]
        self.macros = set(macros)
        self.cells = []
        for name, cell in self.module.get("cells", {}).items():
            cell = dict(cell)
            cell["name"] = name
            self.cells.append(cell)
        self.names = {}
        self.name_rank = {}
        for name, net in self.module.get("netnames", {}).items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            rank = (net.get("hide_name", 0), name.count("."), len(name))
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if bit in self.name_rank and self.name_rank[bit] <= rank:
                    continue
                position = offset + (len(bits) - 1 - index if upto else index)
                self.name_rank[bit] = rank
                self.names[bit] = name if len(bits) == 1 else f"{name}[{position}]"

    def public(self, bit):
        return self.name_rank.get(bit, (1,))[0] == 0

    def bit_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def word_name(self, bits):
        for bit in bits:
            if not isinstance(bit, str) and bit in self.names:
                return re.sub(r"\[\d+\]$", "", self.names[bit])
        return None


def classify(netlist):
    kinds = {}
    unknown = collections.Counter()
    for cell in netlist.cells:
        kind = cell_kind(cell["type"], netlist)
        if kind is None:
            unknown[cell["type"]] += 1
        kinds[cell["name"]] = kind
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        raise CheckError(f"cell types the check does not know: {listed}")
    return kinds


def cell_kind(kind, netlist):
    if kind in BITWISE_UNARY or kind in BITWISE_BINARY or kind in MUXES:
        return kind
    if kind in WHOLE_WORD:
        return "word"
    if kind in FLOPS:
        return "flop"
    if kind in LATCHES:
        return "latch"
    if kind in MEMORY:
        return kind.replace("_v2", "")
    if kind in SIMULATION_ONLY:
        return "ignored"
    if kind in netlist.macros:
        return "macro"
    if LIBRARY_GATE.match(kind):
        return "gate"
    if LIBRARY_LATCH.match(kind):
        return "latch"
    return None


def directions(cell):
    result = cell.get("port_directions")
    if not result:
        raise CheckError(f"cell {cell['name']} ({cell['type']}) has no port directions")
    return result


# Output bits that one input bit reaches
def spread(cell, kind, port, index):
    connections = cell["connections"]
    outputs = [name for name, direction in directions(cell).items() if direction == "output"]
    if kind in BITWISE_UNARY or kind in BITWISE_BINARY:
        y = connections["Y"]
        signed = parameter(cell, f"{port}_SIGNED", 0)
        width = len(connections[port])
        if index < width - 1 or not signed:
            return [y[index]] if index < len(y) else []
        return y[index:]
    if kind == "$mux" or kind == "$bwmux":
        y = connections["Y"]
        if port == "S" and kind == "$mux":
            return y
        return [y[index]]
    if kind == "$pmux" or kind == "$bmux":
        y = connections["Y"]
        if port == "S":
            return y
        return [y[index % len(y)]]
    if kind == "$demux":
        y = connections["Y"]
        if port == "S":
            return y
        width = len(connections["A"])
        return y[index % width::width]
    return [bit for name in outputs for bit in connections[name]]


def analyse(netlist, pins, kinds):
    top_ports = netlist.module.get("ports", {})
    for pin in pins:
        if pin not in top_ports or top_ports[pin]["direction"] != "input":
            raise CheckError(f"no input port {pin} on the top module")
    if "test_mode" in top_ports:
        raise CheckError("test_mode is still a port of the top module")

    fanout = collections.defaultdict(list)
    flop_count = 0
    for cell in netlist.cells:
        kind = kinds[cell["name"]]
        if kind == "ignored":
            continue
        if kind == "flop":
            flop_count += len(cell["connections"]["Q"])
        ports = directions(cell)
        for port, bits in cell["connections"].items():
            if ports.get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    fanout[bit].append((cell, port, index))
    if flop_count == 0:
        raise CheckError("no flops in the netlist")
    output_bits = collections.defaultdict(list)
    for name, port in top_ports.items():
        if port["direction"] != "input":
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, str):
                    output_bits[bit].append((name, index))

    # Forward walk from the pins, growing as clears reach flops
    origin = {}
    queue = collections.deque()
    for pin in pins:
        for bit in top_ports[pin]["bits"]:
            if not isinstance(bit, str) and bit not in origin:
                origin[bit] = ("pin", pin)
                queue.append(bit)
    cleared = {}
    fired = set()
    hits = []

    def mark(bits, how):
        for bit in bits:
            if not isinstance(bit, str) and bit not in origin:
                origin[bit] = how
                queue.append(bit)

    while queue:
        bit = queue.popleft()
        for name, index in output_bits.get(bit, []):
            hits.append(("output", name, "port", bit, None))
        for cell, port, index in fanout.get(bit, []):
            kind = kinds[cell["name"]]
            if kind == "flop":
                role = FLOPS[cell["type"]].get(port, "clock" if port == "CLK" else "data")
                q = cell["connections"]["Q"]
                if role == "clear":
                    cleared.setdefault(cell["name"], (cell, port, bit))
                    mark(q, ("flop", cell["name"]))
                elif role == "clear bit":
                    cleared.setdefault(cell["name"], (cell, port, bit))
                    mark([q[index]], ("flop", cell["name"]))
                else:
                    hits.append((role, cell, port, bit, index))
            elif kind == "word":
                if cell["name"] not in fired:
                    fired.add(cell["name"])
                    mark(spread(cell, kind, port, index), ("cell", cell["name"], bit))
            elif kind == "gate" or kind in BITWISE_UNARY or kind in BITWISE_BINARY or kind in MUXES:
                mark(spread(cell, kind, port, index), ("cell", cell["name"], bit))
            elif kind == "latch":
                hits.append(("latch", cell, port, bit, index))
                mark(spread(cell, kind, port, index), ("cell", cell["name"], bit))
            elif kind == "$memrd":
                hits.append(("memory", cell, port, bit, index))
                if not parameter(cell, "CLK_ENABLE", 0):
                    mark(cell["connections"]["DATA"], ("cell", cell["name"], bit))
            elif kind in ("$memwr", "$mem", "$meminit"):
                hits.append(("memory", cell, port, bit, index))
            elif kind == "macro":
                hits.append(("macro", cell, port, bit, index))
    return origin, cleared, hits, flop_count


def is_root(origin, bit):
    return origin.get(bit, ("cell",))[0] in ("pin", "flop")


def path_to(netlist, origin, bit):
    chain = [bit]
    while origin[bit][0] == "cell":
        bit = origin[bit][2]
        chain.append(bit)
        if len(chain) > len(origin):
            raise CheckError("path walk did not end")
    steps = []
    for step in reversed(chain):
        name = netlist.bit_name(step)
        if (step == bit or netlist.public(step)) and name not in steps[-1:]:
            steps.append(name)
    return origin[bit], steps


def cell_label(netlist, cell):
    if cell["type"] in MEMORY:
        return "memory " + str(cell["parameters"].get("MEMID", cell["name"])).lstrip("\\")
    if cell["type"] in FLOPS or cell["type"] in LATCHES:
        named = re.match(r"^\$driver\$(.+)$", cell["name"])
        if named:
            return named.group(1)
        q = cell["connections"].get("Q", [])
        name = netlist.word_name(q)
        if name:
            return name
    return cell["name"].lstrip("\\")


def source_label(netlist, how, cells_by_name):
    if how[0] == "pin":
        return how[1]
    return cell_label(netlist, cells_by_name[how[1]])


def short_src(cell):
    src = cell.get("attributes", {}).get("src", "")
    src = os.path.basename(src.split("|")[0])
    return re.sub(r"(:\d+)\.\d+(-\d+\.\d+)?$", r"\1", src)


# Asynchronous clears that no reset pin drives, which the rule lets pass
def notes(netlist, cleared):
    clock_of = {}
    for cell in netlist.cells:
        if cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                clock_of[bit] = cell["connections"]["CLK"][0]
    groups = {}
    for cell in netlist.cells:
        if cell["type"] not in FLOPS or cell["name"] in cleared:
            continue
        for port, role in FLOPS[cell["type"]].items():
            if not role.startswith("clear"):
                continue
            live = [bit for bit in cell["connections"][port] if not isinstance(bit, str)]
            if not live:
                continue
            clock = cell["connections"]["CLK"][0]
            driver = clock_of.get(live[0])
            if driver is None:
                relation = "not a flop output"
            elif driver == clock:
                relation = "same clock"
            else:
                relation = f"launched by {netlist.bit_name(driver)}"
            key = (netlist.bit_name(live[0]), netlist.bit_name(clock), relation)
            group = groups.setdefault(key, [0, 0])
            group[0] += 1
            group[1] += len(cell["connections"]["Q"])
    for (net, clock, relation), (count, bits) in sorted(groups.items()):
        print(f"note: {count} registers ({bits} bits) on {clock} cleared by {net} ({relation})")


# Flops that the test_mode tie holds in clear, as yosys logs them
def tied_off(log):
    names = []
    if log and os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                found = re.match(r"Handling always-active \w+ on \$driver\$(\S+) ", line)
                if found:
                    names.append(found.group(1))
    return names


def report(netlist, pins, origin, cleared, hits, flop_count, start, elaborated, log):
    cells_by_name = {cell["name"]: cell for cell in netlist.cells}

    # Sources
    print(f"check-resets: {len(netlist.cells)} cells, {flop_count} flop bits, reset pins {' '.join(pins)}")
    for name in sorted(cleared, key=lambda name: cell_label(netlist, cells_by_name[name])):
        cell, port, bit = cleared[name]
        how, steps = path_to(netlist, origin, bit)
        print(f"source {cell_label(netlist, cell)} ({cell['type']} {port} from {' -> '.join(steps)},"
              f" {short_src(cell)})")
    notes(netlist, cleared)

    held = tied_off(log)
    if held:
        print(f"note: {len(held)} registers held in clear in functional mode: {' '.join(sorted(held))}")

    # Allowed uses drop out: a synchronizer stage takes a pin or a cleared flop straight into D
    flop_syncs = collections.defaultdict(set)
    for role, cell, port, bit, index in hits:
        if role in ("sync reset", "enable"):
            flop_syncs[cell["name"]].add(port)
    findings = collections.OrderedDict()
    stages = set()
    for role, cell, port, bit, index in hits:
        if role == "data":
            if is_root(origin, bit) and not flop_syncs.get(cell["name"]):
                stages.add(cell["name"])
                continue
            role = "next-state logic" if not is_root(origin, bit) else "data"
        if role == "output":
            receiver, kind, src = cell, "output", ""
        else:
            receiver, kind, src = cell_label(netlist, cell), cell["type"], short_src(cell)
        key = (receiver, port)
        if key not in findings:
            findings[key] = {"role": role, "kind": kind, "src": src, "bit": bit, "count": 0}
        findings[key]["count"] += 1

    accepted = []
    for key in list(findings):
        for pattern, port, reason in EXCEPTIONS:
            if re.fullmatch(pattern, key[0]) and port == key[1]:
                accepted.append((key, reason))
                del findings[key]
                break

    by_source = collections.Counter()
    by_role = collections.Counter()
    for (receiver, port), finding in findings.items():
        how, steps = path_to(netlist, origin, finding["bit"])
        source = source_label(netlist, how, cells_by_name)
        by_source[source] += 1
        by_role[finding["role"]] += 1
        where = f", {finding['src']}" if finding["src"] else ""
        bits = f", {finding['count']} bits" if finding["count"] > 1 else ""
        print(f"violation {finding['role']}: {source} reaches {receiver} {port} "
              f"({finding['kind']}{where}{bits}) via {' -> '.join(steps)}")
    for (receiver, port), reason in accepted:
        print(f"accepted: {receiver} {port}: {reason}")

    finished = time.time()
    plural = "" if len(findings) == 1 else "s"
    summary = (f"summary: {len(cleared)} cleared flops, {len(stages)} synchronizer stages, "
               f"{len(findings)} violation{plural}")
    if findings:
        summary += " (" + ", ".join(f"{role} {count}" for role, count in by_role.most_common()) + ")"
        summary += ", by source " + ", ".join(f"{name} {count}" for name, count in by_source.most_common())
    summary += f", {len(accepted)} accepted"
    summary += f", yosys {elaborated - start:.1f} s, analysis {finished - elaborated:.1f} s"
    print(summary)
    if findings:
        print(f"FAIL check-resets: {len(findings)} use{plural} of asynchronous reset nets outside clear pins "
              f"and synchronizer stages")
        return False
    print(f"PASS check-resets: reset pins and {len(cleared)} cleared flops reach only clear pins and "
          f"{len(stages)} synchronizer stages")
    return True


def main():
    parser = argparse.ArgumentParser(description="Structural check of reset use")
    parser.add_argument("--rtl", help="RTL directory (files named as in design.json) or a file list")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/h4/resets")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--netlist", help="analyse this yosys JSON instead of running yosys")
    args = parser.parse_args()

    start = time.time()
    try:
        if not os.path.isfile(args.design):
            raise CheckError(f"missing {args.design}")
        with open(args.design) as handle:
            design = json.load(handle)
        top = design.get("top")
        if not top:
            raise CheckError(f"{args.design} names no top module")
        pins = reset_pins(design)
        macros = design.get("macros", [])
        os.makedirs(args.out, exist_ok=True)

        log = os.path.join(args.out, "resets.yosys.log")
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CheckError(f"missing netlist {args.netlist}")
            path = args.netlist
            log = None
        else:
            paths = source_list(args.rtl, design, os.path.dirname(os.path.abspath(args.design)))
            path = run_yosys(args.yosys, paths, top, macros, args.platform, args.out)
        elaborated = time.time()

        netlist = Netlist(path, top, macros)
        kinds = classify(netlist)
        origin, cleared, hits, flop_count = analyse(netlist, pins, kinds)
        passed = report(netlist, pins, origin, cleared, hits, flop_count, start, elaborated, log)
    except CheckError as error:
        print(f"FAIL check-resets: {error}")
        return 1
    except Exception as error:
        print(f"FAIL check-resets: {type(error).__name__}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
