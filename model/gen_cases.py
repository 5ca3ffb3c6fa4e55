import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmsr_model as dm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CASE_LIST = [
    dict(name="bayer_noise", seed=101, period=2, heights=[4]),
    dict(name="quad_noise", seed=102, period=4, heights=[4]),
    dict(name="two_frames", seed=103, period=2, heights=[3, 2]),
    dict(name="short", seed=104, period=2, heights=[1]),
    dict(name="four_rows", seed=105, period=4, heights=[4]),
    dict(name="two_short", seed=106, period=2, heights=[1, 1]),
]


# random numbers

class Stream:
    """Counter-based splitmix64, so that the cases do not depend on the generator of a numpy release."""

    def __init__(self, seed):
        self.seed = np.uint64(seed)
        self.count = 0

    def integers(self, low, high, size=None):
        """Integers from low to high inclusive, as an int or an array of the given shape."""
        length = int(np.prod(size)) if size is not None else 1
        index = np.arange(self.count + 1, self.count + 1 + length, dtype=np.uint64)
        self.count += length
        z = self.seed + index * np.uint64(0x9E3779B97F4A7C15)
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        z = z ^ (z >> np.uint64(31))
        values = (z % np.uint64(high - low + 1)).astype(np.int64) + low
        return int(values[0]) if size is None else values.reshape(size)


# weights

def nonzero_weights(rng, shape):
    values = rng.integers(-128, 127, size=shape)
    while np.any(values == 0):
        values[values == 0] = rng.integers(-128, 127, size=int(np.sum(values == 0)))
    return values


def balance(rng, row):
    # pull the sum of a channel's weights near zero so that random inputs do not clip it
    for _ in range(1000):
        total = int(row.sum())
        if abs(total) <= 8:
            return
        i = rng.integers(0, len(row) - 1)
        value = int(row[i]) - int(np.sign(total)) * min(abs(total), 64)
        value = max(-128, min(127, value))
        if value == 0:
            value = -int(np.sign(total))
        row[i] = value


def random_weights(rng):
    w1 = nonzero_weights(rng, (dm.PHASES, dm.LAYER1_CHANNELS, dm.LAYER1_INPUTS))
    for p in range(dm.PHASES):
        for ch in range(dm.LAYER1_CHANNELS):
            balance(rng, w1[p, ch, :25])
    w2 = nonzero_weights(rng, (dm.LAYER2_CHANNELS, dm.LAYER2_INPUTS))
    for ch in range(dm.LAYER2_CHANNELS):
        balance(rng, w2[ch])
    return w1, w2


def padding_fill(rng):
    # unused weight bytes get nonzero values, because an input index at or above K must read zero
    table = {}

    def fill(lane, n, t):
        key = (lane, n, t)
        if key not in table:
            table[key] = int(nonzero_weights(rng, (1,))[0])
        return table[key]

    return fill


# biases and shifts

def calibrate(config, frames, rng=None):
    """Picks biases and shifts so that features and outputs spread over their ranges."""
    sums = np.concatenate([dm.layer1_sums(p, config).reshape(-1, dm.LAYER1_CHANNELS) for p in frames])
    spread = np.percentile(sums, 84, axis=0) - np.percentile(sums, 16, axis=0)
    signs = [1, -1] * (dm.LAYER1_CHANNELS // 2) if rng is None else 2 * rng.integers(0, 1, size=8) - 1
    bias1 = [int(np.clip(round(sign * 0.15 * s), -32768, 32767)) for sign, s in zip(signs, spread)]
    shifted = sums + np.asarray(bias1)
    top = np.percentile(shifted, 97)
    s1 = 0
    while s1 < 15 and top / 2**s1 > 255:
        s1 += 1
    config = config.changed(bias1=bias1, s1=s1 + config.s1)
    return calibrate_layer2(config, frames, rng)


def calibrate_layer2(config, frames, rng=None):
    zero = config.changed(bias2=[0] * dm.LAYER2_CHANNELS)
    features = [dm.feature_map(p, zero) for p in frames]
    sums = np.concatenate([dm.layer2_sums(f, zero).reshape(-1, dm.LAYER2_CHANNELS) for f in features])
    width = np.max(np.percentile(sums, 98, axis=0) - np.percentile(sums, 2, axis=0))
    s2 = 0
    while s2 < 15 and width / 2**s2 > 1000:
        s2 += 1
    s2 += config.s2
    centre = 512 * 2**s2

    if rng is not None:
        # the bias reaches only 32767 / 2^S2 codes, so the weights carry most of the offset
        wanted = rng.integers(-30000, 30000, size=dm.LAYER2_CHANNELS)
        inputs = np.concatenate([np.stack([f[2 + dy:f.shape[0] - 4 + dy, 2 + dx:dm.COLUMNS - 4 + dx]
                                           for dy in range(3) for dx in range(3)], axis=2).reshape(-1, 72)
                                 for f in features])
        mean = inputs.mean(axis=0)
        w2 = np.array(config.w2)
        for ch in range(dm.LAYER2_CHANNELS):
            step = (centre - wanted[ch] - np.median(sums[:, ch])) / mean.sum()
            row = np.clip(np.round(w2[ch] + step), -128, 127).astype(np.int64)
            row[row == 0] = 1
            w2[ch] = row
        zero = zero.changed(w2=w2)
        config = config.changed(w2=w2)
        sums = np.concatenate([dm.layer2_sums(f, zero).reshape(-1, dm.LAYER2_CHANNELS) for f in features])

    median = np.median(sums, axis=0)
    bias2 = [int(np.clip(round(centre - m), -32768, 32767)) for m in median]
    return config.changed(bias2=bias2, s2=s2)


# stripes

def random_frame(rng, height):
    pixels = rng.integers(0, 4095, size=(height + 6, dm.COLUMNS))
    noise = rng.integers(0, 15, size=(height + 6, dm.COLUMNS))
    return pixels | (noise << 12)


def beat_fields(frame, height):
    rows, columns = np.indices(frame.shape)
    block = (rows >= 6) & (rows <= height + 5) & (columns >= 6)
    tlast = columns == dm.COLUMNS - 1
    tuser = (rows == 0) & (columns == 0)
    return ((block.astype(np.int64) << 18) | (tlast.astype(np.int64) << 17)
            | (tuser.astype(np.int64) << 16) | frame).reshape(-1)


# case

def build_case(spec):
    rng = Stream(spec["seed"])
    heights = spec["heights"]
    frames = [[random_frame(rng, h) for _ in range(dm.TILES)] for h in heights]
    w1, w2 = random_weights(rng)
    fill = padding_fill(rng)

    first = dm.Config(w1=w1, w2=w2, bias1=[0] * 8, bias2=[0] * 12, s1=0, s2=0, period=spec["period"],
                      row_offset=rng.integers(1, 3), col_offset=rng.integers(1, 3), height=heights[0])
    first = calibrate(first, frames[0], rng)
    configs = [first]
    if len(heights) > 1:
        period = 6 - first.period
        row_offset, col_offset = first.row_offset, first.col_offset
        while (row_offset, col_offset) == (first.row_offset, first.col_offset):
            row_offset, col_offset = rng.integers(0, 3), rng.integers(0, 3)
        second = first.changed(period=period, row_offset=row_offset, col_offset=col_offset, height=heights[1],
                               s1=1, s2=0)
        second = calibrate(second, frames[1])
        assert second.s1 != first.s1 and second.s2 != first.s2
        assert second.bias1 != first.bias1 and second.bias2 != first.bias2
        configs.append(second)

    cfg = dm.cfg_writes(first, fill=fill)
    cfg_b = []
    if len(configs) > 1:
        cfg_b = [(dm.BROADCAST, a, d) for a, d in dm.register_writes(configs[1]) if a != dm.ENABLE]
        cfg_b.append((dm.BROADCAST, dm.COMMIT, 0))

    lanes = []
    blocks = []
    for tile in range(dm.TILES):
        model = dm.Tile()
        for _, address, data in cfg:
            if address != dm.COMMIT:
                model.write(address, data)
        fields = []
        for index, h in enumerate(heights):
            beats = beat_fields(frames[index][tile], h)
            for position, value in enumerate(beats):
                if position == dm.COLUMNS and index == 0:
                    for _, address, data in cfg_b:
                        if address != dm.COMMIT:
                            model.write(address, data)
                tuser = (value >> 16) & 1
                model.beat(int(value & 0xFFFF), tuser, tuser)
            fields.append(beats)
        result = model.finish()
        assert model.errors == 0, model.errors

        direct = []
        for index, config in enumerate(configs):
            direct += dm.frame_blocks(frames[index][tile], config)
        assert result == direct
        lanes.append(np.concatenate(fields))
        blocks.append(result)

    return dict(cfg=cfg, cfg_b=cfg_b, lanes=lanes, blocks=blocks, configs=configs, heights=heights)


def hex_lines(values, digits):
    return "".join(f"{v:0{digits}x}\n" for v in values)


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    lanes = case["lanes"]
    slots = len(lanes[0])
    second = (case["heights"][0] + 6) * dm.COLUMNS if len(case["heights"]) > 1 else 0
    meta = [len(case["cfg"]), slots] + [len(b) for b in case["blocks"]]
    meta += [case["heights"][0], len(case["cfg_b"]), second]

    def cfg_word(write):
        target, address, data = write
        return (target << 76) | (address << 64) | data

    beats = []
    for slot in range(slots):
        word = 0
        for k in range(dm.TILES):
            word |= int(lanes[k][slot]) << (20 * k)
        beats.append(word)

    files = {
        "meta.hex": hex_lines(meta, 8),
        "cfg.hex": hex_lines([cfg_word(w) for w in case["cfg"]], 20),
        "cfg_b.hex": hex_lines([cfg_word(w) for w in case["cfg_b"]], 20),
        "beats.hex": hex_lines(beats, 40),
    }
    for k in range(dm.TILES):
        files[f"blocks_{k}.hex"] = hex_lines([dm.block_word(b) for b in case["blocks"][k]], 32)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def summary(name, case):
    values = np.array([(data >> (10 * ch)) & 0x3FF for blocks in case["blocks"] for _, _, data in blocks
                       for ch in range(dm.LAYER2_CHANNELS)])
    counts, _ = np.histogram(values, bins=8, range=(0, 1024))
    share = 100.0 * counts / len(values)
    zero = 100.0 * np.mean(values == 0)
    full = 100.0 * np.mean(values == 1023)
    configs = " | ".join(f"P={c.period} ro={c.row_offset} co={c.col_offset} H={c.height} s1={c.s1} s2={c.s2}"
                         for c in case["configs"])
    print(f"{name}: {len(case['lanes'][0])} beats a lane, {len(case['blocks'][0])} blocks a tile, "
          f"{len(case['cfg'])} cfg, {len(case['cfg_b'])} cfg_b; {configs}")
    print("  outputs by 128: " + " ".join(f"{s:4.1f}" for s in share) + f"  (0: {zero:.1f}%, 1023: {full:.1f}%)")


def generate(folder, quiet=False):
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("These cases are generated by model/gen_cases.py, except checks/, which holds\n"
                     "hand-written inputs of the project's own check scripts.\n")
    for spec in CASE_LIST:
        case = build_case(spec)
        write_case(os.path.join(folder, spec["name"]), case)
        if not quiet:
            summary(spec["name"], case)


HAND_WRITTEN = "checks"


def compare(expected, actual):
    differences = []
    for directory, _, names in os.walk(expected):
        for name in names:
            path = os.path.relpath(os.path.join(directory, name), expected)
            other = os.path.join(actual, path)
            if not os.path.exists(other):
                differences.append(f"missing {path}")
            elif not filecmp.cmp(os.path.join(directory, name), other, shallow=False):
                differences.append(f"differs {path}")
    for directory, folders, names in os.walk(actual):
        if directory == actual and HAND_WRITTEN in folders:
            folders.remove(HAND_WRITTEN)
        for name in names:
            path = os.path.relpath(os.path.join(directory, name), actual)
            if not os.path.exists(os.path.join(expected, path)):
                differences.append(f"extra {path}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
        generate(arguments.out)
        return 0

    if not os.path.isdir(arguments.out):
        print(f"FAIL: {arguments.out} does not exist")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        generate(folder, quiet=True)
        differences = compare(folder, arguments.out)
    for line in differences:
        print(f"FAIL: {line}")
    if differences:
        return 1
    print(f"PASS: {arguments.out} matches model/gen_cases.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
