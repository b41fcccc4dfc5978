import argparse
import sys
from dataclasses import dataclass, field

HEADER_BEATS = 6
ROWS = 8
SLICE_COUNT = 4
COORD_BITS = 24
STEP_BITS = 20
SHIFT_RESET = 8
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


@dataclass(frozen=True)
class Sizes:
    tile: int = 32

    def __post_init__(self):
        if self.tile % 2 or not 24 <= self.tile <= 32:
            raise ValueError(f"tile edge {self.tile} is not an even number from 24 to 32")

    @property
    def window(self):
        return 4 * -(-3 * self.tile // 8)

    @property
    def row_beats(self):
        return self.window // 4

    @property
    def view_beats(self):
        return HEADER_BEATS + ROWS * self.row_beats

    @property
    def lane_voxels(self):
        return self.tile * self.tile // 2


@dataclass(frozen=True)
class SliceHeader:
    row_a: int
    row_b: int
    coef_a: int
    coef_b: int


@dataclass(frozen=True)
class Header:
    view: int
    tile: int
    drain_only: bool
    origin: int
    step_x: int
    step_y: int
    slices: tuple


@dataclass
class Result:
    vox: list = field(default_factory=list)
    views: int = 0
    discards: int = 0
    slices: int = 0
    open_tile: int | None = None
    pending_beats: int = 0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def blend(a, b, coef_a, coef_b):
    return sat16((a * coef_a + b * coef_b) >> 15)


def coordinate(origin, step_x, step_y, x, y):
    return (origin + x * step_x + y * step_y) & MASK24


def interpolate(window_samples, u):
    i = u >> 16
    f = (u >> 8) & 0xFF
    if i > len(window_samples) - 2:
        return 0
    return window_samples[i] * 256 + (window_samples[i + 1] - window_samples[i]) * f


def contribution(p, shift):
    return (p >> shift) & MASK32


def is_drain_only(beats):
    return bool((beats[0] >> 32) & 1)


def is_accepted(beats, sizes):
    if is_drain_only(beats):
        return len(beats) == HEADER_BEATS
    return len(beats) == sizes.view_beats


def decode_header(beats):
    first = beats[0]
    geometry = beats[1]
    slices = []
    for s in range(SLICE_COUNT):
        word = beats[2 + s]
        slices.append(SliceHeader(
            row_a=word & 0x7,
            row_b=(word >> 8) & 0x7,
            coef_a=(word >> 32) & 0xFFFF,
            coef_b=(word >> 48) & 0xFFFF,
        ))
    return Header(
        view=first & 0xFFFF,
        tile=(first >> 16) & 0xFFFF,
        drain_only=bool((first >> 32) & 1),
        origin=geometry & MASK24,
        step_x=signed(geometry >> 24, STEP_BITS),
        step_y=signed(geometry >> 44, STEP_BITS),
        slices=tuple(slices),
    )


def row_samples(beats, row, sizes):
    samples = []
    start = HEADER_BEATS + row * sizes.row_beats
    for beat in beats[start:start + sizes.row_beats]:
        for k in range(4):
            samples.append(signed(beat >> (16 * k), 16))
    return samples


def window_samples(rows, slice_header):
    a_row = rows[slice_header.row_a]
    b_row = rows[slice_header.row_b]
    return [blend(a, b, slice_header.coef_a, slice_header.coef_b) for a, b in zip(a_row, b_row)]


class Engine:
    def __init__(self, tile=32, shift=SHIFT_RESET):
        if not 0 <= shift <= 15:
            raise ValueError(f"shift {shift} does not fit CTRL.SHIFT")
        self.sizes = Sizes(tile)
        self.shift = shift
        self.memory = [[0] * (self.sizes.tile * self.sizes.tile) for _ in range(SLICE_COUNT)]
        self.reset()

    def reset(self):
        self.synced = False
        self.pending = []
        self.open_tile = None
        self.result = Result()

    def push(self, last, data):
        if not self.synced:
            self.synced = bool(last)
            return
        self.pending.append(data & MASK64)
        if last:
            beats = self.pending
            self.pending = []
            self.view(beats)

    def view(self, beats):
        if not is_accepted(beats, self.sizes):
            self.result.discards += 1
            return
        self.result.views += 1
        header = decode_header(beats)

        if header.drain_only:
            if self.open_tile is not None:
                self.drain()
            self.open_tile = None
            return

        starts = self.open_tile is None or header.tile != self.open_tile
        if starts and self.open_tile is not None:
            self.drain()
        self.accumulate(header, beats, starts)
        self.open_tile = header.tile

    def accumulate(self, header, beats, starts):
        tile = self.sizes.tile
        rows = [row_samples(beats, r, self.sizes) for r in range(ROWS)]
        windows = [window_samples(rows, s) for s in header.slices]
        coordinates = [coordinate(header.origin, header.step_x, header.step_y, x, y)
                       for y in range(tile) for x in range(tile)]

        for samples, voxels in zip(windows, self.memory):
            for n, u in enumerate(coordinates):
                c = contribution(interpolate(samples, u), self.shift)
                voxels[n] = c if starts else (voxels[n] + c) & MASK32

    def drain(self):
        tile = self.sizes.tile
        for voxels in self.memory:
            for n in range(0, tile * tile, 2):
                last = int(n == tile * tile - 2)
                self.result.vox.append((last, voxels[n + 1] << 32 | voxels[n]))
                self.result.slices += last

    def finish(self):
        self.result.open_tile = self.open_tile
        self.result.pending_beats = len(self.pending)
        return self.result


def run(beats, tile=32, shift=SHIFT_RESET):
    engine = Engine(tile, shift)
    for last, data in beats:
        engine.push(last, data)
    return engine.finish()


def row_waits(trace, count=0):
    # ROW_WAITS as a read taken at the edge that ends each cycle of the trace returns it. The trace holds
    # (row_valid, row_ready, rst_n) at the pins for each clk cycle, and count is the register before it.
    # The cycles in which rst_n is low, and the cycle after them, clear the count instead of adding to it.
    reads = []
    older = newer = count
    rst_n_before = 1
    for valid, ready, rst_n in trace:
        reads.append(older)
        if rst_n and rst_n_before:
            counted = (newer + int(bool(valid) and not ready)) & MASK32
        else:
            counted = 0
        older, newer = newer, counted
        rst_n_before = rst_n
    return reads


def format_beat(last, data):
    return f"{last:01x}{data:016x}"


def read_stream(path):
    beats = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                beats.append((int(text[0], 16), int(text[1:], 16)))
    return beats


def write_stream(path, beats):
    with open(path, "w") as stream:
        for last, data in beats:
            stream.write(format_beat(last, data) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Amudarya-BP reference model")
    parser.add_argument("rows", help="row stream, 17 hex digits a line")
    parser.add_argument("vox", nargs="?", help="voxel stream to write")
    parser.add_argument("--tile", type=int, default=32)
    parser.add_argument("--shift", type=int, default=SHIFT_RESET)
    options = parser.parse_args(argv)

    result = run(read_stream(options.rows), options.tile, options.shift)
    if options.vox:
        write_stream(options.vox, result.vox)
    open_tile = "none" if result.open_tile is None else f"0x{result.open_tile:04x}"
    print(f"views {result.views} discards {result.discards} slices {result.slices} "
          f"vox beats {len(result.vox)} open tile {open_tile} pending beats {result.pending_beats}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
