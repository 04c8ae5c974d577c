# CJT reconstructor reference model

import math
from dataclasses import dataclass, field

PHASE_TURN = 4096
QUEUE_WORDS = 128
MAX_COEFFICIENTS = 16
PORTS_PER_TRP = 32
BEATS_PER_TRP = 16


def round_half_up(value):
    return math.floor(value + 0.5)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


# Amplitude table

def build_amplitude_table():
    table = []
    for reference in range(16):
        for differential in range(8):
            if reference == 0:
                table.append(0)
                continue
            # Take the exponent in quarters so that whole powers of two stay exact
            quarters = (15 - reference) + 2 * (7 - differential)
            exact = 255 * 2 ** (-quarters / 4)

            # Entries {11, 7}, {13, 6} and {15, 5} are exactly 127.5 and round up to 128
            fraction = exact - math.floor(exact)
            assert quarters % 4 == 0 or abs(fraction - 0.5) > 1e-6, (reference, differential, exact)
            table.append(round_half_up(exact))
    return table


AMPLITUDE = build_amplitude_table()


def amplitude(reference, differential):
    return AMPLITUDE[8 * reference + differential]


# Octant sine and cosine table

def build_octant_table():
    sine = []
    cosine = []
    for a in range(513):
        angle = 2 * math.pi * a / PHASE_TURN
        sine.append(round_half_away(511 * math.sin(angle)))
        cosine.append(round_half_away(511 * math.cos(angle)))
    return sine, cosine


OCTANT_SINE, OCTANT_COSINE = build_octant_table()


def sincos(theta):
    """Cosine and sine of a 12-bit phase, folded from the octant table."""
    theta %= PHASE_TURN
    octant = theta >> 9
    residue = theta & 0x1FF
    a = residue if octant % 2 == 0 else 512 - residue
    s = OCTANT_SINE[a]
    c = OCTANT_COSINE[a]
    folded = {
        0: (c, s),
        1: (s, c),
        2: (-s, c),
        3: (-c, s),
        4: (-c, -s),
        5: (-s, -c),
        6: (s, -c),
        7: (c, -s),
    }
    return folded[octant]


def check_fold():
    for theta in range(PHASE_TURN):
        angle = 2 * math.pi * theta / PHASE_TURN
        direct = (round_half_away(511 * math.cos(angle)), round_half_away(511 * math.sin(angle)))
        assert sincos(theta) == direct, (theta, sincos(theta), direct)


check_fold()


# Reciprocal square root seed

def build_seed_table():
    seeds = []
    for index in range(16, 64):
        seed = round_half_up(65536 / math.sqrt((index + 0.5) / 64))

        # Confirm the rounding exactly: seed^2 brackets 65536^2 * 64 / (index + 0.5)
        target_num = 65536 * 65536 * 64 * 2
        target_den = 2 * index + 1
        low = (2 * seed - 1) ** 2 * target_den
        high = (2 * seed + 1) ** 2 * target_den
        assert low < 4 * target_num < high, index
        assert seed < 2 ** 18
        seeds.append(seed)
    return seeds


RSQRT_SEED = build_seed_table()


def rsqrt(power):
    """Return (Y, sh) for a 40-bit power greater than zero."""
    assert 0 < power < 2 ** 40
    zeros = 40 - power.bit_length()
    shift = zeros & ~1
    x = (power << shift) >> 22
    assert 2 ** 16 <= x < 2 ** 18
    y = RSQRT_SEED[(x >> 12) - 16]
    for _ in range(2):
        t1 = (y * y) >> 16
        t2 = (x * t1) >> 18
        t3 = 196608 - t2 if t2 <= 196608 else 0
        y = min((y * t3) >> 17, 262143)
    return y, shift


def scale_port(value, y, shift):
    s = 25 - shift // 2
    scaled = (value * y + (1 << (s - 1))) >> s
    return max(-2048, min(2047, scaled))


# Phases

def basis_phase(phase_code, delay, subband, basis_index, n3):
    frequency = (PHASE_TURN * subband * (basis_index + delay) + n3 // 2) // n3
    return (256 * phase_code + frequency) % PHASE_TURN


def spatial_phase(n1, n2, l, m):
    return 256 * ((n1 * l + n2 * m) % 16)


# Configuration

@dataclass
class Config:
    enable: int = 1
    num_trp_m1: int = 3
    num_subbands: int = 19
    n3: int = 19

    @property
    def trps(self):
        return self.num_trp_m1 + 1

    def in_range(self):
        return 1 <= self.num_subbands <= 19 and 1 <= self.n3 <= 38

    def register(self):
        return (self.num_trp_m1 & 3) | (self.num_subbands & 0x1F) << 8 | (self.n3 & 0x3F) << 16


# Report fields

@dataclass
class LayerFields:
    basis: list
    bitmap: int
    strongest: int
    reference: int
    # (differential code, phase code) for each set bit except the strongest, in increasing order
    coefficients: list

    def positions(self):
        return [b for b in range(32) if self.bitmap >> b & 1]


@dataclass
class TrpFields:
    delay: int
    phase: int
    beams: list
    layers: list = field(default_factory=list)


@dataclass
class Report:
    layers: int
    trps: list


@dataclass
class Coefficient:
    polarization: int
    beam: int
    basis: int
    amplitude: int
    phase_code: int


class Malformed(Exception):
    pass


# Packing

def report_fields(report):
    fields = [(report.layers, 2)]
    for trp in report.trps:
        fields.append((trp.delay, 4))
        fields.append((trp.phase, 4))
        for l, m in trp.beams:
            fields.append((l, 4))
            fields.append((m, 4))
        for layer in trp.layers:
            for k in layer.basis:
                fields.append((k, 6))
            fields.append((layer.bitmap, 32))
            fields.append((layer.strongest, 5))
            fields.append((layer.reference, 4))
            for differential, phase in layer.coefficients:
                fields.append((differential, 3))
                fields.append((phase, 4))
    return fields


def pack_fields(fields):
    stream = 0
    length = 0
    for value, width in fields:
        assert 0 <= value < 1 << width, (value, width)
        stream |= value << length
        length += width
    count = (length + 63) // 64
    words = [(stream >> (64 * i)) & (2 ** 64 - 1) for i in range(count)]
    return words, length


def pack_report(report):
    words, _ = pack_fields(report_fields(report))
    return words


# Parsing

class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def take(self, width):
        if self.position + width > 64 * len(self.words):
            raise Malformed("report shorter than its fields")
        value = 0
        for i in range(width):
            bit = self.position + i
            value |= (self.words[bit // 64] >> (bit % 64) & 1) << i
        self.position += width
        return value


def parse_report(words, config):
    """Parse the words of one framed report; raise Malformed on every rejected case."""
    if not config.in_range():
        raise Malformed("configuration out of range")
    reader = BitReader(words)
    layers = reader.take(2)
    if layers not in (1, 2):
        raise Malformed("layers out of range")
    trps = []
    for _ in range(config.trps):
        delay = reader.take(4)
        phase = reader.take(4)
        beams = []
        for _ in range(4):
            l = reader.take(4)
            m = reader.take(4)
            beams.append((l, m))
        trp = TrpFields(delay, phase, beams)
        for _ in range(layers):
            basis = [reader.take(6) for _ in range(4)]
            if any(k >= config.n3 for k in basis):
                raise Malformed("basis index not below N3")
            bitmap = reader.take(32)
            count = bin(bitmap).count("1")
            if count > MAX_COEFFICIENTS:
                raise Malformed("more than 16 coefficients")
            strongest = reader.take(5)
            if not bitmap >> strongest & 1:
                raise Malformed("strongest coefficient not in the bitmap")
            reference = reader.take(4)
            coefficients = []
            for _ in range(count - 1):
                differential = reader.take(3)
                code = reader.take(4)
                coefficients.append((differential, code))
            trp.layers.append(LayerFields(basis, bitmap, strongest, reference, coefficients))
        trps.append(trp)
    expected = (reader.position + 63) // 64
    if expected != len(words):
        raise Malformed("report_last on word %d, expected word %d" % (len(words) - 1, expected - 1))
    return Report(layers, trps)


# Reconstruction

def expand_layer(layer):
    strongest_pol = layer.strongest >> 4
    others = iter(layer.coefficients)
    result = []
    for b in layer.positions():
        pol = b >> 4
        if b == layer.strongest:
            amp = 255
            code = 0
        else:
            differential, code = next(others)
            reference = 15 if pol == strongest_pol else layer.reference
            amp = amplitude(reference, differential)
        result.append(Coefficient(pol, (b >> 2) & 3, b & 3, amp, code))
    return result


def port_value(trp, layer, coefficients, n, subband, pol, q, config):
    n1 = q & 3
    n2 = q >> 2
    sum_i = 0
    sum_q = 0
    for coefficient in coefficients:
        if coefficient.polarization != pol:
            continue
        l, m = trp.beams[coefficient.beam]
        frequency = basis_phase(trp.phase, trp.delay, subband, layer.basis[coefficient.basis], config.n3)
        theta = (spatial_phase(n1, n2, l, m) + 256 * coefficient.phase_code + frequency) % PHASE_TURN
        cosine, sine = sincos(theta)
        sum_i += coefficient.amplitude * cosine
        sum_q += coefficient.amplitude * sine
    assert -2 ** 21 <= sum_i < 2 ** 21 and -2 ** 21 <= sum_q < 2 ** 21
    port_i = (sum_i + 32) >> 6
    port_q = (sum_q + 32) >> 6
    assert -2 ** 15 <= port_i < 2 ** 15 and -2 ** 15 <= port_q < 2 ** 15
    return port_i, port_q


@dataclass
class Reconstruction:
    beats: list
    zero_power: bool
    powers: list
    largest_output: int


def pack_beat(ports, subband, layer, trp, pair):
    (i0, q0), (i1, q1) = ports
    word = (i0 & 0xFFF) | (q0 & 0xFFF) << 12 | (i1 & 0xFFF) << 24 | (q1 & 0xFFF) << 36
    word |= subband << 48 | layer << 53 | trp << 54 | pair << 56
    return word


def reconstruct(report, config):
    """Output beats of a well-formed report, as (data, last) pairs."""
    expanded = [[expand_layer(layer) for layer in trp.layers] for trp in report.trps]
    beats = []
    zero_power = False
    powers = []
    largest = 0
    for t in range(config.num_subbands):
        for v in range(report.layers):
            ports = []
            power = 0
            for n, trp in enumerate(report.trps):
                trp_ports = []
                for p in range(PORTS_PER_TRP):
                    value = port_value(trp, trp.layers[v], expanded[n][v], n, t, p >> 4, p & 15, config)
                    power += value[0] ** 2 + value[1] ** 2
                    trp_ports.append(value)
                ports.append(trp_ports)
            assert power < 2 ** 40
            powers.append(power)
            if power == 0:
                zero_power = True
                scaled = [[(0, 0)] * PORTS_PER_TRP for _ in report.trps]
            else:
                y, shift = rsqrt(power)
                scaled = [[(scale_port(i, y, shift), scale_port(q, y, shift)) for i, q in trp_ports]
                          for trp_ports in ports]
            for n, trp_ports in enumerate(scaled):
                for j in range(BEATS_PER_TRP):
                    pair = trp_ports[2 * j:2 * j + 2]
                    largest = max(largest, *(abs(x) for port in pair for x in port))
                    beats.append(pack_beat(pair, t, v, n, j))
    flagged = [(data, 0) for data in beats]
    if flagged:
        flagged[-1] = (beats[-1], 1)
    return Reconstruction(flagged, zero_power, powers, largest)


# Framing of the report stream

@dataclass
class Received:
    kind: str          # "report" or "discard"
    words: list
    start: int         # stream index of the first word
    end: int           # stream index of the word that closed it
    overflow: bool = False
    interrupted: bool = False


def frame_stream(stream):
    """Split (data, first, last) words into framed reports and discarded words."""
    received = []
    current = None
    for index, (data, first, last) in enumerate(stream):
        if first:
            if current is not None:
                current.interrupted = True
                current.end = index
                received.append(current)
            current = Received("report", [data], index, index)
        elif current is None:
            received.append(Received("discard", [data], index, index))
            continue
        elif len(current.words) < QUEUE_WORDS:
            current.words.append(data)
        else:
            current.overflow = True
        if last:
            current.end = index
            received.append(current)
            current = None
    return received, current


def outcome(received, config):
    """Return (beats, malformed reason or None, reconstruction) for one framed report."""
    if received.interrupted:
        return [], "report_first before report_last", None
    if received.overflow:
        return [], "longer than the queue", None
    try:
        report = parse_report(received.words, config)
    except Malformed as reason:
        return [], str(reason), None
    result = reconstruct(report, config)
    return result.beats, None, result


# Self-check

def self_check():
    assert len(AMPLITUDE) == 128 and AMPLITUDE[8 * 15 + 7] == 255
    assert OCTANT_SINE[512] == OCTANT_COSINE[512] == 361
    assert len(RSQRT_SEED) == 48
    for power in (1, 2, 3, 1000, 2 ** 22, 2 ** 30 + 12345, 2 ** 39 - 1):
        y, shift = rsqrt(power)
        ideal = 2 ** 25 / math.sqrt(((power << shift) >> 22))
        assert abs(y - ideal) / ideal < 1e-3, (power, y, ideal)
    print("model self-check passed: amplitude, octant fold over 4096 phases, rsqrt seeds")


if __name__ == "__main__":
    self_check()
