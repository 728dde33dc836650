import sys
from collections import deque
from dataclasses import dataclass, field

import numpy as np

TAPS = 27
CHANNELS = 16
MIN_SWEEP = 8
BANKS = 8
BANK_WORDS = 256
HALF_WORDS = 128
GENERATORS = 4
FILL = 4
FILL_WIN_AGE = 4
PEAK_MACS = 128
WEIGHT_WORDS = 108

# workload overheads
FILL_COMPLETION_AND_START = 30
WEIGHT_PREFETCH = 8
ROUND_CHANGE = 0
DRAIN = 20
RESULT_BOUND = 80

# Each stage does its work in the cycle given, counted from the grant, and its
# register loads at the clock edge that ends that cycle.
READ_PIPELINE = {
    "grant": 0,
    "bank_address": 1,
    "read_and_crossbar": 2,
    "tile_input": 3,
    "operand": 4,
}
READ_DEADLINE = 6


class InvariantError(AssertionError):
    pass


@dataclass(frozen=True)
class Descriptor:
    x: int
    y: int
    z: int
    dilation: int = 1
    outputs: int = 4
    act_half: int = 2
    weight_half: int = 0
    multipliers: tuple = (1, 1, 1, 1)
    shifts: tuple = (0, 0, 0, 0)

    @property
    def extents(self):
        return self.x // 2, self.y // 2, self.z // 2

    @property
    def voxels(self):
        u, v, w = self.extents
        return u * v * w

    @property
    def rounds(self):
        return 4 if self.outputs == 4 else 2

    @property
    def base(self):
        return HALF_WORDS if self.act_half == 1 else 0

    def legal(self):
        for extent in (self.x, self.y, self.z):
            if extent % 2 or not 2 <= extent <= 32:
                return False
        if self.dilation not in (1, 2, 4):
            return False
        if self.outputs not in (2, 4):
            return False
        if self.act_half not in (0, 1, 2) or self.weight_half not in (0, 1):
            return False
        if self.voxels > (BANK_WORDS if self.act_half == 2 else HALF_WORDS):
            return False
        if len(self.multipliers) != 4 or len(self.shifts) != 4:
            return False
        if any(not 0 <= m <= 0xFFFF for m in self.multipliers):
            return False
        return all(0 <= s <= 31 for s in self.shifts)


def require_legal(descriptor):
    if not descriptor.legal():
        raise ValueError(f"illegal descriptor {descriptor}")


# taps and classes

def tap_offset(tap):
    return tap % 3 - 1, tap // 3 % 3 - 1, tap // 9 - 1


def tap_number(dx, dy, dz):
    return 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)


def parity_class(x, y, z):
    return 4 * (z % 2) + 2 * (y % 2) + (x % 2)


def tap_mask(tap):
    dx, dy, dz = tap_offset(tap)
    return (dx != 0) | (dy != 0) << 1 | (dz != 0) << 2


# Generator g feeds tile g, so the classes of a round are listed in tile order.
def round_classes(outputs, round_index):
    r = round_index
    if outputs == 4:
        return r, r + 4, (r + 1) % 4, 4 + (r + 1) % 4
    return 2 * r, 2 * r + 4, 2 * r + 1, 2 * r + 5


def output_pair(outputs, tile):
    return tile // 2 if outputs == 4 else 0


# bank mapping

def phase_extents(extents, phase):
    return tuple((extent + 1 - (phase >> axis & 1)) // 2 for axis, extent in enumerate(extents))


def phase_base(extents, phase):
    total = 0
    for q in range(phase):
        uq, vq, wq = phase_extents(extents, q)
        total += uq * vq * wq
    return total


def word_offset(descriptor, x, y, z):
    u_extent, v_extent, _ = descriptor.extents
    u, v, w = x // 2, y // 2, z // 2
    if descriptor.dilation != 4:
        return u + u_extent * (v + v_extent * w)
    phase = (u % 2) + 2 * (v % 2) + 4 * (w % 2)
    uq, vq, _ = phase_extents(descriptor.extents, phase)
    return phase_base(descriptor.extents, phase) + u // 2 + uq * (v // 2 + vq * (w // 2))


def bank_address(descriptor, x, y, z):
    return parity_class(x, y, z), descriptor.base + word_offset(descriptor, x, y, z)


def class_voxels(descriptor, cls):
    # voxels of a class in word-address order
    u_extent, v_extent, w_extent = descriptor.extents
    voxels = [None] * descriptor.voxels
    for w in range(w_extent):
        for v in range(v_extent):
            for u in range(u_extent):
                x = 2 * u + (cls & 1)
                y = 2 * v + (cls >> 1 & 1)
                z = 2 * w + (cls >> 2)
                voxels[word_offset(descriptor, x, y, z)] = (x, y, z)
    return voxels


def voxel_at(descriptor, cls, offset):
    return class_voxels(descriptor, cls)[offset]


def in_slab(descriptor, x, y, z):
    return 0 <= x < descriptor.x and 0 <= y < descriptor.y and 0 <= z < descriptor.z


# generator walk

@dataclass(frozen=True)
class Step:
    tap: int
    voxel: int
    pad: bool
    first: bool
    read: tuple = None


def sweep_steps(voxels):
    return max(voxels, MIN_SWEEP)


def generator_walk(descriptor, cls):
    voxels = class_voxels(descriptor, cls)
    length = sweep_steps(len(voxels))
    d = descriptor.dilation
    steps = []
    for tap in range(TAPS):
        dx, dy, dz = tap_offset(tap)
        for step in range(length):
            if step >= len(voxels):
                steps.append(Step(tap, step, True, step == 0))
                continue
            x, y, z = voxels[step]
            source = x + d * dx, y + d * dy, z + d * dz
            read = bank_address(descriptor, *source) if in_slab(descriptor, *source) else None
            steps.append(Step(tap, step, False, step == 0, read))
    return steps


def layer_walks(descriptor):
    require_legal(descriptor)
    return [
        tuple(generator_walk(descriptor, cls) for cls in round_classes(descriptor.outputs, r))
        for r in range(descriptor.rounds)
    ]


def layer_rounds(descriptor):
    return [tuple(tuple(step.read for step in walk) for walk in walks) for walks in layer_walks(descriptor)]


# cycle counts

def layer_steps(voxels, rounds):
    return TAPS * sweep_steps(voxels) * rounds


# Every tap of every voxel counts as a MAC, whether its source lies in the slab or not.
def layer_macs(descriptor):
    return descriptor.x * descriptor.y * descriptor.z * TAPS * CHANNELS * descriptor.outputs


WORKLOAD = Descriptor(16, 16, 8, dilation=2, outputs=4, act_half=2)


def workload_prediction(descriptor=WORKLOAD):
    # The count runs from the first activation beat to the last result beat,
    # both included. The fill cannot overlap a slab that takes both halves.
    fill = descriptor.x * descriptor.y * descriptor.z
    steps = layer_steps(descriptor.voxels, descriptor.rounds)
    overhead = FILL_COMPLETION_AND_START + WEIGHT_PREFETCH + ROUND_CHANGE + DRAIN
    cycles = fill + overhead + steps
    bound = fill + steps + RESULT_BOUND
    macs = layer_macs(descriptor)
    return {
        "macs": macs,
        "fill": fill,
        "steps": steps,
        "overhead": overhead,
        "cycles": cycles,
        "macs_per_cycle": macs / cycles,
        "bound_cycles": bound,
        "bound_macs_per_cycle": macs / bound,
    }


# requantization

def requantize(acc, multiplier, shift):
    if not -(1 << 31) <= acc < 1 << 31:
        raise ValueError(f"accumulator {acc} exceeds 32 bits")
    if not 0 <= multiplier <= 0xFFFF or not 0 <= shift <= 31:
        raise ValueError(f"multiplier {multiplier} or shift {shift} out of range")
    rounding = 1 << (shift - 1) if shift else 0

    # Any 32-bit accumulator times a 16-bit multiplier plus the rounding term
    # fits the 48-bit signed product, so the sum is taken without a wrap.
    total = acc * multiplier + rounding
    assert -(1 << 47) <= total < 1 << 47
    return max(-128, min(127, total >> shift))


# streams

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= to_unsigned(int(value), 8) << (8 * i)
    return word


def unpack_bytes(word, count):
    values = []
    for i in range(count):
        byte = word >> (8 * i) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def activation_beats(slab):
    slab = np.asarray(slab)
    x_extent, y_extent, z_extent, _ = slab.shape
    beats = []
    for z in range(z_extent):
        for y in range(y_extent):
            for x in range(x_extent):
                beats.append(pack_bytes(slab[x, y, z]))
    return [(beat, i == len(beats) - 1) for i, beat in enumerate(beats)]


def weight_beats(weights):
    weights = np.asarray(weights)
    outputs = weights.shape[0]
    beats = []
    for pair in range(outputs // 2):
        for tap in range(TAPS):
            for k in range(4):
                channel = 2 * pair + k // 2
                first = 8 * (k % 2)
                beats.append(pack_bytes(weights[channel, tap, first:first + 8]))
    return [(beat, i == len(beats) - 1) for i, beat in enumerate(beats)]


def weights_from_beats(beats, outputs):
    weights = np.zeros((outputs, TAPS, CHANNELS), dtype=np.int64)
    for i, (beat, _) in enumerate(beats):
        pair, tap, k = i // WEIGHT_WORDS, i % WEIGHT_WORDS // 4, i % 4
        first = 8 * (k % 2)
        weights[2 * pair + k // 2, tap, first:first + 8] = unpack_bytes(beat, 8)
    return weights


def check_operands(slab, weights, descriptor):
    require_legal(descriptor)
    slab = np.asarray(slab, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    if slab.shape != (descriptor.x, descriptor.y, descriptor.z, CHANNELS):
        raise ValueError(f"slab shape {slab.shape} does not match {descriptor}")
    if weights.shape != (descriptor.outputs, TAPS, CHANNELS):
        raise ValueError(f"weight shape {weights.shape} does not match {descriptor}")
    for array in (slab, weights):
        if array.size and (array.min() < -128 or array.max() > 127):
            raise ValueError("operand outside INT8")
    return slab, weights


# convolution

def convolve(slab, weights, dilation):
    slab = np.asarray(slab, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    x_extent, y_extent, z_extent, _ = slab.shape
    d = dilation
    padded = np.zeros((x_extent + 2 * d, y_extent + 2 * d, z_extent + 2 * d, CHANNELS), dtype=np.int64)
    padded[d:d + x_extent, d:d + y_extent, d:d + z_extent] = slab
    acc = np.zeros((x_extent, y_extent, z_extent, weights.shape[0]), dtype=np.int64)
    for tap in range(TAPS):
        dx, dy, dz = tap_offset(tap)
        x0, y0, z0 = d + d * dx, d + d * dy, d + d * dz
        window = padded[x0:x0 + x_extent, y0:y0 + y_extent, z0:z0 + z_extent]
        acc += window @ weights[:, tap, :].T
    return acc


def form_beats(results, descriptor):
    # results[g][r] is tile g's list of (channel 2p, channel 2p + 1) pairs in round r
    beats = []
    for r in range(descriptor.rounds):
        for k in range(descriptor.voxels):
            values = []
            for g in range(GENERATORS):
                values.extend(results[g][r][k])
            beats.append(pack_bytes(values))
    return [(beat, i == len(beats) - 1) for i, beat in enumerate(beats)]


def result_stream(slab, weights, descriptor):
    slab, weights = check_operands(slab, weights, descriptor)
    acc = convolve(slab, weights, descriptor.dilation)
    results = [[None] * descriptor.rounds for _ in range(GENERATORS)]
    for r in range(descriptor.rounds):
        for g, cls in enumerate(round_classes(descriptor.outputs, r)):
            pair = output_pair(descriptor.outputs, g)
            pairs = []
            for x, y, z in class_voxels(descriptor, cls):
                pairs.append(tuple(
                    requantize(int(acc[x, y, z, channel]), descriptor.multipliers[channel], descriptor.shifts[channel])
                    for channel in (2 * pair, 2 * pair + 1)
                ))
            results[g][r] = pairs
    return form_beats(results, descriptor)


def fill_banks(slab, descriptor):
    banks = np.zeros((BANKS, BANK_WORDS, CHANNELS), dtype=np.int64)
    x_extent, y_extent = descriptor.x, descriptor.y
    for index, (beat, _) in enumerate(activation_beats(slab)):
        x = index % x_extent
        y = index // x_extent % y_extent
        z = index // (x_extent * y_extent)
        bank, address = bank_address(descriptor, x, y, z)
        banks[bank, address] = unpack_bytes(beat, CHANNELS)
    return banks


def load_weight_buffers(weights, descriptor):
    buffers = np.zeros((GENERATORS, BANK_WORDS, 8), dtype=np.int64)
    for i, (beat, _) in enumerate(weight_beats(weights)):
        pair, word = i // WEIGHT_WORDS, i % WEIGHT_WORDS
        for tile in range(GENERATORS):
            if output_pair(descriptor.outputs, tile) == pair:
                buffers[tile, HALF_WORDS * descriptor.weight_half + word] = unpack_bytes(beat, 8)
    return buffers


def datapath_result_stream(slab, weights, descriptor):
    slab, weights = check_operands(slab, weights, descriptor)
    banks = fill_banks(slab, descriptor)
    buffers = load_weight_buffers(weights, descriptor)
    weight_base = HALF_WORDS * descriptor.weight_half
    results = [[None] * descriptor.rounds for _ in range(GENERATORS)]
    for r, walks in enumerate(layer_walks(descriptor)):
        for g, walk in enumerate(walks):
            pair = output_pair(descriptor.outputs, g)
            sums = np.zeros((descriptor.voxels, 2), dtype=np.int64)
            for step in walk:
                if step.pad or step.read is None:
                    continue
                word = banks[step.read]
                for k in range(4):
                    first = 8 * (k % 2)
                    sums[step.voxel, k // 2] += int(buffers[g, weight_base + 4 * step.tap + k] @ word[first:first + 8])
            channels = (2 * pair, 2 * pair + 1)
            results[g][r] = [
                tuple(requantize(int(sums[v, j]), descriptor.multipliers[c], descriptor.shifts[c]) for j, c in enumerate(channels))
                for v in range(descriptor.voxels)
            ]
    return form_beats(results, descriptor)


# arbitration loop

@dataclass(frozen=True)
class CycleRecord:
    cycle: int
    round_index: int
    steps: tuple
    stalled: tuple
    requests: tuple
    grants: tuple
    issued: tuple
    fill_win: int

    def grant_of(self, bank):
        for requester, granted_bank in self.grants:
            if granted_bank == bank:
                return requester
        return None


@dataclass
class ArbitrationTrace:
    records: list = field(default_factory=list)
    round_starts: list = field(default_factory=list)
    round_dones: list = field(default_factory=list)
    fill_grants: list = field(default_factory=list)

    def record_at(self, cycle):
        return self.records[cycle - self.records[0].cycle]

    def issue_cycles(self, generator):
        return [(record.cycle, record.round_index, record.steps[generator]) for record in self.records if record.issued[generator]]


def stall_function(stall):
    if stall is None:
        return lambda cycle, generator: False
    if callable(stall):
        return stall
    stalls = set(stall)
    return lambda cycle, generator: (cycle, generator) in stalls


def check_cycle(record, eco=False):
    banks = [bank for _, bank in record.grants]
    if len(banks) != len(set(banks)):
        raise InvariantError(f"cycle {record.cycle}: two grants on one bank {record.grants}")
    for requester, bank in record.grants:
        if record.requests[requester] != bank:
            raise InvariantError(f"cycle {record.cycle}: requester {requester} granted bank {bank} it did not request")
        readers = [g for g in range(GENERATORS) if record.requests[g] == bank]
        if requester == FILL and readers and not (eco and record.fill_win >> bank & 1):
            raise InvariantError(f"cycle {record.cycle}: fill write granted bank {bank} wanted by reads")

    # The generators are in step when none is stalled and all four present
    # the same step of the round.
    presenting = [record.steps[g] for g in range(GENERATORS) if not record.stalled[g]]
    if len(presenting) == GENERATORS and None not in presenting and len(set(presenting)) == 1:
        reads = [bank for bank in record.requests[:GENERATORS] if bank is not None]
        if len(reads) != len(set(reads)):
            raise InvariantError(f"cycle {record.cycle}: generators in step read one bank {record.requests}")

    granted = {requester for requester, _ in record.grants}
    for g in range(GENERATORS):
        expect = (
            record.steps[g] is not None
            and not record.stalled[g]
            and (record.requests[g] is None or g in granted)
        )
        if record.issued[g] != expect:
            raise InvariantError(f"cycle {record.cycle}: generator {g} advance does not follow its grant")


def check_issue_order(trace, rounds):
    for g in range(GENERATORS):
        issued = {}
        for _, round_index, step in trace.issue_cycles(g):
            issued.setdefault(round_index, []).append(step)
        for round_index, jobs in enumerate(rounds):
            expected = list(range(len(jobs[g])))
            if issued.get(round_index, []) != expected:
                raise InvariantError(f"generator {g} round {round_index}: steps not issued once and in order")
        if set(issued) - set(range(len(rounds))):
            raise InvariantError(f"generator {g}: steps issued outside the layer's rounds")


def arbitrate(rounds, fill=(), stall=None, eco=False, start=0, limit=1_000_000, check=True):
    # A job holds (bank, address) for each step that reads and None for each
    # step that does not. A fill write is (arrival cycle, bank, address).

    # Fill writes join the queue at their arrival cycle with no depth limit,
    # so fill_ready back-pressure belongs to whoever builds the arrivals. The
    # stall bit is taken as the loop sees it in the cycle, after the port
    # register.
    stalled_at = stall_function(stall)
    pending = deque(sorted(fill, key=lambda write: write[0]))
    queue = deque()
    # Pointers start at generator 0 and carry over from round to round.
    pointers = [0] * BANKS
    counters = [0] * GENERATORS
    round_index = 0
    fill_age = 0
    fill_win = 0
    trace = ArbitrationTrace()
    if rounds:
        trace.round_starts.append(start)
    cycle = 0

    while round_index < len(rounds) or pending or queue:
        if cycle >= limit:
            raise InvariantError(f"no end after {limit} cycles")
        while pending and pending[0][0] <= cycle:
            queue.append(pending.popleft())

        # requests
        active = round_index < len(rounds) and cycle >= start
        jobs = rounds[round_index] if active else None
        steps = [None] * GENERATORS
        stalled = [False] * GENERATORS
        requests = [None] * (GENERATORS + 1)
        for g in range(GENERATORS):
            if active and counters[g] < len(jobs[g]):
                steps[g] = counters[g]
                stalled[g] = bool(stalled_at(cycle, g))
                read = jobs[g][counters[g]]
                if not stalled[g] and read is not None:
                    requests[g] = read[0]
        head = queue[0] if queue else None
        if head is not None:
            requests[FILL] = head[1]

        # grants
        grants = []
        for bank in range(BANKS):
            readers = [g for g in range(GENERATORS) if requests[g] == bank]
            if fill_win >> bank & 1:
                if requests[FILL] != bank:
                    raise InvariantError(f"cycle {cycle}: fill win on bank {bank} without its write")
                grants.append((FILL, bank))
            elif readers:
                # The pointer moves on every read grant, contended or not, and
                # stays put in a cycle that the fill write wins.
                order = [(pointers[bank] + i) % GENERATORS for i in range(GENERATORS)]
                winner = next(g for g in order if g in readers)
                pointers[bank] = (winner + 1) % GENERATORS
                grants.append((winner, bank))
            elif requests[FILL] == bank:
                grants.append((FILL, bank))
        granted = {requester for requester, _ in grants}
        issued = tuple(
            steps[g] is not None and not stalled[g] and (requests[g] is None or g in granted)
            for g in range(GENERATORS)
        )

        # fill writer
        # The age counts refusals of the write at the head of the queue. The
        # fourth refusal registers the win, so the write takes its bank in the
        # next cycle whatever the reads want.
        next_win = 0
        if head is not None:
            if FILL in granted:
                queue.popleft()
                trace.fill_grants.append((cycle, head[1], head[2], fill_age))
                fill_age = 0
            else:
                fill_age += 1
                if eco and fill_age == FILL_WIN_AGE:
                    next_win = 1 << head[1]

        record = CycleRecord(
            cycle,
            round_index if active else None,
            tuple(steps),
            tuple(stalled),
            tuple(requests),
            tuple(grants),
            issued,
            fill_win,
        )
        if check:
            check_cycle(record, eco)
        trace.records.append(record)

        # advance and round barrier
        for g in range(GENERATORS):
            if issued[g]:
                counters[g] += 1
        # The first round starts at cycle start and each later one in the
        # cycle after the last generator issues its final step.
        if active and all(counters[g] >= len(jobs[g]) for g in range(GENERATORS)):
            trace.round_dones.append(cycle)
            round_index += 1
            counters = [0] * GENERATORS
            if round_index < len(rounds):
                trace.round_starts.append(cycle + 1)
        fill_win = next_win
        cycle += 1

    if check:
        check_issue_order(trace, rounds)
    return trace


def fill_writes(descriptor, first_cycle=0):
    writes = []
    index = 0
    for z in range(descriptor.z):
        for y in range(descriptor.y):
            for x in range(descriptor.x):
                bank, address = bank_address(descriptor, x, y, z)
                writes.append((first_cycle + index, bank, address))
                index += 1
    return writes


def run_layer(descriptor, fill=(), stall=None, eco=False, start=0):
    return arbitrate(layer_rounds(descriptor), fill, stall, eco, start)


def tile_inputs(trace, walks_of_rounds, tile):
    # Steps without a read reach the tile with the same latency as reads.
    arrivals = []
    for cycle, round_index, step in trace.issue_cycles(tile):
        arrivals.append((cycle + READ_PIPELINE["tile_input"], walks_of_rounds[round_index][tile][step]))
    return arrivals


def main(arguments):
    if arguments != ["workload"]:
        print("usage: dce_model.py workload", file=sys.stderr)
        return 2
    figures = workload_prediction()
    workload = WORKLOAD
    print(f"workload {workload.x}x{workload.y}x{workload.z} dilation {workload.dilation} outputs {workload.outputs}")
    print(f"macs {figures['macs']}")
    print(f"fill_cycles {figures['fill']}")
    print(f"step_cycles {figures['steps']}")
    print(f"overhead_cycles {figures['overhead']}")
    print(f"predicted_cycles {figures['cycles']}")
    print(f"predicted_macs_per_cycle {figures['macs_per_cycle']:.2f}")
    print(f"bound_cycles {figures['bound_cycles']}")
    print(f"bound_macs_per_cycle {figures['bound_macs_per_cycle']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
