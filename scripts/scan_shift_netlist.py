# Gate netlist reader and cell models

import os
import pathlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=#]|\S",
                   re.S)

SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

# Clock-to-output delay of the flop models, in ns (the models' timescale)
CLOCK_TO_OUTPUT_NS = 0.01


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def parse_expression(items, ranges):
    """Turn the tokens of one connection into net keys, most significant first"""
    bits = []
    position = 0

    def term():
        nonlocal position
        token = items[position]
        position += 1
        if token == "{":
            inner = []
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                inner.extend(term())
            position += 1
            return inner
        match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "").lower()
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            if any(d in "xz" for d in digits):
                raise NetlistError(f"unknown constant {token}")
            value = int(digits, base)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        if position < len(items) and items[position] == "[":
            if items[position + 2] == "]":
                index = int(items[position + 1])
                position += 3
                return [f"{token}[{index}]"]
            msb = int(items[position + 1])
            lsb = int(items[position + 3])
            position += 5
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        if token in ranges:
            msb, lsb = ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        # Keep the backslash on an escaped name, since \a[0] and bit 0 of bus a are different nets
        return [token]

    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        bits.extend(term())
    return bits


def read_netlist(path, modules=None):
    """Read the modules of a structural netlist as written by OpenROAD"""
    modules = {} if modules is None else modules
    items = list(tokens(pathlib.Path(path).read_text()))
    position = 0

    def statement():
        nonlocal position
        start = position
        depth = 0
        while True:
            token = items[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                break
            position += 1
        position += 1
        return items[start:position - 1]

    module = None
    while position < len(items):
        token = items[position]
        if token == "module":
            body = statement()
            module = Module(body[1])
            module.port_order = [t for t in body[3:] if t not in "(),"]
            modules[module.name] = module
            continue
        if token == "endmodule":
            position += 1
            module = None
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module near '{token}'")
        body = statement()
        keyword = body[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = body[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if width:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
            continue
        if keyword == "assign":
            equals = body.index("=")
            left = parse_expression(body[1:equals], module.ranges)
            right = parse_expression(body[equals + 1:], module.ranges)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
            continue
        cell = keyword
        name = body[1]
        if body[2] != "(":
            raise NetlistError(f"{path}: cannot read statement '{' '.join(body[:6])}' in {module.name}")
        connections = {}
        position_in = 3
        while position_in < len(body) - 1:
            if body[position_in] == ",":
                position_in += 1
                continue
            if body[position_in] != ".":
                raise NetlistError(f"{path}: positional connection on {name} in {module.name}")
            pin = body[position_in + 1]
            depth = 0
            end = position_in + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = body[position_in + 3:end]
            connections[pin] = parse_expression(expression, module.ranges) if expression else []
            position_in = end + 1
        module.instances.append(Instance(cell, name, connections))
    return modules


def kit_model_files(platform_dir):
    stdcell = pathlib.Path(platform_dir) / "verilog" / "stdcell"
    files = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", f.name).group(1) for f in files}
    missing = {"AO", "INVBUF", "OA", "SIMPLE", "SEQ"} - groups
    if missing:
        raise NetlistError(f"no kit cell models for {' '.join(sorted(missing))} under {stdcell}")
    return files


def prepare_cell_models(platform_dir, out_dir, vt_tags=("L", "SL")):
    """Copy the kit's RVT cell models under the names of each Vt that the netlists use.

    The flop outputs get a small delay because a zero-delay clock tree would
    otherwise let a flop on a deeper branch sample its neighbour's new value.
    The clock gates keep zero delay so that every clock edge stays at one time.
    """
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source in kit_model_files(platform_dir):
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", text)
            if count == 0:
                raise NetlistError(f"no flop output found to delay in {source}")
        for tag in vt_tags:
            target = out_dir / f"{source.stem}_{tag}.v"
            target.write_text(f"// Generated by scripts/scan_shift_netlist.py from {source.name}\n"
                              + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            written.append(target)
    written.append(sram_model())
    return written


def sram_model():
    # The kit's SRAM model has a specify path that Icarus rejects and ORs its writes
    sram = pathlib.Path(__file__).resolve().parent.parent / "tb" / "gate" / "fakeram_256x64.v"
    if not sram.is_file():
        raise NetlistError(f"no model of fakeram_256x64 at {sram}")
    return sram


def cell_outputs(model_files):
    """Output pins of every module in the model files"""
    outputs = {}
    for path in model_files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(3)):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            # Port lists written in the ANSI style
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                names.add(declaration.group(1))
            outputs[match.group(1)] = names
    return outputs


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    return pathlib.Path(flow_home) / "platforms" / "asap7"


def liberty_files(platform_dir, vt_names=("LVT", "SLVT")):
    """The TT Liberty of every cell group that the flow maps to"""
    lib_dir = pathlib.Path(platform_dir) / "lib" / "NLDM"
    files = []
    for vt in vt_names:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files.extend(sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib.gz")))
        files.extend(sorted(lib_dir.glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib")))
    if len(files) != 5 * len(vt_names):
        raise NetlistError(f"expected {5 * len(vt_names)} Liberty files under {lib_dir}, found {len(files)}")
    return files


def braced(text, start):
    """End of the group whose opening brace is at or after start"""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return opening, position
    raise NetlistError("unbalanced braces in Liberty")


def subgroups(body, kind):
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        opening, closing = braced(body, match.start())
        yield match.group(1).strip().strip('"'), body[opening + 1:closing]
        position = closing + 1


def attribute(body, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def liberty_expression(text, pins):
    """Liberty boolean function as a Verilog expression"""
    names = re.findall(r"[A-Za-z_]\w*", text)
    unknown = [n for n in names if n not in pins]
    if unknown:
        raise NetlistError(f"function '{text}' names {unknown}")
    if re.search(r"[A-Za-z_0-9)]\s+[A-Za-z_0-9(!]", text) or "'" in text:
        raise NetlistError(f"function '{text}' uses a form this reader does not take")
    converted = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if converted.strip() in ("0", "1"):
        return f"1'b{converted.strip()}"
    return converted


def liberty_module(name, body):
    pins = {}
    functions = {}
    for pin, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        pins[pin] = direction
        for key in ("function", "state_function"):
            value = attribute(pin_body, key)
            if value is not None and direction == "output":
                functions[pin] = value
    ports = [p for p, d in pins.items() if d in ("input", "output")]
    internal = [p for p, d in pins.items() if d == "internal"]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"    {pins[p]} {p};" for p in ports]
    known = set(ports) | set(internal)

    # Flip-flops, with any asynchronous clear and preset
    for index, (variables, ff_body) in enumerate(subgroups(body, "ff")):
        state, inverse = [v.strip() for v in variables.split(",")]
        known |= {state, inverse}
        clock = liberty_expression(attribute(ff_body, "clocked_on"), known)
        next_state = liberty_expression(attribute(ff_body, "next_state"), known)
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        lines += [f"    reg {state};", f"    wire {inverse} = ~{state};", f"    wire ff{index}_clock = {clock};"]
        events = [f"posedge ff{index}_clock"]
        branches = []
        for kind, expression, value in (("clear", clear, "1'b0"), ("preset", preset, "1'b1")):
            if expression:
                lines.append(f"    wire ff{index}_{kind} = {liberty_expression(expression, known)};")
                events.append(f"posedge ff{index}_{kind}")
                branches.append((kind, value))
        if len(branches) == 2 and attribute(ff_body, "clear_preset_var1") == "H":
            branches.reverse()
        statement = f"{state} <= {next_state};"
        for kind, value in reversed(branches):
            statement = f"if (ff{index}_{kind}) {state} <= {value}; else {statement}"
        lines.append(f"    always @({' or '.join(events)}) {statement}")

    # Integrated clock gate: the enable passes while the clock is low
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol" or len(internal) != 1:
            raise NetlistError(f"{name}: clock gate style {gating} is not modelled")
        enables = [p for p, pin_body in subgroups(body, "pin")
                   if attribute(pin_body, "clock_gate_enable_pin") == "true" or p == "SE"]
        clock = next(p for p in ports if pins[p] == "input" and p not in enables)
        lines += [f"    reg {internal[0]};",
                  f"    always @({' or '.join([clock] + enables)}) if (!{clock}) {internal[0]} = {' | '.join(enables)};"]
    if list(subgroups(body, "latch")):
        raise NetlistError(f"{name}: latches other than clock gates are not modelled")

    for pin, function in functions.items():
        lines.append(f"    assign {pin} = {liberty_expression(function, known)};")
    missing = [p for p in ports if pins[p] == "output" and p not in functions]
    if missing:
        raise NetlistError(f"{name}: no function for {missing}")
    lines.append("endmodule")
    return "\n".join(lines)


def liberty_models(platform_dir, cells, target):
    """Write functional models of the named cells from the kit's Liberty"""
    import gzip
    wanted = set(cells)
    models = {}
    for path in liberty_files(platform_dir):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in models:
                opening, closing = braced(text, match.start())
                models[match.group(1)] = liberty_module(match.group(1), text[opening + 1:closing])
    missing = sorted(wanted - set(models))
    if missing:
        raise NetlistError(f"no Liberty cell for {missing}")
    target = pathlib.Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("// Cell models generated by scripts/scan_shift_netlist.py from the kit's TT Liberty\n\n"
                      "`timescale 1ns/10ps\n\n" + "\n\n".join(models[c] for c in sorted(models)) + "\n")
    return target
