#!/usr/bin/env python3
# Reference model checks

import sys

import dpd_model as dm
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


def settled(**writes):
    model = dm.Actuator()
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


def test_unwritten_entry_is_an_error():
    model = settled(writes=[(band_reg(0, REG_CTRL), 0x10)])
    model.write(ADDR_SWAP, 1)
    try:
        run(model, [dm.pack(1000, 0)] * 3, frames={0})
    except dm.ModelError:
        return
    raise AssertionError("a read of an unwritten entry went unnoticed")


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
