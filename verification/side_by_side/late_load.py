# Late load of one register group in a copy of the RTL

import argparse
import pathlib
import re
import sys

# Register groups, each named by one register that it loads
GROUPS = {
    "hold": "hold_even_i",
    "settings": "set_kp",
}

LATE = "side_by_side_late_load"


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced parentheses")


def assigns(text, register):
    return re.search(r"\b%s\b(\s*\[[^\]]*\])*\s*<=" % register, text) is not None


def process_block(text, start):
    """Text of the always_ff process that starts at start, up to its end."""
    match = re.compile(r"always_ff\s*@\s*\([^)]*\)\s*").match(text, start)
    position = match.end()
    if not text.startswith("begin", position):
        return text[start:text.index(";", position) + 1]
    depth = 0
    for word in re.compile(r"\b(begin|end)\b").finditer(text, position):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return text[start:word.end()]
    raise ValueError("unbalanced begin and end")


def late_register(indent, clock, value):
    return (f"{indent}// Load one cycle late\n"
            f"{indent}logic {LATE};\n\n"
            f"{indent}always_ff @(posedge {clock}) begin\n"
            f"{indent}  {LATE} <= {value};\n"
            f"{indent}end\n\n")


def line_start(text, position):
    """Start of the line at position, above the comment lines right over it."""
    start = text.rfind("\n", 0, position) + 1
    while start > 0:
        above = text.rfind("\n", 0, start - 1) + 1
        if not text[above:start].lstrip().startswith("//"):
            break
        start = above
    return start


def gated(text, register):
    """Delay the enable of the clock gate whose clock loads the register."""
    for instance in re.finditer(r"\bclock_gate\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*\(", text):
        body_end = closing(text, instance.end() - 1)
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(", text[instance.start():body_end]):
            open_at = instance.start() + port.end() - 1
            ports[port.group(1)] = (open_at, closing(text, open_at))
        if not {"clk", "enable", "gated_clk"} <= ports.keys():
            continue
        gated_clock = text[ports["gated_clk"][0] + 1:ports["gated_clk"][1] - 1].strip()
        clock = text[ports["clk"][0] + 1:ports["clk"][1] - 1].strip()
        loads = False
        for process in re.finditer(r"always_ff\s*@\s*\(\s*posedge\s+%s\s*\)" % re.escape(gated_clock), text):
            loads |= assigns(process_block(text, process.start()), register)
        if not loads:
            continue
        enable_open, enable_close = ports["enable"]
        enable = text[enable_open + 1:enable_close - 1].strip()
        start = line_start(text, instance.start())
        indent = re.match(r"[ \t]*", text[start:]).group(0)
        edited = text[:enable_open + 1] + LATE + text[enable_close - 1:]
        edited = edited[:start] + late_register(indent, clock, enable) + edited[start:]
        return edited, f"enable of the clock gate on {gated_clock}, {enable}, delayed one {clock} cycle"
    return None


def enabled(text, register):
    """Delay the condition under which a process loads the register."""
    pattern = re.compile(r"\bif\s*\(")
    for condition in pattern.finditer(text):
        condition_end = closing(text, condition.end() - 1)
        if not re.match(r"\s*begin\s*\n\s*%s\b(\s*\[[^\]]*\])*\s*<=" % register, text[condition_end:]):
            continue
        processes = list(re.finditer(r"always_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)", text[:condition.start()]))
        if not processes:
            continue
        clock = processes[-1].group(1)
        start = line_start(text, processes[-1].start())
        indent = re.match(r"[ \t]*", text[start:]).group(0)
        value = text[condition.end():condition_end - 1].strip()
        edited = text[:condition.end()] + LATE + text[condition_end - 1:]
        edited = edited[:start] + late_register(indent, clock, value) + edited[start:]
        return edited, f"load condition {value}, delayed one {clock} cycle"
    return None


def every_cycle(text, register):
    """Put one more register stage behind a process that loads the register in every cycle."""
    for process in re.finditer(r"always_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)\s*begin", text):
        block = process_block(text, process.start())
        if not assigns(block, register) or re.search(r"\bif\b|\bcase\b", block):
            continue
        clock = process.group(1)
        start = line_start(text, process.start())
        indent = re.match(r"[ \t]*", text[start:]).group(0)

        # Load an early copy of each register, and the register from it
        declarations = [f"{indent}// Load one cycle late"]
        copies = [f"{indent}always_ff @(posedge {clock}) begin"]
        early = block
        for target in re.findall(r"^\s*(\w+)\s*<=", block, re.M):
            declared = re.search(r"\blogic\s*(\[[^\]]*\])?\s*\b%s\b" % target, text)
            if declared is None:
                return None
            width = declared.group(1) + " " if declared.group(1) else ""
            declarations.append(f"{indent}logic {width}{target}_early;")
            copies.append(f"{indent}  {target} <= {target}_early;")
            early = re.sub(r"^(\s*)%s(\s*<=)" % target, r"\1%s_early\2" % target, early, flags=re.M)
        copies.append(f"{indent}end")
        edited = (text[:start] + "\n".join(declarations) + "\n\n" + text[start:process.start()] + early + "\n\n"
                  + "\n".join(copies) + text[process.start() + len(block):])
        return edited, f"{len(declarations) - 1} registers loaded every {clock} cycle, given one more stage"
    return None


CANDIDATES = (gated, enabled, every_cycle)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Make one register group of a copy of the RTL load one cycle late.")
    parser.add_argument("group", choices=sorted(GROUPS))
    parser.add_argument("root", type=pathlib.Path, help="copy of the RTL, edited in place")
    args = parser.parse_args(argv)
    register = GROUPS[args.group]

    # Find the one file that loads the register
    files = [path for path in sorted(args.root.rglob("*.sv")) if assigns(path.read_text(), register)]
    if len(files) != 1:
        print(f"late-load: {len(files)} files load {register}, expected one")
        return 1
    path = files[0]
    text = path.read_text()

    # Apply the first candidate edit that fits the file
    for candidate in CANDIDATES:
        result = candidate(text, register)
        if result is not None:
            edited, description = result
            path.write_text(edited)
            print(f"late-load: {path.relative_to(args.root)}, {candidate.__name__} edit: {description}")
            return 0
    print(f"late-load: no candidate edit applies to {register} in {path.relative_to(args.root)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
