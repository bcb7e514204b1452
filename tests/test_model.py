"""Unit tests of the reference model and the trace checker.

Each test was seen to fail once, against a copy of the model or the checker
with one rule broken (for example the bank fold dropped, c(j) reversed, parity
over the data alone, an exclusive limit, abort after SubstreamID, overrides
ignored, the LFSR read after its advance, the matching-way rule dropped, the
sync fence dropped, a hit bound of 9), or on a trace with one value changed.
"""

import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import ssf_model as model  # noqa: E402
import trace_check  # noqa: E402

CODES = {
    "entry": (model.ENTRY_CODE, 57, 7),
    "tag": (model.TAG_CODE, 11, 6),
    "walk": (model.WALK_CODE, 45, 7),
}


# StreamID split

def test_split_of_a_known_stream_id():
    sid = 0x12345
    assert model.bank_of(sid) == 0b01 ^ 0b11
    assert model.set_of(sid) == 0xD1
    assert model.tag_of(sid) == 0x48


def test_stride_of_256_spreads_over_the_banks():
    banks = [model.bank_of(sid) for sid in (0x000, 0x100, 0x200, 0x300)]
    assert banks == [0, 1, 2, 3]
    assert {model.set_of(sid) for sid in (0x000, 0x100, 0x200, 0x300)} == {0, 0x40, 0x80, 0xC0}


def test_bank_set_and_tag_identify_the_stream():
    generator = random.Random(1)
    for _ in range(2000):
        sid = generator.getrandbits(20)
        assert model.sid_from(model.bank_of(sid), model.set_of(sid), model.tag_of(sid)) == sid


# ECC codes

def test_hamming_positions():
    assert model.ENTRY_CODE.positions[:12] == [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17]
    assert model.ENTRY_CODE.positions[-1] == 63
    assert model.WALK_CODE.positions[-1] == 51
    assert model.TAG_CODE.positions[-1] == 15


def test_known_codewords():
    # Data bit 0 alone: Hamming bits c(0) = 3, and the parity of three ones is 1.
    assert model.entry_encode(1) == 0x8600_0000_0000_0001
    # Valid and tag 3: c(0) ^ c(1) ^ c(2) = 3 ^ 5 ^ 6 = 0, three ones give parity 1.
    assert model.way_encode(1, 3) == 0x1_0007
    # Bits 0 and 2: 3 ^ 6 = 5, four ones give parity 0.
    assert model.walk_row_encode(5) == 0xA000_0000_0005
    assert model.entry_encode(0) == 0
    assert model.way_encode(0, 0) == 0
    assert model.walk_row_encode(0) == 0


def codeword_words(name, count=12):
    code, data_bits, _ = CODES[name]
    generator = random.Random(name)
    words = [0, (1 << data_bits) - 1] + [generator.getrandbits(data_bits) for _ in range(count)]
    return code, data_bits, words


@pytest.mark.parametrize("name", CODES)
def test_every_single_error_is_corrected(name):
    code, data_bits, words = codeword_words(name)
    width = data_bits + code.check_bits
    for data in words:
        codeword = data | (code.encode(data) << data_bits)
        assert code.decode(data, code.encode(data)).kind == model.CLEAN
        for position in range(width):
            bad = codeword ^ (1 << position)
            decoded = code.decode(bad & ((1 << data_bits) - 1), bad >> data_bits)
            assert decoded.data == data, (name, position)
            if position < data_bits:
                assert decoded.kind == model.DATA_CORRECTED, (name, position)
            else:
                assert decoded.kind == model.CHECK_CORRECTED, (name, position)


@pytest.mark.parametrize("name", CODES)
def test_every_double_error_is_detected(name):
    code, data_bits, words = codeword_words(name, count=3)
    width = data_bits + code.check_bits
    for data in words:
        codeword = data | (code.encode(data) << data_bits)
        for first in range(width):
            for second in range(first + 1, width):
                bad = codeword ^ (1 << first) ^ (1 << second)
                decoded = code.decode(bad & ((1 << data_bits) - 1), bad >> data_bits)
                assert decoded.kind == model.DOUBLE, (name, first, second)


def test_tag_triple_error_outside_the_data_range_is_uncorrectable():
    data = model.way_encode(1, 0x155) & model.WAY_DATA_MASK
    check = model.TAG_CODE.encode(data)
    # Data bits 8 and 9 (c = 13, 14) and Hamming bit 4 give syndrome 13 ^ 14 ^ 16 = 19.
    decoded = model.TAG_CODE.decode(data ^ (1 << 8) ^ (1 << 9), check ^ (1 << 4))
    assert decoded.syndrome == 19
    assert decoded.kind == model.UNCORRECTABLE


def test_way_and_entry_decoders_read_their_own_fields():
    way = model.way_encode(1, 0x2AB)
    assert model.way_decode(way).kind == model.CLEAN
    assert model.way_decode(way ^ (1 << 16)).kind == model.CHECK_CORRECTED
    word = model.entry_encode(0x1_2345_6789_ABCD)
    assert model.entry_decode(word ^ (1 << 37)).data == 0x1_2345_6789_ABCD
    row = model.walk_row_encode(0x1F_0000_0001)
    assert model.bits(row, 63, 52) == 0
    assert model.walk_row_decode(row ^ (1 << 50)).kind == model.CHECK_CORRECTED


# Entry compression

def test_compression_moves_every_field():
    ste = (1 | 1 << 1 | 1 << 2 | 3 << 4 | 1 << 6 | 1 << 7 | 6 << 8 | 1 << 11 | 0xA << 12
           | 1 << 16 | 1 << 17 | 0xABCDE << 32 | 0x12345 << 64)
    entry = model.Entry.unpack(model.compress_ste(ste))
    assert entry == model.Entry(valid=1, bypass=1, abort=1, sec=3, ssid_en=1, prot_ovr=1, prot=6,
                                cache_ovr=1, cache=0xA, rd_deny=1, wr_deny=1,
                                region_mask=0xABCDE, ctx=0x12345)
    assert model.compress_ste(ste) == entry.pack()


def test_compression_ignores_the_other_bits():
    ste = model.Entry(sec=1, region_mask=3, ctx=7).ste()
    ignored = 1 << 3 | 0x3FFF << 18 | 0xFFF << 52 | ((1 << 44) - 1) << 84
    assert model.compress_ste(ste | ignored) == model.compress_ste(ste)


def test_entry_field_positions():
    assert model.Entry(valid=0, sec=2).pack() == 2 << 3
    assert model.Entry(valid=0, region_mask=1).pack() == 1 << 17
    assert model.Entry(valid=0, ctx=1).pack() == 1 << 37
    assert model.Entry(valid=0, wr_deny=1).pack() == 1 << 16


# Walks

STRTAB = 0x8000_0000
L2_TABLE = 0x9000_0000


def table_model(entries, regions=model.DEFAULT_REGIONS):
    """entries: StreamID to Entry, all under level-2 tables at L2_TABLE + index * 4 KB."""
    ssf = model.SsfModel(regions)
    ssf.write_register(model.REG_STRTAB_BASE_LO, STRTAB)
    ssf.write_register(model.REG_CTRL, 1)
    ssf.write_register(0x100, 1)
    ssf.write_register(0x108, 0xFFFF_F000)
    ssf.write_register(0x10C, 0xF_FFFF)
    for sid, entry in entries.items():
        l2 = L2_TABLE + (model.bits(sid, 19, 8) << 12)
        ssf.memory.write64(model.l1_address(STRTAB, sid), model.l1_descriptor(l2))
        ssf.memory.write(model.ste_address(l2 >> 12, sid), entry.ste())
    return ssf


GOOD = model.Entry(sec=1, region_mask=1, ctx=0x321)


def test_walk_reads_level_one_then_the_entry():
    ssf = table_model({0x12345: GOOD})
    ssf.write_register(model.REG_WALK_ATTR, 0x5 | 0xB << 4)
    result = ssf.request(model.PORT_AR, model.Request(addr=0x1000, sid=0x12345))
    assert result.fault == model.FAULT_NONE and result.ctx == 0x321
    # Level-1 descriptor at STRTAB + 8 * 0x123 = ...918, in the upper half of beat ...910.
    assert [read.addr for read in ssf.walk_reads] == [0x8000_0910, 0x9012_3450]
    assert all((read.len, read.size, read.burst, read.prot, read.cache) == (0, 4, 1, 5, 0xB)
               for read in ssf.walk_reads)
    assert ssf.request(model.PORT_AR, model.Request(addr=0x1000, sid=0x12345)) == result
    assert len(ssf.walk_reads) == 2


def test_descriptor_half_follows_address_bit_3():
    ssf = table_model({})
    ssf.memory.write(STRTAB, model.l1_descriptor(0xA000_0000) << 64 | model.l1_descriptor(0xB000_0000))
    ssf.memory.write(0xA000_0010, GOOD.ste())
    ssf.memory.write(0xB000_0010, replace(GOOD, ctx=0x999).ste())
    assert ssf.request(model.PORT_AR, model.Request(sid=0x001)).ctx == 0x999
    assert ssf.request(model.PORT_AR, model.Request(sid=0x101)).ctx == 0x321


def test_level_one_address_carries_past_bit_12():
    assert model.l1_address(0x1_0000_F000, 0xFFF00) == 0x1_0000_F000 + 0x7FF8
    assert model.ste_address(0xABCDE, 0x12345) == 0xABCDE450


def test_walk_cache_serves_siblings_until_invalidated():
    ssf = table_model({0x12345: GOOD, 0x12346: replace(GOOD, ctx=0x654)})
    ssf.request(model.PORT_AR, model.Request(sid=0x12345))
    ssf.request(model.PORT_AR, model.Request(sid=0x12346))
    assert [read.addr for read in ssf.walk_reads] == [0x8000_0910, 0x9012_3450, 0x9012_3460]
    ssf.command(model.CMD_INV_SID | 0x12345 << 64)
    ssf.request(model.PORT_AR, model.Request(sid=0x12345))
    assert [read.addr for read in ssf.walk_reads[3:]] == [0x8000_0910, 0x9012_3450]


def test_walk_cache_row_with_an_error_is_a_miss():
    ssf = table_model({0x12345: GOOD})
    ssf.walk_cache.write(0x12345, 0x90123)
    assert ssf.walk_cache.lookup(0x12345) == 0x90123
    assert ssf.walk_cache.lookup(0x22345) is None
    ssf.walk_cache.rows[0x23] ^= 1 << 47
    assert ssf.walk_cache.lookup(0x12345) is None


# Fault priority

def result_for(entry, port=model.PORT_AR, enabled=True, region_ok=True, **fields):
    return model.make_result(port, model.Request(**fields), enabled, entry, region_ok)


WORST = model.Entry(abort=1, ssid_en=0, rd_deny=1, wr_deny=1, region_mask=0)


def test_fault_order_on_one_entry():
    assert result_for(WORST, ssidv=1, region_ok=False).fault == model.FAULT_ABORT
    entry = replace(WORST, abort=0)
    assert result_for(entry, ssidv=1, region_ok=False).fault == model.FAULT_SUBSTREAM
    assert result_for(entry, ssidv=0, region_ok=False).fault == model.FAULT_DENIED
    assert result_for(replace(entry, rd_deny=0), region_ok=False).fault == model.FAULT_REGION
    assert result_for(replace(entry, rd_deny=0), region_ok=True).fault == model.FAULT_NONE
    assert result_for(WORST, enabled=False, ssidv=1, region_ok=False).fault == model.FAULT_DISABLED
    assert result_for(model.FAULT_WALK_SLVERR, enabled=False).fault == model.FAULT_DISABLED
    assert result_for(model.FAULT_WALK_SLVERR).fault == model.FAULT_WALK_SLVERR


def test_deny_follows_the_port():
    read_only = model.Entry(wr_deny=1)
    assert result_for(read_only, port=model.PORT_AR).fault == model.FAULT_NONE
    assert result_for(read_only, port=model.PORT_AW).fault == model.FAULT_DENIED
    write_only = model.Entry(rd_deny=1)
    assert result_for(write_only, port=model.PORT_AR).fault == model.FAULT_DENIED
    assert result_for(write_only, port=model.PORT_AW).fault == model.FAULT_NONE


def test_substream_needs_the_enable():
    assert result_for(model.Entry(ssid_en=1), ssidv=1, ssid=7).fault == model.FAULT_NONE
    assert result_for(model.Entry(ssid_en=0), ssidv=0, ssid=7).fault == model.FAULT_NONE


@pytest.mark.parametrize("resp, fault", [(model.RESP_SLVERR, model.FAULT_WALK_SLVERR),
                                         (model.RESP_DECERR, model.FAULT_WALK_DECERR)])
@pytest.mark.parametrize("level", ["l1", "ste"])
def test_walk_response_faults(resp, fault, level):
    ssf = table_model({0x00105: model.Entry(abort=1)})
    addr = model.l1_address(STRTAB, 0x105) if level == "l1" else model.ste_address(0x90001, 0x105)
    ssf.memory.set_response(addr, resp)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == fault
    assert not ssf.fills
    ssf.write_register(model.REG_CTRL, 0)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_DISABLED


def test_invalid_descriptors_fault_and_are_not_cached():
    ssf = table_model({0x00105: model.Entry(valid=0)})
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_STE_INVALID
    assert ssf.request(model.PORT_AR, model.Request(sid=0x205)).fault == model.FAULT_L1_INVALID
    ssf.memory.write(model.ste_address(0x90001, 0x105), GOOD.ste())
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_NONE
    assert len(ssf.fills) == 1


def test_exokay_is_okay():
    ssf = table_model({0x00105: GOOD})
    ssf.memory.set_response(model.ste_address(0x90001, 0x105), model.RESP_EXOKAY)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_NONE


def test_disabled_filter_does_not_walk():
    ssf = table_model({0x00105: GOOD})
    ssf.write_register(model.REG_CTRL, 0)
    result = ssf.request(model.PORT_AW, model.Request(sid=0x105, prot=3))
    assert (result.fault, result.sec, result.ctx, result.prot) == (model.FAULT_DISABLED, 0, 0, 3)
    assert ssf.walk_reads == []


# Regions

def regions_with(base, limit, enable=1, count=model.DEFAULT_REGIONS):
    registers = model.RegisterFile(count)
    registers.write(0x100, (base & 0xFFFFF) << 12 | enable)
    registers.write(0x104, base >> 20)
    registers.write(0x108, (limit & 0xFFFFF) << 12)
    registers.write(0x10C, limit >> 20)
    return registers.region_table()


def test_region_base_and_limit_are_inclusive():
    table = regions_with(0x1_00010, 0x1_00020)
    assert model.region_hit(table, 1, 0x1_0001_0000)
    assert not model.region_hit(table, 1, 0x1_0000_FFFF)
    assert model.region_hit(table, 1, 0x1_0002_0FFF)
    assert not model.region_hit(table, 1, 0x1_0002_1000)


def test_region_single_page():
    table = regions_with(0xFF_FFFF_FFFF, 0xFF_FFFF_FFFF)
    assert model.region_hit(table, 1, model.ADDR_MASK)
    assert not model.region_hit(table, 1, model.ADDR_MASK - 0x1000)


def test_region_needs_enable_and_mask_bit():
    assert not model.region_hit(regions_with(0, 0xF_FFFF_FFFF, enable=0), 1, 0x1234)
    table = regions_with(0, 0xF_FFFF_FFFF)
    assert not model.region_hit(table, 0b10, 0x1234)
    assert model.region_hit(table, 0b11, 0x1234)


def test_mask_bits_above_the_region_count_allow_nothing():
    registers = model.RegisterFile(8)
    registers.write(0x100 + 16 * 8, 1)
    assert registers.read(0x100 + 16 * 8) == 0
    table = registers.region_table()
    assert len(table) == 8
    assert not model.region_hit(table, 0xFFF00, 0)


def test_region_fault_through_the_model():
    ssf = table_model({0x00105: model.Entry(region_mask=0b10)})
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_REGION
    ssf.write_register(0x110, 1)
    ssf.write_register(0x118, 0xFFFF_F000)
    ssf.write_register(0x11C, 0xF_FFFF)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).fault == model.FAULT_NONE


# Overrides

def test_overrides_replace_the_request_attributes():
    entry = model.Entry(prot_ovr=1, prot=5, cache_ovr=1, cache=0xC, sec=2, bypass=1, ctx=0xABCDE)
    result = result_for(entry, prot=2, cache=3, addr=0x40, id=9, len=7, size=3, burst=2,
                        sid=0x55, ssid=0x66, ssidv=0)
    assert (result.prot, result.cache, result.sec, result.bypass, result.ctx) == (5, 0xC, 2, 1, 0xABCDE)
    assert (result.addr, result.id, result.len, result.size, result.burst, result.sid, result.ssid) == \
        (0x40, 9, 7, 3, 2, 0x55, 0x66)


def test_no_override_keeps_the_request_attributes():
    entry = model.Entry(prot=5, cache=0xC, sec=1)
    result = result_for(entry, prot=2, cache=3)
    assert (result.prot, result.cache, result.sec) == (2, 3, 1)
    result = result_for(replace(entry, prot_ovr=1), prot=2, cache=3)
    assert (result.prot, result.cache) == (5, 3)
    result = result_for(replace(entry, cache_ovr=1), prot=2, cache=3)
    assert (result.prot, result.cache) == (2, 0xC)


def test_faulted_result_has_zero_fields_and_no_override():
    entry = model.Entry(prot_ovr=1, prot=5, cache_ovr=1, cache=0xC, sec=2, bypass=1, ctx=0xABCDE)
    result = result_for(entry, prot=2, cache=3, region_ok=False)
    assert result.fault == model.FAULT_REGION
    assert (result.prot, result.cache, result.sec, result.bypass, result.ctx) == (2, 3, 0, 0, 0)


# Victim order

def test_lfsr_sequence_and_period():
    lfsr = model.Lfsr()
    states = []
    for _ in range(255):
        states.append(lfsr.state)
        lfsr.advance()
    assert states[:10] == [0x01, 0x02, 0x04, 0x08, 0x11, 0x23, 0x47, 0x8E, 0x1C, 0x38]
    assert len(set(states)) == 255
    assert lfsr.state == 1


def set_mates(count, bank=1, set_index=0x2A):
    return [model.sid_from(bank, set_index, tag) for tag in range(1, count + 1)]


def test_victim_order_invalid_then_lfsr():
    bank = model.Bank()
    a, b, c, d = set_mates(4)
    assert bank.fill(a, model.entry_encode(1)) == 0
    assert bank.fill(b, model.entry_encode(1)) == 1
    # LFSR state 0x04 after two fills: bit 0 is 0.
    assert bank.fill(c, model.entry_encode(1)) == 0
    # State 0x08: bit 0 is 0 again, then 0x11 gives 1.
    assert bank.fill(a, model.entry_encode(1)) == 0
    assert bank.fill(d, model.entry_encode(1)) == 1
    assert not bank.lookup(b).hit and not bank.lookup(c).hit
    assert bank.lookup(a).way == 0 and bank.lookup(d).way == 1


def test_victim_prefers_the_way_holding_the_stream():
    bank = model.Bank()
    a, b = set_mates(2)
    bank.fill(a, model.entry_encode(1))
    bank.fill(b, model.entry_encode(1))
    for _ in range(8):
        assert bank.fill(b, model.entry_encode(3)) == 1
        assert bank.fill(a, model.entry_encode(3)) == 0
    assert bank.lookup(a).entry == 3


def test_victim_takes_a_way_with_a_tag_error():
    bank = model.Bank()
    a, b, c = set_mates(3)
    bank.fill(a, model.entry_encode(1))
    bank.fill(b, model.entry_encode(1), tag_flip=0b010)
    lookup = bank.lookup(b)
    assert not lookup.hit and lookup.events == model.ECC_TAG_ERROR
    assert bank.fill(c, model.entry_encode(1)) == 1
    assert bank.lookup(a).hit and bank.lookup(c).hit


def test_fill_keeps_the_other_way():
    bank = model.Bank()
    a, b = set_mates(2)
    bank.fill(a, model.entry_encode(0x11))
    bank.fill(b, model.entry_encode(0x23))
    assert bank.lookup(a).entry == 0x11 and bank.lookup(b).entry == 0x23
    assert model.bits(bank.data[0x2A], 63, 0) == model.entry_encode(0x11)


def test_invalidate_clears_only_the_matching_way():
    ssf = table_model({})
    a, b = set_mates(2)
    ssf.fill(a, model.entry_encode(1))
    ssf.fill(b, model.entry_encode(1))
    ssf.command(model.CMD_INV_SID | a << 64)
    assert not ssf.lookup(a).hit and ssf.lookup(b).hit
    ssf.command(model.CMD_INV_ALL)
    assert not ssf.lookup(b).hit
    assert ssf.command(model.CMD_SYNC | 0xBEEF << 16) == 0xBEEF
    assert ssf.command(0x7) is None


# Error injection

def test_single_data_error_is_corrected():
    ssf = table_model({0x00105: GOOD})
    ssf.write_register(model.REG_ERR_INJECT, 1)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).ctx == GOOD.ctx
    assert ssf.read_register(model.REG_ERR_INJECT) == 0
    stored = model.bits(ssf.banks[model.bank_of(0x105)].data[model.set_of(0x105)], 63, 0)
    assert stored ^ model.entry_encode(GOOD.pack()) == 1 << 37
    assert ssf.read_register(model.REG_ECC_STATUS) == model.ECC_ENTRY_CORRECTED
    ssf.write_register(model.REG_ECC_STATUS, model.ECC_ENTRY_CORRECTED)
    assert ssf.read_register(model.REG_ECC_STATUS) == 0


def test_double_data_error_walks_again():
    ssf = table_model({0x00105: GOOD})
    ssf.write_register(model.REG_ERR_INJECT, 2)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).ctx == GOOD.ctx
    assert len(ssf.fills) == 2 and ssf.fills[0][1] == ssf.fills[1][1]
    assert ssf.read_register(model.REG_ECC_STATUS) == model.ECC_ENTRY_DOUBLE


@pytest.mark.parametrize("inject", [4, 8])
def test_tag_error_walks_again(inject):
    ssf = table_model({0x00105: GOOD})
    ssf.write_register(model.REG_ERR_INJECT, inject)
    ssf.fill(0x105, model.entry_encode(GOOD.pack()))
    stored = ssf.banks[model.bank_of(0x105)].way(model.set_of(0x105), 0)
    assert stored ^ model.way_encode(1, model.tag_of(0x105)) == (0b010 if inject == 4 else 0b110)
    ssf.write_register(model.REG_ERR_INJECT, inject)
    ssf.command(model.CMD_INV_ALL)
    assert ssf.request(model.PORT_AR, model.Request(sid=0x105)).ctx == GOOD.ctx
    assert [way for _, way in ssf.fills[1:]] == [0, 0]
    assert ssf.read_register(model.REG_ECC_STATUS) == model.ECC_TAG_ERROR


# Register map

def test_register_reset_values_and_id():
    registers = model.RegisterFile(16)
    assert registers.read(model.REG_ID) == 0x55F0_0110
    assert model.RegisterFile(20).read(model.REG_ID) == 0x55F0_0114
    for addr in (0x004, 0x010, 0x014, 0x018, 0x020, 0x024, 0x100, 0x1FC):
        assert registers.read(addr) == 0
    assert registers.read(model.REG_STATUS) == 1


def test_register_masks():
    registers = model.RegisterFile(16)
    values = {0x004: 0x1, 0x010: 0xFFFF_F000, 0x014: 0xF_FFFF, 0x018: 0xF7, 0x020: 0xF,
              0x100: 0xFFFF_F001, 0x104: 0xF_FFFF, 0x108: 0xFFFF_F000, 0x10C: 0xF_FFFF,
              0x1F0: 0xFFFF_F001, 0x200: 0, 0x030: 0}
    for addr in values:
        registers.write(addr, 0xFFFF_FFFF)
    for addr, expected in values.items():
        assert registers.read(addr) == expected, hex(addr)
    registers.write(model.REG_ID, 0)
    assert registers.read(model.REG_ID) == 0x55F0_0110


def test_register_address_low_bits_are_ignored():
    registers = model.RegisterFile(16)
    registers.write(0x013, 0x1234_5000)
    assert registers.read(0x010) == 0x1234_5000
    assert registers.read(0x012) == 0x1234_5000
    registers.write(0x014, 0x000A_BCDE)
    assert registers.strtab_base == 0xA_BCDE_1234_5000


def test_region_register_fields():
    registers = model.RegisterFile(16)
    registers.write(0x100 + 16 * 15, 0x0000_3001)
    registers.write(0x104 + 16 * 15, 0x2)
    registers.write(0x108 + 16 * 15, 0x0000_4000)
    registers.write(0x10C + 16 * 15, 0x2)
    assert registers.region(15) == (1, 0x2_00003, 0x2_00004)


# Trace checker: ordering and results

def case(name):
    return (CASES / name).read_text()


def test_trace_basic_passes():
    errors, summary = trace_check.check(case("basic.trace"))
    assert errors == []
    assert summary.startswith("6 results, 4 hits")


def test_trace_wrong_context_fails():
    text = case("basic.trace").replace("ctx=0x456 fault=0", "ctx=0x457 fault=0")
    errors, _ = trace_check.check(text)
    assert len(errors) == 1 and "line 30" in errors[0]


def test_trace_wrong_override_fails():
    text = case("basic.trace").replace("prot=5 cache=6", "prot=0 cache=6")
    assert trace_check.check(text)[0]


def test_trace_aw_keeps_acceptance_order():
    errors, _ = trace_check.check(case("aw_order.trace"))
    assert len(errors) == 2 and all("oldest request" in error for error in errors)


def test_trace_ar_ids_may_pass():
    assert trace_check.check(case("ar_ids.trace"))[0] == []


def test_trace_ar_same_id_keeps_order():
    text = case("ar_ids.trace").replace("id=2", "id=1")
    errors, _ = trace_check.check(text)
    assert errors and all("oldest request" in error for error in errors)


def test_trace_slow_hit_fails():
    text = case("basic.trace").replace("310 res ar id=3", "312 res ar id=3")
    errors, _ = trace_check.check(text)
    assert len(errors) == 1 and "hit took 9 cycles" in errors[0]
    assert trace_check.check(text.replace("fault=0\n400", "fault=0 stall=1\n400"))[0] == []


def test_trace_first_lookup_is_not_held_to_the_hit_bound():
    text = case("basic.trace").replace("160 res ar", "460 res ar").replace("400 end", "500 end")
    text = text.replace("\n300 req ar id=1 addr=0x100002000", "\n461 req ar id=1 addr=0x100002000")
    text = text.replace("307 res ar id=1 addr=0x100002000", "468 res ar id=1 addr=0x100002000")
    errors, _ = trace_check.check("\n".join(sorted(text.splitlines(), key=sort_key)))
    assert errors == []


def sort_key(line):
    words = line.split()
    if not words or not words[0].isdigit():
        return (-1, 0)
    return (int(words[0]), 0)


def body(name):
    return case(name).replace("400 end\n", "")


STE_105_NEW = "0x1240000000100000011"
RESULT_105 = ("res ar id=7 addr=0x100001000 sid=0x105 ssid=0 ssidv=0 len=0 size=0 burst=0 "
              "prot=0 cache=0 sec=1 bypass=0 ctx={ctx} fault=0")


def stale_trace(ctx, sync=True):
    lines = [body("basic.trace"),
             "500 mem 0x90000050 " + STE_105_NEW,
             "510 cmd 0x" + format(0x105 << 64 | model.CMD_INV_SID, "x"),
             "511 cmd 0x" + format(0x42 << 16 | model.CMD_SYNC, "x")]
    if sync:
        lines.append("600 syncdone 0x42")
    lines += ["700 req ar id=7 addr=0x100001000 sid=0x105",
              "760 " + RESULT_105.format(ctx=ctx),
              "800 end"]
    return "\n".join(lines) + "\n"


def test_trace_new_entry_after_sync_passes():
    assert trace_check.check(stale_trace("0x124"))[0] == []


def test_trace_old_entry_after_sync_fails():
    errors, _ = trace_check.check(stale_trace("0x123"))
    assert len(errors) == 1 and "allowed: " in errors[0] and "ctx=0x124" in errors[0]


def test_trace_old_entry_without_sync_is_allowed():
    text = stale_trace("0x123", sync=False)
    errors, _ = trace_check.check(text)
    assert errors == ["line 34: sync never completed"]


def test_trace_wrong_sync_tag_fails():
    text = stale_trace("0x124").replace("syncdone 0x42", "syncdone 0x43")
    assert trace_check.check(text)[0] == ["line 35: sync tag 0x43, the command on line 34 has 0x42"]


def write_in_flight_trace(first_fault, second_fault):
    lines = [body("basic.trace"),
             "500 req aw id=1 addr=0x100001000 sid=0x105",
             "505 regw 0x004 0x0 from=498"]
    for cycle, fault in ((507, first_fault), (607, second_fault)):
        if cycle == 607:
            lines.append("600 req aw id=1 addr=0x100001000 sid=0x105")
        fields = "sec=1 bypass=0 ctx=0x123 fault=0" if fault == 0 else "sec=0 bypass=0 ctx=0 fault=15"
        lines.append(f"{cycle} res aw id=1 addr=0x100001000 sid=0x105 ssid=0 ssidv=0 len=0 size=0 "
                     f"burst=0 prot=0 cache=0 {fields}")
    return "\n".join(lines + ["700 end"]) + "\n"


def test_trace_register_write_in_flight_allows_either_value():
    assert trace_check.check(write_in_flight_trace(15, 15))[0] == []
    assert trace_check.check(write_in_flight_trace(0, 15))[0] == []
    errors, _ = trace_check.check(write_in_flight_trace(15, 0))
    assert len(errors) == 1 and "line 36" in errors[0] and "allowed: prot=0x0 cache=0x0 sec=0x0" in errors[0]


def test_trace_register_read_is_checked():
    text = case("basic.trace").replace("80 regr 0x108 0x0ffff000", "80 regr 0x108 0x0fffe000")
    errors, _ = trace_check.check(text)
    assert errors == ["line 14: register 0x108 read 0xfffe000, allowed 0xffff000"]


RESULT_107 = ("res ar id=7 addr=0x100001000 sid=0x107 ssid=0 ssidv=0 len=0 size=0 burst=0 "
              "prot=0 cache=0 sec=0 bypass=0 ctx=0 fault={fault}")


def test_trace_walk_fault():
    lines = [body("basic.trace"),
             "500 memresp 0x90000070 2",
             "510 req ar id=7 addr=0x100001000 sid=0x107",
             "560 " + RESULT_107.format(fault=3),
             "700 end"]
    assert trace_check.check("\n".join(lines) + "\n")[0] == []
    errors, _ = trace_check.check("\n".join(lines).replace("fault=3", "fault=4") + "\n")
    assert len(errors) == 1 and "fault=0x3" in errors[0]
    errors, _ = trace_check.check("\n".join(lines).replace("500 memresp", "# ") + "\n")
    assert len(errors) == 1 and "allowed: prot=0x0 cache=0x0 sec=0x0 bypass=0x0 ctx=0x0 fault=0x1" in errors[0]


def test_trace_resident_entry_must_hit():
    # The level-2 beat now answers SLVERR, but the entry is still cached.
    lines = [body("basic.trace"),
             "500 memresp 0x90000050 2",
             "510 req ar id=7 addr=0x100001000 sid=0x105",
             "560 " + RESULT_105.format(ctx=0).replace("sec=1", "sec=0").replace("fault=0", "fault=3"),
             "700 end"]
    errors, _ = trace_check.check("\n".join(lines) + "\n")
    assert errors == ["line 34: hit took 50 cycles (request on line 33), the bound is 8"]


def test_trace_fault_parked_before_an_invalidate_may_leave_after_the_sync():
    lines = [body("basic.trace"),
             "500 memresp 0x90000070 2",
             "505 req ar id=7 addr=0x100001000 sid=0x107",
             "506 mem 0x90000070 0x1230000000100000011",
             "510 cmd 0x" + format(0x107 << 64 | model.CMD_INV_SID, "x"),
             "511 cmd 0x" + format(0x42 << 16 | model.CMD_SYNC, "x"),
             "600 syncdone 0x42",
             "620 req ar id=7 addr=0x100001000 sid=0x107",
             "650 " + RESULT_107.format(fault=3),
             "680 " + RESULT_107.format(fault=3),
             "700 end"]
    errors, _ = trace_check.check("\n".join(lines) + "\n")
    assert len(errors) == 1 and "line 40" in errors[0] and "ctx=0x123 fault=0x0" in errors[0]


@pytest.mark.parametrize("damage, message", [
    pytest.param(lambda text: text.replace("400 end\n", ""), "no end line", id="end"),
    pytest.param(lambda text: text.replace("62 mem64", "62 memx"), "unknown event", id="event"),
    pytest.param(lambda text: text.replace("size=4 burst=1\n160", "size=4 burst=one\n160"),
                 "not a number", id="number"),
    pytest.param(lambda text: text.replace("fault=8", ""), "res lacks fault", id="field"),
    pytest.param(lambda text: text.replace("310 res", "# 310 res"), "never left", id="left"),
    pytest.param(lambda text: text.replace("300 req", "90 req"), "goes back", id="order"),
])
def test_trace_that_cannot_be_read_fails(damage, message):
    errors, _ = trace_check.check(damage(case("basic.trace")))
    assert errors and any(message in error for error in errors), errors


def test_trace_check_command_line(tmp_path, capsys):
    good = CASES / "basic.trace"
    assert trace_check.main([str(good)]) == 0
    assert trace_check.main([str(CASES / "aw_order.trace")]) == 1
    assert trace_check.main([str(tmp_path / "missing.trace")]) == 1
    output = capsys.readouterr().out
    assert "TRACE PASS" in output and "TRACE FAIL" in output


# Trace checker against the one-at-a-time model

def random_trace(seed, count=1500):
    """A trace in which the model itself answers, with misses taking 40 cycles."""
    generator = random.Random(seed)
    streams = [model.sid_from(generator.randrange(4), generator.randrange(24), generator.randrange(1024))
               for _ in range(30)]
    entries = {}
    for sid in streams:
        entries[sid] = model.Entry(valid=int(generator.random() > 0.1), sec=generator.randrange(4),
                                   bypass=generator.randrange(2), ssid_en=generator.randrange(2),
                                   prot_ovr=generator.randrange(2), prot=generator.randrange(8),
                                   cache_ovr=generator.randrange(2), cache=generator.randrange(16),
                                   rd_deny=int(generator.random() > 0.8), wr_deny=int(generator.random() > 0.8),
                                   region_mask=generator.randrange(4), ctx=generator.getrandbits(20))
    ssf = table_model(entries)
    lines = ["param regions 16", "0 reset",
             f"1 regw 0x010 {STRTAB:#x}", "2 regw 0x004 1", "3 regw 0x100 1",
             "4 regw 0x108 0xfffff000", "5 regw 0x10c 0xfffff"]
    for beat, data in ssf.memory.beats.items():
        lines.append(f"6 mem {beat:#x} {data:#x} resp={ssf.memory.responses[beat]}")
    bad_beat = model.ste_address(0x90000 + model.bits(streams[0], 19, 8), streams[0])
    ssf.memory.set_response(bad_beat, model.RESP_DECERR)
    lines.append(f"6 memresp {bad_beat:#x} 3")

    events = []
    last = {model.PORT_AW: 0}
    cycle = 100
    for index in range(count):
        cycle += generator.randrange(1, 4)
        if index % 200 == 199:
            sid = generator.choice(streams)
            ssf.command(model.CMD_INV_SID | sid << 64)
            events.append((cycle, f"{cycle} cmd {model.CMD_INV_SID | sid << 64:#x}"))
            events.append((cycle + 1, f"{cycle + 1} cmd {model.CMD_SYNC | index << 16:#x}"))
            events.append((cycle + 2, f"{cycle + 2} syncdone {index:#x}"))
            cycle += 3
        port = generator.choice(model.PORTS)
        request = model.Request(addr=generator.getrandbits(52), id=generator.randrange(4),
                                prot=generator.randrange(8), cache=generator.randrange(16),
                                sid=generator.choice(streams), ssidv=generator.randrange(2))
        walks = len(ssf.walk_reads)
        result = ssf.request(port, request)
        leave = cycle + (7 if len(ssf.walk_reads) == walks else 40)
        key = port if port == model.PORT_AW else (port, request.id)
        leave = max(leave, last.get(key, 0) + 1)
        last[key] = leave
        events.append((cycle, trace_check.request_line(cycle, port, request)))
        events.append((leave, trace_check.result_line(leave, port, result)))
    events.sort(key=lambda item: item[0])
    lines += [line for _, line in events]
    lines.append(f"{max(cycle for cycle, _ in events) + 1} end")
    return "\n".join(lines) + "\n"


@pytest.mark.parametrize("seed", [1, 2])
def test_trace_of_the_model_passes(seed):
    errors, summary = trace_check.check(random_trace(seed))
    assert errors == []
    assert summary.startswith("1500 results")
    hits = int(summary.split()[2])
    assert hits > 250


def test_trace_of_the_model_with_one_result_changed_fails():
    lines = random_trace(3).splitlines()
    target = [index for index, line in enumerate(lines) if " res aw " in line][100]
    fault = lines[target].split(" fault=")[1].split()[0]
    lines[target] = lines[target].replace(f" fault={fault}", " fault=0xf")
    errors, _ = trace_check.check("\n".join(lines) + "\n")
    assert len(errors) == 1
