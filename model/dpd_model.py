#!/usr/bin/env python3
# Dual-band DPD actuator model

import argparse
import copy
import math
from collections import Counter
from functools import lru_cache

KERNELS = 3
LATENCY = 19
CORDIC_ITERATIONS = 8


def id_value(kernels):
    return (0x445044 << 8) | kernels


ID_VALUE = id_value(KERNELS)

ADDR_ID = 0x0000
ADDR_SWAP = 0x0004
ADDR_STATUS = 0x0008
ADDR_TABLES = 0x1000
REG_CTRL = 0x0
REG_ALIGN = 0x4
REG_TAU = 0x8
REG_DECAY = 0xC

IDLE, ARMED, MARKED = 0, 1, 2

# Saturation events per site, so that the corner cases can prove they reach them
saturations = Counter()


class ModelError(Exception):
    pass


def band_reg(band, offset):
    return 0x0010 + 0x10 * band + offset


def table_addr(band, kernel, entry, half):
    return ADDR_TABLES + 0x800 * band + 0x200 * kernel + 8 * entry + 4 * half


# Arithmetic of the interface specification

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width, site):
    high = (1 << (width - 1)) - 1
    low = -high - 1
    if value > high:
        saturations[site] += 1
        return high
    if value < low:
        saturations[site] += 1
        return low
    return value


def clips_output(value):
    # A rounded sum of exactly a rail value fits, one step beyond it clips
    return not -32768 <= value <= 32767


def fit(value, width):
    # A stored value must already lie in its range: a wrap here is a model fault
    high = (1 << (width - 1)) - 1
    if not -high - 1 <= value <= high:
        raise ModelError(f"{value} wraps in {width} bits")
    return value


def r12(value):
    return fit(sat(rnd(value, 4), 12, "basis"), 12)


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return s16(word), s16(word >> 16)


def pack(i, q):
    fit(i, 16)
    fit(q, 16)
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


@lru_cache(maxsize=1 << 16)
def cordic_magnitude(i, q, iterations=CORDIC_ITERATIONS):
    x = abs(i) << 2
    y = abs(q) << 2
    for step in range(iterations):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return min(8191, x >> 5)


def rounded_magnitude(i, q, iterations=CORDIC_ITERATIONS):
    # Exact magnitude at the CORDIC's scale, truncated like the CORDIC output
    return min(8191, int(cordic_gain(iterations) * math.hypot(i, q) / 8.0))


def cordic_gain(iterations=CORDIC_ITERATIONS):
    gain = 1.0
    for step in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * step))
    return gain


def exact_magnitude(i, q, iterations=CORDIC_ITERATIONS):
    return cordic_gain(iterations) * math.hypot(i, q) / 8.0


def entry_amplitude(index):
    # Sample amplitude (full scale 1.0) at a 13-bit table index
    return index * 8.0 / (cordic_gain() * 32768.0)


def interpolate(entry, fraction, site="gain"):
    ci, cq, si, sq = entry
    gi = fit(sat(rnd((ci << 7) + si * fraction, 11), 12, site), 12)
    gq = fit(sat(rnd((cq << 7) + sq * fraction, 11), 12, site), 12)
    return gi, gq


def interpolate_float(entry, index):
    ci, cq, si, sq = entry
    index = min(max(index, 0.0), 8191.0)
    number = min(63, int(index // 128))
    fraction = index - 128 * number
    return complex(ci + si * fraction / 128.0, cq + sq * fraction / 128.0) / 16384.0


class Band:
    def __init__(self, index, kernels=KERNELS):
        self.index = index
        self.tables = [[[[None] * 4 for _ in range(64)] for _ in range(kernels)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.bypass = 1
        self.ken = 0
        self.align = 0
        self.tau_code = 0
        self.decay = 4
        self.active = 0
        self.loaded = 0
        self.swap = IDLE
        self.mark = 0
        self.count = 0
        self.ring = [None] * 32
        self.env = 0
        self.history = [(0, 0, 0)] * 9
        self.env_float = 0.0
        self.saturated = 0
        self.clips = [0] * LATENCY

    def copy(self):
        other = copy.copy(self)
        other.tables = [[[list(entry) for entry in kernel] for kernel in bank] for bank in self.tables]
        other.ring = list(self.ring)
        other.history = list(self.history)
        other.clips = list(self.clips)
        return other

    def state(self):
        return (self.bypass, self.ken, self.align, self.tau_code, self.decay, self.active,
                self.loaded, self.swap, self.mark, self.count, tuple(self.ring), self.env,
                tuple(self.history), self.saturated, tuple(self.clips), self.tables)


ZERO_WORD = (None, 0, 0, 0, 0)


class Actuator:
    """Cycle model of both bands. One step is one dp_clk edge, and the aligned
    sample of step n leaves the output register after edge n + LATENCY."""

    def __init__(self, cordic_iterations=CORDIC_ITERATIONS, reference=False, exact=False, kernels=KERNELS):
        if kernels not in (3, 4):
            raise ModelError(f"the model is built for 3 or 4 kernels, not {kernels}")
        self.kernels = kernels
        self.iterations = cordic_iterations
        self.magnitude = rounded_magnitude if exact else cordic_magnitude
        self.reference = reference
        self.bands = [Band(0, kernels), Band(1, kernels)]
        self.reset_seen = 1
        self.reset_seen_read = 0
        self.write_error = 0
        self.next_mark = 1
        self.used_entries = set()
        self.magnitude_error = []
        self.rereads = 0

    # dp_clk reset

    def reset(self):
        for band in self.bands:
            band.reset()
        self.reset_seen = 1
        self.reset_seen_read = 0
        self.write_error = 0

    def state(self):
        return (self.reset_seen, self.reset_seen_read, self.write_error, self.bands[0].state(),
                self.bands[1].state())

    def snapshot(self):
        other = copy.copy(self)
        other.bands = [band.copy() for band in self.bands]
        other.used_entries = set(self.used_entries)
        other.magnitude_error = list(self.magnitude_error)
        return other

    # Register port

    def pending(self, band):
        return self.bands[band].swap != IDLE

    def write(self, addr, data):
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr == ADDR_ID:
            return
        if addr == ADDR_SWAP:
            for number, band in enumerate(self.bands):
                if not data >> number & 1:
                    continue
                if band.swap != IDLE:
                    self.write_error = 1
                    continue
                band.swap = ARMED
                band.mark = self.next_mark
                self.next_mark += 1
        elif addr == ADDR_STATUS:
            # RESET_SEEN clears only once a read has returned it since the last reset
            if data & 1 and self.reset_seen_read:
                self.reset_seen = 0
            if data & 2:
                self.write_error = 0
            for number, band in enumerate(self.bands):
                if data >> (2 + number) & 1:
                    band.saturated = 0
        elif 0x0010 <= addr < 0x0030:
            number = (addr - 0x0010) >> 4
            band = self.bands[number]
            offset = addr & 0xC
            if offset == REG_CTRL:
                band.bypass = data & 1
                band.ken = (data >> 4) & ((1 << self.kernels) - 1)
            elif offset == REG_ALIGN:
                if band.swap != IDLE:
                    self.write_error = 1
                else:
                    band.align = data & 31
            elif offset == REG_TAU:
                band.tau_code = data & 3
            else:
                band.decay = data & 15
        elif ADDR_TABLES <= addr < ADDR_TABLES + 0x1000:
            number = (addr >> 11) & 1
            kernel = (addr >> 9) & 3
            entry = (addr >> 3) & 63
            half = (addr >> 2) & 1
            # A kernel that is not built has no bank for the swap to protect, so its
            # writes are ignored without WRITE_ERROR even while the swap is pending
            if kernel >= self.kernels:
                return
            band = self.bands[number]
            if band.swap != IDLE:
                self.write_error = 1
                return
            word = band.tables[1 - band.active][kernel][entry]
            word[2 * half] = s16(data)
            word[2 * half + 1] = s16(data >> 16)
        else:
            self.write_error = 1

    def read(self, addr):
        addr &= 0xFFFC
        if addr == ADDR_ID:
            return id_value(self.kernels)
        if addr == ADDR_STATUS:
            if self.reset_seen:
                self.reset_seen_read = 1
            value = self.reset_seen | self.write_error << 1
            for number, band in enumerate(self.bands):
                value |= band.saturated << (2 + number)
                value |= band.loaded << (4 + number)
                value |= band.active << (8 + number)
                value |= (band.swap != IDLE) << (12 + number)
            return value
        if 0x0010 <= addr < 0x0030:
            band = self.bands[(addr - 0x0010) >> 4]
            offset = addr & 0xC
            if offset == REG_CTRL:
                return band.bypass | band.ken << 4
            if offset == REG_ALIGN:
                return band.align
            if offset == REG_TAU:
                return band.tau_code
            return band.decay
        return 0

    def load_entry(self, band, bank, kernel, entry, word):
        # Direct table fill, for dry runs that find the entries a case reads
        self.bands[band].tables[bank][kernel][entry] = list(word)

    # Data path

    def gain(self, band, kernel, index):
        bank = band.active
        entry = band.tables[bank][kernel][index >> 7]
        if None in entry:
            raise ModelError(f"band {band.index} kernel {kernel} reads entry {index >> 7} "
                             f"of bank {bank}, which was never written")
        self.used_entries.add((band.index, bank, kernel, index >> 7))
        return entry

    def step(self, cycle, sample0, sample1, frame, accepted):
        """Returns the two packed outputs of aligned sample `cycle`, and the
        floating-point reference outputs when the model keeps them."""
        bands = self.bands

        # Accept the input samples
        if accepted:
            for band, sample in ((bands[0], sample0), (bands[1], sample1)):
                i, q = unpack(sample)
                mark = 0
                if frame and band.swap == ARMED:
                    mark = band.mark
                    band.swap = MARKED
                magnitude = self.magnitude(i, q, self.iterations)
                band.ring[cycle & 31] = (cycle, mark, magnitude, i, q)
                if band.count < 32:
                    band.count += 1

        # Read the aligned words, swap on a pending mark, update the envelope
        words = []
        for band in bands:
            if band.count >= band.align + 1:
                word = band.ring[(cycle - band.align) & 31]
                if word[0] != cycle - band.align:
                    raise ModelError("alignment memory returned a stale word")
                valid = True
            else:
                word = ZERO_WORD
                valid = False
            if valid and word[1]:
                if band.swap == MARKED and word[1] == band.mark:
                    band.active ^= 1
                    band.loaded = 1
                    band.swap = IDLE
                else:
                    self.rereads += 1
            if valid:
                level = word[2] << 8
                if level > band.env:
                    band.env = level
                else:
                    band.env -= band.env >> band.decay
                if not 0 <= band.env < 1 << 21:
                    raise ModelError("envelope leaves 21 bits")
            band.history.append((word[3], word[4], word[2]))
            del band.history[0]
            words.append((valid, word))

        # Form the basis terms
        basis = []
        for band, (valid, word) in zip(bands, words):
            tau = band.tau_code + 1
            b0 = (r12(word[3]), r12(word[4]))
            delayed = band.history[-1 - tau]
            b1 = (r12(delayed[0]), r12(delayed[1]))
            real = b0[0] * b1[0] + b0[1] * b1[1]
            imag = b0[1] * b1[0] - b0[0] * b1[1]
            p = (fit(sat(rnd(real, 12), 12, "product"), 12), fit(sat(rnd(imag, 12), 12, "product"), 12))
            basis.append([b0, b1, p])
        for number in range(2):
            b0 = basis[number][0]
            other = basis[1 - number][2]
            real = b0[0] * other[0] - b0[1] * other[1]
            imag = b0[0] * other[1] + b0[1] * other[0]
            basis[number].append((fit(sat(rnd(real, 12), 12, "cross"), 12),
                                  fit(sat(rnd(imag, 12), 12, "cross"), 12)))

        # Take the second tap b3 = b0[t - 2 tau] and its magnitude, the kernel 3 index
        second = []
        for number, band in enumerate(bands):
            tap = band.history[-1 - 2 * (band.tau_code + 1)]
            basis[number].append((r12(tap[0]), r12(tap[1])))
            second.append(tap[2])

        # Weight and sum the kernels
        outputs = []
        clips = [0, 0]
        for number, band in enumerate(bands):
            valid, word = words[number]
            if not valid:
                outputs.append(0)
                continue
            if band.bypass:
                outputs.append(pack(word[3], word[4]))
                continue
            sum_i = 0
            sum_q = 0
            if band.loaded:
                indices = (word[2], band.env >> 8, words[1 - number][1][2], second[number])
                terms = (basis[number][0], basis[number][1], basis[number][3], basis[number][4])
                for kernel in range(self.kernels):
                    if not band.ken >> kernel & 1:
                        continue
                    index = indices[kernel]
                    gi, gq = interpolate(self.gain(band, kernel, index), index & 127)
                    bi, bq = terms[kernel]
                    sum_i += bi * gi - bq * gq
                    sum_q += bi * gq + bq * gi
            rounded_i = rnd(sum_i, 6)
            rounded_q = rnd(sum_q, 6)
            clips[number] = int(clips_output(rounded_i) or clips_output(rounded_q))
            outputs.append(pack(sat(rounded_i, 16, "output"), sat(rounded_q, 16, "output")))

        # Set SAT when the output register takes a clipped sample, LATENCY steps on.
        # The accesses of a step act before this, so a clip in the cycle of a
        # clearing write keeps the flag.
        for band, clip in zip(bands, clips):
            band.clips.append(clip)
            band.saturated |= band.clips.pop(0)

        if not self.reference:
            return outputs, None
        return outputs, self.step_reference(words)

    def step_reference(self, words):
        # Floating-point reference: exact magnitude times the CORDIC gain, unrounded basis and gains
        gain = cordic_gain(self.iterations)
        samples = []
        magnitudes = []
        for band, (valid, word) in zip(self.bands, words):
            sample = complex(word[3], word[4])
            magnitude = min(gain * abs(sample) / 8.0, 8191.0)
            if valid:
                self.magnitude_error.append(word[2] - magnitude)
                if magnitude > band.env_float:
                    band.env_float = magnitude
                else:
                    band.env_float -= band.env_float * 2.0 ** (-band.decay)
            samples.append(sample)
            magnitudes.append(magnitude)
        products = []
        for band, sample in zip(self.bands, samples):
            delayed = band.history[-1 - (band.tau_code + 1)]
            products.append(sample / 32768.0 * complex(delayed[0], -delayed[1]) / 32768.0 / 2.0)
        outputs = []
        for number, band in enumerate(self.bands):
            valid, word = words[number]
            if not valid:
                outputs.append(0j)
                continue
            if band.bypass:
                outputs.append(samples[number])
                continue
            total = 0j
            if band.loaded:
                delayed = band.history[-1 - (band.tau_code + 1)]
                tap = complex(*band.history[-1 - 2 * (band.tau_code + 1)][:2])
                terms = (samples[number] / 32768.0,
                         complex(delayed[0], delayed[1]) / 32768.0,
                         samples[number] / 32768.0 * products[1 - number] / 2.0,
                         tap / 32768.0)
                indices = (magnitudes[number], band.env_float, magnitudes[1 - number],
                           min(gain * abs(tap) / 8.0, 8191.0))
                table = band.tables[band.active]
                for kernel in range(self.kernels):
                    if band.ken >> kernel & 1:
                        entry = table[kernel][min(63, int(min(indices[kernel], 8191.0) // 128))]
                        total += terms[kernel] * interpolate_float(entry, indices[kernel])
            outputs.append(total * 32768.0)
        return outputs


# Register port crossing

REG_PERIOD_PS = 10000


def half_period_ps(period_ns):
    # The testbench toggles each clock every half period, on its 1 ps grid
    return round(period_ns * 500.0)


class Crossing:
    """The request and acknowledge of the register port, one flop at a time.
    Each side resets synchronously, and each reset is asserted at once and
    released through two flops of its own clock. Either reset clears the
    request at once, and the reg_clk reset also resets the dp_clk side's
    handshake through two flops of dp_clk. A request captured on the reg_clk
    side is performed at the dp_clk edge after `active`, and its acknowledge
    is lost if the dp_clk reset clears it before the first reg_clk stage
    samples it. A pending request whose request line a dp_clk reset cleared
    is raised again once that reset has ended."""

    def __init__(self):
        self.dp_release = [0, 0]
        self.reg_release = [0, 0]
        self.port_release = [0, 0]
        self.dp_rst_n = 0
        self.reg_rst_n = 0

        # reg_clk side
        self.req = 0
        self.pending = 0
        self.pending_line = [0, 0]
        self.noted = 0
        self.csr_ack = 0
        self.ack_stages = [1, 1]
        self.req_stages = [0, 0]
        self.held = None

        # dp_clk side
        self.sync_stages = [0, 0]
        self.active = 0
        self.ack = 0
        self.access = None

    @property
    def retry(self):
        """A request that waits for the dp_clk side to take it again."""
        return int(bool(self.pending and not self.req))

    def set_dp_reset(self, level):
        self.dp_rst_n = level
        if not level:
            self.dp_release = [0, 0]
            self.req = 0

    def set_reg_reset(self, level):
        self.reg_rst_n = level
        if not level:
            self.reg_release = [0, 0]
            self.port_release = [0, 0]
            self.req = 0

    def reg_edge(self, csr_req, request):
        """One rising edge of reg_clk. Returns True when it captures `request`."""
        in_reset = not self.reg_release[1]
        req_cleared = in_reset or not self.dp_release[1]
        ack_sync = self.ack_stages[1]
        req_sync = self.req_stages[1]
        accept = ((csr_req or self.noted) and not in_reset and not self.pending and not self.csr_ack
                  and not ack_sync)
        done = self.pending and ack_sync
        resend = self.pending and self.pending_line[1] and not req_sync and not ack_sync

        if in_reset:
            self.pending = self.noted = self.csr_ack = 0
            self.pending_line = [0, 0]
            self.ack_stages = [1, 1]
            self.req_stages = [0, 0]
        else:
            self.ack_stages = [self.ack, self.ack_stages[0]]
            self.req_stages = [self.req, self.req_stages[0]]
            self.pending_line = [self.pending, self.pending_line[0]]
            if accept:
                self.noted = 0
            elif csr_req and not self.pending and not self.csr_ack:
                self.noted = 1
            if accept:
                self.pending = 1
            elif done:
                self.pending = 0
            if accept or resend:
                self.req = 1
            elif done:
                self.req = 0
            self.csr_ack = int(bool(done))
        if req_cleared:
            self.req = 0
        if accept:
            self.held = request
        self.reg_release = [1, self.reg_release[0]] if self.reg_rst_n else [0, 0]
        return bool(accept)

    def dp_edge(self):
        """One rising edge of dp_clk. Returns the request performed at it, or None."""
        in_reset = not self.dp_release[1]
        handshake_reset = in_reset or not self.port_release[1]
        req_sync = self.sync_stages[1]
        start = req_sync and not self.ack and not self.active
        performed = self.access if self.active and not in_reset else None

        if handshake_reset:
            self.sync_stages = [0, 0]
            self.active = self.ack = 0
        else:
            self.sync_stages = [self.req, self.sync_stages[0]]
            if self.active:
                self.ack = 1
            elif not req_sync:
                self.ack = 0
            self.active = int(bool(start))
        if start and not handshake_reset:
            self.access = self.held
        self.dp_release = [1, self.dp_release[0]] if self.dp_rst_n else [0, 0]
        self.port_release = [1, self.port_release[0]] if self.reg_rst_n else [0, 0]
        return performed


class Timeline:
    """Stimulus of one case, with the two samples, the frame strobe and the
    level of dp_rst_n seen at each dp_clk edge."""

    def __init__(self, samples0, samples1, frames, reset_levels):
        self.samples0 = samples0
        self.samples1 = samples1
        self.frames = frames
        self.reset_levels = reset_levels
        self.length = len(samples0)
        self.resets = []
        in_reset = False
        start = None
        for cycle, level in enumerate(reset_levels):
            if not level and not in_reset:
                in_reset = True
                start = cycle
            elif level and in_reset:
                in_reset = False
                self.resets.append((start, cycle + 2))
        if in_reset:
            raise ModelError("a case must end outside reset")

    def accepted(self, cycle):
        for start, first in self.resets:
            if start <= cycle < first:
                return False
        return True

    def reset_starts(self):
        return {start for start, _ in self.resets}

    def output_rule(self, edge):
        """'dc' where the output is free, 'zero' where the output hold forces
        zero, else None."""
        for start, first in self.resets:
            if edge == start:
                return "dc"
            if start < edge < first + LATENCY:
                return "zero"
        return None


def simulate(model, timeline, events, begin=0, end=None, snapshots=(), reads=None):
    """Steps `model` over cycles begin..end-1. `events` maps a cycle to the
    register operations applied before it, as (kind, addr, data, tag).
    Returns the aligned outputs, the reference outputs and the snapshots
    taken before the cycles listed in `snapshots`."""
    end = timeline.length if end is None else end
    resets = timeline.reset_starts()
    aligned = []
    reference = []
    taken = {}
    for cycle in range(begin, end):
        if cycle in snapshots:
            taken[cycle] = model.snapshot()
        if cycle in resets:
            model.reset()
        for kind, addr, data, tag in events.get(cycle, ()):
            if kind == "write":
                model.write(addr, data)
            elif kind == "read":
                value = model.read(addr)
                if reads is not None:
                    reads[tag] = value
        outputs, floats = model.step(cycle, timeline.samples0[cycle], timeline.samples1[cycle],
                                     timeline.frames[cycle], timeline.accepted(cycle))
        aligned.append(outputs)
        reference.append(floats)
    if end in snapshots:
        taken[end] = model.snapshot()
    return aligned, reference, taken


def output_stream(timeline, aligned):
    """Values seen after each edge, from the aligned outputs of every cycle:
    a list of ((out0, out1), rule) where rule is None, 'zero' or 'dc'."""
    stream = []
    for edge in range(timeline.length):
        source = edge - LATENCY
        values = tuple(aligned[source]) if source >= 0 else (0, 0)
        rule = timeline.output_rule(edge)
        if rule is not None:
            values = (0, 0)
        stream.append((values, rule))
    return stream


# CORDIC sizing

def error_db(outputs, reference):
    error = 0.0
    power = 0.0
    for packed, exact in zip(outputs, reference):
        i, q = unpack(packed)
        error += abs(complex(i, q) - exact) ** 2
        power += abs(exact) ** 2
    return 10.0 * math.log10(error / power)


def main():
    parser = argparse.ArgumentParser(description="DPD actuator model checks")
    parser.add_argument("command", choices=["cordic"], help="cordic: size the magnitude iterations")
    arguments = parser.parse_args()
    if arguments.command == "cordic":
        import gen_cases
        gen_cases.cordic_sizing()


if __name__ == "__main__":
    main()
