#!/usr/bin/env python3
# Nets of the register bank by function
#
# Usage: net_functions.py NETLIST LIBDIR
# Simulates the combinational logic of a routed netlist on random words,
# with every register output and input port free, and prints the nets whose
# values equal one of the functions of the register bank's state below, or
# their complement. The release 1.3 map reads such nets; the proof of the
# routed netlist, not this search, shows that they are right.

import gzip
import re
import sys
from pathlib import Path

import numpy as np

WORDS = 8
rng = np.random.default_rng(7)

# Cell functions from Liberty
def read_functions(libdir):
    functions = {}
    inputs = {}
    for path in sorted(Path(libdir).glob("asap7sc7p5t_*_RVT_TT_*")):
        opener = gzip.open if path.suffix == ".gz" else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell.group(1))
            body_start = cell.end()
            next_cell = text.find("\n  cell (", body_start)
            body = text[body_start:next_cell if next_cell > 0 else len(text)]
            pins = {}
            ins = []
            for pin in re.finditer(r'pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                pin_body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if direction and direction.group(1) == "input":
                    ins.append(pin.group(1))
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if function and direction and direction.group(1) == "output":
                    pins[pin.group(1)] = function.group(1)
            if re.search(r"\bff\s*\(", body):
                pins = {}
            if re.search(r"\b(latch|clock_gating_integrated_cell)\b", body):
                pins = {}
            functions[name] = pins
            inputs[name] = ins
    return functions, inputs


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(expression.strip(), function, "eval")


# Netlist
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    ports = set()
    for match in re.finditer(r"\b(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", text):
        for name in match.group(3).split(","):
            ports.add((match.group(1), match.group(2), name.strip()))
    for match in re.finditer(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^;]+);", text):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    pattern = re.compile(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, match.group(2).lstrip("\\"), pins))
    return instances, assigns, ports


def main():
    netlist, libdir = sys.argv[1], sys.argv[2]
    functions, cell_inputs = read_functions(libdir)
    instances, assigns, ports = read_netlist(netlist)
    print(f"net_functions: {len(instances)} instances, {len(assigns)} assigns, {len(functions)} cell kinds")

    value = {}
    driver = {}
    gates = []
    free = 0
    for cell, name, pins in instances:
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
        outs = functions.get(base)
        if outs is None or not outs:
            for pin, net in pins.items():
                if pin not in cell_inputs.get(base, []) and net:
                    value[net] = rng.integers(0, 2**63, WORDS, dtype=np.uint64) * 2 + rng.integers(0, 2, WORDS, dtype=np.uint64)
                    if "access_addr" in name:
                        # Mostly zero address bits, so that decodes are seen
                        ones = np.packbits(rng.random(WORDS * 64) < 0.12).view(np.uint64)
                        value[net] = ~ones
                    driver[net] = (name, pin, cell)
                    free += 1
            continue
        for pin, function in outs.items():
            if pin in pins and pins[pin]:
                gates.append((name, cell, pin, to_python(function), pins))
                driver[pins[pin]] = (name, pin, cell)
    for direction, _, name in ports:
        pass

    # Evaluate in order, primary inputs free
    pending = gates
    rounds = 0
    while pending:
        rounds += 1
        left = []
        for gate in pending:
            name, cell, pin, code, pins = gate
            env = {}
            ready = True
            for input_pin in code.co_names:
                net = pins.get(input_pin)
                if net is None:
                    ready = False
                    break
                if net not in value:
                    if net in driver or net.startswith("1'b"):
                        if net.startswith("1'b"):
                            value[net] = np.full(WORDS, 0 if net == "1'b0" else ~np.uint64(0), dtype=np.uint64)
                        else:
                            ready = False
                            break
                    else:
                        value[net] = rng.integers(0, 2**63, WORDS, dtype=np.uint64) * 2 + rng.integers(0, 2, WORDS, dtype=np.uint64)
                env[input_pin] = value[net]
            if not ready:
                left.append(gate)
                continue
            value[pins[pin]] = eval(code, {}, env)
        if len(left) == len(pending):
            print(f"net_functions: {len(left)} gates in loops or undriven")
            break
        pending = left
    print(f"net_functions: {free} free outputs, {rounds} rounds")
    return value, driver, instances




# Targets of the register bank change
def search(value, driver, instances):
    qn = {}
    for cell, name, pins in instances:
        if "QN" in pins:
            qn[name] = pins["QN"]
    def reg(name):
        return ~value[qn[name]]
    a = {k: reg(f"u_csr_bank.access_addr[{k}]$_DFFE_PP_") for k in range(2, 16)}
    active = reg("u_csr_bank.active$_DFF_P_")
    write = reg("u_csr_bank.access_write$_DFFE_PP_")
    reset_seen = reg("u_csr_bank.reset_seen$_DFFE_PP_")
    rst = reg("u_dp_reset_sync.second_stage$_DFF_PN0_")
    zero = lambda bits: np.bitwise_and.reduce([~a[k] for k in bits])
    upper = zero(range(6, 16))
    low = lambda a5, a4, a3, a2: ((a[5] if a5 else ~a[5]) & (a[4] if a4 else ~a[4])
                                  & (a[3] if a3 else ~a[3]) & (a[2] if a2 else ~a[2]))
    status = upper & low(0, 0, 1, 0)
    targets = {
        "upper_zero": upper,
        "hi_zero": zero([13, 14, 15]),
        "mid_zero": zero(range(6, 12)),
        "hi_mid_zero": zero([6, 7, 8, 9, 10, 11, 13, 14, 15]),
        "status": status,
        "status_low": low(0, 0, 1, 0),
        "id": upper & low(0, 0, 0, 0),
        "swap": upper & low(0, 0, 0, 1),
        "band0": upper & ~a[5] & a[4],
        "band1": upper & a[5] & ~a[4],
        "table": zero([13, 14, 15]) & a[12],
        "write_now": active & write,
        "read_now": active & ~write,
        "write_status": active & write & status,
        "read_status": active & ~write & status,
        "rst_n": rst,
        "bank_rst_n": rst | value["test_mode"],
        "active": active,
        "write": write,
        "reset_seen": reset_seen,
    }
    for k in range(2, 16):
        targets[f"a{k}"] = a[k]
    found = {}
    for net, signature in value.items():
        for target, wanted in targets.items():
            if np.array_equal(signature, wanted):
                found.setdefault(target, []).append((net, "+"))
            elif np.array_equal(signature, ~wanted):
                found.setdefault(target, []).append((net, "-"))
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1
    for target in targets:
        for net, sign in found.get(target, []):
            source = driver.get(net, ("?", "?", "?"))
            print(f"{target:14s} {sign} {net:40s} {source[2]:24s} {source[0]} pins {loads.get(net, 0)}")
        if target not in found:
            print(f"{target:14s}   none")


if __name__ == "__main__":
    search(*main())
