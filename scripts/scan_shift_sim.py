import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tb" / "scan"
CHAINS = 8
ALTERNATING_BITS = 32
SPARE_BITS = 64


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number} has {len(fields)} fields, not 5")
        chain, position, _, cell, _ = fields
        elements = chains.setdefault(int(chain), [])
        if int(position) != len(elements):
            fail(f"{path}:{number} is position {position} of chain {chain}, expected {len(elements)}")
        elements.append(cell)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    lengths = []
    for chain in range(CHAINS):
        latches = sum(1 for cell in chains[chain] if "__dlxtn_" in cell)
        lengths.append((len(chains[chain]) - latches, latches))
    return lengths


# Each chain gets its own stream, so that crossed chains show up as well as broken ones.
def make_patterns(length, seed):
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(seed * CHAINS + chain)
        bits = [(position + chain) % 2 for position in range(ALTERNATING_BITS)]
        bits += [generator.getrandbits(1) for _ in range(length - ALTERNATING_BITS)]
        patterns.append("".join(str(bit) for bit in bits))
    return patterns


# NETLIST REDUCTION
# Shift mode needs only the cone behind each scan_out. A scan flop's D and DE pins and a clock
# gate's GATE pin are left open, so a chain that depends on functional logic sees X there and
# fails. The reduction can lose a pass but never make one.
OPEN_PINS = {"SCD": {"D", "DE"}, "GCLK": {"GATE"}}


def output_pins(paths):
    outputs = {}
    module = None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.replace("(", " ").split()
            if len(words) >= 2 and words[0] == "module":
                module = outputs.setdefault(words[1], set())
            elif module is not None and words and words[0] == "output":
                names = (word.strip(";,") for word in words[1:] if not word.startswith("["))
                module.update(name for name in names if name not in ("", "logic", "wire", "reg"))
            elif words and words[0] == "endmodule":
                module = None
    return outputs


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [name.strip() for name in expression.split(",") if name.strip() and "'" not in name]


def open_pins(connections):
    pins = set()
    for marker, opened in OPEN_PINS.items():
        if marker in connections:
            pins |= opened
    return pins


def reduce_netlist(source, target, models):
    outputs = output_pins(models)
    text = source.read_text()
    if text.count("endmodule") != 1:
        fail(f"{source} is not one flat module")
    declarations = []
    instances = []
    drivers = {}
    for statement in text[:text.index("endmodule")].split(";"):
        statement = statement.strip()
        first = statement.split(None, 1)[0] if statement else ""
        if first in ("", "module", "input", "output", "inout", "wire"):
            declarations.append(statement)
            continue
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            instances.append((None, statement, {"A": right}))
            drivers[left.strip()] = len(instances) - 1
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if match is None or match.group(1) not in outputs:
            fail(f"can't read the statement '{statement[:80]}' in {source}")
        cell, name, body = match.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        if body.count("(") != len(connections):
            fail(f"can't read the connections of {name} in {source}")
        instances.append((cell, name, connections))
        for pin in outputs[cell] & connections.keys():
            for net in net_names(connections[pin]):
                drivers[net] = len(instances) - 1

    kept = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    while pending:
        index = drivers.get(pending.pop())
        if index is None or index in kept:
            continue
        kept.add(index)
        cell, _, connections = instances[index]
        skipped = open_pins(connections) | outputs.get(cell, set())
        for pin, expression in connections.items():
            if pin not in skipped:
                pending.extend(net_names(expression))

    with open(target, "w") as output:
        output.write("".join(f"{statement} ;\n" for statement in declarations))
        for index in sorted(kept):
            cell, name, connections = instances[index]
            if cell is None:
                output.write(f"{name} ;\n")
                continue
            skipped = open_pins(connections)
            pins = ", ".join(f".{pin}({net})" for pin, net in connections.items() if pin not in skipped)
            output.write(f"{cell} {name} ({pins});\n")
        output.write("endmodule\n")
    return len(kept), len(instances)


def run(command, timeout, log):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran over {timeout} s (log {log})")
    except OSError as error:
        fail(f"{Path(command[0]).name} can't run: {error}")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-20:])
        fail(f"{Path(command[0]).name} returned {result.returncode} (log {log}):\n{tail}")
    return time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.txt of the same database")
    parser.add_argument("--out", type=Path, default=PROJECT / "build" / "scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each of compile and run")
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} is not a file")
    tools = [shutil.which("iverilog"), shutil.which("vvp")]
    if None in tools:
        fail("iverilog and vvp must be on PATH")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cell_models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    bench = [BENCH / "scan_shift_tb.sv", BENCH / "sky130_sram_1kbyte_1rw1r_32x256_8.sv",
             BENCH / "sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
    for path in cell_models + bench:
        if not path.is_file():
            fail(f"{path} is not a file")
    args.out.mkdir(parents=True, exist_ok=True)

    # STIMULUS
    lengths = read_chains(args.chains)
    pattern_length = max(flops + latches for flops, latches in lengths) + SPARE_BITS
    cycles = max(flops for flops, _ in lengths) + pattern_length
    patterns = make_patterns(pattern_length, args.seed)
    stimulus = args.out / "stimulus.txt"
    samples = args.out / "samples.txt"
    with open(stimulus, "w") as output:
        for cycle in range(cycles):
            if cycle < pattern_length:
                output.write("".join(patterns[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
            else:
                output.write("0" * CHAINS + "\n")
    samples.unlink(missing_ok=True)

    # NETLIST
    start = time.monotonic()
    netlist = args.netlist.resolve()
    if not args.whole:
        netlist = args.out / "shift_cone.v"
        kept, total = reduce_netlist(args.netlist, netlist, cell_models[1:] + bench[1:])
        print(f"shift cone: {kept} of {total} cells")
    reduce_time = time.monotonic() - start

    # COMPILE AND RUN
    # UNIT_DELAY gives every flop a 1 ns clock-to-Q, so a flop whose clock passes more
    # zero-delay cells than its neighbour's can't take the neighbour's new bit.
    image = args.out / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = [tools[0], "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(image),
               *[str(path) for path in bench], str(netlist), *[str(path) for path in cell_models]]
    compile_time = run(command, args.timeout, args.out / "compile.log")
    command = [tools[1], "-n", str(image), f"+stimulus={stimulus}", f"+samples={samples}", f"+cycles={cycles}"]
    run_time = run(command, args.timeout, args.out / "run.log")

    # COMPARISON
    if not samples.is_file():
        fail(f"the testbench wrote no {samples}")
    lines = samples.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"{samples} holds {len(lines)} samples, not {cycles} of {CHAINS} bits")
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'returned after':>14}  first mismatch")
    for chain, (flops, latches) in enumerate(lengths):
        observed = "".join(line[CHAINS - 1 - chain] for line in lines)
        window = observed[flops:flops + pattern_length]
        mismatch = next((bit for bit, (seen, sent) in enumerate(zip(window, patterns[chain])) if seen != sent), None)
        found = observed.find(patterns[chain])
        returned = "never" if found < 0 else f"{found} cycles"
        if mismatch is None:
            print(f"{chain:>5} {flops:>6} {latches:>7} {returned:>14}  none")
        else:
            failures += 1
            print(f"{chain:>5} {flops:>6} {latches:>7} {returned:>14}  bit {mismatch} (cycle {flops + mismatch})")
    print(f"{cycles} shift cycles of {pattern_length} pattern bits: "
          f"netlist {reduce_time:.0f} s, compile {compile_time:.0f} s, run {run_time:.0f} s")
    if failures:
        fail(f"{failures} of {CHAINS} chains do not return their pattern after their length")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
