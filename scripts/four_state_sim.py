import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tb" / "four_state" / "four_state_tb.sv"
SRAM_MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
UNKNOWN_LIMIT = 0


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


def run(command, log, seconds):
    print("+ " + " ".join(str(part) for part in command))
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(PROJECT), help="folder that holds design.json and the RTL it names")
    parser.add_argument("--out", default=str(PROJECT / "build" / "four_state"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    start = time.time()

    # TOOLS AND INPUTS
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cell_lib = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    cell_models = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram_kit = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros"
    design = json.loads((root / "design.json").read_text())
    sources = [root / name for name in design["files"]]
    needed = sources + [BENCH, cell_lib, cell_models / "primitives.v", cell_models / "sky130_fd_sc_hd.v"]
    for macro in SRAM_MACROS:
        needed += [sram_kit / "verilog" / f"{macro}.v", sram_kit / "lib" / f"{macro}_TT_1p8V_25C.lib"]
    for path in needed:
        if not path.is_file():
            fail(f"missing {path}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # ELABORATION
    # Icarus does not read the RTL's array parameters, so Yosys elaborates it without lowering its
    # processes. Every if and case survives as written, with Icarus's own rules for an unknown condition.
    elaborated = out / "rtl_elaborated.v"
    script = [f"read_liberty -lib {cell_lib}"]
    script += [f"read_liberty -lib {sram_kit / 'lib' / (macro + '_TT_1p8V_25C.lib')}" for macro in SRAM_MACROS]
    script += [
        f"read_slang --no-proc --keep-hierarchy --top {design['top']} " + " ".join(str(path) for path in sources),
        f"hierarchy -check -top {design['top']}",
        f"write_verilog -noattr {elaborated}",
    ]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", out / "elaborate.ys"], out / "yosys.log", args.timeout)

    # MACRO MODELS
    # The kit's SRAM models are compiled from a copy with two edits: VERBOSE is cleared, since it prints
    # every access, and the memory is declared ahead of its first use, which Icarus requires.
    models = []
    memory = re.compile(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*$", re.M)
    for macro in SRAM_MACROS:
        text = (sram_kit / "verilog" / f"{macro}.v").read_text()
        text, verbose_count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
        text, memory_count = memory.subn("", text)
        text, hold_count = re.subn(r"(parameter\s+T_HOLD\s*=[^\n]*\n)",
                                   r"\1  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n", text)
        if (verbose_count, memory_count, hold_count) != (1, 1, 1):
            fail(f"the kit model of {macro} no longer has the lines that the copy edits")
        model = out / f"{macro}.v"
        model.write_text(text)
        models.append(model)

    # SIMULATION
    # The bench comes first, so its timescale also covers the elaborated RTL and the SRAM models.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "four_state_tb",
                       "-o", out / "four_state.vvp", BENCH, elaborated, *models,
                       cell_models / "primitives.v", cell_models / "sky130_fd_sc_hd.v"]
    run(compile_command, out / "iverilog.log", args.timeout)
    log = run(["vvp", "-n", out / "four_state.vvp"], out / "vvp.log", args.timeout)

    # VERDICT
    # Icarus reports a failed assertion of the RTL as a line that starts with ERROR.
    assertions = 0
    for line in log.splitlines():
        if line.startswith(("UNKNOWN", "BENCH ERROR", "ERROR")):
            print(line)
        if line.startswith("ERROR"):
            assertions += 1
    summary = re.search(r"^FOUR-STATE cycles (\d+) unknown_cycles (\d+) fits (\d+) bench_errors (\d+)$", log, re.M)
    if summary is None:
        fail(f"the simulation ended without its summary line, see {out / 'vvp.log'}")
    cycles, unknown, fits, errors = (int(value) for value in summary.groups())
    minutes = (time.time() - start) / 60.0
    verdict = "PASS" if unknown <= UNKNOWN_LIMIT and errors == 0 and assertions == 0 and cycles > 0 else "FAIL"
    print(f"four-state: {verdict}: {unknown} core_clk cycles with an unknown control output in {cycles} checked "
          f"after reset (limit {UNKNOWN_LIMIT}), {fits} fit, {errors} bench errors, {assertions} failed assertions, "
          f"{minutes:.1f} min")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
