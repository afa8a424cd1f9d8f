# Reference model self-tests

import filecmp
import random
import sys
import tempfile
import traceback
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
if str(REPOSITORY) not in sys.path:
    sys.path.insert(0, str(REPOSITORY))

from model import arbiter
from model import datagen
from model import engine
from model import extrinsic
from model import gf
from model import make_cases
from model import sector
from model import solve
from model.parity import P_SECTOR, Q_SECTOR, ParityContext, Track

CASES = REPOSITORY / "tests" / "cases"


def small_track():
    return Track(5, 1, range(12))


def perfect_llrs(data):
    return bytes((sector.bit(data, b) << 3) | 7 for b in range(sector.SECTOR_BITS))


# GF(2^8)

def test_gf_field_order():
    assert gf.alpha_power(0) == 1
    assert gf.alpha_power(8) == 0x1D
    assert gf.alpha_power(255) == 1
    assert len(set(gf.alpha_power(p) for p in range(255))) == 255


def test_gf_multiply_against_shift_and_reduce():
    for a in range(256):
        for b in range(256):
            assert gf.multiply(a, b) == gf.multiply_slow(a, b)


def test_gf_inverse():
    for value in range(1, 256):
        assert gf.multiply_slow(value, gf.inverse(value)) == 1
    try:
        gf.inverse(0)
    except ZeroDivisionError:
        return
    raise AssertionError("inverse of zero was accepted")


def test_gf_weight_wraps_at_255():
    assert gf.weight(258) == gf.weight(3) == 0x08
    assert gf.weight(1023) == gf.alpha_power(1023 % 255)
    assert gf.weight(255) == 1
    assert gf.weight(254) == gf.inverse(0x02)


# Test data generator

def test_xorshift_known_value():
    assert datagen.xorshift(1) == 0x40822041


def test_data_sector_layout():
    data = datagen.data_sector(7, 2, 300)
    x = datagen.data_start(7, 2, 0, 300)
    outputs = []
    for _ in range(8):
        x = datagen.xorshift(x)
        outputs.append(x)
    beats = sector.to_beats(data)
    assert beats[0] == outputs[0] | outputs[1] << 64 | outputs[2] << 128 | outputs[3] << 192
    assert beats[1] & ((1 << 64) - 1) == outputs[4]
    assert datagen.data_sector(7, 2, 300, datagen.KIND_P) != data
    assert datagen.data_start(0x01234567, 0, 0, 0x89ABCDEF) == 1


def test_llr_sector_errors_only_when_weak():
    data = datagen.data_sector(1, 0, 9)
    llrs = datagen.llr_sector(1, 0, 9, 0, data)
    weak = wrong = 0
    magnitudes = set()
    for b in range(sector.SECTOR_BITS):
        magnitude = llrs[b] & 7
        magnitudes.add(magnitude)
        error = (llrs[b] >> 3) != sector.bit(data, b)
        if magnitude >= 2:
            assert not error, "strong LLR with a wrong sign at bit %d" % b
        else:
            weak += 1
            wrong += error
    assert magnitudes == set(range(8))
    assert 0.35 < wrong / weak < 0.65
    assert datagen.llr_sector(1, 0, 9, 1, data) != llrs


def test_llr_beat_packing_round_trip():
    data = datagen.data_sector(2, 1, 3)
    llrs = datagen.llr_sector(2, 1, 3, 0, data)
    beats = sector.llr_to_beats(llrs)
    assert len(beats) == 256
    assert (beats[1] >> (4 * 5)) & 0xF == llrs[128 + 5]
    assert sector.llr_from_beats(beats) == llrs


# Accumulation, emission and removal

def test_emitted_parity_matches_definition():
    track = small_track()
    p = bytearray(sector.SECTOR_BYTES)
    q = bytearray(sector.SECTOR_BYTES)
    for position in track.positions:
        weight = gf.weight(position)
        for i, byte in enumerate(track.data[position]):
            p[i] ^= byte
            q[i] ^= gf.multiply_slow(weight, byte)
    assert track.data[P_SECTOR] == bytes(p)
    assert track.data[Q_SECTOR] == bytes(q)


def test_removing_everything_leaves_zero():
    track = small_track()
    syndromes = track.syndromes([])
    assert syndromes.p == sector.ZERO
    assert syndromes.q == sector.ZERO


def test_parity_sectors_go_into_their_own_memory():
    track = small_track()
    recovery = ParityContext()
    recovery.add(P_SECTOR, track.data[P_SECTOR])
    assert recovery.q == sector.ZERO
    recovery.add(Q_SECTOR, track.data[Q_SECTOR])
    assert recovery.p == track.data[P_SECTOR]
    assert recovery.q == track.data[Q_SECTOR]


def test_syndromes_of_failed_sectors():
    track = small_track()
    syndromes = track.syndromes([3, 9])
    assert syndromes.p == sector.xor(track.data[3], track.data[9])
    expected_q = sector.xor(sector.scale(track.data[3], gf.weight(3)),
                            sector.scale(track.data[9], gf.weight(9)))
    assert syndromes.q == expected_q


# Erasure solve

SOLVE_ROWS = [
    [4],
    [4, Q_SECTOR],
    [P_SECTOR, 6],
    [2, 11],
    [P_SECTOR, Q_SECTOR],
]


def test_solve_every_row_rebuilds():
    track = Track(8, 2, range(260))
    for failed in SOLVE_ROWS + [[258, P_SECTOR], [256, 3], [0, 254]]:
        syndromes = track.syndromes(failed)
        rows = solve.coefficients(failed)
        data = [name for name in failed if name not in (P_SECTOR, Q_SECTOR)]
        assert [row[0] for row in rows] == data
        for position, a, b in rows:
            assert syndromes.output(a, b) == track.data[position], (failed, position)


def test_solve_coefficients_follow_the_table():
    assert solve.coefficients([9]) == [(9, 1, 0)]
    assert solve.coefficients([9, Q_SECTOR]) == [(9, 1, 0)]
    assert solve.coefficients([300, P_SECTOR]) == [(300, 0, gf.alpha_power(255 - 45))]
    d = gf.inverse(gf.weight(3) ^ gf.weight(7))
    assert solve.coefficients([3, 7]) == [(3, gf.multiply(gf.weight(7), d), d),
                                          (7, 1 ^ gf.multiply(gf.weight(7), d), d)]
    assert solve.coefficients([P_SECTOR, Q_SECTOR]) == []


def test_solve_with_wrong_coefficient_fails():
    track = small_track()
    for failed in ([P_SECTOR, 6], [2, 11], [5]):
        syndromes = track.syndromes(failed)
        for position, a, b in solve.coefficients(failed):
            for bad_a, bad_b in ((a ^ 1, b), (a, b ^ 1), (gf.multiply(a, 2), gf.multiply(b, 2))):
                if (bad_a, bad_b) == (a, b):
                    continue
                assert syndromes.output(bad_a, bad_b) != track.data[position]


def test_solve_refuses_what_the_table_lacks():
    for failed in ([3, 258], [1, 2, 3], [1, P_SECTOR, Q_SECTOR], [1, 2, Q_SECTOR]):
        try:
            solve.coefficients(failed)
        except solve.Unsolvable:
            continue
        raise AssertionError("%s was solved" % failed)


def test_equal_weight_pair_count():
    unsolvable, total = solve.equal_weight_pairs()
    assert total == 523776
    assert unsolvable == 1546
    classes = [len(range(r, 1024, 255)) for r in range(255)]
    assert unsolvable == sum(n * (n - 1) // 2 for n in classes)


# Min-sum extrinsic and slots

def reference_extrinsic(syndrome, contributing, erase):
    syndrome_bits = int.from_bytes(syndrome, "little")
    beats = [sector.llr_to_beats(llrs) for llrs in contributing]
    result = []
    for m in range(sector.LLR_BEATS):
        beat = 0
        for n in range(sector.LLR_BEAT_LANES):
            b = 128 * m + n
            sign = (syndrome_bits >> b) & 1
            values = [(slot[m] >> (4 * n)) & 0xF for slot in beats]
            for value in values:
                sign ^= value >> 3
            magnitude = 0 if erase or not values else min(value & 7 for value in values)
            beat |= ((sign << 3) | magnitude) << (4 * n)
        result.append(beat)
    return result


def loaded_recovery(track, failed, versions):
    slotted = [name for name in failed if name != Q_SECTOR]
    recovery = extrinsic.Recovery(track.syndromes(failed), slotted)
    for slot, version in enumerate(versions):
        if version is not None:
            name = slotted[slot]
            recovery.load(slot, datagen.llr_sector(track.seed, track.context, slot, version,
                                                   track.data[name]))
    return recovery


def test_min_sum_against_lane_reference():
    track = small_track()
    recovery = loaded_recovery(track, [1, 4, 7, 10], [0, 1, 2, 0])
    for target in (0, 3):
        contributing, erase = recovery.pass_inputs(target)
        assert len(contributing) == 3 and not erase
        expected = reference_extrinsic(recovery.parity.p, contributing, erase)
        assert sector.llr_to_beats(recovery.extrinsic(target)) == expected


def test_extrinsic_is_exact_with_perfect_llrs():
    track = small_track()
    failed = [2, 5, 8]
    recovery = extrinsic.Recovery(track.syndromes(failed), failed)
    for slot, name in enumerate(failed):
        recovery.load(slot, perfect_llrs(track.data[name]))
    assert recovery.extrinsic(1) == perfect_llrs(track.data[5])


def test_extrinsic_with_wrong_syndrome_is_wrong():
    track = small_track()
    failed = [2, 5, 8]
    recovery = extrinsic.Recovery(track.syndromes(failed), failed)
    for slot, name in enumerate(failed):
        recovery.load(slot, perfect_llrs(track.data[name]))
    recovery.parity.p = sector.xor(recovery.parity.p, track.data[11])
    assert recovery.extrinsic(1) != perfect_llrs(track.data[5])


def test_unloaded_slot_zeroes_every_magnitude():
    track = small_track()
    recovery = loaded_recovery(track, [1, 4, 7, 10], [0, None, 1, 0])
    llrs = recovery.extrinsic(0)
    assert all(value & 7 == 0 for value in llrs)
    contributing, erase = recovery.pass_inputs(0)
    assert erase and len(contributing) == 2
    assert sector.llr_to_beats(llrs) == reference_extrinsic(recovery.parity.p, contributing, True)
    assert any(value >> 3 for value in llrs)


def test_retired_slot_leaves_the_pass():
    track = small_track()
    failed = [1, 4, 7, 10]
    recovery = loaded_recovery(track, failed, [0, 1, 2, 0])
    before = recovery.extrinsic(0)
    recovery.remove(7, track.data[7])
    assert recovery.active_slots() == [0, 1, 3]
    after = recovery.extrinsic(0)
    kept = [recovery.slots[1].llrs, recovery.slots[3].llrs]
    assert sector.llr_to_beats(after) == reference_extrinsic(track.syndromes([1, 4, 10]).p, kept, False)
    assert after != before
    stale = extrinsic.min_sum(track.syndromes(failed).p, kept, False)
    assert stale != after


def test_pair_with_equal_weights():
    track = Track(6, 3, range(258))
    failed = [1, 256]
    assert not solve.solvable(failed)
    recovery = extrinsic.Recovery(track.syndromes(failed), failed)
    recovery.load(0, datagen.llr_sector(6, 3, 1, 0, track.data[1]))
    recovery.load(1, perfect_llrs(track.data[256]))
    assert recovery.extrinsic(0) == perfect_llrs(track.data[1])
    recovery.remove(256, track.data[256])
    alone = recovery.extrinsic(0)
    assert all(value & 7 == 0 for value in alone)
    assert all(value >> 3 == sector.bit(track.data[1], b) for b, value in enumerate(alone))


# Generated cases

def test_cases_regenerate_identically():
    with tempfile.TemporaryDirectory() as directory:
        make_cases.main([directory])
        fresh = sorted(path.name for path in Path(directory).iterdir())
        committed = sorted(path.name for path in CASES.glob("*.hex"))
        assert fresh == committed, "case file sets differ"
        match, mismatch, errors = filecmp.cmpfiles(directory, CASES, fresh, shallow=False)
        assert not mismatch and not errors, "differ: %s %s" % (mismatch, errors)


def test_case_files_are_marked_small_and_listed():
    readme = (CASES / "README.rst").read_text()
    total = 0
    for path in sorted(CASES.glob("*.hex")):
        first = path.read_text().split("\n", 1)[0]
        assert first.startswith("// Generated by model/make_cases.py"), path.name
        total += path.stat().st_size
        assert path.name in readme or pattern_listed(path.name, readme), path.name
    assert total < 3_000_000


def pattern_listed(name, readme):
    stem = "".join("N" if c.isdigit() else c for c in name)
    return stem in readme


def read_hex(name):
    lines = (CASES / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_case_tracks_have_a_telling_p_sector():
    for count, telling in ((4, False), (5, False), (6, True), (7, True)):
        try:
            make_cases.check_parity_telling(Track(1, 0, range(count)))
        except AssertionError:
            assert not telling, count
        else:
            assert telling, count
    tracks = read_hex("tracks.hex")
    for number in range(len(tracks) // 4):
        p = sector.from_beats(read_hex("track%d_p.hex" % number))
        seed, context, count = tracks[4 * number:4 * number + 3]
        assert any(p), number
        assert all(p != datagen.data_sector(seed, context, q) for q in range(count)), number


def test_case_files_agree_with_the_generator():
    tracks = read_hex("tracks.hex")
    for number in range(len(tracks) // 4):
        seed, context, count = tracks[4 * number:4 * number + 3]
        data = [datagen.data_sector(seed, context, p) for p in range(count)]
        assert sector.from_beats(read_hex("track%d_p.hex" % number)) == sector.xor_all(data)

    solves = read_hex("solves.hex")
    for number in range(len(solves) // 16):
        words = solves[16 * number:16 * number + 16]
        seed, context = tracks[4 * words[0]], tracks[4 * words[0] + 1]
        rebuilt = words[8]
        if rebuilt == 0:
            assert not (CASES / ("solve%d_rebuilt.hex" % number)).exists()
            continue
        beats = read_hex("solve%d_rebuilt.hex" % number)
        assert len(beats) == 128 * rebuilt
        for k in range(rebuilt):
            position = words[9 + 2 * k] & 0x3FF
            expected = datagen.data_sector(seed, context, position)
            assert sector.from_beats(beats[128 * k:128 * (k + 1)]) == expected


# Packet level

def command(unit, opcode, context=0, **fields):
    unit.command(engine.command_packet(opcode, context, **fields))


def statuses(unit):
    found = [engine.split_status(packet) for packet in unit.status]
    unit.status = []
    return found


def codes(found):
    return [status["code"] for status in found]


def open_recovery(unit, track, failed):
    command(unit, engine.OPEN_RECOVER, track.context, count=len(track.positions))
    for name in failed:
        command(unit, engine.FAIL, track.context, kind=engine.kind_of(name),
                position=engine.position_of(name))
    command(unit, engine.LIST_END, track.context)


def return_good(unit, track, failed):
    for name in track.sectors():
        if name not in failed:
            tag = engine.make_tag(track.context, engine.kind_of(name), engine.position_of(name))
            unit.recovery_sector(tag, track.data[name])


def test_engine_write_and_close():
    unit = engine.Engine()
    track = Track(3, 2, range(6))
    command(unit, engine.OPEN_WRITE, 2)
    for position in (5, 0, 3):
        unit.write_sector(engine.make_tag(2, 0, position), track.data[position])
    command(unit, engine.CLOSE, 2, count=6)
    unit.write_sector(engine.make_tag(2, 0, 3), track.data[3])
    assert statuses(unit)[0]["value"] == engine.ADD_DUPLICATE
    for position in (1, 2, 4):
        unit.write_sector(engine.make_tag(2, 0, position), track.data[position])
    unit.write_sector(engine.make_tag(2, 0, 9), track.data[0])
    found = statuses(unit)
    assert codes(found) == [engine.ADD_REFUSED] and found[0]["value"] == engine.ADD_CLOSE_FULL
    unit.deliver()
    assert unit.parity_out == [(engine.make_tag(2, 1), track.data[P_SECTOR]),
                               (engine.make_tag(2, 2), track.data[Q_SECTOR])]
    assert codes(statuses(unit)) == [engine.CLOSE_DONE]
    assert unit.contexts[2].mode == engine.IDLE


def test_engine_framing_and_release():
    unit = engine.Engine()
    track = Track(3, 0, range(2))
    command(unit, engine.OPEN_WRITE, 0)
    unit.write_sector(engine.make_tag(0, 0, 0), track.data[0], framing=True)
    unit.write_sector(engine.make_tag(0, 0, 1), track.data[1])
    command(unit, engine.CLOSE, 0, count=2)
    found = statuses(unit)
    assert codes(found) == [engine.FRAMING] and found[0]["position"] == 0
    command(unit, engine.RELEASE, 0)
    unit.deliver()
    assert unit.parity_out == [] and statuses(unit) == []
    unit.llr_transfer(2, track.data[0], framing=True)
    assert codes(statuses(unit)) == [engine.LLR_REFUSED, engine.LLR_FRAMING]


def test_engine_close_of_empty_context_emits_zero():
    unit = engine.Engine()
    command(unit, engine.OPEN_WRITE, 1)
    command(unit, engine.CLOSE, 1, count=0)
    unit.deliver()
    assert [data for _, data in unit.parity_out] == [sector.ZERO, sector.ZERO]


def test_engine_solves_every_row():
    track = Track(4, 1, range(12))
    for failed in SOLVE_ROWS + [[Q_SECTOR], []]:
        unit = engine.Engine()
        open_recovery(unit, track, failed)
        return_good(unit, track, failed)
        data = [name for name in failed if name not in (P_SECTOR, Q_SECTOR)]

        # Expect the completion ahead of any rebuilt sector
        found = statuses(unit)
        assert codes(found)[:1] == [engine.SYNDROMES_COMPLETE] and unit.rebuilt_out == [], failed
        unit.deliver()
        found += statuses(unit)
        assert unit.rebuilt_out == [(engine.make_tag(1, 0, p), track.data[p]) for p in data]
        assert codes(found) == [engine.SYNDROMES_COMPLETE, engine.RECOVERY_DONE], failed
        assert found[1]["value"] == len(data) and found[0]["context"] == 1


def check_rebuilt_in_listing_order(unit_class):
    track = Track(4, 1, range(12))
    for failed, returned, order in (([10, 3], None, [10, 3]), ([9, Q_SECTOR, 2], Q_SECTOR, [9, 2]),
                                    ([8, 1, 5], 1, [8, 5])):
        unit = unit_class()
        open_recovery(unit, track, failed)
        return_good(unit, track, failed)
        if returned is not None:
            tag = engine.make_tag(1, engine.kind_of(returned), engine.position_of(returned))
            unit.recovery_sector(tag, track.data[returned])
        unit.deliver()
        assert unit.rebuilt_out == [(engine.make_tag(1, 0, p), track.data[p]) for p in order], failed


def test_engine_rebuilt_in_listing_order():
    check_rebuilt_in_listing_order(engine.Engine)


def test_engine_refuses_replayed_parity_sectors():
    track = Track(4, 1, range(12))
    unit = engine.Engine()
    failed = [2, 9]
    open_recovery(unit, track, failed)
    q_tag = engine.make_tag(1, engine.KIND_Q)
    unit.recovery_sector(q_tag, track.data[Q_SECTOR])
    unit.recovery_sector(q_tag, track.data[Q_SECTOR])
    found = statuses(unit)
    assert codes(found) == [engine.ADD_REFUSED] and found[0]["value"] == engine.ADD_DUPLICATE
    return_good(unit, track, failed + [Q_SECTOR])
    unit.deliver()
    assert [data for _, data in unit.rebuilt_out] == [track.data[2], track.data[9]]

    replayed = track.syndromes(failed)
    replayed.add(Q_SECTOR, track.data[Q_SECTOR])
    position, a, b = solve.coefficients(failed)[0]
    assert replayed.output(a, b) != track.data[2]


def test_engine_refusals():
    unit = engine.Engine()
    track = Track(4, 0, range(4))
    unit.write_sector(engine.make_tag(0, 0, 1), track.data[1])
    unit.write_sector(engine.make_tag(0, 1, 0), track.data[1])
    command(unit, engine.OPEN_RECOVER, 0, count=4)
    unit.recovery_sector(engine.make_tag(0, 0, 4), track.data[1])
    unit.recovery_sector(engine.make_tag(0, 3, 0), track.data[1])
    found = statuses(unit)
    assert [s["value"] for s in found] == [engine.ADD_NOT_OPEN, engine.ADD_WRONG_KIND,
                                           engine.ADD_BEYOND_COUNT, engine.ADD_WRONG_KIND]

    command(unit, 0x9, 0)
    command(unit, engine.CLOSE, 0, count=4)
    command(unit, engine.FAIL, 0, position=1)
    command(unit, engine.FAIL, 0, position=1)
    for position in (0, 2, 3):
        command(unit, engine.FAIL, 0, position=position)
    command(unit, engine.FAIL, 0, kind=engine.KIND_P)
    command(unit, engine.FAIL, 0, kind=engine.KIND_Q)
    found = statuses(unit)
    assert codes(found) == [engine.CMD_REFUSED] * 4
    assert [s["value"] for s in found] == [0x901, 0x202, 0x404, 0x403]
    assert unit.contexts[0].failures == [1, 0, 2, 3, Q_SECTOR]


def test_engine_soft_passes_then_solve():
    track = Track(9, 3, range(10))
    failed = [8, 1, 5]
    unit = engine.Engine()
    open_recovery(unit, track, failed)
    found = statuses(unit)
    assert codes(found) == [engine.SLOT_ASSIGNED] * 3
    assert [(s["position"], s["slot"]) for s in found] == [(8, 0), (1, 1), (5, 2)]

    unit.request(0)
    assert unit.extrinsic_out[-1][0] == "error"
    assert statuses(unit)[0]["value"] == engine.PASS_INCOMPLETE

    return_good(unit, track, failed)
    assert codes(statuses(unit)) == [engine.SYNDROMES_COMPLETE]
    assert unit.contexts[3].mode == engine.SOFT

    for slot, name in enumerate(failed):
        unit.llr_transfer(slot, datagen.llr_sector(9, 3, name, 0, track.data[name]))
    llrs = unit.request(1)
    recovery = extrinsic.Recovery(track.syndromes(failed), failed)
    for slot, name in enumerate(failed):
        recovery.load(slot, datagen.llr_sector(9, 3, name, 0, track.data[name]))
    assert llrs == recovery.extrinsic(1)

    unit.request(3)
    unit.llr_transfer(3, llrs)
    found = statuses(unit)
    assert [(s["code"], s["value"]) for s in found] == [
        (engine.PASS_REFUSED, engine.PASS_SLOT_INACTIVE), (engine.LLR_REFUSED, 0)]

    unit.recovery_sector(engine.make_tag(3, 0, 1), track.data[1])
    found = statuses(unit)
    assert codes(found) == [engine.SLOT_RETIRED] and found[0]["slot"] == 1
    assert unit.contexts[3].mode == engine.SOLVE
    unit.request(0)
    unit.request(1)
    found = statuses(unit)
    assert [s["value"] for s in found] == [engine.PASS_CONTEXT_SOLVING, engine.PASS_SLOT_INACTIVE]
    unit.deliver()
    assert [data for _, data in unit.rebuilt_out] == [track.data[8], track.data[5]]


def test_engine_pair_with_equal_weights():
    track = Track(2, 0, range(257))
    failed = [0, 255]
    unit = engine.Engine()
    open_recovery(unit, track, failed)
    return_good(unit, track, failed)
    assert unit.contexts[0].mode == engine.SOFT
    unit.llr_transfer(0, datagen.llr_sector(2, 0, 0, 0, track.data[0]))
    unit.llr_transfer(1, perfect_llrs(track.data[255]))
    assert unit.request(0) == perfect_llrs(track.data[0])
    unit.recovery_sector(engine.make_tag(0, 0, 255), track.data[255])
    unit.deliver()
    assert unit.rebuilt_out == [(engine.make_tag(0, 0, 0), track.data[0])]


def test_engine_not_recoverable_and_event_enable():
    track = Track(1, 0, range(6))
    unit = engine.Engine()
    open_recovery(unit, track, [0, 1, 2])
    command(unit, engine.CONFIG, value=0)
    other = Track(1, 1, range(6))
    open_recovery(unit, other, [3, 4, 5])
    found = statuses(unit)
    assert codes(found) == [engine.SLOT_ASSIGNED] * 3 + [engine.NOT_RECOVERABLE]
    assert found[-1]["value"] == 3 and unit.contexts[1].mode == engine.LOST
    command(unit, engine.RELEASE, 0)
    open_recovery(unit, other, [3, 4, P_SECTOR])
    assert statuses(unit) == []
    assert unit.held_slots(1) == [0, 1, 2]


def test_engine_state_fields():
    track = Track(1, 2, range(8))
    unit = engine.Engine()
    open_recovery(unit, track, [1, Q_SECTOR, 2, 3])
    return_good(unit, track, [1, 2, 3, Q_SECTOR])
    command(unit, engine.QUERY, 2)
    state = statuses(unit)[-1]
    assert state["code"] == engine.STATE and state["context"] == 2
    value = state["state"]
    assert value & 0xF == engine.SOFT
    assert (value >> 4) & 3 == 0b01
    assert (value >> 6) & 1 == 1
    assert (value >> 8) & 0xF == 3
    assert (value >> 12) & 1 == 1
    assert (value >> 13) & 0x3F == 0b111
    assert (value >> 19) & 0x7FF == 8
    assert (value >> 30) & 0x3FF == 5


def test_engine_pass_meeting_a_removal():
    track = Track(7, 1, range(9))
    failed = [0, 4, 8]
    unit = engine.Engine()
    open_recovery(unit, track, failed)
    return_good(unit, track, failed)
    for slot, name in enumerate(failed):
        unit.llr_transfer(slot, datagen.llr_sector(7, 1, name, slot, track.data[name]))
    before, after = engine.race(unit, 0, engine.make_tag(1, 0, 8), track.data[8])
    assert unit.contexts[1].mode == engine.SOLVE
    inside = extrinsic.min_sum(track.syndromes(failed).p,
                               [unit.slots[1].llrs, unit.slots[2].llrs], False)
    outside = extrinsic.min_sum(track.syndromes([0, 4]).p, [unit.slots[1].llrs], False)
    assert before == inside and after == outside and before != after


def llr_of(track, name, version):
    return datagen.llr_sector(track.seed, track.context, engine.position_of(name), version,
                              track.data[name])


def bring_to_soft(unit, track, failed, versions=None):
    open_recovery(unit, track, failed)
    return_good(unit, track, failed)
    slotted = [name for name in failed if name != Q_SECTOR]
    for slot, name in enumerate(slotted):
        version = slot if versions is None else versions[slot]
        if version is not None:
            unit.llr_transfer(slot, llr_of(track, name, version))
    statuses(unit)


def query(unit, context):
    command(unit, engine.QUERY, context)
    found = statuses(unit)
    assert codes(found)[-1] == engine.STATE
    value = found[-1]["state"]
    return {
        "mode": value & 0xF,
        "p": (value >> 4) & 1,
        "q": (value >> 5) & 1,
        "complete": (value >> 6) & 1,
        "open": (value >> 8) & 0xF,
        "q failed": (value >> 12) & 1,
        "slots": (value >> 13) & 0x3F,
        "count": (value >> 19) & 0x7FF,
        "sectors": (value >> 30) & 0x3FF,
    }


def refusal_values(unit):
    return [status["value"] for status in statuses(unit)]


# Command refusals

def check_field_out_of_range(unit_class):
    unit = unit_class()
    command(unit, engine.OPEN_RECOVER, 1, count=1025)
    assert refusal_values(unit) == [(engine.OPEN_RECOVER << 8) | engine.CMD_OUT_OF_RANGE]
    assert unit.contexts[1].mode == engine.IDLE
    command(unit, engine.OPEN_RECOVER, 1, count=1024)
    command(unit, engine.FAIL, 1, kind=engine.KIND_RESERVED, position=3)
    assert refusal_values(unit) == [(engine.FAIL << 8) | engine.CMD_OUT_OF_RANGE]
    assert unit.contexts[1].failures == [] and unit.contexts[1].count == 1024

    # Expect CLOSE out of range to leave the context writing
    command(unit, engine.OPEN_WRITE, 2, count=0x7FF)
    command(unit, engine.CLOSE, 2, count=0x7FF)
    assert refusal_values(unit) == [(engine.CLOSE << 8) | engine.CMD_OUT_OF_RANGE]
    assert unit.contexts[2].mode == engine.WRITE
    command(unit, engine.CLOSE, 2, count=1024)
    assert statuses(unit) == [] and unit.contexts[2].mode == engine.CLOSING


def test_engine_field_out_of_range():
    check_field_out_of_range(engine.Engine)


def check_command_precedence(unit_class):
    unit = unit_class()
    track = Track(4, 0, range(6))

    # Expect unknown opcode, then mode, then field range
    command(unit, 0xF, 0, count=2000)
    command(unit, engine.CLOSE, 0, count=2000)
    command(unit, engine.FAIL, 0, kind=engine.KIND_RESERVED)
    assert refusal_values(unit) == [0xF01, 0x202, 0x402]

    # Expect a removed sector beyond the list's other reasons
    command(unit, engine.OPEN_RECOVER, 0, count=6)
    unit.recovery_sector(engine.make_tag(0, engine.KIND_P), track.data[P_SECTOR])
    unit.recovery_sector(engine.make_tag(0, 0, 5), track.data[5])
    for position in (0, 1, 2, 3):
        command(unit, engine.FAIL, 0, position=position)
    assert statuses(unit) == []
    command(unit, engine.FAIL, 0, kind=engine.KIND_RESERVED, position=9)
    command(unit, engine.FAIL, 0, position=9)
    command(unit, engine.FAIL, 0, kind=engine.KIND_P)
    command(unit, engine.FAIL, 0, position=5)
    command(unit, engine.FAIL, 0, position=2)
    command(unit, engine.FAIL, 0, position=4)
    assert refusal_values(unit) == [0x407, 0x406, 0x405, 0x405, 0x404, 0x403]
    command(unit, engine.FAIL, 0, kind=engine.KIND_Q)
    assert statuses(unit) == []
    command(unit, engine.FAIL, 0, kind=engine.KIND_Q)
    assert refusal_values(unit) == [0x404]
    assert unit.contexts[0].failures == [0, 1, 2, 3, Q_SECTOR]


def test_engine_command_precedence():
    check_command_precedence(engine.Engine)


def check_sector_precedence(unit_class):
    unit = unit_class()
    track = Track(4, 3, range(4))

    # Write path: kind, then mode, then duplicate, then a full close
    unit.write_sector(engine.make_tag(3, engine.KIND_RESERVED, 1), track.data[1])
    unit.write_sector(engine.make_tag(3, 0, 1), track.data[1])
    command(unit, engine.OPEN_WRITE, 3)
    for position in (0, 1):
        unit.write_sector(engine.make_tag(3, 0, position), track.data[position])
    command(unit, engine.CLOSE, 3, count=2)
    unit.write_sector(engine.make_tag(3, engine.KIND_P), track.data[P_SECTOR])
    unit.write_sector(engine.make_tag(3, 0, 1), track.data[1])
    unit.write_sector(engine.make_tag(3, 0, 2), track.data[2])
    found = statuses(unit)
    assert codes(found) == [engine.ADD_REFUSED] * 5
    assert [s["value"] for s in found] == [4, 2, 4, 1, 5]

    # Recovery path: kind, then mode, then count, then duplicate
    unit.recovery_sector(engine.make_tag(3, 0, 1), track.data[1])
    command(unit, engine.RELEASE, 3)
    unit.recovery_sector(engine.make_tag(3, engine.KIND_RESERVED, 9), track.data[1])
    unit.recovery_sector(engine.make_tag(3, 0, 9), track.data[1])
    command(unit, engine.OPEN_RECOVER, 3, count=4)
    unit.recovery_sector(engine.make_tag(3, 0, 1), track.data[1])
    unit.recovery_sector(engine.make_tag(3, 0, 1), track.data[1])
    unit.recovery_sector(engine.make_tag(3, 0, 4), track.data[1])
    unit.recovery_sector(engine.make_tag(3, engine.KIND_RESERVED, 1), track.data[1])
    found = statuses(unit)
    assert [s["value"] for s in found] == [2, 4, 2, 1, 3, 4]
    assert found[0]["kind"] == 0 and found[1]["kind"] == engine.KIND_RESERVED


def test_engine_sector_precedence():
    check_sector_precedence(engine.Engine)


def test_engine_fail_of_a_removed_sector():
    track = Track(6, 2, range(5))
    unit = engine.Engine()
    command(unit, engine.OPEN_RECOVER, 2, count=5)
    for name in (3, P_SECTOR, Q_SECTOR):
        tag = engine.make_tag(2, engine.kind_of(name), engine.position_of(name))
        unit.recovery_sector(tag, track.data[name])
    for name in (3, P_SECTOR, Q_SECTOR):
        command(unit, engine.FAIL, 2, kind=engine.kind_of(name), position=engine.position_of(name))
    command(unit, engine.FAIL, 2, position=5)
    command(unit, engine.FAIL, 2, position=1023)
    found = statuses(unit)
    assert [s["value"] for s in found] == [0x405, 0x405, 0x405, 0x406, 0x406]
    assert all(s["context"] == 2 for s in found)
    command(unit, engine.FAIL, 2, position=4)
    assert statuses(unit) == [] and unit.contexts[2].failures == [4]


def check_list_full_after_return(unit_class):
    track = Track(7, 1, range(8))
    unit = unit_class()
    command(unit, engine.OPEN_RECOVER, 1, count=8)
    for position in (0, 1, 2, 3):
        command(unit, engine.FAIL, 1, position=position)
    unit.recovery_sector(engine.make_tag(1, 0, 1), track.data[1])
    assert statuses(unit) == [] and unit.contexts[1].failures == [0, 2, 3]

    # Expect the returned sector's entry to stay used, and a Q failure to need none
    command(unit, engine.FAIL, 1, position=4)
    command(unit, engine.FAIL, 1, kind=engine.KIND_P)
    command(unit, engine.FAIL, 1, position=1)
    command(unit, engine.FAIL, 1, position=0)
    assert refusal_values(unit) == [0x403, 0x403, 0x405, 0x404]
    command(unit, engine.FAIL, 1, kind=engine.KIND_Q)
    assert statuses(unit) == [] and unit.contexts[1].failures == [0, 2, 3, Q_SECTOR]
    assert query(unit, 1)["open"] == 3

    # Expect a reopen to give the list its entries back
    command(unit, engine.OPEN_RECOVER, 1, count=8)
    for position in (4, 5, 6, 7):
        command(unit, engine.FAIL, 1, position=position)
    assert statuses(unit) == [] and unit.contexts[1].failures == [4, 5, 6, 7]


def test_engine_list_full_after_return():
    check_list_full_after_return(engine.Engine)


# Completion and returned failures

def test_engine_completion_status_with_every_outcome():
    track = Track(4, 1, range(12))

    # Expect one completion on the way to SOFT and none at the later solve
    unit = engine.Engine()
    open_recovery(unit, track, [2, 6, 9])
    return_good(unit, track, [2, 6, 9])
    assert codes(statuses(unit)) == [engine.SLOT_ASSIGNED] * 3 + [engine.SYNDROMES_COMPLETE]
    unit.recovery_sector(engine.make_tag(1, 0, 9), track.data[9])
    unit.deliver()
    assert codes(statuses(unit)) == [engine.SLOT_RETIRED, engine.RECOVERY_DONE]

    # Expect completion at the list's end when every good sector is in
    unit = engine.Engine()
    command(unit, engine.OPEN_RECOVER, 1, count=12)
    command(unit, engine.FAIL, 1, position=7)
    return_good(unit, track, [7])
    assert statuses(unit) == [] and unit.contexts[1].mode == engine.LISTING
    command(unit, engine.LIST_END, 1)
    assert codes(statuses(unit)) == [engine.SYNDROMES_COMPLETE]
    assert unit.contexts[1].mode == engine.SOLVE

    # Expect the disabled status to be left out and the rest to go on
    unit = engine.Engine()
    command(unit, engine.CONFIG, value=0xFD)
    assert unit.event_enable == 0x1D
    open_recovery(unit, track, [P_SECTOR])
    return_good(unit, track, [P_SECTOR])
    found = statuses(unit)
    assert codes(found) == [engine.RECOVERY_DONE] and found[0]["value"] == 0


def test_engine_failure_returned_while_listing():
    track = Track(3, 0, range(8))
    unit = engine.Engine()
    command(unit, engine.OPEN_RECOVER, 0, count=8)
    for position in (1, 2, 3):
        command(unit, engine.FAIL, 0, position=position)
    unit.recovery_sector(engine.make_tag(0, 0, 2), track.data[2])
    assert statuses(unit) == [] and unit.contexts[0].failures == [1, 3]
    command(unit, engine.FAIL, 0, position=2)
    assert refusal_values(unit) == [0x405]

    # Expect the shorter list to fit the table and take no slot
    command(unit, engine.LIST_END, 0)
    assert statuses(unit) == [] and unit.held_slots(0) == []
    return_good(unit, track, [1, 2, 3])
    unit.deliver()
    assert codes(statuses(unit)) == [engine.SYNDROMES_COMPLETE, engine.RECOVERY_DONE]
    assert unit.rebuilt_out == [(engine.make_tag(0, 0, 1), track.data[1]),
                                (engine.make_tag(0, 0, 3), track.data[3])]
    state = query(unit, 0)
    assert state["sectors"] == 5 and state["open"] == 2 and state["mode"] == engine.IDLE


def check_failure_returned_before_completion(unit_class):
    track = Track(3, 0, range(8))
    unit = unit_class()
    open_recovery(unit, track, [1, 2, 3])
    statuses(unit)
    unit.recovery_sector(engine.make_tag(0, 0, 2), track.data[2])
    found = statuses(unit)
    assert codes(found) == [engine.SLOT_RETIRED] and (found[0]["position"], found[0]["slot"]) == (2, 1)

    # Expect the other slots freed at once, though the syndromes are not complete
    state = query(unit, 0)
    assert (state["mode"], state["open"], state["slots"], state["sectors"]) == (engine.RECOVER, 2, 0, 0)
    assert state["complete"] == 0 and unit.held_slots(0) == []
    for slot, reason in ((0, 3), (1, 2), (2, 3)):
        unit.request(slot)
        assert refusal_values(unit) == [reason], slot
    return_good(unit, track, [1, 2, 3])
    assert codes(statuses(unit)) == [engine.SYNDROMES_COMPLETE]
    assert unit.contexts[0].mode == engine.SOLVE and unit.held_slots(0) == []
    for slot, reason in ((0, 3), (1, 2), (2, 3)):
        unit.request(slot)
        assert refusal_values(unit) == [reason], slot
    state = query(unit, 0)
    assert (state["open"], state["slots"], state["sectors"], state["complete"]) == (2, 0, 5, 1)
    unit.deliver()
    assert [data for _, data in unit.rebuilt_out] == [track.data[1], track.data[3]]


def test_engine_failure_returned_before_completion():
    check_failure_returned_before_completion(engine.Engine)


def check_returned_q_moves_to_solve(unit_class):
    track = Track(2, 1, range(12))
    failed = [4, Q_SECTOR, 8]
    unit = unit_class()
    bring_to_soft(unit, track, failed)
    assert unit.contexts[1].mode == engine.SOFT and unit.held_slots(1) == [0, 1]
    assert query(unit, 1)["q failed"] == 1
    unit.recovery_sector(engine.make_tag(1, engine.KIND_Q), track.data[Q_SECTOR])
    assert statuses(unit) == []
    assert unit.contexts[1].mode == engine.SOLVE
    state = query(unit, 1)
    assert (state["q"], state["q failed"], state["open"], state["sectors"]) == (1, 0, 2, 10)
    unit.request(0)
    assert refusal_values(unit) == [engine.PASS_CONTEXT_SOLVING]
    unit.deliver()
    assert [tag for tag, _ in unit.rebuilt_out] == [engine.make_tag(1, 0, 4), engine.make_tag(1, 0, 8)]
    assert [data for _, data in unit.rebuilt_out] == [track.data[4], track.data[8]]
    found = statuses(unit)
    assert codes(found) == [engine.RECOVERY_DONE] and found[0]["value"] == 2


def test_engine_returned_q_moves_to_solve():
    check_returned_q_moves_to_solve(engine.Engine)
    track = Track(2, 1, range(12))
    stale = track.syndromes([4, Q_SECTOR, 8])
    position, a, b = solve.coefficients([4, 8])[0]
    assert stale.output(a, b) != track.data[4]


def test_engine_returned_p_retires_its_slot():
    track = Track(2, 1, range(12))
    failed = [1, P_SECTOR, 2]
    unit = engine.Engine()
    bring_to_soft(unit, track, failed)
    unit.recovery_sector(engine.make_tag(1, engine.KIND_P), track.data[P_SECTOR])
    found = statuses(unit)
    assert codes(found) == [engine.SLOT_RETIRED]
    assert (found[0]["kind"], found[0]["position"], found[0]["slot"]) == (engine.KIND_P, 0, 1)
    assert unit.contexts[1].mode == engine.SOLVE
    assert query(unit, 1)["p"] == 1
    unit.deliver()
    assert [data for _, data in unit.rebuilt_out] == [track.data[1], track.data[2]]


# Passes meeting removals

def test_engine_pass_meeting_its_own_target_removal():
    track = Track(7, 1, range(9))
    failed = [0, 4, 8]
    unit = engine.Engine()
    bring_to_soft(unit, track, failed, [0, 1, 0])
    before, after = engine.race(unit, 2, engine.make_tag(1, 0, 8), track.data[8])
    assert codes(statuses(unit)) == [engine.SLOT_RETIRED]
    assert unit.contexts[1].mode == engine.SOLVE

    # Expect both values to use only the other slots, with Sp before and after
    others = [llr_of(track, 0, 0), llr_of(track, 4, 1)]
    assert before == extrinsic.min_sum(track.syndromes(failed).p, others, False)
    assert after == extrinsic.min_sum(track.syndromes([0, 4]).p, others, False)
    assert before != after
    flipped = sum(1 for x, y in zip(before, after) if x >> 3 != y >> 3)
    assert flipped > 0 and all((x & 7) == (y & 7) for x, y in zip(before, after))


def test_race_needs_an_accepted_pass():
    track = Track(7, 1, range(9))
    unit = engine.Engine()
    open_recovery(unit, track, [0, 4, 8])
    try:
        engine.race(unit, 0, engine.make_tag(1, 0, 1), track.data[1])
    except ValueError:
        return
    raise AssertionError("a race was run on a refused request")


# Slots and state across release

def check_solved_slot_reason_persists(unit_class):
    track = Track(5, 2, range(10))
    unit = unit_class()
    bring_to_soft(unit, track, [1, 2, 3])
    unit.recovery_sector(engine.make_tag(2, 0, 3), track.data[3])
    unit.deliver()
    statuses(unit)

    # Expect reason 3 to survive completion, release and both opens
    for step in (None, engine.RELEASE, engine.OPEN_RECOVER, engine.OPEN_WRITE, engine.RELEASE):
        if step is not None:
            command(unit, step, 2, count=10)
        unit.request(0)
        unit.request(1)
        unit.request(2)
        assert refusal_values(unit) == [3, 3, 2], step

    # Expect reassignment to end it and a release to free the slot
    other = Track(5, 0, range(4))
    open_recovery(unit, other, [0, 1, 2])
    assert unit.held_slots(0) == [0, 1, 2]
    unit.request(0)
    unit.request(1)
    unit.request(3)
    command(unit, engine.RELEASE, 0)
    unit.request(0)
    unit.request(1)
    found = statuses(unit)
    assert codes(found)[:3] == [engine.SLOT_ASSIGNED] * 3
    assert [s["value"] for s in found[3:]] == [1, 1, 2, 2, 2]


def test_engine_solved_slot_reason_persists():
    check_solved_slot_reason_persists(engine.Engine)


def test_engine_state_after_release_and_completion():
    track = Track(8, 3, range(7))
    unit = engine.Engine()
    bring_to_soft(unit, track, [1, Q_SECTOR, 2, 5])
    soft = query(unit, 3)
    assert (soft["mode"], soft["slots"], soft["open"], soft["sectors"]) == (engine.SOFT, 0b111, 3, 4)
    command(unit, engine.RELEASE, 3)
    released = query(unit, 3)
    assert released["mode"] == engine.IDLE and released["slots"] == 0
    for field in ("p", "q", "complete", "open", "q failed", "count", "sectors"):
        assert released[field] == soft[field], field

    # Expect a finished solve to keep its fields too
    open_recovery(unit, track, [4, 6])
    return_good(unit, track, [4, 6])
    unit.deliver()
    done = query(unit, 3)
    assert done == {"mode": engine.IDLE, "p": 1, "q": 1, "complete": 1, "open": 2, "q failed": 0,
                    "slots": 0, "count": 7, "sectors": 5}

    # Expect a finished close to keep its count and sectors
    command(unit, engine.OPEN_WRITE, 3)
    for position in range(3):
        unit.write_sector(engine.make_tag(3, 0, position), track.data[position])
    command(unit, engine.CLOSE, 3, count=3)
    unit.deliver()
    closed = query(unit, 3)
    assert (closed["mode"], closed["count"], closed["sectors"], closed["complete"]) == (engine.IDLE, 3, 3, 0)


def test_engine_close_below_the_added_count_is_open():
    track = Track(8, 0, range(3))
    unit = engine.Engine()
    command(unit, engine.OPEN_WRITE, 0)
    for position in range(3):
        unit.write_sector(engine.make_tag(0, 0, position), track.data[position])
    try:
        command(unit, engine.CLOSE, 0, count=2)
    except engine.Unspecified:
        return
    raise AssertionError("a close below the added count was given an outcome")


# Engine against the generated cases

def name_of(tag):
    return engine.sector_name((tag >> 12) & 3, tag & 0x3FF)


def case_tracks():
    tracks = read_hex("tracks.hex")
    return [Track(tracks[4 * n], tracks[4 * n + 1], range(tracks[4 * n + 2]))
            for n in range(len(tracks) // 4)]


def test_engine_agrees_with_solve_cases():
    tracks = case_tracks()
    solves = read_hex("solves.hex")
    for number in range(len(solves) // 16):
        words = solves[16 * number:16 * number + 16]
        track = tracks[words[0]]
        failed = [name_of(tag) for tag in words[2:2 + words[1]]]
        unit = engine.Engine()
        open_recovery(unit, track, failed)
        return_good(unit, track, failed)
        if words[6]:
            unit.recovery_sector(words[7], track.data[name_of(words[7])])
        unit.deliver()
        rebuilt = words[8]
        assert [tag for tag, _ in unit.rebuilt_out] == [words[9 + 2 * k] for k in range(rebuilt)], number
        expected = read_hex("solve%d_rebuilt.hex" % number) if rebuilt else []
        assert [beat for _, data in unit.rebuilt_out for beat in sector.to_beats(data)] == expected
        print("  solve case %d: %d sectors rebuilt" % (number, rebuilt))


def test_engine_agrees_with_pass_cases():
    tracks = case_tracks()
    passes = read_hex("passes.hex")
    records = [passes[16 * n:16 * n + 16] for n in range(len(passes) // 16)]
    for number, words in enumerate(records):
        track = tracks[words[0]]
        failed = [name_of(tag) for tag in words[2:2 + words[1]]]
        versions = [None if v == make_cases.NONE else v for v in words[9:9 + words[6]]]
        target, retired = words[7], words[8]
        unit = engine.Engine()
        bring_to_soft(unit, track, failed, versions)
        expected = read_hex("pass%d_extrinsic.hex" % number)
        if retired == make_cases.NONE:
            llrs = unit.request(target)
            assert sector.llr_to_beats(llrs) == expected, number
        else:
            slotted = [name for name in failed if name != Q_SECTOR]
            name = slotted[retired]
            tag = engine.make_tag(track.context, engine.kind_of(name), engine.position_of(name))
            before, after = engine.race(unit, target, tag, track.data[name])
            assert sector.llr_to_beats(after) == expected, number
            base = records.index(words[:8] + [make_cases.NONE] + words[9:])
            assert sector.llr_to_beats(before) == read_hex("pass%d_extrinsic.hex" % base), number
        print("  pass case %d: slot %d" % (number, target))


# B0 stepping: offset min-sum

def test_offset_at_every_magnitude():
    for magnitude in range(8):
        assert extrinsic.offset(magnitude) == magnitude
        assert extrinsic.offset(magnitude, "B0") == max(magnitude - 1, 0)
    try:
        extrinsic.offset(3, "C0")
    except ValueError:
        return
    raise AssertionError("an unknown stepping was accepted")


# One contributing slot gives bit b the magnitude b mod 8, so every magnitude is the least
def check_offset_min_sum(min_sum):
    rng = random.Random(11)
    syndrome = bytes(rng.randrange(256) for _ in range(sector.SECTOR_BYTES))
    slot = bytes((rng.randrange(2) << 3) | (b % 8) for b in range(sector.SECTOR_BITS))
    strong = bytes((rng.randrange(2) << 3) | 7 for b in range(sector.SECTOR_BITS))
    result = min_sum(syndrome, [slot, strong], False)
    for b in range(sector.SECTOR_BITS):
        sign = sector.bit(syndrome, b) ^ (slot[b] >> 3) ^ (strong[b] >> 3)
        assert result[b] == (sign << 3) | max(b % 8 - 1, 0), b
    for erase, contributing in ((True, [slot, strong]), (False, [])):
        result = min_sum(syndrome, contributing, erase)
        for b in range(sector.SECTOR_BITS):
            sign = sector.bit(syndrome, b) ^ sum(llrs[b] >> 3 for llrs in contributing) % 2
            assert result[b] == sign << 3, b


def b0_min_sum(syndrome, contributing, erase):
    return extrinsic.min_sum(syndrome, contributing, erase, "B0")


def test_b0_min_sum_lowers_every_magnitude_and_keeps_the_sign():
    check_offset_min_sum(b0_min_sum)


def test_a0_stays_the_default():
    track = small_track()
    failed = [1, 4, 10]
    for stepping in ("A0", "B0"):
        recovery = loaded_recovery(track, failed, [0, 1, 2])
        recovery.stepping = stepping
        contributing, erase = recovery.pass_inputs(0)
        a0 = extrinsic.min_sum(recovery.parity.p, contributing, erase)
        assert recovery.extrinsic(0) == extrinsic.min_sum(recovery.parity.p, contributing, erase, stepping)
        if stepping == "A0":
            assert recovery.extrinsic(0) == a0
        else:
            assert recovery.extrinsic(0) != a0
            assert [v >> 3 for v in recovery.extrinsic(0)] == [v >> 3 for v in a0]


def test_b0_engine_and_race_give_offset_values():
    track = small_track()
    failed = [0, 4, 9]
    unit = engine.Engine(stepping="B0")
    bring_to_soft(unit, track, failed)
    llrs = unit.request(1)
    plain = engine.Engine()
    bring_to_soft(plain, track, failed)
    assert llrs == bytes((v & 8) | extrinsic.offset(v & 7, "B0") for v in plain.request(1))
    before, after = engine.race(unit, 1, engine.make_tag(track.context, engine.KIND_DATA, 0), track.data[0])
    assert all(v & 7 < 7 for v in before + after)
    try:
        engine.Engine(stepping="A1")
    except ValueError:
        return
    raise AssertionError("an unknown stepping was accepted")


def test_b0_cases_regenerate_identically():
    with tempfile.TemporaryDirectory() as directory:
        make_cases.main(["--stepping", "B0", directory])
        fresh = sorted(path.name for path in Path(directory).iterdir())
        committed = sorted(path.name for path in (CASES / "b0").glob("*.hex"))
        assert fresh == committed, "B0 case file sets differ"
        match, mismatch, errors = filecmp.cmpfiles(directory, CASES / "b0", fresh, shallow=False)
        assert not mismatch and not errors, "differ: %s %s" % (mismatch, errors)


def test_b0_pass_cases_are_the_a0_ones_lowered():
    readme = (CASES / "README.rst").read_text()
    lowered = 0
    for path in sorted((CASES / "b0").glob("*.hex")):
        assert path.read_text().startswith("// Generated by model/make_cases.py"), path.name
        stem = "".join("N" if c.isdigit() else c for c in path.name)
        assert "b0/" + stem in readme, path.name
        a0 = read_hex(path.name)
        b0 = read_hex("b0/" + path.name)
        assert len(a0) == len(b0) == sector.LLR_BEATS
        for first, second in zip(a0, b0):
            for n in range(sector.LLR_BEAT_LANES):
                old = (first >> (4 * n)) & 0xF
                new = (second >> (4 * n)) & 0xF
                assert new == (old & 8) | max((old & 7) - 1, 0)
                lowered += (old & 7) != (new & 7)
    assert lowered > 0


def test_engine_agrees_with_b0_pass_cases():
    tracks = case_tracks()
    passes = read_hex("passes.hex")
    records = [passes[16 * n:16 * n + 16] for n in range(len(passes) // 16)]
    for number, words in enumerate(records):
        track = tracks[words[0]]
        failed = [name_of(tag) for tag in words[2:2 + words[1]]]
        versions = [None if v == make_cases.NONE else v for v in words[9:9 + words[6]]]
        target, retired = words[7], words[8]
        unit = engine.Engine(stepping="B0")
        bring_to_soft(unit, track, failed, versions)
        expected = read_hex("b0/pass%d_extrinsic.hex" % number)
        if retired == make_cases.NONE:
            assert sector.llr_to_beats(unit.request(target)) == expected, number
        else:
            slotted = [name for name in failed if name != Q_SECTOR]
            name = slotted[retired]
            tag = engine.make_tag(track.context, engine.kind_of(name), engine.position_of(name))
            _, after = engine.race(unit, target, tag, track.data[name])
            assert sector.llr_to_beats(after) == expected, number


# B0 stepping: write-first stream turns

def pattern(turns):
    return "".join("W" if turn.stream == arbiter.WRITE else "R" for turn in turns)


def check_write_first(arbiter_class):
    # Both streams busy from the start: eight write turns, then one recovery turn
    turns = arbiter.schedule("B0", [0] * 40, [0] * 4, arbiter=arbiter_class("B0"))
    assert pattern(turns)[:36] == ("W" * 8 + "R") * 4, pattern(turns)

    # Recovery offered inside a write turn waits for it and eight more
    turns = arbiter.schedule("B0", [0] * 20, [64], arbiter=arbiter_class("B0"))
    recovery = [turn for turn in turns if turn.stream == arbiter.RECOVERY][0]
    assert recovery.start == 9 * arbiter.SECTOR_CYCLES, recovery.start
    assert arbiter.turns_waited(turns, recovery) == arbiter.RECOVERY_WAIT_TURNS

    # Writes offered during recovery turns wait for one turn at most
    for arrival in range(0, 4 * arbiter.SECTOR_CYCLES, 37):
        turns = arbiter.schedule("B0", [arrival], [0] * 8, arbiter=arbiter_class("B0"))
        write = [turn for turn in turns if turn.stream == arbiter.WRITE][0]
        assert write.wait() < arbiter.SECTOR_CYCLES, (arrival, write.wait())


def test_b0_serves_recovery_after_eight_write_turns():
    check_write_first(arbiter.StreamArbiter)


def test_b0_stream_alone_gets_every_turn():
    assert pattern(arbiter.schedule("B0", [], [0] * 12)) == "R" * 12
    assert pattern(arbiter.schedule("B0", [0] * 12, [])) == "W" * 12


def test_a0_alternates_and_leaves_the_first_turn_open():
    assert pattern(arbiter.schedule("A0", [1] * 5, [0] * 5)) == "RW" * 5
    try:
        arbiter.schedule("A0", [0] * 5, [0] * 5)
    except engine.Unspecified:
        return
    raise AssertionError("A0 chose the first of two waiting streams")


def test_shared_rates_with_both_streams_busy():
    assert arbiter.shared_rates("A0") == {arbiter.WRITE: 256, arbiter.RECOVERY: 256}
    assert arbiter.shared_rates("B0") == {arbiter.WRITE: 144, arbiter.RECOVERY: 1152}


# Checks seen to fail on a faulty engine

class ReversedCommandOrder(engine.Engine):
    command_order = tuple(reversed(engine.COMMAND_ORDER))


class ReversedSectorOrder(engine.Engine):
    sector_order = tuple(reversed(engine.SECTOR_ORDER))


class NoRangeCheck(engine.Engine):
    command_order = tuple(r for r in engine.COMMAND_ORDER if r != engine.CMD_OUT_OF_RANGE)


class KeepsReturnedFailures(engine.Engine):

    def remove(self, number, name, data):
        listed = name in self.contexts[number].failures
        super().remove(number, name, data)
        if listed:
            self.contexts[number].failures.append(name)


class ForgetsSolvedSlots(engine.Engine):

    def free_slots(self, number, state):
        super().free_slots(number, state)
        for slot in self.slots:
            if state == engine.SLOT_FREE and slot.state == engine.SLOT_SOLVED:
                slot.state = engine.SLOT_FREE


class FreesEntriesOnReturn(engine.Engine):

    def list_used(self, context):
        return len(context.slotted_failures())


class HoldsSlotsUntilComplete(engine.Engine):

    def after_removal(self, number):
        if self.contexts[number].mode == engine.RECOVER:
            self.check_complete(number)
        else:
            super().after_removal(number)


class SortsRebuiltSectors(engine.Engine):

    def start_solve(self, number):
        context = self.contexts[number]
        data = sorted(name for name in context.failures if name not in (P_SECTOR, Q_SECTOR))
        parity = [name for name in context.failures if name in (P_SECTOR, Q_SECTOR)]
        context.failures = data + parity
        super().start_solve(number)


class ServesRecoveryAfterSeven(arbiter.StreamArbiter):

    def choose(self):
        return arbiter.RECOVERY if self.waited >= arbiter.RECOVERY_WAIT_TURNS - 1 else arbiter.WRITE


class CountsEveryWriteTurn(arbiter.StreamArbiter):

    def grant(self, write_work, recovery_work):
        choice = super().grant(write_work, recovery_work)
        if choice == arbiter.WRITE and not recovery_work:
            self.waited += 1
        return choice


def wrapping_min_sum(syndrome, contributing, erase):
    llrs = extrinsic.min_sum(syndrome, contributing, erase)
    return bytes((v & 8) | ((v - 1) & 7) for v in llrs)


FAULTY_ENGINES = [
    (check_field_out_of_range, NoRangeCheck),
    (check_command_precedence, ReversedCommandOrder),
    (check_sector_precedence, ReversedSectorOrder),
    (check_returned_q_moves_to_solve, KeepsReturnedFailures),
    (check_list_full_after_return, FreesEntriesOnReturn),
    (check_failure_returned_before_completion, HoldsSlotsUntilComplete),
    (check_rebuilt_in_listing_order, SortsRebuiltSectors),
    (check_solved_slot_reason_persists, ForgetsSolvedSlots),
    (check_write_first, ServesRecoveryAfterSeven),
    (check_write_first, CountsEveryWriteTurn),
    (check_offset_min_sum, wrapping_min_sum),
]


def test_checks_fail_on_faulty_engines():
    for check, faulty in FAULTY_ENGINES:
        try:
            check(faulty)
        except AssertionError:
            print("  %s fails on %s as it should" % (check.__name__, faulty.__name__))
            continue
        raise AssertionError("%s passed on %s" % (check.__name__, faulty.__name__))


# Run without pytest

def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
