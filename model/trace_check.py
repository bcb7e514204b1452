#!/usr/bin/env python3
"""Check a port trace of the stream security filter against the reference model.

A trace is a text file with one event a line, in cycle order (clk_fab edges):

    param regions 16                     REGIONS of the netlist (default 16)
    <c> reset [lose]                     rst_fab_n released; 'lose' drops requests in flight
    <c> regw <addr> <data> [from=<c0>]   register write, landed in clk_fab between c0 and c
    <c> regr <addr> <data> [from=<c0>] [err=1]
    <c> mem <addr> <data128> [resp=<r>]  16-byte beat seen by every walk read from c on
    <c> mem64 <addr> <data64>            one 8-byte half of a beat
    <c> memresp <addr> <resp>            response of a beat from c on (0, 1, 2, 3)
    <c> cmd <data128>                    command handshake
    <c> syncdone <tag>                   cmd_sync handshake
    <c> bist                             MBIST_CTRL.START 0 to 1 seen
    <c> req ar|aw key=value ...          request handshake (addr id len size burst prot
                                         cache sid ssid ssidv; omitted fields are 0)
    <c> res ar|aw key=value ... [stall=<n>]
                                         result handshake with every tu_* field; stall is
                                         the count of cycles since the request's acceptance
                                         at which tu_*_ready of that port was low
    <c> end                              last cycle of the trace

Numbers are decimal or 0x hex. '#' starts a comment. A line that does not parse,
a missing end line, a request that never leaves or a sync that never completes
fails the trace.
"""

import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ssf_model as model  # noqa: E402

FOREVER = float("inf")
HIT_CYCLES = 8
COMMAND_SETTLE_CYCLES = 400
ENTRY_FAULTS = (model.FAULT_NONE, model.FAULT_ABORT, model.FAULT_REGION,
                model.FAULT_SUBSTREAM, model.FAULT_DENIED)
REQUEST_FIELDS = ("addr", "id", "len", "size", "burst", "prot", "cache", "sid", "ssid", "ssidv")
RESULT_FIELDS = model.PASSTHROUGH + model.OUTCOME_FIELDS
UNCHECKED_REGISTERS = (model.REG_STATUS, model.REG_ECC_STATUS)


class TraceError(Exception):
    pass


@dataclass
class Record:
    port: str
    request: model.Request
    accepted: int
    line: int
    result: model.Result = None
    left: int = None
    stall: int = 0
    result_line: int = None


@dataclass
class Command:
    cycle: int
    data: int
    line: int

    @property
    def opcode(self):
        return model.bits(self.data, 3, 0)

    @property
    def sid(self):
        return model.bits(self.data, 83, 64)

    @property
    def tag(self):
        return model.bits(self.data, 31, 16)


@dataclass
class Trace:
    regions: int = model.DEFAULT_REGIONS
    records: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    sync_done: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    bist: list = field(default_factory=list)
    register_writes: list = field(default_factory=list)
    register_reads: list = field(default_factory=list)
    memory: dict = field(default_factory=lambda: defaultdict(list))
    end: int = None


def number(text, line):
    try:
        return int(text, 0)
    except ValueError:
        raise TraceError(f"line {line}: '{text}' is not a number")


def options(words, line, allowed):
    values = {}
    for word in words:
        if "=" not in word:
            raise TraceError(f"line {line}: expected key=value, found '{word}'")
        key, text = word.split("=", 1)
        if key not in allowed:
            raise TraceError(f"line {line}: unknown field '{key}'")
        values[key] = number(text, line)
    return values


# Parsing

def parse(text):
    trace = Trace()
    pending = {model.PORT_AR: defaultdict(deque), model.PORT_AW: deque()}
    last_cycle = 0
    errors = []

    def outstanding():
        yield from pending[model.PORT_AW]
        for queue in pending[model.PORT_AR].values():
            yield from queue

    for line, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "param":
            if len(words) != 3 or words[1] != "regions" or trace.records:
                raise TraceError(f"line {line}: bad param line")
            trace.regions = number(words[2], line)
            continue
        if trace.end is not None:
            raise TraceError(f"line {line}: event after the end line")
        if len(words) < 2:
            raise TraceError(f"line {line}: no event")
        cycle = number(words[0], line)
        if cycle < last_cycle:
            raise TraceError(f"line {line}: cycle {cycle} goes back from {last_cycle}")
        last_cycle = cycle
        kind, arguments = words[1], words[2:]

        if kind == "reset":
            lose = arguments == ["lose"]
            if arguments and not lose:
                raise TraceError(f"line {line}: bad reset line")
            for record in outstanding():
                if not lose:
                    errors.append(f"line {record.line}: {record.port} request lost at the reset on line {line}")
                record.left = None
            pending = {model.PORT_AR: defaultdict(deque), model.PORT_AW: deque()}
            trace.resets.append(cycle)
            trace.register_writes.append((cycle, cycle, None, None, line))
        elif kind in ("regw", "regr"):
            if len(arguments) < 2:
                raise TraceError(f"line {line}: {kind} needs an address and data")
            extra = options(arguments[2:], line, ("from", "err"))
            start = extra.get("from", cycle)
            if start > cycle:
                raise TraceError(f"line {line}: from is after the cycle")
            entry = (start, cycle, number(arguments[0], line), number(arguments[1], line), line)
            if kind == "regw":
                if trace.register_writes and trace.register_writes[-1][1] > start:
                    raise TraceError(f"line {line}: register write overlaps the one before")
                if not extra.get("err"):
                    trace.register_writes.append(entry)
            else:
                trace.register_reads.append(entry + (bool(extra.get("err")),))
        elif kind in ("mem", "mem64"):
            if len(arguments) < 2:
                raise TraceError(f"line {line}: {kind} needs an address and data")
            addr = number(arguments[0], line)
            data = number(arguments[1], line)
            beat = addr & ~0xF
            history = trace.memory[beat]
            old_data, old_resp = history[-1][1:] if history else (0, model.RESP_OKAY)
            if kind == "mem":
                resp = options(arguments[2:], line, ("resp",)).get("resp", model.RESP_OKAY)
                if addr & 0xF:
                    raise TraceError(f"line {line}: mem address is not 16-byte aligned")
                history.append((cycle, data, resp))
            else:
                if arguments[2:] or addr & 0x7:
                    raise TraceError(f"line {line}: bad mem64 line")
                shift = 64 if addr & 8 else 0
                merged = old_data & ~(((1 << 64) - 1) << shift) | (data & ((1 << 64) - 1)) << shift
                history.append((cycle, merged, old_resp))
        elif kind == "memresp":
            if len(arguments) != 2:
                raise TraceError(f"line {line}: bad memresp line")
            beat = number(arguments[0], line) & ~0xF
            history = trace.memory[beat]
            old_data = history[-1][1] if history else 0
            history.append((cycle, old_data, number(arguments[1], line)))
        elif kind == "cmd":
            if len(arguments) != 1:
                raise TraceError(f"line {line}: bad cmd line")
            trace.commands.append(Command(cycle, number(arguments[0], line), line))
        elif kind == "syncdone":
            if len(arguments) != 1:
                raise TraceError(f"line {line}: bad syncdone line")
            trace.sync_done.append((cycle, number(arguments[0], line), line))
        elif kind == "bist":
            trace.bist.append(cycle)
        elif kind == "req":
            if not arguments or arguments[0] not in model.PORTS:
                raise TraceError(f"line {line}: req needs a port, ar or aw")
            port = arguments[0]
            request = model.Request(**options(arguments[1:], line, REQUEST_FIELDS))
            record = Record(port, request, cycle, line)
            trace.records.append(record)
            if port == model.PORT_AW:
                pending[port].append(record)
            else:
                pending[port][request.id].append(record)
        elif kind == "res":
            if not arguments or arguments[0] not in model.PORTS:
                raise TraceError(f"line {line}: res needs a port, ar or aw")
            port = arguments[0]
            values = options(arguments[1:], line, RESULT_FIELDS + ("stall",))
            missing = [name for name in RESULT_FIELDS if name not in values]
            if missing:
                raise TraceError(f"line {line}: res lacks {' '.join(missing)}")
            stall = values.pop("stall", 0)
            result = model.Result(**values)
            queue = pending[port] if port == model.PORT_AW else pending[port][result.id]
            if not queue:
                errors.append(f"line {line}: {port} result with id {result.id} has no request waiting")
                continue
            record = queue.popleft()
            record.result, record.left, record.stall, record.result_line = result, cycle, stall, line
            if record.left <= record.accepted:
                errors.append(f"line {line}: result in the cycle of its acceptance")
        elif kind == "end":
            if arguments:
                raise TraceError(f"line {line}: bad end line")
            trace.end = cycle
        else:
            raise TraceError(f"line {line}: unknown event '{kind}'")

    if trace.end is None:
        raise TraceError("the trace has no end line")
    for record in outstanding():
        errors.append(f"line {record.line}: {record.port} request never left")
    return trace, errors


# Register states over time

class RegisterHistory:
    """Writes land one at a time, each somewhere inside its own interval."""

    def __init__(self, trace):
        registers = model.RegisterFile(trace.regions)
        self.states = [registers.snapshot()]
        self.earliest = [0]
        self.latest = []
        for start, end, addr, data, _ in trace.register_writes:
            if addr is None:
                registers.reset()
            else:
                registers.write(addr, data)
            self.states.append(registers.snapshot())
            self.earliest.append(start)
            self.latest.append(end)
        self.latest.append(FOREVER)

    def between(self, first, last):
        """Every state that may have been present at some cycle of [first, last]."""
        return [state for state, earliest, latest in zip(self.states, self.earliest, self.latest)
                if earliest <= last and latest >= first]


def memory_versions(trace, addr, first, last):
    history = trace.memory.get(addr & model.ADDR_MASK & ~0xF, [])
    cycles = [cycle for cycle, _, _ in history]
    start = bisect_right(cycles, first)
    versions = [history[start - 1][1:] if start else (0, model.RESP_OKAY)]
    versions += [(data, resp) for cycle, data, resp in history[start:] if cycle <= last]
    return set(versions)


# Result check

def fences(trace):
    """(sync completion, invalidate acceptance, StreamID or None) for every covered invalidate."""
    syncs = [command for command in trace.commands if command.opcode == model.CMD_SYNC]
    done = {id(command): cycle for command, (cycle, _, _) in zip(syncs, trace.sync_done)}
    result = []
    for index, command in enumerate(trace.commands):
        if command.opcode not in (model.CMD_INV_SID, model.CMD_INV_ALL):
            continue
        for later in trace.commands[index + 1:]:
            if later.opcode == model.CMD_SYNC:
                if id(later) in done:
                    sid = command.sid if command.opcode == model.CMD_INV_SID else None
                    result.append((done[id(later)], command.cycle, sid))
                break
    return result


def walk_outcomes(trace, history, sid, first, last):
    outcomes = set()
    bases = {state.strtab_base for state in history.between(first, last)}
    for base in bases:
        addr = model.l1_address(base, sid)
        for data, resp in memory_versions(trace, addr, first, last):
            fault = model.response_fault(resp)
            if fault is not None:
                outcomes.add(fault)
                continue
            descriptor = model.bits(data, 127, 64) if addr & 8 else model.bits(data, 63, 0)
            if not descriptor & 1:
                outcomes.add(model.FAULT_L1_INVALID)
                continue
            ste_addr = model.ste_address(model.bits(descriptor, 51, 12), sid)
            for ste, ste_resp in memory_versions(trace, ste_addr, first, last):
                fault = model.response_fault(ste_resp)
                if fault is not None:
                    outcomes.add(fault)
                elif not ste & 1:
                    outcomes.add(model.FAULT_STE_INVALID)
                else:
                    outcomes.add(model.Entry.unpack(model.compress_ste(ste)))
    return outcomes


def allowed_results(trace, history, covered, record):
    request = record.request
    first_entry = max([cycle for cycle in trace.resets if cycle <= record.accepted], default=0)
    first_fault = first_entry
    for done, accepted, sid in covered:
        if done <= record.left and (sid is None or sid == request.sid):
            first_entry = max(first_entry, accepted)
            # A request parked with a fault before the invalidate keeps it.
            if accepted <= record.accepted:
                first_fault = max(first_fault, accepted)

    outcomes = {outcome for outcome in walk_outcomes(trace, history, request.sid, first_entry, record.left)
                if isinstance(outcome, model.Entry)}
    outcomes |= {outcome for outcome in walk_outcomes(trace, history, request.sid, first_fault, record.left)
                 if not isinstance(outcome, model.Entry)}
    states = history.between(record.accepted, record.left)
    enables = {state.enabled for state in states}
    tables = {tuple(state.region_table()) for state in states}
    allowed = set()
    for outcome in outcomes:
        region_values = {False}
        if isinstance(outcome, model.Entry):
            region_values = {model.region_hit(table, outcome.region_mask, request.addr)
                             for table in tables}
        for enabled in enables:
            for region_ok in region_values:
                allowed.add(model.make_result(record.port, request, enabled, outcome, region_ok))
    return allowed


def describe(result):
    return " ".join(f"{name}={getattr(result, name):#x}" for name in model.OUTCOME_FIELDS)


def check_results(trace, history):
    errors = []
    covered = fences(trace)
    for record in trace.records:
        if record.result is None:
            continue
        request, result = record.request, record.result
        changed = [name for name in model.PASSTHROUGH if getattr(request, name) != getattr(result, name)]
        if changed:
            errors.append(f"line {record.result_line}: {record.port} result is not for the oldest "
                          f"request it may leave as (line {record.line}): {' '.join(changed)} differ")
            continue
        allowed = allowed_results(trace, history, covered, record)
        if result not in allowed:
            choices = "; ".join(sorted(describe(choice) for choice in allowed))
            errors.append(f"line {record.result_line}: {record.port} result {describe(result)} "
                          f"for the request on line {record.line}; allowed: {choices}")
    return errors


# Register reads

def check_register_reads(trace, history):
    errors = []
    unchecked = 0
    for start, end, addr, data, line, error in trace.register_reads:
        if error:
            if data != 0:
                errors.append(f"line {line}: a read answered with reg_err returns {data:#x}, not 0")
            continue
        if addr & 0xFFC in UNCHECKED_REGISTERS:
            unchecked += 1
            continue
        allowed = {state.read(addr) for state in history.between(start, end)}
        if addr & 0xFFC == model.REG_ERR_INJECT:
            allowed.add(0)
        if data not in allowed:
            values = ", ".join(f"{value:#x}" for value in sorted(allowed))
            errors.append(f"line {line}: register {addr:#05x} read {data:#x}, allowed {values}")
    return errors, unchecked


# Sync completion

def check_syncs(trace):
    errors = []
    syncs = [command for command in trace.commands if command.opcode == model.CMD_SYNC]
    for command, (cycle, tag, line) in zip(syncs, trace.sync_done):
        if cycle <= command.cycle:
            errors.append(f"line {line}: sync completion before its command on line {command.line}")
        if tag != command.tag:
            errors.append(f"line {line}: sync tag {tag:#x}, the command on line {command.line} has {command.tag:#x}")
    for command in syncs[len(trace.sync_done):]:
        errors.append(f"line {command.line}: sync never completed")
    for cycle, tag, line in trace.sync_done[len(syncs):]:
        errors.append(f"line {line}: sync completion without a sync command")
    return errors


# Hit latency

def by_stream(trace):
    streams = defaultdict(list)
    sets = defaultdict(list)
    for record in trace.records:
        sid = record.request.sid
        streams[sid].append(record)
        sets[model.bank_of(sid), model.set_of(sid)].append(record)
    return streams, sets


def injection_windows(trace, streams):
    """Cycles in which an ERR_INJECT write may be waiting for, or taken by, a fill."""
    clears = trace.resets + trace.bist + [command.cycle for command in trace.commands
                                          if command.opcode == model.CMD_INV_ALL]
    sid_clears = defaultdict(list)
    for command in trace.commands:
        if command.opcode == model.CMD_INV_SID:
            sid_clears[command.sid].append(command.cycle)

    # A first request of its stream since the last clear must have walked and filled.
    fillers = []
    for sid, records in streams.items():
        for index, record in enumerate(records):
            if record.result is None or record.result.fault not in ENTRY_FAULTS:
                continue
            last_clear = max([cycle for cycle in clears + sid_clears[sid] if cycle <= record.accepted],
                             default=-1)
            first = True
            for other in reversed(records[:index]):
                if other.accepted < last_clear:
                    break
                faulted_before = (other.result is not None and other.result.fault in model.WALK_FAULTS
                                  and other.left < record.accepted)
                if other.accepted < record.accepted and not faulted_before:
                    first = False
                    break
            if first:
                fillers.append(record)

    windows = []
    for start, end, addr, data, _ in trace.register_writes:
        if addr is None or addr & 0xFFC != model.REG_ERR_INJECT or not data & 0xF:
            continue
        taken = min([record.left for record in fillers if record.accepted > end], default=FOREVER)
        windows.append((start, taken))
    return windows


def must_follow(earlier, later):
    if earlier.port != later.port or earlier.accepted >= later.accepted:
        return False
    return later.port == model.PORT_AW or earlier.request.id == later.request.id


def hit_candidates(trace):
    """Requests that must hit, so that they leave within HIT_CYCLES of acceptance.

    A request is held to the bound when an earlier request of its StreamID left
    before it was accepted with a result taken from an entry, and from that
    earlier request's acceptance to this one's departure no request of another
    StreamID in the same bank and set was in flight, no reset, BIST start or
    invalidate of the StreamID came (invalidates from 400 cycles before), no
    injected error could be filled, and no request it must follow was still
    there at its order check unless that one is held to the bound too. Cycles
    in which the TU held ready low are not counted.
    """
    streams, sets = by_stream(trace)
    windows = injection_windows(trace, streams)
    clears = [(command.cycle, command.sid if command.opcode == model.CMD_INV_SID else None)
              for command in trace.commands
              if command.opcode in (model.CMD_INV_SID, model.CMD_INV_ALL)]
    clears += [(cycle, None) for cycle in trace.bist]
    departures = {}
    for sid, records in streams.items():
        done = sorted((record for record in records if record.left is not None), key=lambda item: item.left)
        departures[sid] = (done, [record.left for record in done])
    ordered = {model.PORT_AW: [], model.PORT_AR: defaultdict(list)}
    candidates = []
    chosen = set()
    for record in sorted(trace.records, key=lambda item: item.accepted):
        queue = ordered[model.PORT_AW] if record.port == model.PORT_AW else ordered[model.PORT_AR][record.request.id]
        ahead = [other for other in queue
                 if other.left is None or other.left > record.accepted + 5]
        queue[:] = ahead + [record]
        if record.result is None:
            continue
        sid = record.request.sid
        done, lefts = departures[sid]
        position = bisect_left(lefts, record.accepted)
        if position == 0:
            continue
        previous = done[position - 1]
        if previous.result.fault not in ENTRY_FAULTS:
            continue
        first, last = previous.accepted, record.left

        if any(first <= cycle <= last for cycle in trace.resets):
            continue
        if any(first - COMMAND_SETTLE_CYCLES <= cycle <= last and (target is None or target == sid)
               for cycle, target in clears):
            continue
        if any(start <= last and taken >= first for start, taken in windows):
            continue
        neighbours = [other for other in sets[model.bank_of(sid), model.set_of(sid)]
                      if other.request.sid != sid
                      and other.accepted <= last
                      and (other.left is None or other.left >= first)]
        if neighbours:
            continue
        if any(id(other) not in chosen for other in ahead):
            continue
        chosen.add(id(record))
        candidates.append(record)
    return candidates


def check_latency(trace):
    errors = []
    candidates = hit_candidates(trace)
    for record in candidates:
        cycles = record.left - record.accepted - record.stall
        if cycles > HIT_CYCLES:
            errors.append(f"line {record.result_line}: hit took {cycles} cycles "
                          f"(request on line {record.line}), the bound is {HIT_CYCLES}")
    return errors, len(candidates)


def check(text):
    """Returns (errors, summary)."""
    try:
        trace, errors = parse(text)
    except TraceError as error:
        return [str(error)], "not parsed"
    history = RegisterHistory(trace)
    errors += check_results(trace, history)
    register_errors, unchecked = check_register_reads(trace, history)
    errors += register_errors
    errors += check_syncs(trace)
    latency_errors, hits = check_latency(trace)
    errors += latency_errors
    results = sum(1 for record in trace.records if record.result is not None)
    summary = (f"{results} results, {hits} hits held to {HIT_CYCLES} cycles, "
               f"{len(trace.sync_done)} syncs, {len(trace.register_reads) - unchecked} register reads "
               f"({unchecked} of STATUS or ECC_STATUS not checked)")
    return errors, summary


# Writing traces

def request_line(cycle, port, request):
    fields = " ".join(f"{name}={getattr(request, name):#x}" for name in REQUEST_FIELDS)
    return f"{cycle} req {port} {fields}"


def result_line(cycle, port, result, stall=0):
    fields = " ".join(f"{name}={getattr(result, name):#x}" for name in RESULT_FIELDS)
    return f"{cycle} res {port} {fields}" + (f" stall={stall}" if stall else "")


def main(paths):
    if not paths:
        print("usage: trace_check.py TRACE...", file=sys.stderr)
        return 2
    failed = False
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            print(f"{path}: {error}")
            failed = True
            continue
        errors, summary = check(text)
        for error in errors:
            print(f"{path}: {error}")
        verdict = "FAIL" if errors else "PASS"
        print(f"TRACE {verdict} {path}: {summary}")
        failed |= bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
