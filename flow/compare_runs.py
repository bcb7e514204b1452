"""Stage outputs of two release runs, compared file by file.

Usage: compare_runs.py RESULTS_A VARIANT_A RESULTS_B VARIANT_B [--work DIR]

RESULTS_* is a flow results folder (build/flow/results/asap7/ssf), VARIANT_* the routed base variant of a
make signoff run (r27 gives r27, r27e, r27f and r27g). Each file's MD5 sum is printed for both runs. Where the
bytes differ, the content is compared without what a tool stamps into it: a database through the DEF that
OpenROAD writes of it (every instance, net, wire and via), a SPEF without its *DATE line, a GDS with the dates
of its library and structure records set to zero. It prints one row a file and fails if any file is missing,
cannot be read, or differs in content.
"""
import hashlib
import os
import struct
import subprocess
import sys


def md5(data):
    return hashlib.md5(data).hexdigest()


def gds_without_dates(data):
    data = bytearray(data)
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"GDS record header cut off at byte {pos}")
        length, kind = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"GDS record of length {length} at byte {pos}")
        if kind in (0x0102, 0x0502):  # BGNLIB, BGNSTR: modification and access dates
            data[pos + 4:pos + length] = bytes(length - 4)
        pos += length
        if kind == 0x0400:  # ENDLIB
            return bytes(data[:pos])
    raise ValueError("GDS without ENDLIB")


def spef_without_date(data):
    lines = data.split(b"\n")
    kept = [line for line in lines if not line.startswith(b"*DATE ")]
    if len(lines) - len(kept) != 1:
        raise ValueError(f"SPEF with {len(lines) - len(kept)} *DATE lines")
    return b"\n".join(kept)


def odb_as_def(path, work):
    target = os.path.join(work, hashlib.md5(os.path.abspath(path).encode()).hexdigest() + ".def")
    if not os.path.exists(target):
        script = os.path.join(work, os.path.basename(target) + ".tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{path}}}\nwrite_def {{{target}.part}}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode or not os.path.exists(target + ".part"):
            raise ValueError(f"openroad could not write the DEF of {path}: {result.stdout[-500:]}{result.stderr[-500:]}")
        os.rename(target + ".part", target)
    with open(target, "rb") as handle:
        return handle.read()


def compare(path_a, path_b, work):
    with open(path_a, "rb") as handle:
        data_a = handle.read()
    with open(path_b, "rb") as handle:
        data_b = handle.read()
    sum_a, sum_b = md5(data_a), md5(data_b)
    if sum_a == sum_b:
        return sum_a, sum_b, "same bytes", True
    if path_a.endswith(".gds"):
        how, equal = "GDS without record dates", gds_without_dates(data_a) == gds_without_dates(data_b)
    elif path_a.endswith(".spef"):
        how, equal = "SPEF without *DATE", spef_without_date(data_a) == spef_without_date(data_b)
    elif path_a.endswith(".odb"):
        how, equal = "DEF written by OpenROAD", odb_as_def(path_a, work) == odb_as_def(path_b, work)
    else:
        how, equal = "bytes", False
    return sum_a, sum_b, f"{'same' if equal else 'DIFFERENT'} content ({how})", equal


def main(argv):
    args = [arg for arg in argv[1:] if not arg.startswith("--work")]
    work = next((arg.split("=", 1)[1] for arg in argv[1:] if arg.startswith("--work=")), "build/compare_runs")
    if len(args) != 4:
        sys.exit(__doc__)
    results_a, variant_a, results_b, variant_b = args
    os.makedirs(work, exist_ok=True)
    files = [("", "1_2_yosys.v"), ("", "3_place.odb"), ("", "4_cts.odb"), ("", "5_1_grt.odb"), ("", "5_route.odb")]
    for suffix in ("e", "f", "g"):
        files += [(suffix, name) for name in ("6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds")]
    failed = 0
    print(f"file\t{variant_a}\t{variant_b}\tresult")
    for suffix, name in files:
        path_a = os.path.join(results_a, variant_a + suffix, name)
        path_b = os.path.join(results_b, variant_b + suffix, name)
        label = f"{suffix or 'base'} {name}"
        try:
            sum_a, sum_b, result, equal = compare(path_a, path_b, work)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"{label}\t-\t-\tFAIL: {error}")
            failed += 1
            continue
        failed += not equal
        print(f"{label}\t{sum_a}\t{sum_b}\t{result}")
    print(f"COMPARE RUNS {'FAIL' if failed else 'PASS'}: {failed} files differ in content or could not be read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
