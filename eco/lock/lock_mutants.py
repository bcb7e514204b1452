"""Runs the patched bench on hand-written mutants of the configuration lock; fails unless every one is caught."""
import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPY = ROOT / "build" / "eco" / "lock" / "src"
CONFIG = ROOT / "signoff" / "ssf_lock.toml"

# Runs that hold the lock cases go first, so most mutants end after one run
FIRST_RUNS = ("test=ecc", "test=reset_min", "test=resets")
RUN_SECONDS = 180


class Unrunnable(Exception):
    pass


def load_mutants(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    mutants = table.get("mutant", [])
    if not mutants or set(table) != {"mutant"}:
        raise Unrunnable(f"{path}: expected a list of [[mutant]] tables and nothing else")
    names = set()
    for mutant in mutants:
        if set(mutant) != {"name", "file", "find", "replace"}:
            raise Unrunnable(f"{path}: a mutant needs exactly name, file, find and replace: {mutant}")
        if not re.fullmatch(r"\w+", mutant["name"]) or mutant["name"] in names:
            raise Unrunnable(f"{path}: mutant name {mutant['name']!r} is not a word or is used twice")
        names.add(mutant["name"])
    return mutants


def mutate(mutant, folder):
    """Writes the mutated file into folder; returns the original's path and the mutant's."""
    source = COPY / mutant["file"]
    if not source.is_file():
        raise Unrunnable(f"{mutant['name']}: {source} does not exist (run make lock-sources)")
    text = source.read_text()
    count = text.count(mutant["find"])
    if count != 1:
        raise Unrunnable(f"{mutant['name']}: does not apply, its text occurs {count} times in {mutant['file']}")
    if mutant["find"] == mutant["replace"]:
        raise Unrunnable(f"{mutant['name']}: replaces its text with itself")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / source.name
    target.write_text(text.replace(mutant["find"], mutant["replace"]))
    return source, target


def command_of(path):
    if not path.is_file():
        raise Unrunnable(f"{path} is missing: the sign-off bench left no command to repeat")
    return path.read_text().strip()


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise Unrunnable(f"{what}: {old} occurs {count} times in the sign-off command")
    return text.replace(old, new)


class Baseline:
    """The sign-off bench of the patched copy with no mutant, and the commands that it ran.

    Its compile spends over a minute on one file, so the mutants are verilated meanwhile, once it has written its
    Verilator and make commands."""

    def __init__(self, folder):
        self.folder = folder
        self.bench = folder / "bench"
        self.obj = self.bench / "obj"
        self.started = time.time()
        self.log = open(folder.parent / "baseline.log", "w")
        self.process = subprocess.Popen(["signoff", "run", str(CONFIG.relative_to(ROOT)), "--only", "design,bench",
                                         "--out", str(folder)], cwd=ROOT, stdout=self.log, stderr=subprocess.STDOUT)
        self.guard = threading.Lock()
        self.build = None
        self.compile = None
        self.verdict = None

    def commands(self):
        with self.guard:
            while self.build is None:
                if (self.bench / "compile.log.cmd").is_file():
                    self.build = command_of(self.bench / "build.log.cmd")
                    self.compile = command_of(self.bench / "compile.log.cmd")
                elif self.process.poll() is not None:
                    raise Unrunnable(f"signoff ended (exit {self.process.returncode}) before it compiled the bench: "
                                     f"see {self.log.name}")
                else:
                    time.sleep(1)
        return self.build, self.compile

    def finish(self):
        """Waits for the baseline; the bench must pass with no mutant, or no mutant can be judged."""
        with self.guard:
            if self.verdict is None:
                try:
                    self.verdict = self._judge()
                except Unrunnable as problem:
                    self.verdict = str(problem)
        if self.verdict != "pass":
            raise Unrunnable(self.verdict)

    def _judge(self):
        self.process.wait()
        self.log.close()
        report = self.folder / "report.json"
        if not report.is_file():
            return f"signoff left no report in {self.folder} (exit {self.process.returncode})"
        checks = json.loads(report.read_text())["checks"]
        for check in ("design", "bench"):
            status = checks.get(check, {}).get("status")
            if status != "pass":
                return f"the bench with no mutant gives {check} {status}: see {self.folder}"
        self.runs = {}
        for path in sorted(self.bench.glob("run.*.log.cmd")):
            self.runs[path.name[len("run."):-len(".log.cmd")]] = command_of(path)
        expected = {" ".join(entry.split()).replace("+", "").replace(" ", ",")
                    for entry in json.loads((COPY.parent / "design.json").read_text())["bench"]["plusargs"]}
        if set(self.runs) != expected:
            return f"the sign-off bench ran {sorted(self.runs)}, design.json names {sorted(expected)}"
        first = [name for prefix in FIRST_RUNS for name in self.runs if name.split(",")[0] == prefix]
        self.order = first + [name for name in self.runs if name not in first]
        print(f"baseline    design and bench pass with no mutant ({len(self.runs)} runs, "
              f"{time.time() - self.started:.0f} s)", flush=True)
        return "pass"


def set_long_processes_aside(obj):
    # Verilator inlines the bench's tests into one coroutine of some 20 MB. Optimising it takes the better part of
    # an hour, so it goes into a file of its own that is compiled unoptimised, as the sign-off build does.
    function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
    for path in sorted(obj.glob("Vbench___024root__*.cpp")):
        text = path.read_text(errors="surrogateescape")
        long = [match for match in function.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        if not long:
            continue
        declarations = function.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            (obj / f"{path.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(obj / "Vbench_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {path.stem}_long{number}\n")
        path.write_text(text, errors="surrogateescape")


def reuse_objects(obj, baseline_obj):
    """Takes the baseline's object of every source that the mutant leaves as it was; returns how many."""
    headers = sorted(path.name for path in obj.glob("*.h"))
    for name in headers:
        if not filecmp.cmp(obj / name, baseline_obj / name, shallow=False):
            return 0
    reused = 0
    for source in sorted(obj.glob("*.cpp")):
        old = baseline_obj / source.name
        compiled = baseline_obj / f"{source.stem}.o"
        if not old.is_file() or not compiled.is_file() or not filecmp.cmp(source, old, shallow=False):
            continue
        for suffix in (".o", ".d"):
            if (baseline_obj / f"{source.stem}{suffix}").is_file():
                shutil.copyfile(baseline_obj / f"{source.stem}{suffix}", obj / f"{source.stem}{suffix}")
        reused += 1

    # The Verilator runtime is compiled from its own sources with the same flags
    for compiled in sorted(baseline_obj.glob("verilated*.o")):
        shutil.copyfile(compiled, obj / compiled.name)
        if compiled.with_suffix(".d").is_file():
            shutil.copyfile(compiled.with_suffix(".d"), obj / compiled.with_suffix(".d").name)
    return reused


def shell(command, log, seconds=None):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(["bash", "-c", command], stdout=handle, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, MAKEFLAGS=""), timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


def prepare(mutant, folder, baseline):
    """Verilates the mutant and builds its precompiled headers; returns its make command."""
    source, target = mutate(mutant, folder)
    obj = folder / "obj"
    verilate, compile_command = baseline.commands()
    command = replace_once(verilate, f"--Mdir {baseline.obj} ", f"--Mdir {obj} ", mutant["name"])
    command = replace_once(command, f" {source} ", f" {target} ", mutant["name"])
    if shell(command, folder / "build.log") != 0:
        raise Unrunnable(f"{mutant['name']}: Verilator failed, see {folder / 'build.log'}")
    set_long_processes_aside(obj)

    # Every object depends on the precompiled headers, so they come before any object is reused
    make = replace_once(compile_command, f"cd {baseline.bench} ", f"cd {folder} ", mutant["name"])
    make = re.sub(r" -j \d+ ", " -j 1 ", make)
    if shell(make + " Vbench__pch.h.fast.gch Vbench__pch.h.slow.gch", folder / "headers.log") != 0:
        raise Unrunnable(f"{mutant['name']}: precompiled headers failed, see {folder / 'headers.log'}")
    return make


def build(mutant, folder, baseline, prepared):
    make = prepared.result()
    baseline.finish()
    obj = folder / "obj"
    reused = reuse_objects(obj, baseline.obj)
    if shell(make, folder / "compile.log") != 0 or not (obj / "bench").is_file():
        raise Unrunnable(f"{mutant['name']}: the bench does not compile, see {folder / 'compile.log'}")
    return obj / "bench", reused


def first_error(log):
    lines = log.read_text(errors="replace").splitlines()
    for pattern in ("BENCH FAIL", "%Error", "ERROR"):
        for line in lines:
            if line.startswith(pattern) or (pattern == "%Error" and pattern in line):
                return line.strip()
    return lines[-1].strip() if lines else "no output"


def passed(log, status):
    text = log.read_text(errors="replace")
    return status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text \
        and "Assertion failed" not in text


def judge(mutant, out, baseline, prepared):
    """Returns (verdict, run, detail) with verdict caught, survived or unrunnable."""
    folder = out / mutant["name"]
    started = time.time()
    try:
        program, reused = build(mutant, folder, baseline, prepared)
        for name in baseline.order:
            command = replace_once(baseline.runs[name], f" {baseline.obj / 'bench'} ", f" {program} ", mutant["name"])
            log = folder / f"run.{name}.log"
            status = shell(command, log, RUN_SECONDS)
            if status is None:
                return "caught", name, f"no end within {RUN_SECONDS} s"
            if not passed(log, status):
                return "caught", name, first_error(log)
    except (Unrunnable, OSError) as problem:
        return "unrunnable", "", str(problem)
    return "survived", "", f"every run passes ({reused} objects reused, {time.time() - started:.0f} s)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", type=Path, default=ROOT / "eco" / "lock" / "lock_mutants.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "eco" / "lock" / "mutants")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = args.out.resolve()
    jobs = min(max(args.jobs, 1), 4)

    # Every mutant must apply before anything is built
    try:
        mutants = load_mutants(args.list)
        if out.exists():
            shutil.rmtree(out)
        for mutant in mutants:
            mutate(mutant, out / mutant["name"])
    except Unrunnable as problem:
        print(f"unrunnable  {problem}")
        print("LOCK MUTANTS FAIL: the mutants could not be run")
        return 1

    started = time.time()
    out.mkdir(parents=True, exist_ok=True)
    try:
        baseline = Baseline(out / "baseline")
    except OSError as problem:
        print(f"unrunnable  baseline: {problem}")
        print("LOCK MUTANTS FAIL: the mutants could not be run")
        return 1

    # The baseline takes one job while the others verilate the mutants; the tasks start in the order given
    results = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        waited = pool.submit(baseline.finish)
        prepared = {mutant["name"]: pool.submit(prepare, mutant, out / mutant["name"], baseline) for mutant in mutants}
        futures = {mutant["name"]: pool.submit(judge, mutant, out, baseline, prepared[mutant["name"]])
                   for mutant in mutants}
        try:
            waited.result()
        except Unrunnable as problem:
            print(f"unrunnable  baseline: {problem}")
        for mutant in mutants:
            verdict, run, detail = futures[mutant["name"]].result()
            results[mutant["name"]] = verdict
            where = f"by {run}: " if run else ""
            print(f"{verdict:<11} {mutant['name']:<30} {where}{detail}", flush=True)

    caught = [name for name, verdict in results.items() if verdict == "caught"]
    survived = [name for name, verdict in results.items() if verdict == "survived"]
    unrunnable = [name for name, verdict in results.items() if verdict == "unrunnable"]
    print(f"{len(caught)} of {len(mutants)} lock mutants caught in {time.time() - started:.0f} s")
    if survived:
        print("survived: " + " ".join(survived))
    if unrunnable:
        print("unrunnable: " + " ".join(unrunnable))
    if survived or unrunnable:
        print("LOCK MUTANTS FAIL")
        return 1
    print("LOCK MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
