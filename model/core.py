"""Instruction-level model of one shader core.

The model executes every fragment's program to its EMIT and returns the
colors.  Cycle timing is not modelled, so three results depend on the order in
which the hardware happens to run its threads:

- which thread context a fragment gets (the lowest-numbered free one at the
  moment it reaches the head of the input buffer),
- the contents of registers that a fragment reads before writing them, which
  are whatever the previous thread of that context left there,
- the pixel_hold bit, which is set only when a fragment of a pixel arrives
  while an earlier fragment of the same pixel is still resident.

The model interleaves the resident threads one instruction at a time in thread
order, with every fragment queued at the start and texture returns arriving
one round after their request.  That is one order the hardware can take.

To keep benches independent of that order, every register component carries a
defined flag.  Dispatch defines r0 and r1.xy, a texture return defines its
whole destination, and an ALU result is defined when the operands it used
were.  A color whose ``defined`` mask is not 0xF depends on timing, and so does
a texture request with undefined coordinates; both are listed in
``Core.timing_dependent``.  Uniforms are undefined until loaded.

Readings of the interface that the text leaves open:

- All three source fields are read and window-checked on every instruction.
  vdst is checked when the vector operation is defined and not NOP (whatever
  vmask holds), sdst when swe is set and the scalar operation is defined and
  not NOP, and tdst on TEX.
- A second or third uniform source reads zero, and its modifiers still apply.
- The B0 overflow flag counts vector lanes enabled by vmask and the scalar
  result, when their write is not dropped by the window check.
- A texture request takes the lowest free slot.
- On the core's load port, a program word is written when its upper half
  arrives, at the address of that beat.
"""

from collections import deque
from dataclasses import dataclass, field

from . import fp16, isa

BANKS = 4
BANK_WORDS = 128
PROGRAM_WORDS = 256
UNIFORM_WORDS = 64
SLOTS = 32

STATUS_WINDOW_FAULT = 1 << 0
STATUS_ILLEGAL = 1 << 1
STATUS_PIXEL_HOLD = 1 << 2
STATUS_FP16_OVERFLOW = 1 << 15
STICKY_BITS = STATUS_WINDOW_FAULT | STATUS_ILLEGAL | STATUS_PIXEL_HOLD | STATUS_FP16_OVERFLOW

MASK64 = (1 << 64) - 1


class ModelError(RuntimeError):
    pass


def component(word, index):
    return (word >> (16 * index)) & 0xFFFF


def pack(components):
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(components))


def window_size(window):
    """Registers in a window for a 4-bit WINDOW value (0 means 64)."""
    if not 0 <= window <= 15:
        raise ValueError("WINDOW is four bits")
    return 4 * window if window else 64


def contexts_per_bank(threads, window):
    return min(threads // 4, BANK_WORDS // window_size(window))


@dataclass
class Fragment:
    attr0: int = 0
    attr1: int = 0
    x: int = 0
    y: int = 0
    pc: int = 0

    def word(self):
        return (self.attr0 & MASK64) | ((self.attr1 & 0xFFFFFFFF) << 64) | ((self.x & 0xFFF) << 96) \
            | ((self.y & 0xFFF) << 108) | ((self.pc & 0xFF) << 120)

    @classmethod
    def from_word(cls, word):
        return cls(attr0=word & MASK64, attr1=(word >> 64) & 0xFFFFFFFF, x=(word >> 96) & 0xFFF,
                   y=(word >> 108) & 0xFFF, pc=(word >> 120) & 0xFF)

    @property
    def pixel(self):
        return (self.x, self.y)


@dataclass
class Color:
    color: int
    x: int
    y: int
    target: int
    sequence: int = 0       # position of the fragment in the core's input
    thread: int = 0
    defined: int = 0xF      # defined components of color

    def word(self):
        return self.color | (self.x << 64) | (self.y << 76) | (self.target << 88)

    @property
    def pixel(self):
        return (self.x, self.y)


@dataclass
class TextureRequest:
    slot: int
    thread: int
    coords: int
    index: int
    destination: int
    defined: int = 0xF
    texel: int = 0


@dataclass
class Overflow:
    """An FP16 overflow of one vector lane or of the scalar unit, recorded in every revision."""
    unit: str               # "vector" or "scalar"
    lane: int               # vector lane, 0 for the scalar unit
    op: int                 # vop or sop
    inputs: tuple           # operands a, b and c as the unit receives them
    written: bool           # the result is written (lane in vmask, or swe, and inside the window)


@dataclass
class _Thread:
    state: str = "free"     # free, ready, sleep
    pc: int = 0
    fragment: Fragment = None
    sequence: int = 0
    executed: int = 0
    request: TextureRequest = None


@dataclass
class _Operand:
    value: int = 0
    defined: int = 0xF


class Core:
    def __init__(self, threads=32, window=4, index=0, revision="A0"):
        if threads % 4 or not 24 <= threads <= 40:
            raise ValueError("THREADS is 24 to 40 in steps of four")
        if revision not in ("A0", "B0"):
            raise ValueError("revision is A0 or B0")
        self.threads = threads
        self.index = index
        self.revision = revision
        self.window = window
        self.program = [None] * PROGRAM_WORDS
        self.uniforms = [0] * UNIFORM_WORDS
        self.uniform_defined = [False] * UNIFORM_WORDS
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.defined = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.sticky = 0
        self.thread_state = [_Thread() for _ in range(threads)]
        self.timing_dependent = []
        self.requests = []
        self.overflows = []
        self.issued = 0
        self._pending_lower = None

    # configuration and loads

    @property
    def window(self):
        return self._window

    @window.setter
    def window(self, value):
        window_size(value)
        self._window = value

    @property
    def window_registers(self):
        return window_size(self.window)

    @property
    def contexts(self):
        return contexts_per_bank(self.threads, self.window)

    def load_program(self, address, words):
        for offset, word in enumerate(words):
            if not 0 <= word < (1 << 128):
                raise ValueError("instruction word is 128 bits")
            self.program[(address + offset) % PROGRAM_WORDS] = word

    def load_uniforms(self, address, values):
        for offset, value in enumerate(values):
            slot = (address + offset) % UNIFORM_WORDS
            self.uniforms[slot] = value & MASK64
            self.uniform_defined[slot] = True

    def pload_beat(self, data, upper, address, target):
        """One beat of the core's load port.

        A program word is written when its upper half arrives, together with
        the lower half of the beat before it at the same address.
        """
        if target:
            self.load_uniforms(address & 0x3F, [data])
            return
        if not upper:
            self._pending_lower = (address, data & MASK64)
            return
        if self._pending_lower is None or self._pending_lower[0] != address:
            raise ModelError(f"upper half at {address} without its lower half")
        self.load_program(address, [self._pending_lower[1] | ((data & MASK64) << 64)])
        self._pending_lower = None

    # status

    def status_word(self):
        resident = sum(thread.state != "free" for thread in self.thread_state)
        pending = sum(thread.state == "sleep" for thread in self.thread_state)
        return self.sticky | (resident << 3) | (pending << 9)

    def clear_status(self, mask):
        self.sticky &= ~(mask & STICKY_BITS)

    # registers of one thread

    def _address(self, thread, register):
        return thread % BANKS, (thread // BANKS) * self.window_registers + register

    def read_register(self, thread, register):
        bank, address = self._address(thread, register)
        return self.banks[bank][address]

    def register_defined(self, thread, register):
        bank, address = self._address(thread, register)
        return self.defined[bank][address]

    def _write(self, thread, register, value, mask, defined):
        bank, address = self._address(thread, register)
        word = self.banks[bank][address]
        flags = self.defined[bank][address]
        for lane in range(4):
            if mask >> lane & 1:
                word = (word & ~(0xFFFF << (16 * lane))) | (component(value, lane) << (16 * lane))
                flags = (flags & ~(1 << lane)) | (defined & (1 << lane))
        self.banks[bank][address] = word
        self.defined[bank][address] = flags

    def _read_checked(self, thread, register):
        if register >= self.window_registers:
            self.sticky |= STATUS_WINDOW_FAULT
            return _Operand(0, 0xF)
        bank, address = self._address(thread, register)
        return _Operand(self.banks[bank][address], self.defined[bank][address])

    def _writable(self, register):
        if register >= self.window_registers:
            self.sticky |= STATUS_WINDOW_FAULT
            return False
        return True

    # execution

    def _sources(self, thread, instr):
        operands = []
        uniform_seen = False
        for source in instr.src:
            if source.uni:
                if uniform_seen:
                    operand = _Operand(0, 0xF)
                else:
                    defined = 0xF if self.uniform_defined[source.reg] else 0
                    operand = _Operand(self.uniforms[source.reg], defined)
                uniform_seen = True
            else:
                operand = self._read_checked(thread, source.reg)
            value = operand.value
            for lane in range(4):
                if source.abs:
                    value &= ~(0x8000 << (16 * lane))
                if source.neg:
                    value ^= 0x8000 << (16 * lane)
            operands.append(_Operand(value, operand.defined))
        return operands

    def _check_illegal(self, instr):
        uniforms = sum(source.uni for source in instr.src)
        undefined_vop = not fp16.vector_defined(instr.vop)
        undefined_sop = not fp16.scalar_defined(instr.sop)
        send_uniform = instr.kind in (isa.KIND_TEX, isa.KIND_EMIT) and instr.src[0].uni
        if uniforms > 1 or undefined_vop or undefined_sop or instr.kind == isa.KIND_UNDEFINED \
                or send_uniform:
            self.sticky |= STATUS_ILLEGAL

    def _vector(self, thread, instr, operands):
        if instr.vop == fp16.VOP_NOP or not fp16.vector_defined(instr.vop):
            return
        used = isa.VECTOR_OPERANDS[instr.vop]
        result = []
        defined = 0
        overflows = []
        for lane in range(4):
            inputs = [component(operands[slot].value, instr.src[slot].lane(lane)) for slot in range(3)]
            flags = [operands[slot].defined >> instr.src[slot].lane(lane) & 1 for slot in range(3)]
            result.append(fp16.vector_op(instr.vop, *inputs))
            if all(flags[:used]):
                defined |= 1 << lane
            if fp16.vector_overflow(instr.vop, *inputs):
                overflows.append(Overflow("vector", lane, instr.vop, tuple(inputs), bool(instr.vmask >> lane & 1)))
        writable = self._writable(instr.vdst)
        for overflow in overflows:
            overflow.written = overflow.written and writable
            self.overflows.append(overflow)
        if writable:
            self._write(thread, instr.vdst, pack(result), instr.vmask, defined)
            if any(overflow.written for overflow in overflows) and self.revision == "B0":
                self.sticky |= STATUS_FP16_OVERFLOW

    def _scalar(self, thread, instr, operands):
        if not instr.swe or instr.sop == fp16.SOP_NOP or not fp16.scalar_defined(instr.sop):
            return
        inputs = []
        flags = []
        for selector in (instr.sa, instr.sb, instr.sc):
            source, lane = selector & 3, selector >> 2
            if source == isa.ZERO_OPERAND:
                inputs.append(fp16.POS_ZERO)
                flags.append(1)
            else:
                inputs.append(component(operands[source].value, lane))
                flags.append(operands[source].defined >> lane & 1)
        result = fp16.scalar_op(instr.sop, *inputs, rnd=instr.rnd, revision=self.revision)
        defined = 0xF if all(flags[:isa.SCALAR_OPERANDS[instr.sop]]) else 0
        writable = self._writable(instr.sdst)
        overflow = fp16.scalar_overflow(instr.sop, *inputs)
        if overflow:
            self.overflows.append(Overflow("scalar", 0, instr.sop, tuple(inputs), writable))
        if writable:
            self._write(thread, instr.sdst, result << (16 * instr.scomp), 1 << instr.scomp, defined)
            if self.revision == "B0" and overflow:
                self.sticky |= STATUS_FP16_OVERFLOW

    def _send_register(self, thread, instr):
        if instr.src[0].uni:
            return _Operand(0, 0xF)
        return self._read_checked(thread, instr.src[0].reg)

    def _step(self, number, texture, colors):
        """Issue one instruction of a ready thread."""
        thread = self.thread_state[number]
        word = self.program[thread.pc]
        if word is None:
            raise ModelError(f"core {self.index} thread {number} fetches unloaded address {thread.pc}")
        instr = isa.Instr.decode(word)
        thread.pc = (thread.pc + 1) % PROGRAM_WORDS
        thread.executed += 1
        self.issued += 1

        self._check_illegal(instr)
        operands = self._sources(number, instr)
        self._vector(number, instr, operands)
        self._scalar(number, instr, operands)

        if instr.kind == isa.KIND_TEX:
            coords = self._send_register(number, instr)
            slot = self._free_slot()
            request = TextureRequest(slot=slot, thread=number, coords=coords.value, index=instr.imm,
                                     destination=instr.tdst, defined=coords.defined)
            request.texel = texture(coords.value, instr.imm) & MASK64
            self.requests.append(request)
            if coords.defined != 0xF:
                self.timing_dependent.append(request)
            thread.request = request
            thread.state = "sleep"
        elif instr.kind == isa.KIND_EMIT:
            color = self._send_register(number, instr)
            fragment = thread.fragment
            result = Color(color=color.value, x=fragment.x, y=fragment.y, target=instr.imm,
                           sequence=thread.sequence, thread=number, defined=color.defined)
            colors.append(result)
            if color.defined != 0xF:
                self.timing_dependent.append(result)
            self.thread_state[number] = _Thread()

    def _free_slot(self):
        # lowest free slot; the choice is visible only in the texture tag
        busy = {thread.request.slot for thread in self.thread_state if thread.state == "sleep"}
        for slot in range(SLOTS):
            if slot not in busy:
                return slot
        raise ModelError("no free texture request slot")

    def _return(self, number):
        thread = self.thread_state[number]
        request = thread.request
        if self._writable(request.destination):
            self._write(number, request.destination, request.texel, 0xF, request.defined)
        thread.request = None
        thread.state = "ready"

    def _dispatch(self, queue):
        while queue:
            sequence, fragment = queue[0]
            resident = {thread.fragment.pixel for thread in self.thread_state if thread.state != "free"}
            if fragment.pixel in resident:
                self.sticky |= STATUS_PIXEL_HOLD
                return
            free = [t for t in range(self.threads)
                    if t // BANKS < self.contexts and self.thread_state[t].state == "free"]
            if not free:
                return
            number = free[0]
            queue.popleft()
            self._write(number, 0, fragment.attr0, 0xF, 0xF)
            self._write(number, 1, fragment.attr1, 0x3, 0x3)
            self.thread_state[number] = _Thread(state="ready", pc=fragment.pc, fragment=fragment,
                                                sequence=sequence)

    def run(self, fragments, texture, limit=4096):
        """Run fragments (Fragment or 128-bit words) to their EMIT.

        texture(coords64, index8) gives the texel.  Returns the colors in the
        order the model emitted them; colors of one pixel are in input order.
        limit bounds the instructions of one fragment.
        """
        queue = deque()
        for sequence, fragment in enumerate(fragments):
            if not isinstance(fragment, Fragment):
                fragment = Fragment.from_word(fragment)
            queue.append((sequence, fragment))
        if self.contexts == 0:
            raise ModelError("no thread context fits the window")

        colors = []
        while True:
            self._dispatch(queue)
            active = [t for t in range(self.threads) if self.thread_state[t].state != "free"]
            if not active:
                if queue:
                    raise ModelError("fragments left with every context free")
                return colors

            sleeping = [t for t in active if self.thread_state[t].state == "sleep"]
            for number in active:
                if self.thread_state[number].state != "ready":
                    continue
                if self.thread_state[number].executed >= limit:
                    raise ModelError(f"core {self.index} thread {number} ran {limit} instructions "
                                     "without EMIT")
                self._step(number, texture, colors)
            for number in sleeping:
                self._return(number)
