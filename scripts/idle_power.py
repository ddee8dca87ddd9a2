import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build" / "flow" / "results" / "sky130hd" / "chitina_dcs" / "base"
VIEWS = PROJECT / "build" / "flow" / "views"
BENCH_FILES = ["tb/axi_lite_master.sv", "tb/chitina_dcs_tb.sv", "tb/power/power_window.sv"]
SRAM_MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
SCOPE = "power_window/bench/dut"
# The requirement is 15% of full load. Release 1.1 holds idle to 13%, about three times the 0.7 points that
# one change of clock wiring moved it (run R21), below the standby budget.
RATIO_REQUIREMENT = 0.15
RATIO_LIMIT = 0.13
CORE_PERIOD_NS = 12.0
MIN_WINDOW_FITS = 3


def fail(message):
    print(f"idle-power: FAIL: {message}")
    sys.exit(1)


def run(command, log, seconds, cwd=None, env=None):
    print("+ " + " ".join(str(part) for part in command))
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=seconds,
                                    cwd=cwd, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{Path(str(command[0])).name} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        fail(f"{Path(str(command[0])).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+')


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if token != "\\\n"]


def parse_group(tokens, index):
    name = tokens[index]
    args, index = parse_args(tokens, index + 1)
    if tokens[index] != "{":
        raise ValueError(f"group {name} has no body")
    group = {"name": name, "args": args, "attrs": {}, "groups": []}
    index += 1
    while tokens[index] != "}":
        key = tokens[index]
        if tokens[index + 1] == ":":
            value = tokens[index + 2]
            group["attrs"][key] = value.strip('"')
            index += 3
            if tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            args, after = parse_args(tokens, index + 1)
            if tokens[after] == "{":
                child, index = parse_group(tokens, index)
                group["groups"].append(child)
            else:
                group["attrs"][key] = args
                index = after + 1 if tokens[after] == ";" else after
        else:
            raise ValueError(f"unexpected token {key} in group {name}")
    return group, index + 1


def parse_args(tokens, index):
    if tokens[index] != "(":
        raise ValueError("expected (")
    args = []
    index += 1
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index].strip('"'))
        index += 1
    return args, index + 1


def read_cells(liberty, wanted):
    text = liberty.read_text()
    cells = {}
    for name in wanted:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"{name} is not in {liberty}")
        depth = 0
        end = text.index("{", start)
        while True:
            character = text[end]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            elif character == '"':
                end = text.index('"', end + 1)
            end += 1
        cells[name], _ = parse_group(tokens_of(text[start:end + 1]), 0)
    return cells


# LIBERTY FUNCTIONS
# Liberty binds ' and ! tightest, then ^, then & * and juxtaposition, then | +.
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]")


def verilog_expression(expression):
    tokens = EXPRESSION_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unread characters in '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = or_terms()
            if take() != ")":
                raise ValueError(f"unbalanced '{expression}'")
            value = f"({value})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected {token} in '{expression}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def xor_terms():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def and_terms():
        value = xor_terms()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {xor_terms()})"
        return value

    def or_terms():
        value = and_terms()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {and_terms()})"
        return value

    result = or_terms()
    if position != len(tokens):
        raise ValueError(f"unread tail in '{expression}'")
    return result


# CELL MODELS
# Flops take nonblocking assignments, so a flop sees the old value of a flop on the same edge.
def cell_model(cell):
    name = cell["args"][0]
    pins = [group for group in cell["groups"] if group["name"] == "pin"]
    inputs = [pin["args"][0] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    ports = inputs + [pin["args"][0] for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"    input {port};" for port in inputs]
    lines += [f"    output {pin['args'][0]};" for pin in outputs]

    state = [group for group in cell["groups"] if group["name"] in ("ff", "latch")]
    gating = cell["attrs"].get("clock_gating_integrated_cell")
    if gating:
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attrs"].get(key) == "true":
                    role[key] = pin["args"][0]
        if gating not in ("latch_posedge", "latch_posedge_precontrol") or len(role) < 3:
            raise ValueError(f"{name}: clock gate of kind {gating} is not modelled")
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += ["    reg enabled;",
                  f"    always_latch if (!{clock}) enabled = {enable};",
                  f"    assign {role['clock_gate_out_pin']} = {clock} & enabled;",
                  "endmodule", ""]
        return "\n".join(lines)
    if any(group["name"] == "statetable" for group in cell["groups"]):
        raise ValueError(f"{name}: a state table outside a clock gate is not modelled")
    if len(state) > 1:
        raise ValueError(f"{name}: more than one state element")

    if state:
        group = state[0]
        true_name, false_name = group["args"][0], group["args"][1]
        attrs = group["attrs"]
        lines += [f"    reg {true_name};", f"    wire {false_name} = ~{true_name};"]
        clear = verilog_expression(attrs["clear"]) if "clear" in attrs else None
        preset = verilog_expression(attrs["preset"]) if "preset" in attrs else None
        if group["name"] == "ff":
            lines.append(f"    wire clocked = {verilog_expression(attrs['clocked_on'])};")
            edges = ["posedge clocked"]
            if clear:
                lines.append(f"    wire cleared = {clear};")
                edges.append("posedge cleared")
            if preset:
                lines.append(f"    wire preset = {preset};")
                edges.append("posedge preset")
            lines.append(f"    always @({' or '.join(edges)})")
            branches = []
            if clear:
                branches.append(f"if (cleared) {true_name} <= 1'b0;")
            if preset:
                branches.append(f"if (preset) {true_name} <= 1'b1;")
            branches.append(f"{true_name} <= {verilog_expression(attrs['next_state'])};")
            lines.append("        " + " else ".join(branches))
        else:
            enable = verilog_expression(attrs["enable"])
            data = verilog_expression(attrs["data_in"])
            body = f"if ({enable}) {true_name} = {data};"
            if clear:
                body = f"if ({clear}) {true_name} = 1'b0; else " + body
            lines.append(f"    always_latch {body}")

    for pin in outputs:
        if "three_state" in pin["attrs"]:
            raise ValueError(f"{name}: three-state outputs are not modelled")
        function = pin["attrs"].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin['args'][0]} has no function")
        lines.append(f"    assign {pin['args'][0]} = {verilog_expression(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def netlist_cells(netlist):
    used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", netlist.read_text(), re.M))
    if not used:
        fail(f"no sky130_fd_sc_hd cells found in {netlist}")
    return sorted(used)


# POWER REPORT
NUMBER = r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?"


def read_power(log, window):
    total = re.search(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", log, re.M)
    macro_row = re.search(rf"^Macro\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})", log, re.M)
    origins = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", log, re.M))
    macros = re.findall(rf"^POWER macro ({NUMBER}) (\S+)$", log, re.M)
    if not total or not macro_row or "vcd" not in origins or "unannotated" not in origins:
        fail(f"{window}: the power report is incomplete")
    if len(macros) != 7:
        fail(f"{window}: {len(macros)} SRAM instances reported, 7 expected")
    total_w = float(total.group(4))
    macro_w = sum(float(value) for value, _ in macros)
    if abs(macro_w - float(macro_row.group(1))) > 0.01 * max(macro_w, 1e-9):
        fail(f"{window}: the Macro group ({macro_row.group(1)} W) is not the sum of the SRAM instances ({macro_w:.4e} W)")
    return total_w - macro_w, total_w, origins["vcd"], sum(origins.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--spef", default=str(RESULTS / "6_final.spef"))
    parser.add_argument("--no-spef", action="store_true", help="development only: no parasitics")
    parser.add_argument("--sram-lib", default=str(VIEWS / "lib"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "idle_power"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each tool")
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out).resolve()
    netlist = Path(args.netlist).resolve()
    spef = None if args.no_spef else Path(args.spef).resolve()

    # TOOLS AND INPUTS
    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_lib = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    sram_models = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    sram_libs = [Path(args.sram_lib) / f"{macro}_TT_1p8V_25C.lib" for macro in SRAM_MACROS]
    needed = [netlist, cell_lib, PROJECT / "constraints" / "func.sdc"] + sram_libs
    needed += [PROJECT / name for name in BENCH_FILES]
    needed += [sram_models / f"{macro}.v" for macro in SRAM_MACROS]
    if spef:
        needed.append(spef)
    for path in needed:
        if not path.is_file():
            fail(f"missing {path}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # CELL MODELS
    # The kit's cell models give a chain of flops one value in Verilator, so zero-delay models are
    # written from the typical Liberty's functions for every cell the netlist uses.
    used = netlist_cells(netlist)
    cells = read_cells(cell_lib, used)
    try:
        models = [cell_model(cells[name]) for name in used]
    except (KeyError, ValueError, IndexError) as error:
        fail(f"cell model: {error}")
    (out / "cells.v").write_text("\n".join(models))

    # The kit's SRAM models print every access unless VERBOSE is cleared.
    sram_copies = []
    for macro in SRAM_MACROS:
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0",
                              (sram_models / f"{macro}.v").read_text())
        if count != 1:
            fail(f"VERBOSE parameter not found in the kit model of {macro}")
        copy = out / f"{macro}.v"
        copy.write_text(text)
        sram_copies.append(copy)

    # GATE-LEVEL BUILD
    # Netlist names start with an underscore, which Verilator leaves out of a trace unless told.
    build = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_window",
             "--build-jobs", str(args.threads), "-O1", "--Mdir", out / "obj",
             *[PROJECT / name for name in BENCH_FILES], netlist, out / "cells.v", *sram_copies]
    run(build, out / "verilator.log", args.timeout)
    simulator = out / "obj" / "Vpower_window"
    if not simulator.is_file():
        fail(f"Verilator built no {simulator}")

    # SIMULATION AND POWER
    results = {}
    for window in ("idle", "workload"):
        vcd = out / f"{window}.vcd"
        log = run([simulator, f"+test={window}", f"+power_window={window}", f"+power_dump={vcd}",
                   f"+period_ns={CORE_PERIOD_NS}"], out / f"{window}_sim.log", args.timeout, cwd=PROJECT)
        if re.search(r"BENCH FAIL|%Error|Assertion failed", log):
            fail(f"{window}: the bench failed on the netlist before the window closed, see {out / (window + '_sim.log')}")
        summary = re.search(r"^POWER WINDOW \S+ from (\S+) ns to (\S+) ns: (\d+) core_clk cycles, (\d+) fits, (\d+) samples$",
                            log, re.M)
        if not summary or not vcd.is_file():
            fail(f"{window}: the window never closed, see {out / (window + '_sim.log')}")
        fits = int(summary.group(4))
        samples = int(summary.group(5))
        if window == "idle" and (fits or samples):
            fail(f"idle: {fits} fits and {samples} samples inside the window, expected none")
        if window == "workload" and fits < MIN_WINDOW_FITS:
            fail(f"workload: {fits} fits inside the window, expected at least {MIN_WINDOW_FITS}")
        print(f"{window}: window {summary.group(1)} to {summary.group(2)} ns, {summary.group(3)} cycles, {fits} fits")

        environment = dict(os.environ, POWER_NETLIST=str(netlist), POWER_VCD=str(vcd), POWER_SCOPE=SCOPE,
                           POWER_CELL_LIB=str(cell_lib), POWER_SRAM_LIBS=" ".join(str(path) for path in sram_libs),
                           POWER_SDC=str(PROJECT / "constraints" / "func.sdc"), POWER_SPEF=str(spef) if spef else "")
        log = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   PROJECT / "scripts" / "idle_power.tcl"],
                  out / f"{window}_sta.log", args.timeout, env=environment)
        cells_w, total_w, annotated, pins = read_power(log, window)
        results[window] = cells_w
        print(f"{window}: standard cells {cells_w * 1e3:.3f} mW of {total_w * 1e3:.3f} mW, "
              f"activity from the simulation on {annotated} of {pins} pins")
        vcd.unlink()

    # VERDICT
    ratio = results["idle"] / results["workload"]
    minutes = (time.time() - start) / 60.0
    verdict = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    parasitics = f"SPEF {spef.name}" if spef else "no SPEF, so wires carry no load (development only)"
    print(f"idle-power: {verdict}: idle {results['idle'] * 1e3:.3f} mW, workload {results['workload'] * 1e3:.3f} mW, "
          f"ratio {100 * ratio:.1f}% (release target {100 * RATIO_LIMIT:.0f}%, requirement {100 * RATIO_REQUIREMENT:.0f}%), "
          f"standard cells at tt_025C_1v80, "
          f"{parasitics}, {minutes:.1f} min")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
