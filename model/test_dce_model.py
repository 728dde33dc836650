import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dce_model as model
from dce_model import Descriptor, InvariantError


def beat_of(values):
    return model.pack_bytes(values)


# bank mapping

def test_mapping_dilation_1_and_2():
    # 8 x 6 x 4 slab, U = 4, V = 3, W = 2, N = 24
    for dilation in (1, 2):
        low = Descriptor(8, 6, 4, dilation=dilation, act_half=0)
        high = Descriptor(8, 6, 4, dilation=dilation, act_half=1)

        # (5, 3, 2): class 2 + 1 = 3, u = 2, v = 1, w = 1, o = 2 + 4 * (1 + 3 * 1) = 18
        assert model.bank_address(low, 5, 3, 2) == (3, 18)
        assert model.bank_address(high, 5, 3, 2) == (3, 146)

        # (7, 5, 3): class 7, u = 3, v = 2, w = 1, o = 3 + 4 * (2 + 3 * 1) = 23
        assert model.bank_address(low, 7, 5, 3) == (7, 23)
        assert model.bank_address(low, 0, 0, 0) == (0, 0)

        # (2, 0, 0): class 0, u = 1, o = 1
        assert model.bank_address(low, 2, 0, 0) == (0, 1)


def test_mapping_dilation_4():
    # 8 x 6 x 4: U = 4 gives Uq 2 and 2, V = 3 gives Vq 2 and 1, W = 2 gives Wq 1 and 1.
    # Phase sizes for q = 0 to 7 are 4, 4, 2, 2, 4, 4, 2, 2.
    desc = Descriptor(8, 6, 4, dilation=4, act_half=0)
    assert [model.phase_base(desc.extents, q) for q in range(8)] == [0, 4, 8, 10, 12, 16, 20, 22]

    # (5, 3, 2): u = 2, v = 1, w = 1, phase (0, 1, 1) = 6, B = 20, o = 20 + 1 + 2 * (0 + 1 * 0) = 21
    assert model.bank_address(desc, 5, 3, 2) == (3, 21)

    # (7, 5, 3): u = 3, v = 2, w = 1, phase (1, 0, 1) = 5, B = 16, o = 16 + 1 + 2 * (1 + 2 * 0) = 19
    assert model.bank_address(desc, 7, 5, 3) == (7, 19)

    # phase order of class 0: phase 0 is (u, v) = (0, 0), (2, 0), (0, 2), (2, 2), then phase 1 starts at u = 1
    assert model.voxel_at(desc, 0, 0) == (0, 0, 0)
    assert model.voxel_at(desc, 0, 1) == (4, 0, 0)
    assert model.voxel_at(desc, 0, 3) == (4, 4, 0)
    assert model.voxel_at(desc, 0, 4) == (2, 0, 0)
    assert model.voxel_at(desc, 0, 5) == (6, 0, 0)
    assert model.voxel_at(desc, 0, 8) == (0, 2, 0)

    # 6 x 6 x 6: U = V = W = 3, Uq 2 and 1; phase sizes 8, 4, 4; (4, 2, 0) is u = 2, v = 1, phase 2, o = 12 + 1 = 13
    odd = Descriptor(6, 6, 6, dilation=4, act_half=2)
    assert model.bank_address(odd, 4, 2, 0) == (0, 13)

    # 2 x 2 x 2: phases 1 to 7 have size zero
    tiny = Descriptor(2, 2, 2, dilation=4, act_half=1)
    assert [model.phase_base(tiny.extents, q) for q in range(8)] == [0, 1, 1, 1, 1, 1, 1, 1]
    assert model.bank_address(tiny, 1, 1, 1) == (7, 128)


@pytest.mark.parametrize("shape", [(2, 2, 2), (4, 6, 2), (8, 6, 4), (6, 10, 14), (32, 2, 2), (16, 16, 8)])
@pytest.mark.parametrize("dilation", [1, 2, 4])
def test_mapping_fills_each_bank_densely(shape, dilation):
    desc = Descriptor(*shape, dilation=dilation, act_half=2)
    for cls in range(model.BANKS):
        voxels = model.class_voxels(desc, cls)
        assert None not in voxels
        assert len(set(voxels)) == desc.voxels
        assert all(model.parity_class(*voxel) == cls for voxel in voxels)


def test_read_lands_in_bank():
    # dilation 1: class 1 voxel (1, 0, 0) at tap 14 (dx = +1) reads (2, 0, 0), bank 1 xor 1 = 0, o = 1
    desc = Descriptor(4, 4, 4, dilation=1, act_half=0)
    walk = model.generator_walk(desc, 1)
    assert walk[14 * 8] == model.Step(14, 0, False, True, (0, 1))

    # class 0 voxel (0, 0, 0) at tap 12 (dx = -1) is outside the slab
    assert model.generator_walk(desc, 0)[12 * 8].read is None

    # each tap moves the read to class xor mask while the source is in the slab
    for cls in range(8):
        for step in model.generator_walk(desc, cls):
            if step.read is not None:
                assert step.read[0] == cls ^ model.tap_mask(step.tap)

    # dilation 2 keeps the class: class 0 voxel (0, 0, 0) at tap 14 reads (2, 0, 0) in bank 0
    wide = Descriptor(4, 4, 4, dilation=2, act_half=1)
    assert model.generator_walk(wide, 0)[14 * 8].read == (0, 129)
    assert model.generator_walk(wide, 0)[12 * 8].read is None


def test_walk_pads_short_sweeps():
    # 2 x 2 x 4 slab: N = 2, so each sweep has 2 voxel steps and 6 pad steps
    desc = Descriptor(2, 2, 4, dilation=1, act_half=0)
    walk = model.generator_walk(desc, 0)
    assert len(walk) == 27 * 8
    sweep = walk[13 * 8:14 * 8]
    assert [step.pad for step in sweep] == [False, False, True, True, True, True, True, True]
    assert [step.first for step in sweep] == [True] + [False] * 7
    assert [step.voxel for step in sweep] == list(range(8))
    assert all(step.read is None for step in sweep if step.pad)
    assert sweep[0].read == (0, 0)
    assert sweep[1].read == (0, 1)


def test_round_classes():
    assert [model.round_classes(4, r) for r in range(4)] == [
        (0, 4, 1, 5),
        (1, 5, 2, 6),
        (2, 6, 3, 7),
        (3, 7, 0, 4),
    ]
    assert [model.round_classes(2, r) for r in range(2)] == [(0, 4, 1, 5), (2, 6, 3, 7)]

    for outputs in (2, 4):
        rounds = 4 if outputs == 4 else 2
        covered = []
        for r in range(rounds):
            classes = model.round_classes(outputs, r)
            assert len(set(classes)) == 4
            covered.extend((cls, model.output_pair(outputs, g)) for g, cls in enumerate(classes))
        assert sorted(covered) == sorted((cls, pair) for cls in range(8) for pair in range(outputs // 2))


def test_descriptor_legality():
    assert Descriptor(16, 16, 8, act_half=2).legal()
    assert Descriptor(16, 8, 8, act_half=0).legal()
    assert not Descriptor(16, 16, 8, act_half=0).legal()
    assert not Descriptor(3, 2, 2).legal()
    assert not Descriptor(34, 2, 2).legal()
    assert not Descriptor(0, 2, 2).legal()
    assert not Descriptor(2, 2, 2, dilation=3).legal()
    assert not Descriptor(2, 2, 2, outputs=3).legal()
    assert not Descriptor(2, 2, 2, act_half=3).legal()
    assert not Descriptor(2, 2, 2, shifts=(32, 0, 0, 0)).legal()
    with pytest.raises(ValueError):
        model.result_stream(np.zeros((16, 16, 8, 16)), np.zeros((4, 27, 16)), Descriptor(16, 16, 8, act_half=1))


# streams

def test_weight_stream_order():
    weights = np.zeros((4, 27, 16), dtype=np.int64)
    weights[0, 1, 8:16] = np.arange(1, 9)
    weights[3, 26, 0:8] = -np.arange(1, 9)
    weights[1, 0, 15] = 7
    beats = model.weight_beats(weights)
    assert len(beats) == 216
    assert [last for _, last in beats] == [False] * 215 + [True]

    # beat 5 is pair 0, tap 1, word 1: channel 0, inputs 8 to 15
    assert beats[5][0] == beat_of([1, 2, 3, 4, 5, 6, 7, 8])

    # beat 108 + 4 * 26 + 2 = 214 is pair 1, tap 26, word 2: channel 3, inputs 0 to 7
    assert beats[214][0] == beat_of([-1, -2, -3, -4, -5, -6, -7, -8])

    # beat 3 is pair 0, tap 0, word 3: channel 1, inputs 8 to 15, byte 7 is input 15
    assert beats[3][0] == 7 << 56
    assert sum(1 for beat, _ in beats if beat) == 3
    assert np.array_equal(model.weights_from_beats(beats, 4), weights)
    assert len(model.weight_beats(weights[:2])) == 108


def test_activation_stream_order():
    slab = np.zeros((4, 2, 2, 16), dtype=np.int64)
    slab[1, 0, 0, 0] = 5
    slab[0, 1, 0, 15] = -1
    slab[3, 1, 1, 2] = 9
    beats = model.activation_beats(slab)
    assert len(beats) == 16
    assert beats[1] == (5, False)
    assert beats[4] == (0xFF << 120, False)
    assert beats[15] == (9 << 16, True)


# requantization

@pytest.mark.parametrize(
    "acc, multiplier, shift, expected",
    [
        (3, 1, 1, 2),
        (-3, 1, 1, -1),
        (5, 1, 1, 3),
        (-5, 1, 1, -2),
        (1, 1, 1, 1),
        (-1, 1, 1, 0),
        (100, 1, 0, 100),
        (127, 1, 0, 127),
        (128, 1, 0, 127),
        (-128, 1, 0, -128),
        (-129, 1, 0, -128),
        (-1, 1, 0, -1),
        (-1, 65535, 16, -1),
        (8, 3, 4, 2),
        (-8, 3, 4, -1),
        (100, 3, 4, 19),
        (32768, 32768, 31, 1),
        (32768, 32767, 31, 0),
        (-32768, 32768, 31, 0),
        (-32769, 32768, 31, -1),
        ((1 << 31) - 1, 65535, 31, 127),
        (-(1 << 31), 65535, 31, -128),
        (-(1 << 31), 65535, 0, -128),
        (-7077888, 65535, 10, -128),
        (7077888, 0, 5, 0),
    ],
)
def test_requantize(acc, multiplier, shift, expected):
    # 8 * 3 / 16 = 1.5 rounds up to 2, -1.5 rounds up to -1, and 300 / 16 = 18.75 rounds to 19
    assert model.requantize(acc, multiplier, shift) == expected


def test_requantize_rejects_out_of_range():
    with pytest.raises(ValueError):
        model.requantize(1 << 31, 1, 0)
    with pytest.raises(ValueError):
        model.requantize(0, 1 << 16, 0)
    with pytest.raises(ValueError):
        model.requantize(0, 1, 32)


# convolution

def hand_operands():
    # 2 x 2 x 2 slab, channel 0 of voxel (x, y, z) = 1 + x + 2y + 4z = 1 + its class, channel 9 = 1
    slab = np.zeros((2, 2, 2, 16), dtype=np.int64)
    for x in range(2):
        for y in range(2):
            for z in range(2):
                slab[x, y, z, 0] = 1 + x + 2 * y + 4 * z
                slab[x, y, z, 9] = 1

    # channel 0 sums every tap, channel 1 doubles the centre, channel 2 negates x + 1, channel 3 is 3 times tap 0 on input 9
    weights = np.zeros((4, 27, 16), dtype=np.int64)
    weights[0, :, 0] = 1
    weights[1, 13, 0] = 2
    weights[2, 14, 0] = -1
    weights[3, 0, 9] = 3
    return slab, weights


def test_tiny_convolution_dilation_1():
    slab, weights = hand_operands()
    desc = Descriptor(2, 2, 2, dilation=1, outputs=4, act_half=0)

    # At dilation 1 every voxel sees the whole slab, so channel 0 is 1 + 2 + ... + 8 = 36.
    # Channel 2 is -(c + 2) for an even class c and 0 for an odd one; channel 3 is 3 only at (1, 1, 1).
    expected = [
        ([36, 2, 36, 10, 0, 0, 0, 0], False),
        ([36, 4, 36, 12, -4, 0, -8, 0], False),
        ([36, 6, 36, 14, 0, 0, 0, 3], False),
        ([36, 8, 36, 16, -2, 0, -6, 0], True),
    ]
    expected = [(beat_of(values), last) for values, last in expected]
    assert model.result_stream(slab, weights, desc) == expected
    assert model.datapath_result_stream(slab, weights, desc) == expected


def test_tiny_convolution_dilation_2():
    slab, weights = hand_operands()
    desc = Descriptor(2, 2, 2, dilation=2, outputs=2, act_half=1, weight_half=1)

    # only the centre tap lands in the slab, so channel 0 is a and channel 1 is 2a
    expected = [
        (beat_of([1, 2, 5, 10, 2, 4, 6, 12]), False),
        (beat_of([3, 6, 7, 14, 4, 8, 8, 16]), True),
    ]
    assert model.result_stream(slab, weights[:2], desc) == expected
    assert model.datapath_result_stream(slab, weights[:2], desc) == expected


def naive_convolution(slab, weights, dilation):
    x_extent, y_extent, z_extent, _ = slab.shape
    acc = np.zeros((x_extent, y_extent, z_extent, weights.shape[0]), dtype=np.int64)
    for x in range(x_extent):
        for y in range(y_extent):
            for z in range(z_extent):
                for channel in range(weights.shape[0]):
                    total = 0
                    for dz in (-1, 0, 1):
                        for dy in (-1, 0, 1):
                            for dx in (-1, 0, 1):
                                sx, sy, sz = x + dilation * dx, y + dilation * dy, z + dilation * dz
                                if 0 <= sx < x_extent and 0 <= sy < y_extent and 0 <= sz < z_extent:
                                    tap = 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)
                                    total += int(weights[channel, tap] @ slab[sx, sy, sz])
                    acc[x, y, z, channel] = total
    return acc


@pytest.mark.parametrize("dilation", [1, 2, 4])
def test_convolution_matches_loops(dilation):
    rng = np.random.default_rng(dilation)
    slab = rng.integers(-128, 128, (6, 4, 10, 16))
    weights = rng.integers(-128, 128, (4, 27, 16))
    assert np.array_equal(model.convolve(slab, weights, dilation), naive_convolution(slab, weights, dilation))


def test_convolution_extreme_operands():
    slab = np.full((8, 8, 8, 16), -128)
    weights = np.full((2, 27, 16), -128)
    acc = model.convolve(slab, weights, 1)
    assert acc.max() == 27 * 16 * 128 * 128
    desc = Descriptor(8, 8, 8, dilation=1, outputs=2, act_half=0, multipliers=(65535, 1, 0, 0), shifts=(31, 31, 0, 0))
    beats = model.result_stream(slab, weights, desc)
    assert beats == model.datapath_result_stream(slab, weights, desc)


@pytest.mark.parametrize(
    "desc",
    [
        Descriptor(8, 6, 4, dilation=1, outputs=4, act_half=0, multipliers=(300, 400, 500, 600), shifts=(18, 18, 19, 19)),
        Descriptor(8, 6, 4, dilation=2, outputs=2, act_half=1, weight_half=1, multipliers=(77, 99, 0, 0), shifts=(16, 16, 0, 0)),
        Descriptor(6, 10, 6, dilation=4, outputs=4, act_half=2, multipliers=(1000, 2000, 3000, 65535), shifts=(20, 21, 21, 26)),
        Descriptor(2, 2, 4, dilation=1, outputs=2, act_half=0, multipliers=(123, 45, 0, 0), shifts=(17, 15, 0, 0)),
        Descriptor(16, 16, 8, dilation=2, outputs=4, act_half=2, multipliers=(3, 5, 7, 9), shifts=(12, 12, 13, 11)),
    ],
)
def test_bank_datapath_matches_convolution(desc):
    rng = np.random.default_rng(desc.x * 100 + desc.dilation)
    slab = rng.integers(-128, 128, (desc.x, desc.y, desc.z, 16))
    weights = rng.integers(-128, 128, (desc.outputs, 27, 16))
    stream = model.result_stream(slab, weights, desc)
    assert len(stream) == desc.voxels * desc.rounds
    assert [last for _, last in stream].count(True) == 1 and stream[-1][1]
    assert stream == model.datapath_result_stream(slab, weights, desc)

    # the case must not be all saturated
    values = [v for beat, _ in stream for v in model.unpack_bytes(beat, 8)]
    assert sum(-128 < v < 127 for v in values) > len(values) // 4


# cycle counts

def test_layer_steps():
    assert model.layer_steps(256, 4) == 27648
    assert model.layer_steps(1, 2) == 27 * 8 * 2
    assert model.layer_steps(8, 4) == 27 * 8 * 4
    assert model.layer_steps(9, 2) == 27 * 9 * 2


def test_workload_prediction():
    figures = model.workload_prediction()
    assert figures["macs"] == 3538944
    assert figures["steps"] == 27648
    assert figures["fill"] == 2048
    assert figures["overhead"] == 58
    assert figures["cycles"] == 29754
    assert figures["macs_per_cycle"] == pytest.approx(118.94, abs=0.005)
    assert figures["bound_cycles"] == 29776
    assert figures["macs_per_cycle"] >= 115


def test_workload_command():
    script = Path(model.__file__)
    result = subprocess.run([sys.executable, str(script), "workload"], capture_output=True, text=True, check=True)
    lines = dict(line.split(" ", 1) for line in result.stdout.splitlines())
    assert lines["predicted_cycles"] == "29754"
    assert lines["predicted_macs_per_cycle"] == "118.94"
    failed = subprocess.run([sys.executable, str(script)], capture_output=True, text=True)
    assert failed.returncode != 0


# arbitration loop

@pytest.mark.parametrize("dilation", [1, 2, 4])
@pytest.mark.parametrize("shape, outputs", [((8, 6, 4), 4), ((2, 2, 4), 2), ((16, 16, 8), 4)])
def test_layer_in_step_without_stalls(dilation, shape, outputs):
    desc = Descriptor(*shape, dilation=dilation, outputs=outputs, act_half=2)
    trace = model.run_layer(desc)
    sweep = model.sweep_steps(desc.voxels)
    assert len(trace.records) == model.layer_steps(desc.voxels, desc.rounds)
    assert trace.round_starts == [27 * sweep * r for r in range(desc.rounds)]
    assert trace.round_dones == [27 * sweep * (r + 1) - 1 for r in range(desc.rounds)]
    for record in trace.records:
        assert all(record.issued)
        assert len(set(record.steps)) == 1


def test_round_barrier_after_stall():
    # generator 3 loses five cycles in round 0; round 1 starts for all four in the cycle after it ends
    desc = Descriptor(4, 4, 4, dilation=2, outputs=2, act_half=0)
    stalls = {(cycle, 3) for cycle in range(50, 55)}
    trace = model.run_layer(desc, stall=stalls)
    assert trace.round_dones == [215 + 5, 215 + 5 + 216]
    assert trace.round_starts == [0, 221]
    record = trace.record_at(220)
    assert record.steps == (None, None, None, 215)
    assert trace.record_at(221).steps == (0, 0, 0, 0)
    assert trace.record_at(221).round_index == 1


def test_dilation_1_collisions_resolved_round_robin():
    # 4 x 4 x 4 slab, N = 8, round 0 classes (0, 4, 1, 5). Taps 12, 13 and 14 have masks 1, 0 and 1,
    # so generator 0 (class 0) reads bank 1 at tap 12 and bank 0 at tap 13, while generator 2
    # (class 1) reads bank 0 at tap 12, bank 1 at tap 13 and bank 0 at tap 14. Tap t starts at 8t.
    desc = Descriptor(4, 4, 4, dilation=1, outputs=2, act_half=0)
    trace = model.run_layer(desc, stall={(100, 0), (101, 0)})

    # in step up to the stall
    for cycle in range(100):
        assert len(set(trace.record_at(cycle).steps)) == 1

    # Generator 0 presents tap 12 step 4 from cycle 102, so it is two steps behind. At cycle 104
    # generator 2 starts tap 13 and is granted bank 1 alone, which moves bank 1's pointer to 3.
    record = trace.record_at(104)
    assert record.steps == (102, 104, 104, 104)
    assert record.grant_of(1) == 2

    # At 105 generator 0 reaches voxel 7 of tap 12 (u = 1, in the slab) and wants bank 1 too.
    # From pointer 3 the order is 3, 0, 1, 2: generator 0 wins and generator 2 presents again.
    record = trace.record_at(105)
    assert record.steps == (103, 105, 105, 105)
    assert record.requests[0] == record.requests[2] == 1
    assert record.grant_of(1) == 0
    assert record.issued == (True, True, False, True)
    record = trace.record_at(106)
    assert record.steps == (104, 106, 105, 106)
    assert record.grant_of(1) == 2
    assert record.grant_of(0) == 0

    # At 113 generator 0 is on tap 13 step 7 (bank 0) and generator 2 on tap 14 step 0 (bank 0).
    # Generator 0 was granted bank 0 at 112, so the pointer is 1 and generator 2 wins.
    record = trace.record_at(113)
    assert record.steps == (111, 113, 112, 113)
    assert record.requests[0] == record.requests[2] == 0
    assert record.grant_of(0) == 2
    assert record.issued == (False, True, True, True)
    assert trace.record_at(114).grant_of(0) == 0

    collisions = 0
    for record in trace.records:
        reads = [bank for bank in record.requests[:4] if bank is not None]
        collisions += len(reads) - len(set(reads))
    assert collisions >= 2
    assert trace.round_dones[0] > 215
    assert trace.round_starts[1] == trace.round_dones[0] + 1
    assert trace.round_dones[1] == trace.round_dones[0] + 216


def fill_case_descriptor():
    # 16 x 8 x 8 in the low half: N = 128, U = 8. At dilation 2 generator 0 reads bank 0 on every
    # in-slab step. Tap 12 (dx = -1) skips u = 0, so its last free step is voxel 120 at cycle
    # 128 * 12 + 120 = 1656. Tap 13 reads all 128 voxels and tap 14 (dx = +1) first skips u = 7
    # at voxel 7, cycle 128 * 14 + 7 = 1799.
    return Descriptor(16, 8, 8, dilation=2, outputs=4, act_half=0)


def test_base_fill_starves_while_reads_want_its_bank():
    trace = model.run_layer(fill_case_descriptor(), fill=[(1657, 0, 128)], eco=False)
    assert trace.fill_grants == [(1799, 0, 128, 142)]
    assert trace.round_dones[0] == 27 * 128 - 1


def test_eco_fill_wins_after_four_refusals():
    trace = model.run_layer(fill_case_descriptor(), fill=[(1657, 0, 128)], eco=True)
    assert trace.fill_grants == [(1661, 0, 128, 4)]
    assert trace.record_at(1660).fill_win == 0
    record = trace.record_at(1661)
    assert record.fill_win == 0b00000001
    assert record.requests[0] == 0
    assert record.grant_of(0) == model.FILL
    assert record.issued == (False, True, True, True)
    assert trace.record_at(1662).steps == (1661, 1662, 1662, 1662)
    assert trace.round_dones[0] == 27 * 128


def test_fill_waits_a_whole_job_in_base_and_four_cycles_with_eco():
    job = tuple((0, address % 128) for address in range(216))
    idle = tuple([None] * 216)
    rounds = [(job, idle, idle, idle)]
    base = model.arbitrate(rounds, fill=[(0, 0, 200)], eco=False)
    assert base.fill_grants == [(216, 0, 200, 216)]
    eco = model.arbitrate(rounds, fill=[(0, 0, 200)], eco=True)
    assert eco.fill_grants == [(4, 0, 200, 4)]
    assert eco.round_dones == [216]


@pytest.mark.parametrize("dilation", [1, 2, 4])
def test_overlapped_fill(dilation):
    running = Descriptor(16, 8, 8, dilation=dilation, outputs=4, act_half=0)
    following = Descriptor(16, 8, 8, dilation=dilation, outputs=4, act_half=1)
    writes = model.fill_writes(following, 100)
    steps = model.layer_steps(running.voxels, running.rounds)

    base = model.run_layer(running, fill=writes, eco=False)
    assert base.round_dones[-1] == steps - 1
    assert len(base.fill_grants) == len(writes)

    eco = model.run_layer(running, fill=writes, eco=True)
    assert max(grant[3] for grant in eco.fill_grants) <= model.FILL_WIN_AGE
    assert [grant[1:3] for grant in eco.fill_grants] == [write[1:] for write in writes]
    if dilation != 4:
        assert max(grant[3] for grant in base.fill_grants) > model.FILL_WIN_AGE
        assert eco.fill_grants[-1][0] < base.fill_grants[-1][0]


# ECO revision: fill write age

def bank_zero_job(steps):
    return tuple((0, step % 128) for step in range(steps))


def idle_job(steps):
    return tuple([None] * steps)


def test_eco_write_refused_four_times_wins_the_next_cycle():
    rounds = [(bank_zero_job(40), idle_job(40), idle_job(40), idle_job(40))]
    trace = model.arbitrate(rounds, fill=[(10, 0, 200)], eco=True)
    for cycle in range(10, 14):
        record = trace.record_at(cycle)
        assert record.requests[model.FILL] == 0
        assert record.grant_of(0) == 0
        assert record.fill_win == 0
    record = trace.record_at(14)
    assert record.fill_win == 0b00000001
    assert record.grant_of(0) == model.FILL
    assert record.issued[0] is False
    assert trace.fill_grants == [(14, 0, 200, 4)]
    assert trace.record_at(15).steps[0] == 14
    assert trace.round_dones == [40]


def test_eco_off_keeps_the_base_behaviour():
    rounds = [(bank_zero_job(40), idle_job(40), idle_job(40), idle_job(40))]
    base = model.arbitrate(rounds, fill=[(10, 0, 200)])
    off = model.arbitrate(rounds, fill=[(10, 0, 200)], eco=False)
    assert off.records == base.records
    assert off.fill_grants == [(40, 0, 200, 30)]
    assert all(record.fill_win == 0 for record in off.records)
    assert off.round_dones == [39]


@pytest.mark.parametrize("dilation", [1, 2, 4])
def test_eco_changes_nothing_without_fill_writes(dilation):
    desc = Descriptor(8, 8, 4, dilation=dilation, outputs=4, act_half=0)
    stall = lambda cycle, generator: (cycle * 7 + generator * 3) % 11 < 3
    base = model.run_layer(desc, stall=stall, eco=False)
    eco = model.run_layer(desc, stall=stall, eco=True)
    assert eco.records == base.records


def test_eco_win_refuses_every_read_of_its_bank_and_holds_the_pointer():
    # Two generators in step never read one bank under the schedule, so the invariant checks are left out here.
    rounds = [(bank_zero_job(40), bank_zero_job(40), idle_job(40), idle_job(40))]
    trace = model.arbitrate(rounds, fill=[(10, 0, 200)], eco=True, check=False)
    assert trace.record_at(13).grant_of(0) == 1
    record = trace.record_at(14)
    assert record.requests[:2] == (0, 0)
    assert record.grant_of(0) == model.FILL
    assert record.issued[:2] == (False, False)
    # the turn stays just past generator 1, so generator 0 wins next
    assert trace.record_at(15).grant_of(0) == 0


def test_eco_back_to_back_writes_to_one_bank_each_wait_four_refusals():
    rounds = [(bank_zero_job(40), idle_job(40), idle_job(40), idle_job(40))]
    trace = model.arbitrate(rounds, fill=[(10, 0, 200), (10, 0, 201)], eco=True)
    assert trace.fill_grants == [(14, 0, 200, 4), (19, 0, 201, 4)]
    for cycle in range(15, 19):
        assert trace.record_at(cycle).grant_of(0) == 0
    assert trace.record_at(19).fill_win == 0b00000001


def test_eco_win_with_its_reader_stalled_takes_a_free_bank():
    rounds = [(bank_zero_job(40), idle_job(40), idle_job(40), idle_job(40))]
    trace = model.arbitrate(rounds, fill=[(10, 0, 200)], stall={(14, 0)}, eco=True)
    record = trace.record_at(14)
    assert record.requests[0] is None
    assert record.fill_win == 0b00000001
    assert record.grant_of(0) == model.FILL
    assert trace.fill_grants == [(14, 0, 200, 4)]


def test_eco_stall_of_the_reader_lets_the_write_in_and_clears_its_age():
    rounds = [(bank_zero_job(40), idle_job(40), idle_job(40), idle_job(40))]
    trace = model.arbitrate(rounds, fill=[(10, 0, 200), (10, 0, 201)], stall={(12, 0)}, eco=True)
    assert trace.fill_grants[0] == (12, 0, 200, 2)
    assert trace.fill_grants[1] == (17, 0, 201, 4)


def test_eco_age_carries_over_a_round_boundary():
    # the write is refused in the last two cycles of round 0 and the first two of round 1
    rounds = [
        (bank_zero_job(20), idle_job(20), idle_job(20), idle_job(20)),
        (bank_zero_job(20), idle_job(20), idle_job(20), idle_job(20)),
    ]
    trace = model.arbitrate(rounds, fill=[(18, 0, 200)], eco=True)
    assert trace.round_dones[0] == 19
    assert trace.round_starts[1] == 20
    record = trace.record_at(22)
    assert record.round_index == 1
    assert record.grant_of(0) == model.FILL
    assert record.steps[0] == 2
    assert trace.fill_grants == [(22, 0, 200, 4)]


def test_eco_win_registered_at_a_round_end_acts_in_the_next_round():
    rounds = [
        (bank_zero_job(20), idle_job(20), idle_job(20), idle_job(20)),
        (bank_zero_job(20), idle_job(20), idle_job(20), idle_job(20)),
    ]
    trace = model.arbitrate(rounds, fill=[(16, 0, 200)], eco=True)
    assert trace.round_dones[0] == 19
    record = trace.record_at(20)
    assert record.round_index == 1 and record.steps[0] == 0
    assert record.fill_win == 0b00000001
    assert record.grant_of(0) == model.FILL
    assert record.issued[0] is False


def test_eco_write_goes_ahead_of_a_read_of_its_word():
    rounds = [(bank_zero_job(40), idle_job(40), idle_job(40), idle_job(40))]
    trace = model.arbitrate(rounds, fill=[(10, 0, 14)], eco=True)
    assert trace.fill_grants == [(14, 0, 14, 4)]
    # step 14 reads word 14: refused in the win cycle, it is granted in the next one, after the write
    assert trace.record_at(14).steps[0] == 14
    assert trace.record_at(15).steps[0] == 14
    assert trace.record_at(15).grant_of(0) == 0


def test_tile_input_latency():
    desc = Descriptor(4, 4, 4, dilation=1, outputs=2, act_half=0)
    walks = model.layer_walks(desc)
    trace = model.arbitrate(model.layer_rounds(desc), stall={(7, 1)})
    arrivals = model.tile_inputs(trace, walks, 1)
    assert arrivals[0] == (3, walks[0][1][0])
    assert arrivals[7] == (11, walks[0][1][7])
    assert len(arrivals) == 2 * 27 * 8
    assert model.READ_PIPELINE["tile_input"] == 3
    assert model.READ_PIPELINE["operand"] <= model.READ_DEADLINE


# invariant checks see bad input

def good_record():
    return model.CycleRecord(
        cycle=0,
        round_index=0,
        steps=(5, 5, 5, 5),
        stalled=(False, False, False, False),
        requests=(0, 4, 1, 5, None),
        grants=((0, 0), (2, 1), (1, 4), (3, 5)),
        issued=(True, True, True, True),
        fill_win=0,
    )


def test_check_passes_good_record():
    model.check_cycle(good_record())


def test_check_fails_two_grants_on_one_bank():
    record = good_record()
    bad = model.CycleRecord(**{**record.__dict__, "requests": (0, 0, 1, 5, None), "grants": ((0, 0), (1, 0), (2, 1), (3, 5))})
    with pytest.raises(InvariantError, match="two grants"):
        model.check_cycle(bad)


def test_check_fails_in_step_reads_of_one_bank():
    record = good_record()
    bad = model.CycleRecord(**{
        **record.__dict__,
        "requests": (0, 0, 1, 5, None),
        "grants": ((0, 0), (2, 1), (3, 5)),
        "issued": (True, False, True, True),
    })
    with pytest.raises(InvariantError, match="in step"):
        model.check_cycle(bad)


def test_check_fails_advance_without_grant():
    record = good_record()
    bad = model.CycleRecord(**{**record.__dict__, "grants": ((0, 0), (2, 1), (1, 4))})
    with pytest.raises(InvariantError, match="advance"):
        model.check_cycle(bad)


def test_check_fails_base_fill_over_read():
    record = good_record()
    bad = model.CycleRecord(**{
        **record.__dict__,
        "requests": (0, 4, 1, 5, 0),
        "grants": ((model.FILL, 0), (2, 1), (1, 4), (3, 5)),
        "issued": (False, True, True, True),
    })
    with pytest.raises(InvariantError, match="fill write"):
        model.check_cycle(bad)
    model.check_cycle(model.CycleRecord(**{**bad.__dict__, "fill_win": 1}), eco=True)


def test_check_fails_repeated_step():
    desc = Descriptor(2, 2, 2, dilation=1, outputs=2, act_half=0)
    rounds = model.layer_rounds(desc)
    trace = model.arbitrate(rounds)
    model.check_issue_order(trace, rounds)
    record = trace.records[10]
    trace.records[11] = model.CycleRecord(**{**trace.records[11].__dict__, "steps": record.steps})
    with pytest.raises(InvariantError, match="in order"):
        model.check_issue_order(trace, rounds)


def test_run_without_end_fails():
    desc = Descriptor(2, 2, 2, dilation=1, outputs=2, act_half=0)
    with pytest.raises(InvariantError, match="no end"):
        model.arbitrate(model.layer_rounds(desc), stall=lambda cycle, generator: generator == 2, limit=5000)
