#!/usr/bin/env python3
# Registers that reset clears, and probes that print them

import argparse
import re
import sys

RESET = "reset_local_n"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statement_end(text, start):
    # End of the statement at start: a begin-end block or up to its semicolon
    match = re.match(r"\s*begin\b", text[start:])
    if not match:
        return text.index(";", start) + 1
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise ValueError("unbalanced begin and end")


def condition_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced condition")


def scope_at(text, position):
    # Labels of the named blocks open at a position, such as a generate loop's
    stack = []
    for token in re.finditer(r"\b(begin)\b(?:\s*:\s*(\w+))?|\bend\b", text[:position]):
        if token.group(1):
            stack.append(token.group(2))
        elif stack:
            stack.pop()
    return ".".join(label for label in stack if label)


def read_modules(paths):
    # Return {module: {"resets": [names], "instances": {name: module}, "declared": set}}
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = module.groups()
            declared = set()
            for line in body.split("\n"):
                if re.match(r"  (?:input\s+|output\s+)?(?:logic|\w+_t)\b", line):
                    declared.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*[,;)]?\s*$", line.split("=")[0]))
            resets = []
            for branch in re.finditer(r"\bif\s*\(", body):
                close = condition_end(body, branch.end() - 1)
                if not re.search(r"!\s*" + RESET + r"\b", body[branch.end() - 1:close]):
                    continue
                block = body[close:statement_end(body, close)]
                block = re.sub(r"\bfor\s*\([^)]*\)", "", block)
                scope = scope_at(body, branch.start())
                for target in re.finditer(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block):
                    key = target.group(1)
                    if scope and key not in declared:
                        key = f"{scope}.{key}"
                    if key not in resets:
                        resets.append(key)
            instances = {}
            for instance in re.finditer(
                    r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", body, re.M):
                instances[instance.group(2)] = instance.group(1)
            modules[name] = {"resets": resets, "instances": instances, "declared": declared}
    return modules


def rtl_probes(modules, strobe):
    lines = ["// Reset register probes", ""]
    count = 0
    for name, module in sorted(modules.items()):
        names = [n for n in module["resets"] if n in module["declared"]]
        if not names:
            continue
        lines.append(f"module xcheck_probe_{name};")
        lines.append(f"  always @(posedge {strobe}) begin")
        for register in names:
            lines.append(f'    $display("reg %m.{register} %p", {name}.{register});')
            count += 1
        lines.append("  end")
        lines.append("endmodule")
        lines.append("")
        lines.append(f"bind {name} xcheck_probe_{name} xcheck_probe ();")
        lines.append("")
    return "\n".join(lines), count


def netlist_flops(path):
    pattern = re.compile(r"^\s*(SDF\w+|DFF\w+)\s+\\(\S+)\s", re.M)
    return [match.group(2) for match in pattern.finditer(open(path).read())]


def rtl_register(modules, top, flop):
    # Return (module, register) of a flop named by synthesis, such as g_lane[3].u_lane.active$_DFF_P_
    module = top
    local = []
    for part in flop.split("$")[0].split("."):
        base = re.sub(r"\[\d+\]", "", part)
        if base in modules.get(module, {}).get("instances", {}):
            module = modules[module]["instances"][base]
            local = []
        else:
            local.append(base)
    return module, ".".join(local) if local else None


def netlist_probes(modules, top, flops, dut, strobe):
    lines = ["// Reset register probes", "", "module xcheck_probe;", f"  always @(posedge {strobe}) begin"]
    count = 0
    for flop in flops:
        module, register = rtl_register(modules, top, flop)
        if register in modules.get(module, {}).get("resets", []):
            lines.append(f'    $display("reg {flop} %b", {dut}.\\{flop} .IQN);')
            count += 1
    lines += ["  end", "endmodule", "", "bind xcheck_tb xcheck_probe xcheck_probe ();", ""]
    return "\n".join(lines), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="goppingen_amc")
    parser.add_argument("--netlist")
    parser.add_argument("--dut", default="xcheck_tb.dut")
    parser.add_argument("--strobe", default="xcheck_tb.reset_strobe")
    parser.add_argument("--out", required=True)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.rtl)
    for name, module in sorted(modules.items()) if not options.netlist else []:
        left = [n for n in module["resets"] if n not in module["declared"]]
        if left:
            print(f"reset registers: {name}: {', '.join(left)} not declared at module level, not probed")
    if options.netlist:
        text, count = netlist_probes(modules, options.top, netlist_flops(options.netlist), options.dut,
                                     options.strobe)
        print(f"reset registers: {count} flops of the netlist probed")
    else:
        text, count = rtl_probes(modules, options.strobe)
        print(f"reset registers: {count} registers of the RTL probed")
    if count == 0:
        print("reset registers: FAIL, nothing to probe")
        return 1
    open(options.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
