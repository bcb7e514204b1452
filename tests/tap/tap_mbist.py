#!/usr/bin/env python3
"""March C- started and read through the TAP pins of an ssf netlist, with the sequence taken from doc/test.rst."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
import netlist as nl  # noqa: E402

DOCUMENT = nl.ROOT / "doc/test.rst"
CAPTION = "MBIST sequence at the TAP pins"
TCK_NS = 20.0
FAB_NS = 0.938
BIST_LIMIT = 20000

# FAIL bits of MBIST_STATUS in order, with each macro's cell
MACROS = [(f"g_bank[{bank}].u_bank.u_data_sram", "fakeram_256x128") for bank in range(4)]
MACROS += [(f"g_bank[{bank}].u_bank.u_tag_sram", "fakeram7_256x34") for bank in range(4)]
MACROS += [("u_walk.u_cache_sram", "fakeram_256x64")]

IR_CAPTURE = "0001"
IR_BYPASS = 0xF
IR_MBIST_CTRL = 0x8
IR_MBIST_STATUS = 0x9

NEXT_STATE = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}


def list_table(text, caption):
    """Rows of the reStructuredText list-table with this caption, each a list of cell strings."""
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {caption}"]
    if len(starts) != 1:
        nl.fail(f"{len(starts)} list-tables captioned '{caption}' in {DOCUMENT}")
    rows = []
    for line in lines[starts[0] + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s*- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and not line.strip().startswith(":") and rows:
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        nl.fail(f"the table '{caption}' has no rows")
    return rows


def expand(field, cycles, allowed, where):
    bits = field.replace("``", "").replace(" ", "")
    if not bits or any(bit not in allowed for bit in bits):
        nl.fail(f"{where}: '{field}' is not a string of {allowed}")
    if len(bits) == 1 and cycles > 1:
        return bits * cycles
    if len(bits) != cycles:
        nl.fail(f"{where}: '{field}' has {len(bits)} bits for {cycles} cycles")
    return bits


def read_sequence():
    """Per tck cycle: step, TMS, TDI and the expected TDO ('-' where it is not looked at)."""
    if not DOCUMENT.is_file():
        nl.fail(f"{DOCUMENT} does not exist")
    rows = list_table(DOCUMENT.read_text(), CAPTION)
    header = [cell.lower() for cell in rows[0]]
    try:
        columns = [header.index(name) for name in ("step", "tms", "tdi", "tdo", "tck cycles")]
    except ValueError:
        nl.fail(f"the table '{CAPTION}' needs the columns step, TMS, TDI, TDO and tck cycles, has {rows[0]}")
    sequence = []
    for cells in rows[1:]:
        step, tms, tdi, tdo, cycles = (cells[column] for column in columns)
        if not cycles.replace(",", "").isdigit():
            nl.fail(f"step {step}: cycle count '{cycles}' is not a number")
        count = int(cycles.replace(",", ""))
        where = f"step {step}"
        tms_bits = expand(tms, count, "01", where)
        tdi_bits = expand(tdi, count, "01", where)
        tdo_bits = expand(tdo, count, "01-", where)
        sequence += [(step, *bits) for bits in zip(tms_bits, tdi_bits, tdo_bits)]
    return sequence


def walk_states(sequence):
    """TAP state, instruction and register at each row, from Test-Logic-Reset, and the row that sets START."""
    state = "Test-Logic-Reset"
    instruction = IR_BYPASS
    shifted = []
    start = 0
    start_row = None
    annotated = []
    for row, (step, tms, tdi, tdo) in enumerate(sequence):
        annotated.append((step, state, instruction))
        if state in ("Capture-IR", "Capture-DR"):
            shifted = []
        elif state in ("Shift-IR", "Shift-DR"):
            shifted.append(int(tdi))
        elif state == "Update-IR":
            instruction = sum(bit << index for index, bit in enumerate(shifted[-4:]))
        elif state == "Update-DR" and instruction == IR_MBIST_CTRL:
            if shifted and shifted[-1] == 1 and start == 0 and start_row is None:
                start_row = row
            start = shifted[-1] if shifted else start
        elif state == "Test-Logic-Reset":
            instruction = IR_BYPASS
            start = 0
        state = NEXT_STATE[state][int(tms)]
    if state != "Run-Test/Idle":
        nl.fail(f"the sequence ends in {state}, not in Run-Test/Idle")
    if start_row is None:
        nl.fail("no row of the sequence writes START from 0 to 1")
    return annotated, start_row


def check_macros(text):
    found = dict((name, cell) for cell, name in re.findall(r"^\s*(fakeram\w+)\s+\\?(\S+)", text, re.M))
    for path, cell in MACROS:
        matches = [name for name in found if name.startswith(path + ".")]
        if len(matches) != 1 or found[matches[0]] != cell:
            nl.fail(f"expected one {cell} under {path} in the netlist, found {[(m, found[m]) for m in matches]}")
    if len(found) != len(MACROS):
        nl.fail(f"the netlist has {len(found)} macros, {len(MACROS)} expected")


def run(simulator, out, vectors, start_row, fault):
    name = "pass" if not fault else "fault_" + re.sub(r"\W+", "_", fault).strip("_")
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    command = [str(simulator), f"+vectors={vectors}", f"+start_row={start_row}"]
    if fault:
        command.append(f"+planted={fault}")
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        nl.fail("the simulation ran past 1,200 s")
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    figures = dict(re.findall(r"^([A-Z_]+) (\S+)$", result.stdout, re.M))
    if result.returncode != 0 or "ROWS" not in figures:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        nl.fail("the simulation did not finish")
    trace = [line.split() for line in (folder / "tap_trace.txt").read_text().splitlines()]
    return trace, figures


def judge(sequence, annotated, start_row, trace, figures, fault):
    """Print the outcome of one run; True when every macro passed and the pins matched the sequence."""
    good = True
    if len(trace) != len(sequence) + 1:
        print(f"FAIL: trace has {len(trace)} rows, {len(sequence) + 1} expected")
        return False

    # TDO and tdo_en against the documented column and the state model, status bits apart
    status_rows = []
    mismatches = []
    enable_errors = []
    documented_bits = 0
    for row, ((step, tms, tdi, expected), (_, state, instruction)) in enumerate(zip(sequence, annotated)):
        tdo, tdo_en = trace[row][3], trace[row][4]
        if tdo_en != ("1" if state in ("Shift-IR", "Shift-DR") else "0"):
            enable_errors.append(f"row {row} (step {step}, {state}): tdo_en {tdo_en}")
        if state == "Shift-DR" and instruction == IR_MBIST_STATUS:
            status_rows.append((row, step, tdo, expected))
        elif expected != "-":
            documented_bits += 1
            if tdo != expected:
                mismatches.append(f"row {row} (step {step}, {state}): TDO {tdo}, documented {expected}")
    if trace[-1][4] != "0":
        enable_errors.append(f"row {len(sequence)} (after the sequence): tdo_en {trace[-1][4]}")
    for message in enable_errors[:10]:
        print(f"FAIL: {message}")
    for message in mismatches[:10]:
        print(f"FAIL: {message}")
    good &= not enable_errors and not mismatches
    shift_rows = sum(state in ("Shift-IR", "Shift-DR") for _, state, _ in annotated)
    print(f"tdo_en: {'matches' if not enable_errors else 'differs from'} the state model "
          f"(high in the {shift_rows} Shift-IR and Shift-DR rows)")
    print(f"TDO outside MBIST_STATUS: {len(mismatches)} of {documented_bits} documented bits differ")

    # The status read: the last MBIST_STATUS scan of 11 bits
    scans = []
    for row, step, tdo, expected in status_rows:
        if scans and scans[-1][-1][0] == row - 1:
            scans[-1].append((row, step, tdo, expected))
        else:
            scans.append([(row, step, tdo, expected)])
    if not scans or len(scans[-1]) != 11:
        print(f"FAIL: no 11-bit MBIST_STATUS scan in the sequence ({[len(scan) for scan in scans]})")
        return False
    status = [int(tdo) for _, _, tdo, _ in scans[-1]]
    documented = "".join(expected for _, _, _, expected in scans[-1])
    busy, done, fail_bits = status[0], status[1], status[2:]
    print(f"MBIST_STATUS (step {scans[-1][0][1]}, first bit first): BUSY {busy}, DONE {done}, "
          f"FAIL[0:8] {''.join(map(str, fail_bits))} (documented for a pass: {documented})")
    if busy != 0 or done != 1:
        print("FAIL: BIST had not finished at the status read (BUSY 0 and DONE 1 expected)")
        good = False
    if "".join(map(str, status)) != documented:
        print("FAIL: MBIST_STATUS differs from the documented value for a pass")
        good = False

    # Timing, from the START update and the register port's BIST_BUSY
    start_cycle = int(figures.get("START_CYCLE", -1))
    if start_cycle < 0:
        print(f"FAIL: the bench never reached the START row {start_row}")
        return False
    busy_rise = int(figures.get("BUSY_RISE", -1))
    busy_fall = int(figures.get("BUSY_FALL", -1))
    print(f"timing: {len(sequence)} tck cycles, {len(sequence) * TCK_NS / 1000:.2f} us at 50 MHz; START written "
          f"at tck row {start_row} ({start_row * TCK_NS / 1000:.2f} us)")
    if busy_rise < 0 or busy_fall < 0:
        print(f"FAIL: STATUS.BIST_BUSY rise or fall not seen on the register port ({busy_rise}, {busy_fall})")
        good = False
    else:
        length = busy_fall - start_cycle
        print(f"STATUS.BIST_BUSY high from clk_fab cycle {busy_rise - start_cycle} to {length} after the START "
              f"update ({length * FAB_NS / 1000:.2f} us; one register read takes about 45 clk_fab cycles)")
        if length >= BIST_LIMIT:
            print(f"FAIL: BIST took {length} clk_fab cycles, limit {BIST_LIMIT}")
            good = False
        read_row = scans[-1][0][0]
        margin = (read_row - start_row) * TCK_NS / FAB_NS - length
        print(f"status read {read_row - start_row} tck cycles after the START update, about {margin:.0f} clk_fab "
              f"cycles after BIST_BUSY fell")

    passed = failed = 0
    for bit, (path, cell) in enumerate(MACROS):
        verdict = "FAIL" if fail_bits[bit] else "PASS"
        planted = " (fault planted)" if fault and fault == path else ""
        print(f"macro {bit} {path} ({cell}): {verdict}{planted}")
        if fail_bits[bit]:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return good and failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", help="stage database (.odb) or netlist (.v); default the newest stage")
    parser.add_argument("--out", default=str(nl.ROOT / "build/dft_tap"))
    parser.add_argument("--fault", nargs="+", choices=[path for path, _ in MACROS], default=[],
                        help="one run for each macro named, with a stuck-at-0 bit planted in its model")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    started = time.time()
    nl.require("verilator", *([] if arguments.database and arguments.database.endswith(".v") else ["openroad"]))

    # The documented sequence
    sequence = read_sequence()
    annotated, start_row = walk_states(sequence)
    steps = list(dict.fromkeys(step for step, *_ in sequence))
    print(f"sequence: {len(steps)} steps, {len(sequence)} tck cycles, from the table '{CAPTION}' of {DOCUMENT.name}")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    vectors = out / "tap_vectors.txt"
    vectors.write_text("".join(f"{tms} {tdi}\n" for _, tms, tdi, _ in sequence))

    # Netlist, models and the simulator
    database = Path(arguments.database) if arguments.database else nl.newest_database()
    print(f"source: {database}")
    netlist = nl.write_netlist(database, out / "ssf_netlist.v")
    check_macros(netlist.read_text())
    macros = nl.macro_models()
    cells = nl.cell_models([netlist], out / "cells.v", False, nl.module_names(macros) + ["ssf"])
    nl.ports_header(nl.top_ports(netlist), out / "ssf_ports.svh")

    # The bench imports the macro models' package, so that file goes first
    simulator = nl.verilator(macros[0], [HERE / "tap_mbist_tb.sv", *macros[1:], cells, netlist], "tap_mbist_tb",
                             out / "obj", arguments.threads)

    # One run without a fault, or one for each faulted macro
    good = True
    for fault in arguments.fault or [None]:
        if fault:
            print(f"fault: bit 0 of every word read from {fault} is 0 from the START update on")
        trace, figures = run(simulator, out, vectors, start_row, fault)
        good &= judge(sequence, annotated, start_row, trace, figures, fault)
    print(f"{time.time() - started:.0f} s")
    print("TAP MBIST PASS" if good else "TAP MBIST FAIL")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
