#!/usr/bin/env python3
# Reference model checks

import os
import re
import sys

import dpd_model as dm
import gen_cases
from dpd_model import (ADDR_ID, ADDR_STATUS, ADDR_SWAP, REG_ALIGN, REG_CTRL, REG_DECAY, REG_TAU, band_reg,
                       table_addr)


def run(model, samples0, samples1=None, frames=(), start=0):
    """Steps the model over the samples and returns the aligned outputs per cycle."""
    samples1 = samples1 if samples1 is not None else [0] * len(samples0)
    outputs = []
    for offset, (sample0, sample1) in enumerate(zip(samples0, samples1)):
        cycle = start + offset
        values, _ = model.step(cycle, sample0, sample1, cycle in frames, True)
        outputs.append(values)
    return outputs


def settled(kernels=dm.KERNELS, **writes):
    model = dm.Actuator(kernels=kernels)
    for addr, data in writes.get("writes", []):
        model.write(addr, data)
    run(model, [0] * 64, start=-64)
    return model


def load_unity(model, band, kernel=0):
    # A gain of exactly 1.0 on every entry of the shadow bank
    for entry in range(64):
        model.write(table_addr(band, kernel, entry, 0), 16384)
        model.write(table_addr(band, kernel, entry, 1), 0)


def test_magnitude_points():
    assert dm.cordic_magnitude(32767, 0) == 6744
    assert dm.cordic_magnitude(0, -32768) == 6744
    assert dm.cordic_magnitude(-32768, -32768) == 8191
    assert dm.cordic_magnitude(0, 0) == 0
    assert abs(128 * 8 / dm.cordic_gain() - 621.8) < 0.1


def test_basis_rounding_saturates():
    assert dm.r12(32767) == 2047
    assert dm.r12(-32768) == -2048
    assert dm.r12(24) == 2
    assert dm.r12(-24) == -1
    assert dm.r12(8) == 1
    assert dm.r12(-8) == 0


def test_gain_saturates():
    assert dm.interpolate((32767, -32768, 32767, -32768), 127) == (2047, -2048)
    assert dm.interpolate((16384, 0, 0, 0), 0) == (1024, 0)


def test_unity_kernel_rounds_to_12_bits():
    model = settled(writes=[(band_reg(0, REG_CTRL), 0x10)])
    load_unity(model, 0)
    model.write(ADDR_SWAP, 1)
    samples = [dm.pack(1000, -2000), dm.pack(32767, -32768), dm.pack(12345, 7)]
    outputs = run(model, samples, frames={0})
    for sample, values in zip(samples, outputs):
        i, q = dm.unpack(sample)
        assert values[0] == dm.pack(dm.r12(i) * 16, dm.r12(q) * 16)


def test_bypass_passes_corners():
    model = settled()
    samples = [dm.pack(-32768, -32768), dm.pack(32767, 32767), dm.pack(-32768, 32767)]
    assert [values[0] for values in run(model, samples)] == samples


def test_align_counts_writes_after_reset():
    model = settled()
    model.reset()
    model.write(band_reg(0, REG_ALIGN), 31)
    samples = [dm.pack(n + 1, 0) for n in range(40)]
    outputs = [values[0] for values in run(model, samples)]
    assert outputs[:31] == [0] * 31
    assert outputs[31:] == samples[:9]


def test_align_change_keeps_old_taps():
    # Kernel 1 alone at unity gain returns the delayed tap, and 16 n rounds to n exactly
    model = settled(writes=[(band_reg(0, REG_CTRL), 0x20), (band_reg(0, REG_ALIGN), 5),
                            (band_reg(0, REG_TAU), 1)])
    load_unity(model, 0, kernel=1)
    model.write(ADDR_SWAP, 1)
    samples = [dm.pack(16 * (n + 1), -16 * (n + 1)) for n in range(120)]
    outputs = run(model, samples[:40], frames={0})
    model.write(band_reg(0, REG_ALIGN), 2)
    outputs += run(model, samples[40:80], start=40)
    model.write(band_reg(0, REG_ALIGN), 9)
    outputs += run(model, samples[80:], start=80)
    taps = [values[0] for values in outputs]

    # Lowering skips samples, but the taps keep the words read with ALIGN 5 for tau samples
    assert taps[10:42] == samples[3:35]
    assert taps[42:82] == samples[38:78]

    # Raising repeats samples, again after tau samples
    assert taps[82:] == samples[71:109]


def test_swap_on_mark_and_collisions():
    model = settled(writes=[(band_reg(0, REG_CTRL), 0x10), (band_reg(0, REG_ALIGN), 3)])
    load_unity(model, 0)
    model.write(ADDR_SWAP, 1)
    assert model.read(ADDR_STATUS) == 0x1001
    model.write(table_addr(0, 0, 0, 0), 0)
    model.write(band_reg(0, REG_ALIGN), 9)
    model.write(ADDR_SWAP, 1)
    assert model.read(ADDR_STATUS) == 0x1003
    assert model.read(band_reg(0, REG_ALIGN)) == 3
    sample = dm.pack(4096, 0)
    outputs = [values[0] for values in run(model, [sample] * 12, frames={2})]

    # The marked sample enters at cycle 2 and is read three cycles later
    assert outputs[:5] == [0] * 5
    assert outputs[5] == dm.pack(4096, 0)
    assert model.read(ADDR_STATUS) == 0x0113


def test_unbuilt_kernel_write_while_pending():
    model = settled()
    model.read(ADDR_STATUS)
    model.write(ADDR_STATUS, 0x1)

    # Kernel 3 is ignored without an error, a built kernel of the same band is refused
    model.write(ADDR_SWAP, 2)
    model.write(table_addr(1, 3, 0, 0), 0x12345678)
    model.write(table_addr(1, 3, 63, 1), 0x12345678)
    assert model.read(ADDR_STATUS) == 0x2000
    model.write(ADDR_SWAP, 1)
    model.write(table_addr(0, 3, 0, 0), 0x12345678)
    assert model.read(ADDR_STATUS) == 0x3000
    for band in range(2):
        model.write(table_addr(band, 2, 63, 1), 0x12345678)
        assert model.read(ADDR_STATUS) == 0x3002, band
        model.write(ADDR_STATUS, 0x2)
    assert model.read(ADDR_STATUS) == 0x3000

    # The dropped writes reach neither bank
    for band in range(2):
        for bank in range(2):
            assert model.bands[band].tables[bank][2][63] == [None] * 4


def test_port_timing_bound():
    # csr_ack after edge 3 at both speed grades, and at most after edge 6 below a 10 ns dp_clk
    assert gen_cases.ack_latest(0.67817) == 3
    assert gen_cases.next_latest(0.67817) == 3
    assert gen_cases.ack_latest(0.8138) == 3
    assert gen_cases.next_latest(0.8138) == 3
    assert gen_cases.ack_latest(2.49) == 3
    assert gen_cases.ack_latest(8.0) == 6
    assert gen_cases.ack_latest(9.9) == 6
    assert gen_cases.next_latest(9.9) == 5

    # The deadlines that hold the runs to it, in dp_clk cycles from the start edge
    assert gen_cases.ack_deadline(0.67817) == 73
    assert gen_cases.ack_deadline(0.8138) == 61
    assert gen_cases.ack_deadline(9.9) == 8
    assert gen_cases.ack_spacing(0.67817) == 104
    assert gen_cases.ack_spacing(0.8138) == 87
    assert gen_cases.ack_spacing(9.9) == 13

    # Access times of the cases, scaled from the 1228.8 MHz grade's 130 cycles
    fast = gen_cases.Case("fast", 0, "", period_ns=0.67817)
    assert (fast.access, fast.reg_cycle) == (156, 16)


def crossing_run(period_ns, start, reset=None):
    # One write from an idle port, with a two-cycle dp_clk reset at edge `reset`
    case = gen_cases.Case("crossing", 0, "", period_ns=period_ns)
    case.write(start, band_reg(0, REG_ALIGN), 31)
    levels = [1] * (start + 200)
    if reset is not None:
        levels[reset:reset + 2] = [0, 0]
    timing = gen_cases.BenchTiming(case, levels).run()
    half = timing.half

    def rise(edge):
        return (2 * (timing.timeline_start + edge) + 1) * half

    record = timing.records[0]
    capture = record["captures"][0]
    perform = next(edge for edge in range(start, start + 100) if rise(edge) > capture) + 3
    sample = (rise(perform) // 5000 + 1) | 1
    return record, rise, perform, sample * 5000


def test_crossing_access_timing():
    # Performed at the fourth dp_clk edge after the capture, csr_ack after reg_clk edge 3
    for period in (gen_cases.PERIOD_NS, gen_cases.FAST_PERIOD_NS):
        cycle = 2 * dm.half_period_ps(period)
        for start in range(20, 40):
            record, rise, perform, _ = crossing_run(period, start)
            assert record["performs"] == [perform], (period, start, record)
            seen = record["captures"][0] + 35000
            assert rise(record["acked"] + 1) - cycle // 2 <= seen < rise(record["acked"] + 2) - cycle // 2, \
                (period, start, record)


def test_write_meeting_a_dp_clk_reset():
    # A reset at or before the perform edge, or before the first reg_clk edge after
    # it, has the write performed after the reset. Once that edge has taken the
    # acknowledge, the reset clears the write and it is not sent again.
    seen = {"pending": 0, "again": 0, "cleared": 0}
    for period in (gen_cases.PERIOD_NS, gen_cases.FAST_PERIOD_NS):
        for start in (20, 27):
            _, _, perform, sample = crossing_run(period, start)
            for reset in range(perform - 3, perform + 20):
                record, rise, _, _ = crossing_run(period, start, reset)
                performs = record["performs"]
                if reset <= perform:
                    assert len(performs) == 1 and performs[0] > reset + 2, (period, reset, performs)
                    seen["pending"] += 1
                elif rise(reset) < sample:
                    assert performs[0] == perform and performs[1] > reset + 2, (period, reset, performs)
                    seen["again"] += 1
                else:
                    assert performs == [perform], (period, reset, performs)
                    seen["cleared"] += 1
    assert all(seen.values()), seen


def test_grade_periods():
    # The cases are generated for the dp_clk periods that the constraints give each grade
    with open(os.path.join(gen_cases.ROOT, "constraints", "grade.tcl")) as handle:
        text = handle.read()
    table = re.search(r"set grade_periods \{([^}]*)\}", text)
    assert table, "constraints/grade.tcl has no grade_periods"
    words = table.group(1).split()
    periods = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    expected = {"1228": gen_cases.PERIOD_NS, "1474": gen_cases.FAST_PERIOD_NS, "k4": gen_cases.PERIOD_NS}
    assert periods == {grade: round(period * 1000.0, 3) for grade, period in expected.items()}, periods


def test_mark_read_twice_swaps_once():
    model = settled(writes=[(band_reg(0, REG_ALIGN), 2)])
    model.write(ADDR_SWAP, 1)
    run(model, [0] * 8, frames={1})
    assert model.read(ADDR_STATUS) & 0x100
    model.write(band_reg(0, REG_ALIGN), 7)
    run(model, [0] * 8, start=8)
    assert model.read(ADDR_STATUS) & 0x100


def test_envelope_decay_and_hold():
    model = settled(writes=[(band_reg(0, REG_DECAY), 0)])
    run(model, [dm.pack(20000, 0)])
    assert model.bands[0].env == dm.cordic_magnitude(20000, 0) << 8
    run(model, [dm.pack(100, 0)], start=1)
    assert model.bands[0].env == 0
    model.write(band_reg(0, REG_DECAY), 15)
    run(model, [dm.pack(20000, 0), 0, 0], start=2)
    level = dm.cordic_magnitude(20000, 0) << 8
    assert model.bands[0].env == level - (level >> 15) - ((level - (level >> 15)) >> 15)
    model.reset()
    assert model.bands[0].env == 0


def test_register_reset_values():
    model = dm.Actuator()
    assert model.read(ADDR_ID) == 0x44504403
    assert model.read(ADDR_STATUS) == 0x1
    assert model.read(band_reg(1, REG_CTRL)) == 0x1
    assert model.read(band_reg(1, REG_DECAY)) == 4
    assert model.read(0x1000) == 0
    assert model.read(band_reg(0, REG_CTRL) | 3) == 0x1


def test_reset_seen_clears_only_after_a_read():
    model = settled()

    # A clear without a read leaves RESET_SEEN set, and the other W1C bits still clear
    model.write(0x000C, 1)
    model.write(ADDR_STATUS, 0x3)
    model.write(ADDR_STATUS, 0x1)
    assert model.read(ADDR_ID) == 0x44504403
    model.write(ADDR_STATUS, 0x1)
    assert model.read(ADDR_STATUS) == 0x1

    # A read that returned it arms the clear, and a read alone clears nothing
    assert model.read(ADDR_STATUS) == 0x1
    model.write(ADDR_STATUS, 0x1)
    assert model.read(ADDR_STATUS) == 0x0

    # A dp_clk reset forgets the read
    model.reset()
    assert model.read(ADDR_STATUS) == 0x1
    model.reset()
    model.write(ADDR_STATUS, 0x1)
    assert model.read(ADDR_STATUS) == 0x1


def test_unnamed_writes_set_write_error():
    model = settled()
    model.read(ADDR_STATUS)
    model.write(ADDR_STATUS, 0x1)
    for addr in (0x000C, 0x0030, 0x0040, 0x0FFC, 0x2000, 0x8004, 0xFFFC, 0x000E):
        model.write(addr, 0xFFFFFFFF)
        assert model.read(ADDR_STATUS) == 0x2, hex(addr)
        model.write(ADDR_STATUS, 0x2)
        assert model.read(ADDR_STATUS) == 0x0

    # Named addresses, read-only fields, unbuilt kernels and reads set nothing
    model.write(ADDR_ID, 0xFFFFFFFF)
    model.write(ADDR_SWAP, 0)
    model.write(ADDR_STATUS, 0xFFFFFFF0)
    model.write(band_reg(0, REG_TAU), 0)
    model.write(band_reg(1, REG_DECAY), 4)
    model.write(table_addr(0, 0, 5, 1), 0)
    model.write(table_addr(0, 3, 0, 0), 0x12345678)
    model.write(table_addr(1, 3, 63, 1), 0x12345678)
    for addr in (0x000C, 0x0FFC, 0x2000, 0xFFFC):
        assert model.read(addr) == 0
    assert model.read(ADDR_STATUS) == 0x0


def test_unwritten_entry_is_an_error():
    model = settled(writes=[(band_reg(0, REG_CTRL), 0x10)])
    model.write(ADDR_SWAP, 1)
    try:
        run(model, [dm.pack(1000, 0)] * 3, frames={0})
    except dm.ModelError:
        return
    raise AssertionError("a read of an unwritten entry went unnoticed")


class Stepper:
    """Steps a model one edge at a time from cycle 0 on, both bands given."""

    def __init__(self, model):
        self.model = model
        self.cycle = 0

    def play(self, samples0, samples1, frames=()):
        outputs = run(self.model, samples0, samples1, {self.cycle + offset for offset in frames}, self.cycle)
        self.cycle += len(samples0)
        return outputs

    def quiet(self, length):
        return self.play([0] * length, [0] * length)

    def sat(self):
        return self.model.read(ADDR_STATUS) >> 2 & 3


# Kernel 0 at a gain of (2047, 64) on every entry, so that the sample
# (16 bi, 16 bq) gives I = 32752 - bq for bi = 1024 and Q = 32752 + bi for
# bq = 1024, exactly and without a 12-bit rounding
CLIP_GAIN = (2047, 64)
RAIL_SAMPLES = {"I+": dm.pack(16384, -240), "I-": dm.pack(-16384, 256),
                "Q+": dm.pack(240, 16384), "Q-": dm.pack(-256, -16384)}
CLIP_SAMPLES = {"I+": dm.pack(16384, -256), "I-": dm.pack(-16384, 272),
                "Q+": dm.pack(256, 16384), "Q-": dm.pack(-272, -16384)}


def rounded_sum(sample):
    bi, bq = (dm.r12(part) for part in dm.unpack(sample))
    gi, gq = CLIP_GAIN
    return dm.rnd(bi * gi - bq * gq, 6), dm.rnd(bi * gq + bq * gi, 6)


def clip_model():
    model = settled(writes=[(band_reg(0, REG_CTRL), 0x10), (band_reg(1, REG_CTRL), 0x10)])
    for band in range(2):
        for entry in range(64):
            model.write(table_addr(band, 0, entry, 0), (16 * CLIP_GAIN[1]) << 16 | 16 * CLIP_GAIN[0])
            model.write(table_addr(band, 0, entry, 1), 0)
    model.write(ADDR_SWAP, 3)
    model.write(ADDR_SWAP, 3)
    stepper = Stepper(model)
    stepper.play([0] * 4, [0] * 4, frames={0})
    assert model.read(ADDR_STATUS) == 0x0333
    return stepper


def test_saturation_samples():
    for kind in RAIL_SAMPLES:
        part = 0 if kind[0] == "I" else 1
        rail = 32767 if kind[1] == "+" else -32768
        step = 1 if kind[1] == "+" else -1
        assert rounded_sum(RAIL_SAMPLES[kind])[part] == rail, kind
        assert rounded_sum(CLIP_SAMPLES[kind])[part] == rail + step, kind
        assert abs(rounded_sum(RAIL_SAMPLES[kind])[1 - part]) < 1024, kind
        assert abs(rounded_sum(CLIP_SAMPLES[kind])[1 - part]) < 1024, kind


def test_saturation_flag_rails_and_cycle():
    stepper = clip_model()
    rails = list(RAIL_SAMPLES.values()) * 10
    outputs = stepper.play(rails, rails[::-1])
    stepper.quiet(dm.LATENCY)
    assert stepper.sat() == 0
    assert [values[0] for values in outputs] == [dm.pack(*rounded_sum(sample)) for sample in rails]

    # Each clip, I or Q, either rail, sets its band's flag as the output register takes it
    for band in range(2):
        for kind, sample in CLIP_SAMPLES.items():
            samples = [[0], [0]]
            samples[band] = [sample]
            outputs = stepper.play(*samples)
            assert outputs[0][band] == dm.pack(*(max(-32768, min(32767, part)) for part in rounded_sum(sample)))
            stepper.quiet(dm.LATENCY - 1)
            assert stepper.sat() == 0, kind
            stepper.quiet(1)
            assert stepper.sat() == 1 << band, kind
            stepper.model.write(ADDR_STATUS, 4 << band)
            assert stepper.sat() == 0


def test_saturation_flag_never_in_bypass_or_at_other_sites():
    stepper = clip_model()
    clips = list(CLIP_SAMPLES.values()) * 8
    stepper.model.write(band_reg(0, REG_CTRL), 0x11)
    stepper.model.write(band_reg(1, REG_CTRL), 0x11)
    outputs = stepper.play(clips, clips[::-1])
    stepper.quiet(dm.LATENCY)
    assert [values[0] for values in outputs] == clips
    assert stepper.sat() == 0

    # A saturated gain and a saturated 12-bit basis term, with the sum inside the rails
    stepper.model.write(band_reg(0, REG_CTRL), 0x10)
    for entry in range(64):
        stepper.model.write(table_addr(0, 0, entry, 0), 0x7FFF7FFF if entry < 8 else 0x4000)
        stepper.model.write(table_addr(0, 0, entry, 1), 0x7FFF7FFF if entry < 8 else 0)
    stepper.model.write(ADDR_SWAP, 1)
    dm.saturations.clear()
    corners = [dm.pack(1000, 0), dm.pack(32767, 0), dm.pack(-32768, -32768), dm.pack(0, 32767)] * 4
    outputs = stepper.play(corners, [0] * len(corners), frames={0})
    stepper.quiet(dm.LATENCY)
    assert dm.saturations["gain"] and dm.saturations["basis"] and not dm.saturations["output"]
    assert outputs[1][0] == dm.pack(32752, 0) and outputs[2][0] == dm.pack(-32768, -32768)
    assert stepper.sat() == 0


def test_saturation_flag_clear_and_reset():
    stepper = clip_model()
    model = stepper.model
    clip = CLIP_SAMPLES["I+"]

    # One write clears all four W1C bits
    stepper.play([clip], [CLIP_SAMPLES["Q-"]])
    stepper.quiet(dm.LATENCY)
    assert model.read(ADDR_STATUS) == 0x033F
    model.write(ADDR_STATUS, 0xF)
    assert model.read(ADDR_STATUS) == 0x0330

    # Bits written as 0 and writes to other addresses leave the flags alone
    stepper.play([CLIP_SAMPLES["Q+"]], [CLIP_SAMPLES["I-"]])
    stepper.quiet(dm.LATENCY)
    model.write(ADDR_STATUS, 0x3)
    model.write(ADDR_SWAP, 0xC)
    model.write(ADDR_ID, 0xFFFFFFFF)
    assert model.read(ADDR_STATUS) == 0x033C

    # One band alone, then a clear in the cycle in which a clip reaches the output register
    model.write(ADDR_STATUS, 0x4)
    assert stepper.sat() == 2
    stepper.play([clip], [0])
    stepper.quiet(dm.LATENCY - 1)
    model.write(ADDR_STATUS, 0xC)
    stepper.quiet(1)
    assert stepper.sat() == 1
    stepper.play([clip], [0])
    stepper.quiet(dm.LATENCY)
    model.write(ADDR_STATUS, 0x4)
    stepper.quiet(1)
    assert stepper.sat() == 0

    # A reset clears both flags and drops the clips still in flight
    stepper.play([clip] * 30, [clip] * 30)
    assert stepper.sat() == 3
    model.reset()
    assert model.read(ADDR_STATUS) & 0xF == 0x1
    stepper.play([clip] * 40, [clip] * 40)
    assert stepper.sat() == 0


# Four kernels

def test_four_kernel_identity_and_enables():
    model = dm.Actuator(kernels=4)
    assert model.read(ADDR_ID) == 0x44504404
    model.write(band_reg(0, REG_CTRL), 0xFFFFFFFF)
    assert model.read(band_reg(0, REG_CTRL)) == 0xF1
    three = dm.Actuator()
    three.write(band_reg(0, REG_CTRL), 0xFFFFFFFF)
    assert three.read(band_reg(0, REG_CTRL)) == 0x71
    for kernels in (2, 5):
        try:
            dm.Actuator(kernels=kernels)
        except dm.ModelError:
            continue
        raise AssertionError(f"a model of {kernels} kernels was built")


def test_second_tap_is_two_tau_back():
    # Kernel 3 alone at unity gain returns b3, and 16 n rounds to n exactly
    samples = [dm.pack(16 * (n + 1), -16 * (n + 1)) for n in range(60)]
    for code in range(4):
        model = settled(kernels=4, writes=[(band_reg(0, REG_CTRL), 0x80), (band_reg(0, REG_TAU), code)])
        load_unity(model, 0, kernel=3)
        model.write(ADDR_SWAP, 1)
        taps = [values[0] for values in run(model, samples, frames={0})]
        delay = 2 * (code + 1)
        assert taps[:delay] == [0] * delay, code
        assert taps[delay:] == samples[:len(samples) - delay], code


def test_second_tap_index_is_its_own_magnitude():
    # Entry e holds a gain of e / 64, so the output tells which magnitude chose it
    model = settled(kernels=4, writes=[(band_reg(0, REG_CTRL), 0x80), (band_reg(0, REG_TAU), 1)])
    for entry in range(64):
        model.write(table_addr(0, 3, entry, 0), entry * 256)
        model.write(table_addr(0, 3, entry, 1), 0)
    model.write(ADDR_SWAP, 1)
    samples = [dm.pack(16 * (977 * n % 2000 + 20), 0) for n in range(40)]
    outputs = [values[0] for values in run(model, samples, frames={0})]
    for cycle in range(4, len(samples)):
        tap = samples[cycle - 4]
        entry = dm.cordic_magnitude(*dm.unpack(tap)) >> 7
        gain = dm.interpolate((entry * 256, 0, 0, 0), 0)
        bi, _ = (dm.r12(part) for part in dm.unpack(tap))
        assert outputs[cycle] == dm.pack(dm.rnd(bi * gain[0], 6), 0), cycle


def test_fourth_table_swaps_with_the_others():
    model = settled(kernels=4, writes=[(band_reg(1, REG_CTRL), 0x80)])
    load_unity(model, 1, kernel=3)
    assert model.read(ADDR_STATUS) == 0x1
    assert model.bands[1].tables[1][3][0] == [16384, 0, 0, 0]
    assert model.bands[1].tables[0][3][0] == [None] * 4
    model.write(ADDR_SWAP, 2)
    run(model, [0] * 4, [dm.pack(16, 0)] * 4, frames={0})
    assert model.read(ADDR_STATUS) == 0x0221

    # The next load goes to bank 0, the one just left
    model.write(table_addr(1, 3, 5, 0), 0x00002000)
    assert model.bands[1].tables[0][3][5] == [0x2000, 0, None, None]


def test_kernel_3_write_while_pending():
    model = settled(kernels=4)
    model.read(ADDR_STATUS)
    model.write(ADDR_STATUS, 0x1)

    # A pending band refuses kernel 3 like its other kernels, the idle band accepts it
    model.write(ADDR_SWAP, 2)
    model.write(table_addr(1, 3, 0, 0), 0x12345678)
    assert model.read(ADDR_STATUS) == 0x2002
    model.write(ADDR_STATUS, 0x2)
    model.write(table_addr(0, 3, 63, 1), 0x12345678)
    assert model.read(ADDR_STATUS) == 0x2000
    model.write(ADDR_SWAP, 1)
    model.write(table_addr(0, 3, 0, 0), 0x12345678)
    assert model.read(ADDR_STATUS) == 0x3002
    for bank in range(2):
        assert model.bands[1].tables[bank][3][0] == [None] * 4
        assert model.bands[0].tables[bank][3][0] == [None] * 4
    assert model.bands[0].tables[1][3][63] == [None, None, 0x5678, 0x1234]


def test_three_kernel_cases_unchanged_by_the_fourth():
    # A fourth kernel that is off leaves the outputs of the three
    samples0 = [dm.pack(3000 * (n % 7) - 9000, 2000 * (n % 5) - 4000) for n in range(80)]
    samples1 = samples0[::-1]
    outputs = []
    for kernels in (3, 4):
        model = settled(kernels=kernels, writes=[(band_reg(0, REG_CTRL), 0x70), (band_reg(1, REG_CTRL), 0x70),
                                                 (band_reg(0, REG_TAU), 3)])
        for band in range(2):
            for kernel in range(3):
                load_unity(model, band, kernel)
        model.write(ADDR_SWAP, 3)
        outputs.append(run(model, samples0, samples1, frames={0}))
    assert outputs[0] == outputs[1]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
