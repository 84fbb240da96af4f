# ----------------------------------------------------------------------------
# mantis_model.py   Bit-accurate reference model of Mantis-ECC
# ----------------------------------------------------------------------------
"""Reference model of the Mantis-ECC data path, from input packets to DSP words.

The sector and block layout follows ECMA-267, DVD-ROM, sections on the data
frame, scrambled frame and ECC block. The scrambler bit order, the decoder
failure rules, the byte flags and the concealment arithmetic are the chip's
own and are written here exactly as the RTL implements them.
"""

from dataclasses import dataclass, field

import numpy as np


# ----------------------------------------------------------------------------
# Galois field GF(2^8), p(x) = x^8 + x^4 + x^3 + x^2 + 1
# ----------------------------------------------------------------------------

PRIMITIVE_POLY = 0x11D

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]

_exp_array = np.array(EXP, dtype=np.int32)
_log_array = np.array(LOG, dtype=np.int32)

MUL_TABLE = np.zeros((256, 256), dtype=np.uint8)
MUL_TABLE[1:, 1:] = _exp_array[_log_array[1:, None] + _log_array[None, 1:]]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(exponent):
    return EXP[exponent % 255]


# polynomials as coefficient lists, lowest power first

def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x == 0:
            continue
        for j, y in enumerate(b):
            product[i + j] ^= gf_mul(x, y)
    return product


def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_degree(poly):
    for i in range(len(poly) - 1, -1, -1):
        if poly[i]:
            return i
    return -1


# ----------------------------------------------------------------------------
# Reed-Solomon codes, first consecutive root alpha^0
# ----------------------------------------------------------------------------

@dataclass
class DecodeResult:
    status: str                     # clean, corrected or failed
    erasures: int = 0
    errors: int = 0
    corrections: dict = field(default_factory=dict)
    marginal: str = ""


class ReedSolomon:
    """Shortened RS(n, n - parity) code. Array index c holds the coefficient of x^(n-1-c)."""

    def __init__(self, length, parity):
        self.length = length
        self.parity = parity
        self.data_length = length - parity

        # generator, highest power first
        generator = [1]
        for i in range(parity):
            root = gf_pow(i)
            shifted = generator + [0]
            scaled = [0] + [gf_mul(root, x) for x in generator]
            generator = [x ^ y for x, y in zip(shifted, scaled)]
        self.generator = generator

        exponents = np.array([length - 1 - c for c in range(length)])
        self.syndrome_powers = np.array(
            [[gf_pow(j * e) for e in exponents] for j in range(parity)], dtype=np.uint8)
        self.chien_powers = np.array(
            [[gf_pow(-i * e) for e in exponents] for i in range(2 * parity + 2)], dtype=np.uint8)

    def encode(self, messages):
        messages = np.atleast_2d(np.asarray(messages, dtype=np.uint8))
        remainder = np.zeros((messages.shape[0], self.parity), dtype=np.uint8)

        for i in range(self.data_length):
            feedback = messages[:, i] ^ remainder[:, 0]
            remainder[:, :-1] = remainder[:, 1:]
            remainder[:, -1] = 0
            for j in range(self.parity):
                remainder[:, j] ^= MUL_TABLE[self.generator[j + 1], feedback]

        return np.concatenate([messages, remainder], axis=1)

    def syndromes(self, words):
        words = np.atleast_2d(np.asarray(words, dtype=np.uint8))
        result = np.zeros((words.shape[0], self.parity), dtype=np.uint8)
        for j in range(self.parity):
            result[:, j] = np.bitwise_xor.reduce(MUL_TABLE[words, self.syndrome_powers[j]], axis=1)
        return result

    def _berlekamp_massey(self, syndromes, erasure_locator, erasure_count):
        # Erasure-initialized form, equal to BM on the Forney syndromes
        locator = list(erasure_locator)
        previous = list(erasure_locator)
        length = erasure_count
        shift = 1
        previous_discrepancy = 1

        for step in range(erasure_count, self.parity):
            discrepancy = 0
            for i in range(min(len(locator) - 1, step) + 1):
                discrepancy ^= gf_mul(locator[i], syndromes[step - i])

            if discrepancy == 0:
                shift += 1
                continue

            scale = gf_div(discrepancy, previous_discrepancy)
            candidate = locator + [0] * max(0, shift + len(previous) - len(locator))
            for i, coefficient in enumerate(previous):
                candidate[i + shift] ^= gf_mul(scale, coefficient)

            if 2 * length <= step + erasure_count:
                previous = locator
                length = step + 1 + erasure_count - length
                previous_discrepancy = discrepancy
                shift = 1
            else:
                shift += 1
            locator = candidate

        return locator, length

    def _chien(self, locator):
        values = np.zeros(self.length, dtype=np.uint8)
        for i, coefficient in enumerate(locator):
            if coefficient:
                values ^= MUL_TABLE[coefficient, self.chien_powers[i]]
        return [int(c) for c in np.nonzero(values == 0)[0]]

    def decode(self, word, erasures=(), syndromes=None):
        """Errors-and-erasures decode of one word. The word itself is not changed."""
        if syndromes is None:
            syndromes = self.syndromes(word)[0]
        syndromes = [int(x) for x in syndromes]

        # too many hints: errors only
        erasures = sorted(set(erasures))
        if len(erasures) > self.parity:
            erasures = []
        erasure_count = len(erasures)

        if not any(syndromes):
            return DecodeResult("clean", erasure_count)

        # erasure locator
        erasure_locator = [1]
        for c in erasures:
            erasure_locator = poly_mul(erasure_locator, [1, gf_pow(self.length - 1 - c)])

        locator, length = self._berlekamp_massey(syndromes, erasure_locator, erasure_count)
        degree = poly_degree(locator)
        roots = self._chien(locator)
        error_count = degree - erasure_count

        # A locator whose degree falls short of the register length is no
        # valid errata locator, so the decode fails even if its roots match.
        marginal = "" if degree == length else f"degree {degree} != length {length}"

        if marginal or len(roots) != degree or 2 * error_count + erasure_count > self.parity:
            return DecodeResult("failed", erasure_count, error_count, {}, marginal)

        # Forney, b = 0
        omega = poly_mul(syndromes, locator)[:self.parity]
        derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
        corrections = {}
        for c in roots:
            exponent = self.length - 1 - c
            x_inverse = gf_pow(-exponent)
            value = gf_div(gf_mul(gf_pow(exponent), poly_eval(omega, x_inverse)),
                           poly_eval(derivative, x_inverse))
            if value:
                corrections[c] = value

        # success must leave a codeword
        corrected = np.array(word, dtype=np.uint8)
        for c, value in corrections.items():
            corrected[c] ^= value
        if self.syndromes(corrected).any():
            marginal = (marginal + " " if marginal else "") + "nonzero syndromes after correction"

        return DecodeResult("corrected", erasure_count, error_count, corrections, marginal)


INNER_CODE = ReedSolomon(182, 10)
OUTER_CODE = ReedSolomon(208, 16)
IED_CODE = ReedSolomon(6, 2)


# ----------------------------------------------------------------------------
# Data sectors, scrambling and EDC
# ----------------------------------------------------------------------------

SECTORS = 16
SECTOR_BYTES = 2064
MAIN_BYTES = 2048
MAIN_OFFSET = 12
EDC_OFFSET = 2060

SCRAMBLE_PRESETS = [
    0x0001, 0x5500, 0x0002, 0x2A00, 0x0004, 0x5400, 0x0008, 0x2800,
    0x0010, 0x5000, 0x0020, 0x2001, 0x0040, 0x4002, 0x0080, 0x0005,
]


def _scramble_key(preset):
    register = preset
    key = []
    for _ in range(MAIN_BYTES):
        key.append(register & 0xFF)
        for _ in range(8):
            feedback = ((register >> 14) ^ (register >> 10)) & 1
            register = ((register << 1) | feedback) & 0x7FFF
    return np.array(key, dtype=np.uint8)


SCRAMBLE_KEYS = [_scramble_key(preset) for preset in SCRAMBLE_PRESETS]


def scramble_key(sector_number):
    return SCRAMBLE_KEYS[(sector_number >> 4) & 0xF]


EDC_POLY = 0x80000011

EDC_TABLE = []
for _byte in range(256):
    _register = _byte << 24
    for _ in range(8):
        if _register & 0x80000000:
            _register = ((_register << 1) ^ EDC_POLY) & 0xFFFFFFFF
        else:
            _register = (_register << 1) & 0xFFFFFFFF
    EDC_TABLE.append(_register)


def edc(data):
    register = 0
    for byte in data:
        register = ((register << 8) & 0xFFFFFFFF) ^ EDC_TABLE[((register >> 24) ^ int(byte)) & 0xFF]
    return register


def build_sector(sector_number, main_data, info=0x00, cpr_mai=(0,) * 6, scramble=True):
    """Returns the 2,064 bytes of a sector as stored in the block."""
    identifier = [info & 0xFF, (sector_number >> 16) & 0xFF, (sector_number >> 8) & 0xFF,
                  sector_number & 0xFF]
    ied = [int(x) for x in IED_CODE.encode(identifier)[0, 4:]]
    main = np.asarray(main_data, dtype=np.uint8)
    plain = identifier + ied + list(cpr_mai) + [int(x) for x in main]

    check = edc(plain)
    if scramble:
        main = main ^ scramble_key(sector_number)

    return np.array(identifier + ied + list(cpr_mai) + [int(x) for x in main]
                    + [(check >> shift) & 0xFF for shift in (24, 16, 8, 0)], dtype=np.uint8)


# ----------------------------------------------------------------------------
# ECC block layout and buffer map
# ----------------------------------------------------------------------------

ROWS = 208
COLUMNS = 182
DATA_COLUMNS = 172
BLOCK_BYTES = ROWS * COLUMNS


def outer_position(row):
    """Outer codeword position of a recording row."""
    sector, k = divmod(row, 13)
    return 192 + sector if k == 12 else 12 * sector + k


def recording_row(position):
    if position >= 192:
        return 13 * (position - 192) + 12
    sector, k = divmod(position, 12)
    return 13 * sector + k


OUTER_ORDER = [recording_row(j) for j in range(ROWS)]


def sector_rows(sector):
    return [13 * sector + k for k in range(12)]


def build_block(sectors):
    """Encodes 16 stored sectors into a 208 x 182 block in recording order."""
    data = np.zeros((192, DATA_COLUMNS), dtype=np.uint8)
    for s, sector in enumerate(sectors):
        data[12 * s:12 * s + 12] = np.asarray(sector, dtype=np.uint8).reshape(12, DATA_COLUMNS)

    columns = OUTER_CODE.encode(data.T).T
    rows = INNER_CODE.encode(columns)

    block = np.zeros((ROWS, COLUMNS), dtype=np.uint8)
    for position in range(ROWS):
        block[recording_row(position)] = rows[position]
    return block


def buffer_location(buffer, row, column):
    """Returns (macro, address, byte lane); lane k sits in bits [63-8k -: 8]."""
    return 5 * buffer + row % 5, (row // 5) * 23 + column // 8, column % 8


# ----------------------------------------------------------------------------
# Block decode: inner pass 1, outer pass, inner pass 2
# ----------------------------------------------------------------------------

@dataclass
class DecodedBlock:
    data: np.ndarray
    row_fail: np.ndarray
    col_fail: np.ndarray
    pass1_fail: np.ndarray
    pass1: dict
    outer: dict
    pass2: dict
    marginal: list


def decode_block(received, hints):
    data = np.array(received, dtype=np.uint8)
    hints = np.asarray(hints, dtype=bool)
    marginal = []

    # inner pass 1
    pass1 = {}
    row_fail = np.zeros(ROWS, dtype=bool)
    syndromes = INNER_CODE.syndromes(data)
    for row in range(ROWS):
        erasures = [int(c) for c in np.nonzero(hints[row])[0]]
        if not syndromes[row].any():
            pass1[row] = DecodeResult("clean", len(erasures))
            continue
        result = INNER_CODE.decode(data[row], erasures, syndromes[row])
        pass1[row] = result
        if result.marginal:
            marginal.append(f"pass 1 row {row}: {result.marginal}")
        if result.status == "failed":
            row_fail[row] = True
        for c, value in result.corrections.items():
            data[row, c] ^= value
    pass1_fail = row_fail.copy()

    # outer pass
    outer = {}
    col_fail = np.zeros(COLUMNS, dtype=bool)
    erased_positions = [outer_position(r) for r in range(ROWS) if row_fail[r]]
    ordered = data[OUTER_ORDER].T
    syndromes = OUTER_CODE.syndromes(ordered)
    for column in range(COLUMNS):
        if not syndromes[column].any():
            continue
        result = OUTER_CODE.decode(ordered[column], erased_positions, syndromes[column])
        outer[column] = result
        if result.marginal:
            marginal.append(f"outer column {column}: {result.marginal}")
        if result.status == "failed":
            col_fail[column] = True
        for position, value in result.corrections.items():
            data[recording_row(position), column] ^= value

    # inner pass 2, errors only
    pass2 = {}
    for row in np.nonzero(row_fail)[0]:
        row = int(row)
        result = INNER_CODE.decode(data[row])
        pass2[row] = result
        if result.marginal:
            marginal.append(f"pass 2 row {row}: {result.marginal}")
        if result.status != "failed":
            row_fail[row] = False
        for c, value in result.corrections.items():
            data[row, c] ^= value

    return DecodedBlock(data, row_fail, col_fail, pass1_fail, pass1, outer, pass2, marginal)


# ----------------------------------------------------------------------------
# Configuration and input packets
# ----------------------------------------------------------------------------

PACKET_BLOCK = 0xB5
PACKET_CONFIG = 0xC3

KIND_LPCM = 0
KIND_DSD = 1
KIND_COMPRESSED = 2

WIDTH_CODES = {16: 0, 20: 1, 24: 2}


@dataclass(frozen=True)
class Config:
    kind: int = KIND_LPCM
    channels: int = 2
    width: int = 16
    limit: int = 4
    descramble: bool = True

    @property
    def bytes_per_sample(self):
        return 2 if self.width == 16 else 3

    @property
    def frame(self):
        return self.channels * self.bytes_per_sample

    def payload(self):
        c1 = self.kind | ((self.channels - 1) << 2) | (WIDTH_CODES[self.width] << 5)
        return [c1, self.limit, int(self.descramble), 0x00]

    def word(self):
        """Descriptor form (config_t)."""
        return (self.kind | ((self.channels - 1) << 2) | (WIDTH_CODES[self.width] << 5)
                | (self.limit << 8) | (int(self.descramble) << 12))

    @staticmethod
    def from_payload(payload):
        """Returns the configuration, or None for an invalid packet."""
        if len(payload) != 4:
            return None
        c1, c2, c3, c4 = payload
        kind = c1 & 0x3
        channels_m1 = (c1 >> 2) & 0x7
        width_code = (c1 >> 5) & 0x3
        if kind == 3 or channels_m1 > 5 or width_code == 3 or c1 & 0x80:
            return None
        if c2 > 15 or c3 & 0xFE or c4 != 0:
            return None
        return Config(kind, channels_m1 + 1, (16, 20, 24)[width_code], c2, bool(c3 & 1))


def config_packet(config):
    return [(1, 0, PACKET_CONFIG)] + [(0, 0, byte) for byte in config.payload()]


def block_packet(received, hints, type_erase=0):
    data = np.asarray(received, dtype=np.uint8).reshape(-1)
    erase = np.asarray(hints, dtype=bool).reshape(-1)
    return [(1, type_erase, PACKET_BLOCK)] + [(0, int(e), int(d)) for d, e in zip(data, erase)]


@dataclass
class BlockPacket:
    first_index: int                # input index of row 0 byte 0
    config: Config
    discontinuity: bool
    received: np.ndarray
    hints: np.ndarray


@dataclass
class March:
    """A memory BIST march met by the input stream. The input path drops the
    bytes sent while it runs, and the march drops the last in_flight whole
    blocks, those still in a buffer or in the window when it started."""
    in_flight: int = 0
    dropped_bytes: int = 0


@dataclass
class ParseResult:
    blocks: list
    config_errors: int = 0
    discarded_blocks: int = 0
    config_error: bool = False
    march_lost_blocks: int = 0


def parse_stream(stream):
    """Splits a list of (start, erase, data) input bytes and March events into
    block packets. Indices count bytes only."""
    result = ParseResult([])
    config = Config()
    pending_discontinuity = False
    packet = None
    index = -1

    def close():
        nonlocal config, pending_discontinuity
        if packet is None:
            return
        kind = packet["kind"]
        if kind == "block":
            pending_discontinuity = True
            result.discarded_blocks += 1
        elif kind == "config":
            parsed = Config.from_payload(packet["payload"])
            if parsed is None:
                result.config_errors += 1
                result.config_error = True
            else:
                config = parsed
                result.config_error = False
        else:
            result.config_errors += 1
            result.config_error = True

    for item in stream:
        # the open packet and the blocks in flight are lost, the configuration stays
        if isinstance(item, March):
            close()
            packet = None
            lost = min(item.in_flight, len(result.blocks))
            del result.blocks[len(result.blocks) - lost:]
            result.march_lost_blocks += lost
            if lost or item.dropped_bytes:
                pending_discontinuity = True
            continue

        start, erase, byte = item
        index += 1
        if start:
            close()
            if byte == PACKET_BLOCK:
                packet = {"kind": "block", "first": index + 1, "config": config,
                          "data": [], "hints": []}
            elif byte == PACKET_CONFIG:
                packet = {"kind": "config", "payload": []}
            else:
                packet = {"kind": "other"}
            continue

        # packet-less bytes
        if packet is None:
            continue

        if packet["kind"] == "block":
            packet["data"].append(byte)
            packet["hints"].append(erase)
            if len(packet["data"]) == BLOCK_BYTES:
                result.blocks.append(BlockPacket(
                    packet["first"], packet["config"], pending_discontinuity,
                    np.array(packet["data"], dtype=np.uint8).reshape(ROWS, COLUMNS),
                    np.array(packet["hints"], dtype=bool).reshape(ROWS, COLUMNS)))
                pending_discontinuity = False
                packet = None
        # a configuration packet ends at C4, and later bytes lie outside any packet
        elif packet["kind"] == "config" and len(packet["payload"]) < 4:
            packet["payload"].append(byte)

    close()
    return result


# ----------------------------------------------------------------------------
# Readout: EDC pass, flags and headers
# ----------------------------------------------------------------------------

STATUS_EDC_FAILED = 0x80
STATUS_FLAGGED = 0x40
STATUS_FIRST = 0x20
STATUS_DISCONTINUITY = 0x10


@dataclass
class SectorView:
    sector_number: int
    edc_ok: bool
    rule_flagged: bool
    header: int
    main: np.ndarray                # descrambled when enabled
    flags: np.ndarray


def read_sectors(decoded, config, discontinuity):
    sectors = []
    for s in range(SECTORS):
        rows = sector_rows(s)
        stored = decoded.data[rows, :DATA_COLUMNS].reshape(-1)
        flags = (decoded.row_fail[rows][:, None] & decoded.col_fail[None, :DATA_COLUMNS]).reshape(-1)

        sector_number = (int(stored[1]) << 16) | (int(stored[2]) << 8) | int(stored[3])
        plain = stored.copy()
        if config.descramble:
            plain[MAIN_OFFSET:EDC_OFFSET] ^= scramble_key(sector_number)
        edc_ok = edc(plain) == 0

        # whole-sector flag when EDC alone sees the damage
        rule_flagged = bool(flags.any())
        if not edc_ok and not rule_flagged:
            flags = np.ones(SECTOR_BYTES, dtype=bool)

        status = config.kind << 2
        if not edc_ok:
            status |= STATUS_EDC_FAILED
        if rule_flagged:
            status |= STATUS_FLAGGED
        if s == 0:
            status |= STATUS_FIRST
            if discontinuity:
                status |= STATUS_DISCONTINUITY

        sectors.append(SectorView(sector_number, edc_ok, rule_flagged, (status << 24) | sector_number,
                                  plain[MAIN_OFFSET:EDC_OFFSET], flags[MAIN_OFFSET:EDC_OFFSET]))
    return sectors


# ----------------------------------------------------------------------------
# Sample assembly and concealment (LPCM)
# ----------------------------------------------------------------------------

RECIPROCALS = {m: round(65536 / m) for m in range(2, 17)}


def sector_phases(sectors, config):
    phases = []
    for s, sector in enumerate(sectors):
        if sector.edc_ok:
            phases.append((sector.sector_number * MAIN_BYTES) % config.frame)
        elif s == 0:
            phases.append(0)
        else:
            phases.append((phases[-1] + MAIN_BYTES) % config.frame)
    return phases


def assemble_samples(sectors, config):
    """Returns (samples, fragments): a sample is (channel, stream positions);
    a fragment is a list of stream positions."""
    bytes_per_sample = config.bytes_per_sample
    phases = sector_phases(sectors, config)
    samples = []
    fragments = []
    open_positions = []
    open_channel = 0
    loose = []

    for s in range(SECTORS):
        continuous = s > 0 and phases[s] == (phases[s - 1] + MAIN_BYTES) % config.frame
        if not continuous:
            for group in (open_positions, loose):
                if group:
                    fragments.append(group)
            open_positions = []
            loose = []

        for j in range(MAIN_BYTES):
            position = s * MAIN_BYTES + j
            offset = (phases[s] + j) % config.frame
            byte_index = offset % bytes_per_sample

            if byte_index == 0:
                for group in (open_positions, loose):
                    if group:
                        fragments.append(group)
                loose = []
                open_positions = [position]
                open_channel = offset // bytes_per_sample
            elif open_positions:
                open_positions.append(position)
            else:
                loose.append(position)
                continue

            if len(open_positions) == bytes_per_sample:
                samples.append((open_channel, open_positions))
                open_positions = []

    for group in (open_positions, loose):
        if group:
            fragments.append(group)
    return samples, fragments


def to_signed24(value):
    return value - (1 << 24) if value & 0x800000 else value


def sample_value(stream, positions, width):
    value = 0
    for position in positions:
        value = (value << 8) | int(stream[position])
    if width == 16:
        value <<= 8
    elif width == 20:
        value &= 0xFFFFF0
    return to_signed24(value)


def conceal_runs(values, flagged, limit, width):
    """Returns {index: replacement} for one channel, and the run counts."""
    keep_mask = {16: 0xFFFF00, 20: 0xFFFFF0, 24: 0xFFFFFF}[width]
    replacements = {}
    interpolated = 0
    muted = 0
    count = len(values)

    i = 0
    while i < count:
        if not flagged[i]:
            i += 1
            continue
        end = i
        while end < count and flagged[end]:
            end += 1
        length = end - i
        previous = values[i - 1] if i > 0 else None
        following = values[end] if end < count else None

        if length <= limit and previous is not None and following is not None:
            interpolated += 1
            for k in range(1, length + 1):
                value = previous + (((following - previous) * k * RECIPROCALS[length + 1]) >> 16)
                replacements[i + k - 1] = value & keep_mask
        else:
            muted += 1
            for k in range(length):
                replacements[i + k] = 0
        i = end

    return replacements, interpolated, muted


@dataclass
class BlockOutput:
    words: list                     # (tag, data) pairs, 16 x 513
    uncorrectable: bool
    sectors: list
    interpolated_runs: int = 0
    muted_runs: int = 0
    fragments: int = 0


def read_block(decoded, config, discontinuity=False):
    sectors = read_sectors(decoded, config, discontinuity)
    stream = np.concatenate([sector.main for sector in sectors])
    flags = np.concatenate([sector.flags for sector in sectors])
    replaced = np.zeros(len(stream), dtype=bool)
    output = BlockOutput([], bool(decoded.col_fail.any()) or not all(s.edc_ok for s in sectors),
                         sectors)

    if config.kind == KIND_LPCM:
        samples, fragments = assemble_samples(sectors, config)
        output.fragments = len(fragments)

        # flagged fragment bytes are muted
        for positions in fragments:
            for position in positions:
                if flags[position]:
                    stream[position] = 0
                    replaced[position] = True

        # per-channel sequences
        for channel in range(config.channels):
            members = [positions for ch, positions in samples if ch == channel]
            values = [sample_value(stream, positions, config.width) for positions in members]
            flagged = [bool(flags[positions].any()) for positions in members]
            replacements, interpolated, muted = conceal_runs(values, flagged, config.limit, config.width)
            output.interpolated_runs += interpolated
            output.muted_runs += muted

            for index, value in replacements.items():
                positions = members[index]
                value &= 0xFFFFFF
                for n, position in enumerate(positions):
                    stream[position] = (value >> (16 - 8 * n)) & 0xFF
                    replaced[position] = True

    # packing and tags
    for s, sector in enumerate(sectors):
        output.words.append((3, sector.header))
        for w in range(MAIN_BYTES // 4):
            base = s * MAIN_BYTES + 4 * w
            data = 0
            for n in range(4):
                data = (data << 8) | int(stream[base + n])
            if replaced[base:base + 4].any():
                tag = 2
            elif flags[base:base + 4].any():
                tag = 1
            else:
                tag = 0
            output.words.append((tag, data))

    return output


# ----------------------------------------------------------------------------
# Whole input stream
# ----------------------------------------------------------------------------

@dataclass
class StreamOutput:
    parse: ParseResult
    decoded: list
    outputs: list

    @property
    def words(self):
        return [word for output in self.outputs for word in output.words]


def run_stream(stream):
    """Expected DSP words of an input stream, with no block dropped by timing."""
    parse = parse_stream(stream)
    decoded = [decode_block(packet.received, packet.hints) for packet in parse.blocks]
    outputs = [read_block(block, packet.config, packet.discontinuity)
               for block, packet in zip(decoded, parse.blocks)]
    return StreamOutput(parse, decoded, outputs)
