#!/usr/bin/env python3
# Slice reference model
import pathlib
import sys

import numpy as np

from reciprocal_table import FRACTION_BITS, SEGMENT_BITS, differences, second_order

ANTENNAS = 32
BEAMS = 8
MAX_RBS = 35
BINS = 12
RBS_PER_BIN = 4
SUBCARRIERS = 12
RING_SLOTS = 96
BEATS_PER_VECTOR = 4
BEATS_PER_RB = SUBCARRIERS * BEATS_PER_VECTOR
BASIS_WORDS = 128
CORRELATION_WORDS = 18
TRIANGLE_ENTRIES = 36
STATUS_BEATS = 6
BLOCK_BYTES = 28

PACKET_NULL = 0
PACKET_SYMBOL = 1
PACKET_CONFIG = 2
PACKET_STATUS_REQUEST = 3
PACKET_RB = 1
PACKET_STATUS = 2

TARGET_REGISTER = 0
TARGET_BASIS = 1
TARGET_CORRELATION = 2

REGISTER_CONTROL = 0
REGISTER_BETA = 1
REGISTER_BETA_INV = 2
REGISTER_PROJ_SHIFT = 3
CONTROL_RESET = 1
BETA_RESET = 64225
BETA_INV_RESET = 66873
PROJ_SHIFT_RESET = 3
BETA_LIMITS = (32768, 65536)
BETA_INV_LIMITS = (65536, 131071)
PROJ_SHIFT_LIMIT = 7

UNIT_BETA = 65536
BASIS_UNIT = 0x7FFF
CORRELATION_ONE = 1 << 24
CORRELATION_LARGE = 1 << 30
DIVISOR_LIMIT = (1 << 31) - 1
RECIPROCAL_LIMITS = (32768, 65536)

COUNTER_BITS = {
    "vectors": 32,
    "rb_packets": 32,
    "updates": 32,
    "malformed": 16,
    "strobe_errors": 16,
    "header_errors": 16,
    "swaps_skipped": 16,
    "ring_drops": 16,
    "load_drops": 16,
    "updates_skipped": 16,
    "unit_beta": 16,
    "swaps": 16,
}

IN_FLIGHT_PREFIX = "# in flight: bin "
MASK64 = (1 << 64) - 1


# Fixed-point helpers

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def triangle_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


TRIANGLE_ROWS = np.array([i for i in range(BEAMS) for j in range(i, BEAMS)])
TRIANGLE_COLUMNS = np.array([j for i in range(BEAMS) for j in range(i, BEAMS)])
DIAGONAL = np.array([triangle_index(i, i) for i in range(BEAMS)])
FULL_INDEX = np.array([[triangle_index(min(i, j), max(i, j)) for j in range(BEAMS)] for i in range(BEAMS)])
FULL_SIGN = np.array([[1 if i <= j else -1 for j in range(BEAMS)] for i in range(BEAMS)])
DIFFERENCES = np.array(differences(), dtype=np.int64)


# Reciprocal of d

def reciprocal(divisor):
    shift = int(divisor).bit_length() - 1
    fraction = ((divisor - (1 << shift)) << FRACTION_BITS) >> shift
    first = second_order(fraction)
    corrected = first + int(DIFFERENCES[fraction >> (FRACTION_BITS - SEGMENT_BITS)])
    value = min(RECIPROCAL_LIMITS[1], max(RECIPROCAL_LIMITS[0], corrected))
    return shift, value


# Default contents

def default_basis():
    real = np.zeros((ANTENNAS, BEAMS), dtype=np.int64)
    imag = np.zeros((ANTENNAS, BEAMS), dtype=np.int64)
    for b in range(BEAMS):
        real[RBS_PER_BIN * b, b] = BASIS_UNIT
    return real, imag


def identity_triangle():
    real = np.zeros(TRIANGLE_ENTRIES, dtype=np.int64)
    real[DIAGONAL] = CORRELATION_ONE
    return real, np.zeros(TRIANGLE_ENTRIES, dtype=np.int64)


# Tracker update

def track(basis, triangle, snapshot, beta, beta_inv):
    w_re, w_im = basis
    p_re, p_im = triangle
    x_re, x_im = snapshot
    result = {"beta": beta, "beta_inv": beta_inv}

    # project the snapshot (step 1)
    y_re = saturate(round_shift((w_re * x_re[:, None] + w_im * x_im[:, None]).sum(axis=0), 16), 18)
    y_im = saturate(round_shift((w_re * x_im[:, None] - w_im * x_re[:, None]).sum(axis=0), 16), 18)
    result["y"] = (y_re, y_im)

    # weight by P, using the full Hermitian matrix (step 2)
    full_re = p_re[FULL_INDEX]
    full_im = p_im[FULL_INDEX] * FULL_SIGN
    h_re = saturate(round_shift((full_re * y_re[None, :] - full_im * y_im[None, :]).sum(axis=1), 14), 32)
    h_im = saturate(round_shift((full_re * y_im[None, :] + full_im * y_re[None, :]).sum(axis=1), 14), 32)
    result["h"] = (h_re, h_im)

    # form q and d (step 3)
    q = int((y_re * h_re + y_im * h_im).sum())
    divisor = min(DIVISOR_LIMIT, max(0, (beta << 8) + round_shift(q, 14)))
    result["q"] = q
    result["d"] = divisor

    # skip the update on a negative q
    if q < 0:
        result["skipped"] = True
        result["basis"] = basis
        result["triangle"] = identity_triangle()
        result["p_large"] = False
        return result
    result["skipped"] = False

    # form the residual (step 4)
    wy_re = (w_re * y_re[None, :] - w_im * y_im[None, :]).sum(axis=1)
    wy_im = (w_re * y_im[None, :] + w_im * y_re[None, :]).sum(axis=1)
    e_re = saturate(round_shift((x_re << 14) - wy_re, 14), 18)
    e_im = saturate(round_shift((x_im << 14) - wy_im, 14), 18)
    result["e"] = (e_re, e_im)

    # form the gain (step 5)
    shift, inverse = reciprocal(divisor)
    g_re = saturate(round_shift(h_re * inverse, shift + 1), 18)
    g_im = saturate(round_shift(h_im * inverse, shift + 1), 18)
    result["shift"] = shift
    result["r"] = inverse
    result["g"] = (g_re, g_im)

    # update P (step 6)
    rows = TRIANGLE_ROWS
    columns = TRIANGLE_COLUMNS
    gh_re = g_re[rows] * h_re[columns] + g_im[rows] * h_im[columns]
    gh_im = g_im[rows] * h_re[columns] - g_re[rows] * h_im[columns]
    t_re = saturate(round_shift((p_re << 15) - gh_re, 15), 34)
    t_im = saturate(round_shift((p_im << 15) - gh_im, 15), 34)
    new_p_re = saturate(round_shift(t_re * beta_inv, 16), 32)
    new_p_im = saturate(round_shift(t_im * beta_inv, 16), 32)
    result["triangle"] = (new_p_re, new_p_im)

    # check the diagonal stays real within the rounding of g
    unsaturated = np.all(np.abs(g_re) < (1 << 17) - 1) and np.all(np.abs(g_im) < (1 << 17) - 1)
    if unsaturated and np.all(np.abs(t_re) < (1 << 33) - 1):
        drift = np.abs(t_im[DIAGONAL] - p_im[DIAGONAL])
        bound = (np.abs(h_re) + np.abs(h_im)) / 65536.0 + 1.0
        assert np.all(drift <= bound), "diagonal of P gained an imaginary part beyond rounding"

    # update W (step 7)
    eg_re = e_re[:, None] * g_re[None, :] + e_im[:, None] * g_im[None, :]
    eg_im = e_im[:, None] * g_re[None, :] - e_re[:, None] * g_im[None, :]
    new_w_re = saturate(round_shift((w_re << 15) + eg_re, 15), 16)
    new_w_im = saturate(round_shift((w_im << 15) + eg_im, 15), 16)
    result["basis"] = (new_w_re, new_w_im)

    # flag a large P
    result["p_large"] = bool(np.any(new_p_re[DIAGONAL] >= CORRELATION_LARGE))
    return result


# Block floating point

def block_exponent(values):
    for exponent in range(8):
        if all(-256 <= (v >> exponent) <= 255 for v in values):
            return exponent
    return 7


def pack_rb(rb, symbol, slot, dmrs, truncated, z_re, z_im):
    header = PACKET_RB | (truncated << 4) | (dmrs << 5) | (symbol << 8) | (slot << 16) | (rb << 24)
    payload = bytearray()
    for b in range(BEAMS):
        values = []
        for c in range(SUBCARRIERS):
            values.append(int(z_re[c][b]))
            values.append(int(z_im[c][b]))
        exponent = block_exponent(values)
        bits = 0
        for v in values:
            bits = (bits << 9) | ((v >> exponent) & 0x1FF)
        payload.append(exponent)
        payload += bits.to_bytes(BLOCK_BYTES - 1, "big")
    beats = [header]
    for k in range(len(payload) // 8):
        beats.append(int.from_bytes(payload[8 * k:8 * k + 8], "little"))
    return beats


def unpack_rb(beats):
    payload = b"".join(beat.to_bytes(8, "little") for beat in beats[1:])
    blocks = []
    for b in range(BEAMS):
        block = payload[BLOCK_BYTES * b:BLOCK_BYTES * (b + 1)]
        bits = int.from_bytes(block[1:], "big")
        mantissas = []
        for k in range(2 * SUBCARRIERS):
            field = (bits >> (9 * (2 * SUBCARRIERS - 1 - k))) & 0x1FF
            mantissas.append(signed(field, 9))
        blocks.append((block[0], mantissas))
    return blocks


# Input beats

def vector_beats(x_re, x_im):
    beats = []
    for k in range(BEATS_PER_VECTOR):
        beat = 0
        for n in range(8):
            a = 8 * k + n
            sample = (int(x_re[a]) & 0xFFFF) | ((int(x_im[a]) & 0xFFFF) << 16)
            beat |= sample << (32 * n)
        beats.append(beat)
    return beats


def vector_samples(beats):
    x_re = np.zeros(ANTENNAS, dtype=np.int64)
    x_im = np.zeros(ANTENNAS, dtype=np.int64)
    for k, beat in enumerate(beats):
        for n in range(8):
            sample = (beat >> (32 * n)) & 0xFFFFFFFF
            x_re[8 * k + n] = signed(sample, 16)
            x_im[8 * k + n] = signed(sample >> 16, 16)
    return x_re, x_im


def symbol_header(symbol, dmrs, slot, first_rb, rb_count, reserved=0):
    return reserved | PACKET_SYMBOL | (symbol << 8) | (dmrs << 12) | (slot << 16) | (first_rb << 24) | (rb_count << 32)


def config_beat(target, address, value):
    return PACKET_CONFIG | (target << 4) | (address << 16) | (value << 128)


def basis_word(coefficients):
    word = 0
    for n, (real, imag) in enumerate(coefficients):
        word |= ((int(real) & 0xFFFF) | ((int(imag) & 0xFFFF) << 16)) << (32 * n)
    return word


def correlation_word(entries):
    word = 0
    for n, (real, imag) in enumerate(entries):
        word |= ((int(real) & 0xFFFFFFFF) | ((int(imag) & 0xFFFFFFFF) << 32)) << (64 * n)
    return word


# Case files

def format_input(events):
    lines = []
    for event in events:
        kind = event[0]
        if kind == "beat":
            lines.append(f"B {event[1]} {event[2]:064x}")
        elif kind == "idle":
            lines.append(f"I {event[1]}")
        elif kind == "strobe":
            lines.append("S")
        elif kind == "reset":
            lines.append(f"X {event[1]}")
        elif kind == "wait":
            lines.append(f"Q {event[1]}")
        elif kind == "in_flight":
            lines.append(f"{IN_FLIGHT_PREFIX}{event[1]}")
        elif kind == "comment":
            lines.append(f"# {event[1]}")
    return lines


def parse_input(text):
    events = []
    for line in text.splitlines():
        if line.startswith(IN_FLIGHT_PREFIX):
            events.append(("in_flight", int(line[len(IN_FLIGHT_PREFIX):])))
            continue
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "B":
            events.append(("beat", int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "I":
            events.append(("idle", int(fields[1])))
        elif fields[0] == "S":
            events.append(("strobe",))
        elif fields[0] == "X":
            events.append(("reset", int(fields[1])))
        elif fields[0] == "Q":
            events.append(("wait", int(fields[1])))
        elif fields[0] == "D":
            continue
        else:
            raise ValueError(f"unknown command: {line}")
    return events


def format_expected(rb_beats):
    lines = []
    for beat in rb_beats:
        if beat == "X":
            lines.append("X")
        else:
            lines.append(f"{beat[0]} {beat[1]:016x}")
    return lines


def format_status(packets):
    lines = []
    for packet in packets:
        lines.append(" ".join(f"{data:016x} {mask:016x}" for data, mask in packet))
    return lines


# Slice

class Slice:

    def __init__(self):
        self.rb_beats = []
        self.status_packets = []
        self.update_log = []
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.beta = BETA_RESET
        self.beta_inv = BETA_INV_RESET
        self.proj_shift = PROJ_SHIFT_RESET

        # basis copies and their state
        w_re, w_im = default_basis()
        self.basis_re = np.tile(w_re, (BINS, 2, 1, 1))
        self.basis_im = np.tile(w_im, (BINS, 2, 1, 1))
        self.active = [0] * BINS
        self.fresh = [False] * BINS

        # correlation copies and their state
        p_re, p_im = identity_triangle()
        self.triangle_re = np.tile(p_re, (BINS, 2, 1))
        self.triangle_im = np.tile(p_im, (BINS, 2, 1))
        self.current = [0] * BINS
        self.p_large = [False] * BINS

        # tracker queue and load register
        self.pending = []
        self.load_held = False
        self.in_flight = None

        # slot state
        self.slot = 0
        self.slot_valid = False
        self.armed = False

        # parser state
        self.parse = "discard"
        self.packet = None
        self.counters = {name: 0 for name in COUNTER_BITS}

    def count(self, name):
        limit = (1 << COUNTER_BITS[name]) - 1
        self.counters[name] = min(limit, self.counters[name] + 1)

    def run(self, events):
        for event in events:
            kind = event[0]
            if kind == "beat":
                self.beat(event[1], event[2])
            elif kind == "strobe":
                self.armed = True
            elif kind == "reset":
                self.rb_beats.append("X")
                self.reset()
            elif kind == "wait":
                self.settle()
            elif kind == "in_flight":
                self.in_flight = event[1]
        self.finish_updates()
        return self.rb_beats, self.status_packets

    # Input stream

    def beat(self, last, data):
        if self.parse in ("discard", "skip"):
            if last:
                self.parse = "header"
            return
        if self.parse == "symbol":
            self.symbol_beat(last, data)
            return
        self.header(last, data)

    def header(self, last, data):
        kind = data & 0xF
        if kind == PACKET_SYMBOL:
            self.symbol_header(last, data)
            return

        # treat a one-beat packet without tlast as malformed
        if not last:
            self.count("malformed")
            self.parse = "skip"
            return

        if kind == PACKET_NULL:
            return
        if kind == PACKET_CONFIG:
            self.configure(data)
            return
        if kind == PACKET_STATUS_REQUEST:
            self.send_status()
            return
        self.count("malformed")

    def symbol_header(self, last, data):
        symbol = (data >> 8) & 0xF
        dmrs = (data >> 12) & 1
        slot = (data >> 16) & 0xFF
        first_rb = (data >> 24) & 0x3F
        rb_count = (data >> 32) & 0x3F

        # reject a bad RB range
        if rb_count == 0 or first_rb + rb_count > MAX_RBS:
            self.count("malformed")
            if not last:
                self.parse = "skip"
            return

        self.packet = {
            "symbol": symbol,
            "dmrs": dmrs,
            "slot": slot,
            "first_rb": first_rb,
            "rb_count": rb_count,
            "beats": 0,
            "vector": [],
            "rb_index": 0,
            "z": [],
            "swap": self.start_slot(slot),
        }
        self.parse = "symbol"
        if last:
            self.truncate()

    def start_slot(self, slot):
        if not self.slot_valid:
            self.slot_valid = True
            self.slot = slot
            self.armed = False
            return False
        swap = False
        if slot != self.slot:
            if self.armed:
                swap = True
            else:
                self.count("header_errors")
        elif self.armed:
            self.count("strobe_errors")
        self.armed = False
        self.slot = slot
        return swap

    def symbol_beat(self, last, data):
        packet = self.packet
        packet["beats"] += 1
        packet["vector"].append(data)
        if len(packet["vector"]) == BEATS_PER_VECTOR:
            x_re, x_im = vector_samples(packet["vector"])
            packet["vector"] = []
            self.vector(x_re, x_im, True)

        # end the packet
        expected = BEATS_PER_RB * packet["rb_count"]
        if packet["beats"] == expected:
            if last:
                self.parse = "header"
            else:
                self.count("malformed")
                self.parse = "skip"
            return
        if last:
            self.truncate()

    def truncate(self):
        packet = self.packet
        self.count("malformed")
        packet["vector"] = []
        self.parse = "header"

        # keep an RB that the tlast beat completed
        if packet["beats"] > 0 and packet["beats"] % BEATS_PER_RB == 0:
            return

        # fill the current RB with zero vectors
        zero = np.zeros(ANTENNAS, dtype=np.int64)
        while True:
            done = self.vector(zero, zero, False)
            if done:
                return

    def vector(self, x_re, x_im, received):
        packet = self.packet
        if packet["swap"]:
            self.swap()
            packet["swap"] = False

        rb = packet["first_rb"] + packet["rb_index"]
        bin_number = rb // RBS_PER_BIN
        subcarrier = len(packet["z"])
        packet["z"].append(self.project(bin_number, x_re, x_im))
        self.count("vectors")
        if not received:
            packet["truncated"] = 1

        # capture a DMRS snapshot
        if received and packet["dmrs"] and subcarrier == 0:
            self.capture(bin_number, x_re, x_im)

        # send a full RB
        if len(packet["z"]) < SUBCARRIERS:
            return False
        z_re = [z[0] for z in packet["z"]]
        z_im = [z[1] for z in packet["z"]]
        truncated = packet.pop("truncated", 0)
        beats = pack_rb(rb, packet["symbol"], packet["slot"], packet["dmrs"], truncated, z_re, z_im)
        for k, beat in enumerate(beats):
            self.rb_beats.append((1 if k == len(beats) - 1 else 0, beat))
        self.count("rb_packets")
        packet["z"] = []
        packet["rb_index"] += 1
        return True

    def project(self, bin_number, x_re, x_im):
        copy = self.active[bin_number]
        w_re = self.basis_re[bin_number, copy]
        w_im = self.basis_im[bin_number, copy]
        sum_re = (w_re * x_re[:, None] + w_im * x_im[:, None]).sum(axis=0)
        sum_im = (w_re * x_im[:, None] - w_im * x_re[:, None]).sum(axis=0)
        shift = 15 + self.proj_shift
        return saturate(round_shift(sum_re, shift), 16), saturate(round_shift(sum_im, shift), 16)

    # Configuration

    def configure(self, data):
        target = (data >> 4) & 0xF
        address = (data >> 16) & 0xFFFF
        if target == TARGET_REGISTER and address <= REGISTER_PROJ_SHIFT:
            self.write_register(address, (data >> 128) & 0xFFFFFFFF)
        elif target == TARGET_BASIS and address < BINS * BASIS_WORDS:
            self.load(target, address, (data >> 128) & MASK64)
        elif target == TARGET_CORRELATION and address < BINS * CORRELATION_WORDS:
            self.load(target, address, data >> 128)
        else:
            self.count("malformed")

    def write_register(self, address, value):
        if address == REGISTER_PROJ_SHIFT:
            self.proj_shift = min(value, PROJ_SHIFT_LIMIT)
            return
        self.finish_updates()
        if address == REGISTER_CONTROL:
            self.control = value & 1
        elif address == REGISTER_BETA:
            self.beta = min(BETA_LIMITS[1], max(BETA_LIMITS[0], value))
        elif address == REGISTER_BETA_INV:
            self.beta_inv = min(BETA_INV_LIMITS[1], max(BETA_INV_LIMITS[0], value))

    def load(self, target, address, value):
        if self.load_held:
            self.count("load_drops")
            return

        # hold the load behind an update in flight
        if self.control and self.pending:
            self.finish_updates()
            self.load_held = True

        if target == TARGET_BASIS:
            bin_number, word = divmod(address, BASIS_WORDS)
            antenna = word // 4
            for n in range(2):
                beam = 2 * (word % 4) + n
                sample = (value >> (32 * n)) & 0xFFFFFFFF
                self.basis_re[bin_number, :, antenna, beam] = signed(sample, 16)
                self.basis_im[bin_number, :, antenna, beam] = signed(sample >> 16, 16)
        else:
            bin_number, word = divmod(address, CORRELATION_WORDS)
            for n in range(2):
                entry = 2 * word + n
                sample = (value >> (64 * n)) & MASK64
                self.triangle_re[bin_number, :, entry] = signed(sample, 32)
                self.triangle_im[bin_number, :, entry] = signed(sample >> 32, 32)

    # Tracker

    def capture(self, bin_number, x_re, x_im):
        if not self.control and len(self.pending) >= RING_SLOTS:
            self.count("ring_drops")
            return
        self.pending.append((bin_number, x_re.copy(), x_im.copy()))

    def settle(self):
        self.finish_updates()
        self.load_held = False

    def finish_updates(self, stop=None):
        if not self.control:
            return
        count = len(self.pending) if stop is None else stop
        for bin_number, x_re, x_im in self.pending[:count]:
            self.update(bin_number, x_re, x_im)
        self.pending = self.pending[count:]

    def update(self, bin_number, x_re, x_im):
        unit = self.p_large[bin_number]
        beta = UNIT_BETA if unit else self.beta
        beta_inv = UNIT_BETA if unit else self.beta_inv
        if unit:
            self.count("unit_beta")

        # read the newest basis and the current P
        read = self.active[bin_number] ^ 1 if self.fresh[bin_number] else self.active[bin_number]
        shadow = self.active[bin_number] ^ 1
        current = self.current[bin_number]
        basis = (self.basis_re[bin_number, read].copy(), self.basis_im[bin_number, read].copy())
        triangle = (self.triangle_re[bin_number, current].copy(), self.triangle_im[bin_number, current].copy())
        result = track(basis, triangle, (x_re, x_im), beta, beta_inv)
        self.count("updates")

        # write P into the other copy
        other = current ^ 1
        self.triangle_re[bin_number, other] = result["triangle"][0]
        self.triangle_im[bin_number, other] = result["triangle"][1]
        self.current[bin_number] = other
        self.p_large[bin_number] = result["p_large"]

        # write W into the shadow copy
        if result["skipped"]:
            self.count("updates_skipped")
        else:
            self.basis_re[bin_number, shadow] = result["basis"][0]
            self.basis_im[bin_number, shadow] = result["basis"][1]
            self.fresh[bin_number] = True

        result["bin"] = bin_number
        result["unit"] = unit
        self.update_log.append(result)

    def swap(self):
        held = self.in_flight
        self.in_flight = None
        if held is None:
            self.finish_updates()
        else:
            bins = [entry[0] for entry in self.pending]
            assert held in bins, f"no update of bin {held} is pending at the swap"
            self.finish_updates(len(bins) - 1 - bins[::-1].index(held))

        for bin_number in range(BINS):
            if not self.fresh[bin_number]:
                continue
            if bin_number == held:
                self.count("swaps_skipped")
                continue
            self.active[bin_number] ^= 1
            self.fresh[bin_number] = False
            self.count("swaps")

    # Status

    def send_status(self):
        self.finish_updates()
        counters = self.counters
        tracker_busy = 1 if self.pending else 0
        beats = [
            PACKET_STATUS | (self.slot << 8) | (int(self.load_held) << 16) | (tracker_busy << 17) | (int(self.slot_valid) << 18),
            counters["vectors"] | (counters["rb_packets"] << 32),
            counters["updates"],
            counters["malformed"] | (counters["strobe_errors"] << 16) | (counters["header_errors"] << 32) | (counters["swaps_skipped"] << 48),
            counters["ring_drops"] | (counters["load_drops"] << 16) | (counters["updates_skipped"] << 32) | (counters["unit_beta"] << 48),
            counters["swaps"],
        ]
        masks = [MASK64 & ~(1 << 17), MASK64, 0xFFFFFFFF, MASK64, MASK64, MASK64]
        self.status_packets.append(list(zip(beats, masks)))


# Self-check

def self_check():
    rng = np.random.default_rng(7)

    # check the triangle numbering
    indices = sorted(triangle_index(i, j) for i in range(BEAMS) for j in range(i, BEAMS))
    assert indices == list(range(TRIANGLE_ENTRIES))
    print("triangle numbering: ok")

    # check the packing round trip
    for trial in range(200):
        scale = 1 << int(rng.integers(0, 16))
        z_re = saturate(rng.integers(-scale, scale, size=(SUBCARRIERS, BEAMS)), 16)
        z_im = saturate(rng.integers(-scale, scale, size=(SUBCARRIERS, BEAMS)), 16)
        beats = pack_rb(3, 2, 1, 1, 0, z_re, z_im)
        assert len(beats) == 29
        for b, (exponent, mantissas) in enumerate(unpack_rb(beats)):
            values = [int(v) for c in range(SUBCARRIERS) for v in (z_re[c][b], z_im[c][b])]
            assert exponent == block_exponent(values)
            assert mantissas == [v >> exponent for v in values]
            assert exponent == 0 or not all(-256 <= (v >> (exponent - 1)) <= 255 for v in values)
    print("packing round trip: 200 RBs ok")

    # check the vector beat round trip
    x_re = rng.integers(-32768, 32768, size=ANTENNAS)
    x_im = rng.integers(-32768, 32768, size=ANTENNAS)
    back_re, back_im = vector_samples(vector_beats(x_re, x_im))
    assert np.array_equal(back_re, x_re) and np.array_equal(back_im, x_im)
    print("vector beats round trip: ok")

    # check the projection with the default basis
    slice_model = Slice()
    x_re = rng.integers(-32768, 32768, size=ANTENNAS)
    x_im = rng.integers(-32768, 32768, size=ANTENNAS)
    z_re, z_im = slice_model.project(0, x_re, x_im)
    for b in range(BEAMS):
        assert z_re[b] == (BASIS_UNIT * int(x_re[4 * b]) + (1 << 17)) >> 18
        assert z_im[b] == (BASIS_UNIT * int(x_im[4 * b]) + (1 << 17)) >> 18
    print("projection with the default basis: ok")

    # run updates on random snapshots
    basis = default_basis()
    triangle = identity_triangle()
    for trial in range(300):
        x_re = rng.integers(-8192, 8192, size=ANTENNAS)
        x_im = rng.integers(-8192, 8192, size=ANTENNAS)
        result = track(basis, triangle, (x_re, x_im), BETA_RESET, BETA_INV_RESET)
        basis = result["basis"]
        triangle = result["triangle"]
    print("tracker: 300 updates ok, P diagonal stays real within rounding")


# Case comparison

def check_case(folder):
    folder = pathlib.Path(folder)
    events = parse_input((folder / "input.txt").read_text())
    model = Slice()
    rb_beats, status_packets = model.run(events)
    expected = (folder / "expected.txt").read_text().splitlines()
    status = (folder / "status.txt").read_text().splitlines()
    same = format_expected(rb_beats) == expected and format_status(status_packets) == status
    print(f"{folder.name}: {'ok' if same else 'MISMATCH'} ({len(rb_beats)} RB lines, {len(status_packets)} status packets)")
    return same


if __name__ == "__main__":
    if len(sys.argv) == 1:
        self_check()
        sys.exit(0)
    results = [check_case(folder) for folder in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)
