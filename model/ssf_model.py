"""Transaction-level reference model of the stream security filter."""

from dataclasses import dataclass, replace

ADDR_BITS = 52
ADDR_MASK = (1 << ADDR_BITS) - 1
SETS = 256
BANKS = 4
DEFAULT_REGIONS = 16
MAX_REGIONS = 20

PORT_AR = "ar"
PORT_AW = "aw"
PORTS = (PORT_AR, PORT_AW)

# Fault codes
FAULT_NONE = 0
FAULT_STE_INVALID = 1
FAULT_L1_INVALID = 2
FAULT_WALK_SLVERR = 3
FAULT_WALK_DECERR = 4
FAULT_ABORT = 5
FAULT_REGION = 6
FAULT_SUBSTREAM = 7
FAULT_DENIED = 8
FAULT_DISABLED = 15
WALK_FAULTS = (FAULT_WALK_SLVERR, FAULT_WALK_DECERR, FAULT_L1_INVALID, FAULT_STE_INVALID)

# AXI responses
RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3

# Command opcodes
CMD_INV_SID = 1
CMD_INV_ALL = 2
CMD_SYNC = 3

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_STRTAB_BASE_LO = 0x010
REG_STRTAB_BASE_HI = 0x014
REG_WALK_ATTR = 0x018
REG_ERR_INJECT = 0x020
REG_ECC_STATUS = 0x024
REG_REGION_BASE = 0x100
ID_VALUE = 0x55F0_0100

ECC_ENTRY_CORRECTED = 1
ECC_ENTRY_DOUBLE = 2
ECC_TAG_ERROR = 4


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# StreamID split

def bank_of(sid):
    return bits(sid, 1, 0) ^ bits(sid, 9, 8)


def set_of(sid):
    return bits(sid, 9, 2)


def tag_of(sid):
    return bits(sid, 19, 10)


def sid_from(bank, set_index, tag):
    low = (bank ^ bits(set_index, 7, 6)) & 3
    return (tag << 10) | (set_index << 2) | low


# SECDED codes

CLEAN = "clean"
DATA_CORRECTED = "data corrected"
CHECK_CORRECTED = "check corrected"
DOUBLE = "double"
UNCORRECTABLE = "uncorrectable"


def _is_power_of_two(value):
    return value > 0 and value & (value - 1) == 0


def _hamming_positions(count):
    positions = []
    value = 3
    while len(positions) < count:
        if not _is_power_of_two(value):
            positions.append(value)
        value += 1
    return positions


def _parity(value):
    return bin(value).count("1") & 1


@dataclass(frozen=True)
class Decoded:
    kind: str
    data: int
    syndrome: int
    parity_error: bool


class Secded:
    """Extended Hamming code with the parity bit as the top check bit."""

    def __init__(self, data_bits, hamming_bits):
        self.data_bits = data_bits
        self.hamming_bits = hamming_bits
        self.check_bits = hamming_bits + 1
        self.positions = _hamming_positions(data_bits)
        assert self.positions[-1] < (1 << hamming_bits)
        self.masks = []
        for i in range(hamming_bits):
            mask = 0
            for j, position in enumerate(self.positions):
                if position >> i & 1:
                    mask |= 1 << j
            self.masks.append(mask)
        self.bit_of_syndrome = {position: j for j, position in enumerate(self.positions)}

    def hamming(self, data):
        value = 0
        for i, mask in enumerate(self.masks):
            value |= _parity(data & mask) << i
        return value

    def encode(self, data):
        assert 0 <= data < (1 << self.data_bits)
        hamming = self.hamming(data)
        parity = _parity(data) ^ _parity(hamming)
        return hamming | (parity << self.hamming_bits)

    def decode(self, data, check):
        stored_hamming = check & ((1 << self.hamming_bits) - 1)
        syndrome = self.hamming(data) ^ stored_hamming
        parity_error = bool(_parity(data) ^ _parity(check))
        if not parity_error:
            kind = CLEAN if syndrome == 0 else DOUBLE
            return Decoded(kind, data, syndrome, False)
        if syndrome == 0 or _is_power_of_two(syndrome):
            return Decoded(CHECK_CORRECTED, data, syndrome, True)
        if syndrome in self.bit_of_syndrome:
            fixed = data ^ (1 << self.bit_of_syndrome[syndrome])
            return Decoded(DATA_CORRECTED, fixed, syndrome, True)
        # Odd count of three or more errors: a syndrome outside the data range.
        return Decoded(UNCORRECTABLE, data, syndrome, True)


ENTRY_CODE = Secded(57, 6)
TAG_CODE = Secded(11, 5)
WALK_CODE = Secded(45, 6)

ENTRY_BITS = 57
WAY_BITS = 17
WAY_DATA_MASK = (1 << 11) - 1
WALK_DATA_MASK = (1 << 45) - 1
ENTRY_DATA_MASK = (1 << ENTRY_BITS) - 1


def entry_encode(entry):
    return entry | (ENTRY_CODE.encode(entry) << ENTRY_BITS)


def entry_decode(word):
    return ENTRY_CODE.decode(word & ENTRY_DATA_MASK, bits(word, 63, 57))


def way_encode(valid, tag):
    data = (tag << 1) | (valid & 1)
    return data | (TAG_CODE.encode(data) << 11)


def way_decode(way):
    return TAG_CODE.decode(way & WAY_DATA_MASK, bits(way, 16, 11))


def walk_row_encode(row):
    return row | (WALK_CODE.encode(row) << 45)


def walk_row_decode(word):
    return WALK_CODE.decode(word & WALK_DATA_MASK, bits(word, 51, 45))


# Stream entry

@dataclass(frozen=True)
class Entry:
    valid: int = 1
    bypass: int = 0
    abort: int = 0
    sec: int = 0
    ssid_en: int = 0
    prot_ovr: int = 0
    prot: int = 0
    cache_ovr: int = 0
    cache: int = 0
    rd_deny: int = 0
    wr_deny: int = 0
    region_mask: int = 0
    ctx: int = 0

    def pack(self):
        return (self.valid
                | self.bypass << 1
                | self.abort << 2
                | self.sec << 3
                | self.ssid_en << 5
                | self.prot_ovr << 6
                | self.prot << 7
                | self.cache_ovr << 10
                | self.cache << 11
                | self.rd_deny << 15
                | self.wr_deny << 16
                | self.region_mask << 17
                | self.ctx << 37)

    @staticmethod
    def unpack(value):
        return Entry(valid=bits(value, 0, 0), bypass=bits(value, 1, 1),
                     abort=bits(value, 2, 2), sec=bits(value, 4, 3),
                     ssid_en=bits(value, 5, 5), prot_ovr=bits(value, 6, 6),
                     prot=bits(value, 9, 7), cache_ovr=bits(value, 10, 10),
                     cache=bits(value, 14, 11), rd_deny=bits(value, 15, 15),
                     wr_deny=bits(value, 16, 16), region_mask=bits(value, 36, 17),
                     ctx=bits(value, 56, 37))

    def ste(self):
        """The 128-bit stream table entry that compresses to this entry."""
        return (self.valid
                | self.bypass << 1
                | self.abort << 2
                | self.sec << 4
                | self.ssid_en << 6
                | self.prot_ovr << 7
                | self.prot << 8
                | self.cache_ovr << 11
                | self.cache << 12
                | self.rd_deny << 16
                | self.wr_deny << 17
                | self.region_mask << 32
                | self.ctx << 64)


def compress_ste(ste):
    return Entry(valid=bits(ste, 0, 0), bypass=bits(ste, 1, 1),
                 abort=bits(ste, 2, 2), sec=bits(ste, 5, 4),
                 ssid_en=bits(ste, 6, 6), prot_ovr=bits(ste, 7, 7),
                 prot=bits(ste, 10, 8), cache_ovr=bits(ste, 11, 11),
                 cache=bits(ste, 15, 12), rd_deny=bits(ste, 16, 16),
                 wr_deny=bits(ste, 17, 17), region_mask=bits(ste, 51, 32),
                 ctx=bits(ste, 83, 64)).pack()


def l1_descriptor(l2_address, valid=1):
    return (valid & 1) | (l2_address & ADDR_MASK & ~0xFFF)


# Walk addresses

def l1_address(strtab_base, sid):
    return (strtab_base + 8 * bits(sid, 19, 8)) & ADDR_MASK


def ste_address(l2ptr, sid):
    return (l2ptr << 12) | (bits(sid, 7, 0) << 4)


# Requests and results

@dataclass(frozen=True)
class Request:
    addr: int = 0
    id: int = 0
    len: int = 0
    size: int = 0
    burst: int = 0
    prot: int = 0
    cache: int = 0
    sid: int = 0
    ssid: int = 0
    ssidv: int = 0


@dataclass(frozen=True)
class Result:
    addr: int = 0
    id: int = 0
    len: int = 0
    size: int = 0
    burst: int = 0
    prot: int = 0
    cache: int = 0
    sid: int = 0
    ssid: int = 0
    ssidv: int = 0
    sec: int = 0
    bypass: int = 0
    ctx: int = 0
    fault: int = 0


PASSTHROUGH = ("addr", "id", "len", "size", "burst", "sid", "ssid", "ssidv")
OUTCOME_FIELDS = ("prot", "cache", "sec", "bypass", "ctx", "fault")


def region_hit(regions, mask, addr):
    """regions: (enable, base, limit) per region, in address bits 51:12."""
    page = bits(addr, 51, 12)
    for r, (enable, base, limit) in enumerate(regions):
        if mask >> r & 1 and enable and base <= page <= limit:
            return True
    return False


def fault_of(port, request, enabled, outcome, region_ok):
    """outcome is a walk fault code, an Entry, or None when nothing was looked up."""
    if not enabled:
        return FAULT_DISABLED
    if isinstance(outcome, int):
        return outcome
    if outcome.abort:
        return FAULT_ABORT
    if request.ssidv and not outcome.ssid_en:
        return FAULT_SUBSTREAM
    if port == PORT_AR and outcome.rd_deny:
        return FAULT_DENIED
    if port == PORT_AW and outcome.wr_deny:
        return FAULT_DENIED
    if not region_ok:
        return FAULT_REGION
    return FAULT_NONE


def make_result(port, request, enabled, outcome, region_ok):
    fault = fault_of(port, request, enabled, outcome, region_ok)
    base = Result(**{name: getattr(request, name) for name in PASSTHROUGH},
                  prot=request.prot, cache=request.cache)
    if fault != FAULT_NONE:
        return replace(base, fault=fault)
    entry = outcome
    return replace(base,
                   prot=entry.prot if entry.prot_ovr else request.prot,
                   cache=entry.cache if entry.cache_ovr else request.cache,
                   sec=entry.sec, bypass=entry.bypass, ctx=entry.ctx)


# Register file

class RegisterFile:
    def __init__(self, regions=DEFAULT_REGIONS):
        assert 1 <= regions <= MAX_REGIONS
        self.regions = regions
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.strtab_lo = 0
        self.strtab_hi = 0
        self.walk_attr = 0
        self.err_inject = 0
        self.ecc_status = 0
        self.region_regs = [[0, 0, 0, 0] for _ in range(self.regions)]
        self.init_done = 1
        self.cmd_busy = 0
        self.bist_busy = 0

    def _region_slot(self, addr):
        if REG_REGION_BASE <= addr < REG_REGION_BASE + 16 * self.regions:
            offset = addr - REG_REGION_BASE
            return offset // 16, (offset % 16) // 4
        return None

    REGION_MASKS = (0xFFFF_F001, 0x000F_FFFF, 0xFFFF_F000, 0x000F_FFFF)

    def write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFF_FFFF
        if addr == REG_CTRL:
            self.ctrl = data & 1
        elif addr == REG_STRTAB_BASE_LO:
            self.strtab_lo = data & 0xFFFF_F000
        elif addr == REG_STRTAB_BASE_HI:
            self.strtab_hi = data & 0x000F_FFFF
        elif addr == REG_WALK_ATTR:
            self.walk_attr = data & 0xF7
        elif addr == REG_ERR_INJECT:
            self.err_inject = data & 0xF
        elif addr == REG_ECC_STATUS:
            self.ecc_status &= ~data & 0x7
        else:
            slot = self._region_slot(addr)
            if slot is not None:
                r, word = slot
                self.region_regs[r][word] = data & self.REGION_MASKS[word]

    def read(self, addr):
        addr &= 0xFFC
        if addr == REG_ID:
            return ID_VALUE | self.regions
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_STATUS:
            return self.init_done | self.cmd_busy << 1 | self.bist_busy << 2
        if addr == REG_STRTAB_BASE_LO:
            return self.strtab_lo
        if addr == REG_STRTAB_BASE_HI:
            return self.strtab_hi
        if addr == REG_WALK_ATTR:
            return self.walk_attr
        if addr == REG_ERR_INJECT:
            return self.err_inject
        if addr == REG_ECC_STATUS:
            return self.ecc_status
        slot = self._region_slot(addr)
        if slot is not None:
            r, word = slot
            return self.region_regs[r][word]
        return 0

    @property
    def enabled(self):
        return bool(self.ctrl & 1)

    @property
    def strtab_base(self):
        return (self.strtab_hi << 32) | self.strtab_lo

    @property
    def walk_prot(self):
        return self.walk_attr & 7

    @property
    def walk_cache(self):
        return self.walk_attr >> 4 & 0xF

    def region(self, r):
        base_lo, base_hi, limit_lo, limit_hi = self.region_regs[r]
        enable = base_lo & 1
        base = (base_hi << 20) | (base_lo >> 12)
        limit = (limit_hi << 20) | (limit_lo >> 12)
        return enable, base, limit

    def region_table(self):
        return [self.region(r) for r in range(self.regions)]

    def snapshot(self):
        copy = RegisterFile.__new__(RegisterFile)
        copy.__dict__.update(self.__dict__)
        copy.region_regs = [list(words) for words in self.region_regs]
        return copy


# Replacement LFSR

class Lfsr:
    """x^8 + x^6 + x^5 + x^4 + 1, shifting left; the victim bit is bit 0."""

    def __init__(self):
        self.state = 1

    @property
    def bit(self):
        return self.state & 1

    def advance(self):
        state = self.state
        feedback = (state >> 7 ^ state >> 5 ^ state >> 4 ^ state >> 3) & 1
        self.state = ((state << 1) | feedback) & 0xFF


# Stream-entry cache bank

@dataclass
class Lookup:
    hit: bool
    way: int = None
    entry: int = None
    events: int = 0


class Bank:
    def __init__(self):
        self.tags = [0] * SETS
        self.data = [0] * SETS
        self.lfsr = Lfsr()

    def way(self, set_index, way):
        return self.tags[set_index] >> (17 * way) & 0x1FFFF

    def _write_way(self, set_index, way, value):
        row = self.tags[set_index] & ~(0x1FFFF << (17 * way))
        self.tags[set_index] = row | (value << (17 * way))

    def lookup(self, sid):
        set_index = set_of(sid)
        tag = tag_of(sid)
        events = 0
        hit_way = None
        for way in range(2):
            stored = self.way(set_index, way)
            decoded = way_decode(stored)
            if decoded.kind != CLEAN:
                events |= ECC_TAG_ERROR
                continue
            if stored & 1 and bits(stored, 10, 1) == tag:
                hit_way = way
        if hit_way is None:
            return Lookup(False, events=events)

        word = self.data[set_index] >> (64 * hit_way) & ((1 << 64) - 1)
        decoded = entry_decode(word)
        if decoded.kind in (DOUBLE, UNCORRECTABLE):
            return Lookup(False, events=events | ECC_ENTRY_DOUBLE)
        if decoded.kind != CLEAN:
            events |= ECC_ENTRY_CORRECTED
        return Lookup(True, hit_way, decoded.data, events)

    def victim(self, sid):
        set_index = set_of(sid)
        tag = tag_of(sid)
        for way in range(2):
            stored = self.way(set_index, way)
            if stored & 1 and bits(stored, 10, 1) == tag:
                return way
        for way in range(2):
            stored = self.way(set_index, way)
            if not stored & 1 or way_decode(stored).kind != CLEAN:
                return way
        return self.lfsr.bit

    def fill(self, sid, word, tag_flip=0):
        set_index = set_of(sid)
        way = self.victim(sid)
        self.lfsr.advance()
        self._write_way(set_index, way, way_encode(1, tag_of(sid)) ^ tag_flip)
        row = self.data[set_index] & ~(((1 << 64) - 1) << (64 * way))
        self.data[set_index] = row | (word << (64 * way))
        return way

    def invalidate(self, sid):
        set_index = set_of(sid)
        tag = tag_of(sid)
        for way in range(2):
            stored = self.way(set_index, way)
            if stored & 1 and bits(stored, 10, 1) == tag:
                self._write_way(set_index, way, 0)

    def sweep(self):
        self.tags = [0] * SETS


# Walk cache

class WalkCache:
    def __init__(self):
        self.rows = [0] * SETS

    @staticmethod
    def index(sid):
        return bits(sid, 15, 8)

    def lookup(self, sid):
        decoded = walk_row_decode(self.rows[self.index(sid)])
        if decoded.kind != CLEAN:
            return None
        row = decoded.data
        if row & 1 and bits(row, 4, 1) == bits(sid, 19, 16):
            return bits(row, 44, 5)
        return None

    def write(self, sid, l2ptr):
        row = 1 | (bits(sid, 19, 16) << 1) | (l2ptr << 5)
        self.rows[self.index(sid)] = walk_row_encode(row)

    def invalidate(self, sid):
        self.rows[self.index(sid)] = 0

    def sweep(self):
        self.rows = [0] * SETS


# Memory behind the walk port

class Memory:
    def __init__(self):
        self.beats = {}
        self.responses = {}

    def write(self, addr, data, resp=RESP_OKAY):
        beat = addr & ADDR_MASK & ~0xF
        self.beats[beat] = data & ((1 << 128) - 1)
        self.responses[beat] = resp

    def write64(self, addr, value):
        beat = addr & ADDR_MASK & ~0xF
        shift = 64 if addr & 8 else 0
        old = self.beats.get(beat, 0) & ~(((1 << 64) - 1) << shift)
        self.beats[beat] = old | ((value & ((1 << 64) - 1)) << shift)
        self.responses.setdefault(beat, RESP_OKAY)

    def set_response(self, addr, resp):
        self.responses[addr & ADDR_MASK & ~0xF] = resp

    def read(self, addr):
        beat = addr & ADDR_MASK & ~0xF
        return self.beats.get(beat, 0), self.responses.get(beat, RESP_OKAY)


def response_fault(resp):
    if resp == RESP_SLVERR:
        return FAULT_WALK_SLVERR
    if resp == RESP_DECERR:
        return FAULT_WALK_DECERR
    return None


@dataclass(frozen=True)
class WalkRead:
    addr: int
    id: int = 0
    len: int = 0
    size: int = 4
    burst: int = 1
    prot: int = 0
    cache: int = 0


# Whole block, one request at a time

class SsfModel:
    """Every request is looked up, walked and filled before the next one."""

    def __init__(self, regions=DEFAULT_REGIONS):
        self.regs = RegisterFile(regions)
        self.memory = Memory()
        self.reset()

    def reset(self):
        self.regs.reset()
        self.banks = [Bank() for _ in range(BANKS)]
        self.walk_cache = WalkCache()
        self.walk_reads = []
        self.fills = []

    # register port
    def write_register(self, addr, data):
        self.regs.write(addr, data)

    def read_register(self, addr):
        return self.regs.read(addr)

    # commands
    def command(self, data):
        opcode = bits(data, 3, 0)
        if opcode == CMD_INV_SID:
            sid = bits(data, 83, 64)
            self.banks[bank_of(sid)].invalidate(sid)
            self.walk_cache.invalidate(sid)
        elif opcode == CMD_INV_ALL:
            for bank in self.banks:
                bank.sweep()
            self.walk_cache.sweep()
        elif opcode == CMD_SYNC:
            return bits(data, 31, 16)
        return None

    # walks
    def _read(self, addr):
        self.walk_reads.append(WalkRead(addr & ~0xF, prot=self.regs.walk_prot,
                                        cache=self.regs.walk_cache))
        return self.memory.read(addr)

    def walk(self, sid):
        """Returns (fault code, None) or (FAULT_NONE, encoded 64-bit entry)."""
        l2ptr = self.walk_cache.lookup(sid)
        if l2ptr is None:
            addr = l1_address(self.regs.strtab_base, sid)
            data, resp = self._read(addr)
            fault = response_fault(resp)
            if fault is not None:
                return fault, None
            descriptor = bits(data, 127, 64) if addr & 8 else bits(data, 63, 0)
            if not descriptor & 1:
                return FAULT_L1_INVALID, None
            l2ptr = bits(descriptor, 51, 12)
            self.walk_cache.write(sid, l2ptr)

        data, resp = self._read(ste_address(l2ptr, sid))
        fault = response_fault(resp)
        if fault is not None:
            return fault, None
        if not data & 1:
            return FAULT_STE_INVALID, None
        return FAULT_NONE, entry_encode(compress_ste(data))

    def fill(self, sid, word):
        inject = self.regs.err_inject
        self.regs.err_inject = 0
        if inject & 2:
            word ^= 3 << 37
        elif inject & 1:
            word ^= 1 << 37
        tag_flip = 0
        if inject & 8:
            tag_flip = 0b110
        elif inject & 4:
            tag_flip = 0b010
        way = self.banks[bank_of(sid)].fill(sid, word, tag_flip)
        self.fills.append((sid, way))
        return way

    def lookup(self, sid):
        found = self.banks[bank_of(sid)].lookup(sid)
        self.regs.ecc_status |= found.events
        return found

    def request(self, port, request):
        assert port in PORTS
        enabled = self.regs.enabled
        found = self.lookup(request.sid)
        outcome = Entry.unpack(found.entry) if found.hit else None

        # A double error costs one more walk, so three tries always settle.
        tries = 0
        while outcome is None and enabled:
            tries += 1
            assert tries <= 3
            fault, word = self.walk(request.sid)
            if fault != FAULT_NONE:
                outcome = fault
                break
            self.fill(request.sid, word)
            found = self.lookup(request.sid)
            if found.hit:
                outcome = Entry.unpack(found.entry)

        region_ok = False
        if isinstance(outcome, Entry):
            region_ok = region_hit(self.regs.region_table(), outcome.region_mask, request.addr)
        return make_result(port, request, enabled, outcome, region_ok)
