# Reference model tests

import random
import zlib

import pytest

import dedup_model as model


def ipv4_frame(rng, length, ttl=64):
    header = bytearray(20)
    header[0] = 0x45
    header[2:4] = (length - 14).to_bytes(2, "big")
    header[8] = ttl
    header[9] = 17
    header[10:12] = rng.randbytes(2)
    header[12:20] = rng.randbytes(8)
    frame = rng.randbytes(12) + b"\x08\x00" + bytes(header)
    return frame + rng.randbytes(length - len(frame))


def ipv6_frame(rng, length, hop_limit=64):
    header = bytearray(rng.randbytes(40))
    header[0] = 0x60
    header[6] = 17
    header[7] = hop_limit
    frame = rng.randbytes(12) + b"\x86\xdd" + bytes(header)
    return frame + rng.randbytes(length - len(frame))


def with_tags(frame, *tpids):
    tags = b"".join(tpid.to_bytes(2, "big") + (100 + n).to_bytes(2, "big")
                    for n, tpid in enumerate(tpids))
    return frame[:12] + tags + frame[12:]


def changed(frame, position, value=None):
    data = bytearray(frame)
    data[position] = data[position] ^ 0xFF if value is None else value
    return bytes(data)


def sig_with(index, tag):
    # Build a signature whose fold is the given tag and whose index is given
    return (tag & 0x7FFFFF) << 41 | (tag >> 23) << 32 | index


# Check values
def test_crc_check_values():
    print("CRC-32 and CRC-32C of '123456789' against the specification")
    assert model.crc32(b"123456789") == 0xCBF43926
    assert model.crc32c(b"123456789") == 0xE3069283


def test_crc32_against_zlib():
    print("CRC-32 of random messages against zlib")
    rng = random.Random(1)
    for length in (0, 1, 31, 32, 33, 258):
        data = rng.randbytes(length)
        assert model.crc32(data) == zlib.crc32(data)


def test_signature_layout():
    print("signature is {crc_a, crc_b} over beats and two length bytes")
    frame = bytes(range(40))
    message = frame + bytes(24) + b"\x00\x28"
    assert model.hash_message(model.pack_beats(frame)) == message
    assert model.frame_signature(frame) == model.crc32(message) << 32 | model.crc32c(message)


# VLAN strip
@pytest.mark.parametrize("tpids", [(0x8100,), (0x88A8,), (0x9100,),
                                   (0x88A8, 0x8100), (0x8100, 0x9100), (0x9100, 0x88A8)])
def test_tagged_copies_hash_alike(tpids):
    print(f"untagged and tagged ({', '.join(hex(t) for t in tpids)}) copies give one signature")
    frame = ipv4_frame(random.Random(2), 100)
    assert model.frame_signature(with_tags(frame, *tpids)) == model.frame_signature(frame)


def test_third_tag_is_kept():
    print("only two tags are stripped, a third one changes the signature")
    frame = ipv4_frame(random.Random(3), 100)
    three = with_tags(frame, 0x88A8, 0x8100, 0x8100)
    assert model.frame_signature(three) != model.frame_signature(frame)


def test_strip_disabled():
    print("with STRIP_EN clear, tagged and untagged copies differ")
    frame = ipv4_frame(random.Random(4), 100)
    tagged = with_tags(frame, 0x8100)
    assert model.frame_signature(tagged, strip_en=False) != model.frame_signature(frame, strip_en=False)


def test_tag_that_adds_a_raw_beat():
    print("a tag that takes the raw frame into another beat is hashed alike")
    rng = random.Random(5)
    small = ipv4_frame(rng, 64)
    assert model.frame_signature(with_tags(small, 0x8100)) == model.frame_signature(small)
    large = ipv4_frame(rng, 256)
    assert model.frame_signature(with_tags(large, 0x8100)) == model.frame_signature(large)


def test_strip_on_short_frame():
    print("strip reads zero past the end of a one-beat frame")
    rng = random.Random(6)
    ten = rng.randbytes(10)
    tagged = ten + b"\x00\x00\x81\x00"
    assert model.strip_count(model.raw_stream(model.pack_beats(tagged))[0]) == 4
    assert model.frame_signature(tagged) == model.frame_signature(ten)


# Field mask
def test_ipv4_ttl_and_checksum_masked():
    print("IPv4 TTL and checksum are masked, their neighbours are not")
    frame = ipv4_frame(random.Random(7), 80)
    hopped = changed(changed(changed(frame, 22), 24), 25)
    assert model.frame_signature(hopped) == model.frame_signature(frame)
    for position in (21, 23, 26):
        assert model.frame_signature(changed(frame, position)) != model.frame_signature(frame)


def test_ipv6_hop_limit_masked():
    print("IPv6 hop limit is masked, its neighbours are not")
    frame = ipv6_frame(random.Random(8), 90)
    assert model.frame_signature(changed(frame, 21)) == model.frame_signature(frame)
    for position in (20, 22):
        assert model.frame_signature(changed(frame, position)) != model.frame_signature(frame)


def test_mask_after_strip():
    print("the mask applies at stripped positions of a tagged frame")
    frame = ipv4_frame(random.Random(9), 80)
    tagged = with_tags(changed(frame, 22), 0x9100, 0x8100)
    assert model.frame_signature(tagged) == model.frame_signature(frame)


def test_mask_disabled():
    print("with MASK_EN clear, a TTL difference changes the signature")
    frame = ipv4_frame(random.Random(10), 80)
    assert model.frame_signature(changed(frame, 22), mask_en=False) != \
        model.frame_signature(frame, mask_en=False)


# Length and hashed bytes
def test_bytes_after_position_255():
    print("bytes at stripped position 256 and later are not hashed, the length is")
    frame = ipv4_frame(random.Random(11), 300)
    reference = model.frame_signature(frame)
    for position in (256, 280, 299):
        assert model.frame_signature(changed(frame, position)) == reference
    assert model.frame_signature(changed(frame, 255)) != reference
    assert model.frame_signature(frame + b"\x00") != reference
    assert model.frame_signature(frame[:299]) != reference


def test_tagged_bytes_after_position_255():
    print("for a tagged frame, raw byte 260 is stripped position 256")
    frame = ipv4_frame(random.Random(12), 300)
    tagged = with_tags(frame, 0x8100)
    assert model.frame_signature(changed(tagged, 260)) == model.frame_signature(frame)
    assert model.frame_signature(changed(tagged, 259)) != model.frame_signature(frame)


def test_tkeep_zeroing():
    print("bytes with tkeep clear hash as zero and are not counted")
    rng = random.Random(13)
    data = rng.randbytes(32)
    keep = 0x0000FFFF
    zeroed = data[:16] + bytes(16)
    assert model.signature([(data, keep)]) == model.signature([(zeroed, keep)])
    assert model.hash_message([(data, keep)])[-2:] == b"\x00\x10"


def test_length_clamped_at_zero():
    print("a sparse tkeep that keeps fewer bytes than the strip gives L = 0")
    data = bytearray(32)
    data[12:14] = b"\x81\x00"
    message = model.hash_message([(bytes(data), 0x3000)])
    assert message[-2:] == b"\x00\x00"


# Index and tag
def test_index_and_fold():
    print("index is S[8:0] and the fold is S[40:9] ^ S[63:41]")
    sig = 0xFEDCBA9876543210
    assert model.index_of(sig) == 0x010
    assert model.fold(sig) == ((sig >> 9) & 0xFFFFFFFF) ^ (sig >> 41)
    assert model.fold(sig_with(0x155, 0x12345678)) == 0x12345678


def test_zero_fold_replacement():
    print("a zero fold is stored as 1, keeps on an empty row and matches a fold of 1")
    zero = sig_with(0x0AB, 0)
    one = sig_with(0x0AB, 1) ^ 1 << 10 ^ 1 << 42
    assert model.fold(zero) == 0 and model.stored_tag(zero) == 1
    assert model.fold(one) == 1 and one != zero
    engine = model.Engine()
    assert engine.lookup(zero).expect == 0
    assert engine.window.rows[0][0x0AB] == [1, 0, 0, 0]
    assert engine.lookup(zero).drop
    assert engine.lookup(one).drop


# Rows and eviction
def test_lowest_empty_way_then_eviction():
    print("inserts fill the lowest empty way, a fifth tag evicts way T[1:0]")
    engine = model.Engine()
    tags = [0x100, 0x201, 0x302, 0x403]
    for tag in tags:
        assert engine.lookup(sig_with(7, tag)).expect == 0
    assert engine.window.rows[0][7] == tags
    assert engine.lookup(sig_with(7, 0x506)).expect == 2
    assert engine.window.rows[0][7] == [0x100, 0x201, 0x506, 0x403]
    assert engine.evictions == 1


def test_evicted_tag_looked_up_next():
    print("lookup k evicts way w, lookup k+1 of the tag way w held is keep")
    engine = model.Engine()
    for tag in (0x10, 0x21, 0x32, 0x43):
        engine.lookup(sig_with(300, tag))
    assert engine.lookup(sig_with(300, 0x55)).expect == 2
    assert engine.lookup(sig_with(300, 0x21)).expect == 2
    assert engine.lookup(sig_with(300, 0x10)).expect == 1
    # Re-insert over way 0x21 & 3, which 0x55 had just taken
    assert engine.window.rows[0][300] == [0x10, 0x21, 0x32, 0x43]

    print("and the lookup order decides: the held tag first is a drop")
    engine = model.Engine()
    for tag in (0x10, 0x21, 0x32, 0x43):
        engine.lookup(sig_with(300, tag))
    assert engine.lookup(sig_with(300, 0x21)).expect == 1
    assert engine.lookup(sig_with(300, 0x55)).expect == 2


def test_full_row_in_older_slice_does_not_evict():
    print("a full row in a live slice other than the current one takes no eviction")
    engine = model.Engine()
    for tag in (1, 2, 3, 4):
        engine.lookup(sig_with(9, tag))
    engine.rollover()
    assert engine.lookup(sig_with(9, 5)).expect == 0
    assert engine.lookup(sig_with(9, 3)).expect == 1


def test_index_selects_bank_and_row():
    print("equal tags at different indexes do not match")
    engine = model.Engine()
    engine.lookup(sig_with(0x005, 0x77))
    assert engine.lookup(sig_with(0x105, 0x77)).expect == 0
    assert engine.lookup(sig_with(0x005, 0x77)).expect == 1


# Window length
@pytest.mark.parametrize("slices", [6, 8, 10])
@pytest.mark.parametrize("period", [512, 1024, 1001, 2048])
def test_window_length(slices, period):
    print(f"SLICES {slices}, period {period}: drop within (SLICES-2)*P,"
          " keep after (SLICES-1)*P+2")
    guaranteed = (slices - 2) * period
    longest = (slices - 1) * period + 2
    for offset in (0, 1, period // 2, period - 2, period - 1):
        for delay, expect in ((guaranteed, 1), (longest + 1, 0)):
            engine = model.Engine(slices)
            engine.write_slice_period(period)
            first = 3 * period + offset
            sig = sig_with(0x1C3, 0xBEEF + offset)
            assert engine.lookup(sig, cycle=first).expect == 0
            assert engine.lookup(sig, cycle=first + delay).expect == expect, (offset, delay)


def test_entry_lives_until_its_slice_retires():
    print("an entry is seen for SLICES-2 rollovers after its slice, not SLICES-1")
    engine = model.Engine(8)
    sig = sig_with(0x0F0, 0xCAFE)
    engine.lookup(sig)
    for _ in range(6):
        engine.rollover()
    assert engine.lookup(sig).drop
    engine = model.Engine(8)
    engine.lookup(sig)
    for _ in range(7):
        engine.rollover()
    assert not engine.lookup(sig).drop


def test_rollovers_every_period():
    print("rollovers come every SLICE_PERIOD cycles and STATUS shows the slice")
    engine = model.Engine(8)
    engine.advance(1023)
    assert engine.rollovers == 0
    engine.advance(1024)
    assert engine.rollovers == 1 and engine.status == 0x810
    engine.advance(10 * 1024)
    assert engine.rollovers == 10 and engine.window.current == 2


# Registers
@pytest.mark.parametrize("written, stored", [(0, 512), (511, 512), (512, 512), (777, 777),
                                             (2048, 2048), (2049, 2048), (0xFFFF, 2048)])
def test_slice_period_clamp(written, stored):
    print(f"SLICE_PERIOD write {written} stores {stored}")
    engine = model.Engine()
    engine.write_slice_period(written)
    assert engine.slice_period == stored


def test_shorter_period_takes_effect_at_once():
    print("a period shorter than the running timer rolls over at the write")
    engine = model.Engine()
    engine.advance(900)
    engine.write_slice_period(512)
    engine.advance(900)
    assert engine.rollovers == 1
    engine.advance(900 + 511)
    assert engine.rollovers == 1
    engine.advance(900 + 512)
    assert engine.rollovers == 2


def test_ctrl_fields():
    print("CTRL keeps bits 2:0 only")
    engine = model.Engine()
    assert engine.ctrl == 0x7
    engine.write_ctrl(0xFFFFFFF9)
    assert engine.ctrl == 0x1


def test_disabled_engine_bypasses():
    print("with ENABLE clear, verdicts are keep with bypass, nothing is written,"
          " the window and timer carry on")
    rng = random.Random(14)
    seen = ipv4_frame(rng, 64)
    fresh = ipv4_frame(rng, 64)
    engine = model.Engine()
    engine.frame(seen)
    engine.write_ctrl(0x6)
    for frame in (seen, fresh):
        verdict = engine.frame(frame, port=3, tag=0xABCDEF, cycle=engine.cycle + 10)
        assert verdict.bypass and verdict.expect == 0
        assert verdict.word == 0x13ABCDEF
    engine.advance(2000)
    assert engine.rollovers == 1
    engine.write_ctrl(0x7)
    assert engine.frame(seen).drop
    assert engine.frame(fresh).expect == 0


def test_verdict_word():
    print("verdict word packs evict, bypass, drop, port and tag")
    assert model.Verdict(5, 0x123456, drop=True).word == 0x0D123456
    assert model.Verdict(7, 0xFFFFFF, evict=True).word == 0x27FFFFFF
    assert model.Verdict(0, 0, drop=True).expect == 1
    assert model.Verdict(0, 0, evict=True).expect == 2
