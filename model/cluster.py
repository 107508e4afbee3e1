"""Functional model of the eight-core cluster.

Program loads go to the cores before any fragment runs, which is the order
that the load pending rule of the register map guarantees.  Each fragment is
steered by ``{y[0], x[1:0]}`` through the steering table, so every fragment of
a pixel goes to one core and its colors keep dispatch order.  The cores run
independently, and the order of colors between pixels is not modelled.
"""

from dataclasses import dataclass, field

from .core import Color, Core, Fragment, ModelError, MASK64

CORES = 8
STEER_RESET = 0xFAC688
WINDOW_RESET = 4
TARGET_PROGRAM = 0
TARGET_UNIFORM = 1


# program load stream

@dataclass
class Load:
    mask: int
    address: int
    count: int
    target: int
    beats: list = field(default_factory=list)

    def header(self):
        return header(self.mask, self.address, self.count, self.target)

    def words(self):
        """Program words or uniform values carried by the data beats."""
        if self.target == TARGET_UNIFORM:
            return list(self.beats)
        return [self.beats[2 * n] | (self.beats[2 * n + 1] << 64) for n in range(self.count)]

    def core_beats(self):
        """Beats of a core's load port: (data, upper, address, target)."""
        result = []
        for number, data in enumerate(self.beats):
            if self.target == TARGET_UNIFORM:
                result.append((data, 0, (self.address + number) & 0xFF, 1))
            else:
                result.append((data, number & 1, (self.address + number // 2) & 0xFF, 0))
        return result


def header(mask, address, count, target):
    """Header beat for count words (1 to 256) from address."""
    if not 1 <= count <= 256:
        raise ValueError("a load carries 1 to 256 words")
    if not 0 <= mask <= 0xFF or not 0 <= address <= 0xFF or target not in (0, 1):
        raise ValueError("bad load header field")
    return mask | (address << 8) | ((count - 1) << 16) | (target << 24)


def program_load(mask, address, words):
    """Beats that load instruction words, low half first."""
    beats = [header(mask, address, len(words), TARGET_PROGRAM)]
    for word in words:
        beats += [word & MASK64, word >> 64]
    return beats


def uniform_load(mask, address, values):
    return [header(mask, address, len(values), TARGET_UNIFORM)] + [value & MASK64 for value in values]


def parse_loads(beats):
    """Split a load stream into Load records; reserved header bits are ignored."""
    loads = []
    position = 0
    while position < len(beats):
        word = beats[position]
        load = Load(mask=word & 0xFF, address=(word >> 8) & 0xFF, count=((word >> 16) & 0xFF) + 1,
                    target=(word >> 24) & 1)
        length = load.count * (2 if load.target == TARGET_PROGRAM else 1)
        load.beats = list(beats[position + 1:position + 1 + length])
        if len(load.beats) != length:
            raise ModelError(f"load at beat {position} needs {length} data beats, "
                             f"{len(load.beats)} follow")
        loads.append(load)
        position += 1 + length
    return loads


# steering and words

def steering_index(x, y):
    return ((y & 1) << 2) | (x & 3)


def steer_core(steer, x, y):
    return (steer >> (3 * steering_index(x, y))) & 7


def steer_table(cores):
    """STEER value from the core of each of the eight indexes."""
    if len(cores) != 8 or not all(0 <= core < CORES for core in cores):
        raise ValueError("eight cores, 0 to 7")
    return sum(core << (3 * index) for index, core in enumerate(cores))


def texture_tag(core, slot):
    return (core << 5) | slot


def request_word(core, slot, coords, index):
    """texreq_data at the cluster pins."""
    return texture_tag(core, slot) | (coords << 8) | (index << 72)


# cluster

@dataclass
class RunResult:
    colors: list                 # every Color, core by core; sequence is the dispatch position
    by_pixel: dict               # (x, y) -> colors of that pixel in dispatch order
    status: list                 # status word of each core
    requests: list               # (core, TextureRequest) in issue order per core
    timing_dependent: list       # colors and requests with undefined components

    def color_words(self):
        return [color.word() for color in self.colors]


class Cluster:
    def __init__(self, threads=32, revision="A0"):
        self.cores = [Core(threads=threads, index=n, revision=revision) for n in range(CORES)]
        self.steer = STEER_RESET
        self.window = WINDOW_RESET

    @property
    def window(self):
        return self._window

    @window.setter
    def window(self, value):
        self._window = value
        for core in self.cores:
            core.window = value

    def load(self, beats):
        for load in parse_loads(beats):
            for number, core in enumerate(self.cores):
                if not load.mask >> number & 1:
                    continue
                for data, upper, address, target in load.core_beats():
                    core.pload_beat(data, upper, address, target)

    def run(self, fragments, texture, limit=4096):
        per_core = [[] for _ in range(CORES)]
        positions = [[] for _ in range(CORES)]
        for position, fragment in enumerate(fragments):
            if not isinstance(fragment, Fragment):
                fragment = Fragment.from_word(fragment)
            number = steer_core(self.steer, fragment.x, fragment.y)
            per_core[number].append(fragment)
            positions[number].append(position)

        colors = []
        requests = []
        timing_dependent = []
        for number, core in enumerate(self.cores):
            start_requests = len(core.requests)
            start_timing = len(core.timing_dependent)
            emitted = core.run(per_core[number], texture, limit)
            for color in emitted:
                color.sequence = positions[number][color.sequence]
            colors += emitted
            requests += [(number, request) for request in core.requests[start_requests:]]
            timing_dependent += core.timing_dependent[start_timing:]

        by_pixel = {}
        for color in sorted(colors, key=lambda item: (item.pixel, item.sequence)):
            by_pixel.setdefault(color.pixel, []).append(color)
        return RunResult(colors=colors, by_pixel=by_pixel,
                         status=[core.status_word() for core in self.cores],
                         requests=requests, timing_dependent=timing_dependent)

    def clear_status(self, core, mask):
        self.cores[core].clear_status(mask)


def _no_texture(coords, index):
    raise ModelError("a program sent a texture request but no texture function was given")


def run(loads, fragments, steer=STEER_RESET, window=WINDOW_RESET, texture=_no_texture, threads=32,
        revision="A0", limit=4096):
    """Load programs and uniforms, run fragments and return a RunResult.

    loads is the pload beat stream (headers and data), fragments are Fragment
    records or 128-bit words in dispatch order, texture(coords64, index8)
    gives a texel.
    """
    cluster = Cluster(threads=threads, revision=revision)
    cluster.steer = steer
    cluster.window = window
    cluster.load(loads)
    return cluster.run(fragments, texture, limit)
