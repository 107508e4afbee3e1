diff --git a/model/cluster.py b/model/cluster.py
index aa3d0c7..f3509dd 100644
--- a/model/cluster.py
+++ b/model/cluster.py
@@ -128,7 +128,7 @@ class RunResult:
 
 
 class Cluster:
-    def __init__(self, threads=32, revision="A0"):
+    def __init__(self, threads=32, revision="B0"):
         self.cores = [Core(threads=threads, index=n, revision=revision) for n in range(CORES)]
         self.steer = STEER_RESET
         self.window = WINDOW_RESET
@@ -184,13 +184,33 @@ class Cluster:
     def clear_status(self, core, mask):
         self.cores[core].clear_status(mask)
 
+    # registers of the APB map that the cores' status reaches
+
+    def read_status(self, core):
+        """STATUS<n>: the core's status word in bits 15:0."""
+        return self.cores[core].status_word()
+
+    def write_status(self, core, value, setting=0):
+        """Write one to clear STATUS<n>; a bit that its core sets in the same cycle stays set."""
+        self.cores[core].clear_status(value & 0xFFFF, setting)
+
+    def reset(self, domain):
+        """rst_n ("clk") resets every core, STEER and WINDOW; presetn ("pclk") alone changes no register here."""
+        if domain not in ("clk", "pclk"):
+            raise ValueError("domain is clk or pclk")
+        if domain == "clk":
+            for core in self.cores:
+                core.reset()
+            self.steer = STEER_RESET
+            self.window = WINDOW_RESET
+
 
 def _no_texture(coords, index):
     raise ModelError("a program sent a texture request but no texture function was given")
 
 
 def run(loads, fragments, steer=STEER_RESET, window=WINDOW_RESET, texture=_no_texture, threads=32,
-        revision="A0", limit=4096):
+        revision="B0", limit=4096):
     """Load programs and uniforms, run fragments and return a RunResult.
 
     loads is the pload beat stream (headers and data), fragments are Fragment
diff --git a/model/core.py b/model/core.py
index 45c43e3..d17e6f6 100644
--- a/model/core.py
+++ b/model/core.py
@@ -31,6 +31,7 @@ Readings of the interface that the text leaves open:
 - A second or third uniform source reads zero, and its modifiers still apply.
 - The B0 overflow flag counts vector lanes enabled by vmask and the scalar
   result, when their write is not dropped by the window check.
+- Revision B0 is the default; revision="A0" keeps bit 15 at 0 and ignores rnd.
 - A texture request takes the lowest free slot.
 - On the core's load port, a program word is written when its upper half
   arrives, at the address of that beat.
@@ -138,6 +139,7 @@ class Overflow:
     op: int                 # vop or sop
     inputs: tuple           # operands a, b and c as the unit receives them
     written: bool           # the result is written (lane in vmask, or swe, and inside the window)
+    issue: int = 0          # the core's issue count with this instruction, from 1
 
 
 @dataclass
@@ -157,7 +159,7 @@ class _Operand:
 
 
 class Core:
-    def __init__(self, threads=32, window=4, index=0, revision="A0"):
+    def __init__(self, threads=32, window=4, index=0, revision="B0"):
         if threads % 4 or not 24 <= threads <= 40:
             raise ValueError("THREADS is 24 to 40 in steps of four")
         if revision not in ("A0", "B0"):
@@ -234,8 +236,15 @@ class Core:
         pending = sum(thread.state == "sleep" for thread in self.thread_state)
         return self.sticky | (resident << 3) | (pending << 9)
 
-    def clear_status(self, mask):
-        self.sticky &= ~(mask & STICKY_BITS)
+    def clear_status(self, mask, setting=0):
+        """Clear sticky bits by mask; bits in setting are set in the same cycle and win."""
+        self.sticky = (self.sticky & ~(mask & STICKY_BITS)) | (setting & STICKY_BITS)
+
+    def reset(self):
+        """rst_n: threads, requests and status cleared; banks, programs and uniforms kept."""
+        self.sticky = 0
+        self.thread_state = [_Thread() for _ in range(self.threads)]
+        self._pending_lower = None
 
     # registers of one thread
 
@@ -321,7 +330,8 @@ class Core:
             if all(flags[:used]):
                 defined |= 1 << lane
             if fp16.vector_overflow(instr.vop, *inputs):
-                overflows.append(Overflow("vector", lane, instr.vop, tuple(inputs), bool(instr.vmask >> lane & 1)))
+                overflows.append(Overflow("vector", lane, instr.vop, tuple(inputs), bool(instr.vmask >> lane & 1),
+                                          self.issued))
         writable = self._writable(instr.vdst)
         for overflow in overflows:
             overflow.written = overflow.written and writable
@@ -349,7 +359,7 @@ class Core:
         writable = self._writable(instr.sdst)
         overflow = fp16.scalar_overflow(instr.sop, *inputs)
         if overflow:
-            self.overflows.append(Overflow("scalar", 0, instr.sop, tuple(inputs), writable))
+            self.overflows.append(Overflow("scalar", 0, instr.sop, tuple(inputs), writable, self.issued))
         if writable:
             self._write(thread, instr.sdst, result << (16 * instr.scomp), 1 << instr.scomp, defined)
             if self.revision == "B0" and overflow:
diff --git a/model/fp16.py b/model/fp16.py
index eeb8f00..d421a10 100644
--- a/model/fp16.py
+++ b/model/fp16.py
@@ -15,6 +15,7 @@ Readings of the specification that the text leaves open:
   condition selects c.
 - F2I of an infinity saturates (+inf gives 32767, -inf gives -32768), with
   guard, round and sticky 0. NaN gives 0 with all three bits 0.
+- Revision B0 is the default, and revision="A0" ignores rnd.
 - The B0 overflow flag counts a finite-operand operation whose result is an
   infinity, for MAD, MUL, ADD, the scalar MAD and EX2. RCP, RSQ and LG2 of
   zero are divisions by zero in IEEE terms and are not counted.
@@ -353,6 +354,16 @@ def f2i(a):
     return _saturate(sign_bit, whole), guard, round_bit, sticky
 
 
+def f2i_final(value, guard, round_bit, sticky, sign_bit, rnd):
+    """Revision B0 F2I from the registers of its final stage.
+
+    value is the A0 result, already signed and saturated, and the rounding
+    increment moves it away from zero by one.
+    """
+    up = rnd & guard & (round_bit | sticky | (value & 1))
+    return (value + (-up if sign_bit else up)) & 0xFFFF
+
+
 def f2i_rne(a):
     """Revision B0 F2I with rnd = 1: nearest even, then saturation."""
     a = flush(a)
@@ -499,7 +510,7 @@ def vector_op(vop, a, b, c):
     return None
 
 
-def scalar_op(sop, a, b, c, rnd=0, revision="A0"):
+def scalar_op(sop, a, b, c, rnd=0, revision="B0"):
     """Scalar result, or None for NOP and undefined codes (no write).
 
     rnd selects nearest-even F2I in revision B0 and is ignored in A0.
diff --git a/model/vectors.py b/model/vectors.py
index 7274e6e..ed83068 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -56,6 +56,20 @@ INTEGER_CORNERS = (
     0x4000, 0xC000, 0x2AAA, 0xD555,
 )
 
+# F2I of every input class of the revision B0 rounding table: input, result with
+# rnd = 0, result with rnd = 1
+F2I_ROUNDING = (
+    (0x3800, 0, 0), (0x3E00, 1, 2), (0x4100, 2, 2), (0x4300, 3, 4),             # 0.5 to 3.5
+    (0xB800, 0, 0), (0xBE00, -1, -2), (0xC100, -2, -2), (0xC300, -3, -4),       # -0.5 to -3.5
+    (0x3A00, 0, 1), (0x3D00, 1, 1), (0xBA00, 0, -1), (0xBD00, -1, -1),          # 0.75, 1.25, -0.75, -1.25
+    (0x63FF, 1023, 1024), (0xE3FF, -1023, -1024),                               # 1023.5, -1023.5
+    (0x3400, 0, 0), (0xB400, 0, 0), (0x0001, 0, 0), (0x83FF, 0, 0),             # 0.25, -0.25, subnormals
+    (0x0000, 0, 0), (0x8000, 0, 0),
+    (0x7800, 32767, 32767), (0x7BFF, 32767, 32767), (0x7C00, 32767, 32767),    # 32768, 65504, +inf
+    (0xF800, -32768, -32768), (0xFBFF, -32768, -32768), (0xFC00, -32768, -32768),
+    (0x7E00, 0, 0), (0x7C01, 0, 0), (0xFE00, 0, 0), (0xFFFF, 0, 0),             # NaNs
+)
+
 
 # operand generators
 
diff --git a/tests/model/test_model_b0.py b/tests/model/test_model_b0.py
new file mode 100644
index 0000000..81d9e32
--- /dev/null
+++ b/tests/model/test_model_b0.py
@@ -0,0 +1,210 @@
+import pytest
+
+from model import cluster, core, fp16, isa, vectors
+from model.core import Core, Fragment, component, pack
+
+
+def signed(value):
+    return value - 0x10000 if value & 0x8000 else value
+
+
+def no_texture(coords, index):
+    raise AssertionError("no texture expected")
+
+
+# every input class of the F2I rounding table, with rnd = 0 and rnd = 1
+@pytest.mark.parametrize("a, truncated, rounded", vectors.F2I_ROUNDING)
+def test_f2i_table(a, truncated, rounded):
+    assert signed(fp16.scalar_op(fp16.SOP_F2I, a, 0, 0, rnd=0)) == truncated
+    assert signed(fp16.scalar_op(fp16.SOP_F2I, a, 0, 0, rnd=1)) == rounded
+    assert signed(fp16.scalar_op(fp16.SOP_F2I, a, 0, 0, rnd=1, revision="A0")) == truncated
+
+
+def reference_f2i(a, rnd):
+    """Round half to even (Python's round) or toward zero, then saturate."""
+    a = fp16.flush(a)
+    if fp16.is_nan(a):
+        return 0
+    if fp16.is_inf(a):
+        return -32768 if fp16.sign(a) else 32767
+    value = fp16.to_fraction(a)
+    whole = round(value) if rnd else int(value)
+    return max(-32768, min(32767, whole))
+
+
+def test_f2i_every_input():
+    for a in range(1 << 16):
+        for rnd in (0, 1):
+            expected = reference_f2i(a, rnd)
+            assert signed(fp16.scalar_op(fp16.SOP_F2I, a, 0, 0, rnd=rnd)) == expected, (hex(a), rnd)
+
+
+def test_f2i_final_stage_form():
+    # the final stage's registers and the rounding function give the same result for every input
+    for a in range(1 << 16):
+        value, guard, round_bit, sticky = fp16.f2i(a)
+        for rnd in (0, 1):
+            expected = fp16.scalar_op(fp16.SOP_F2I, a, 0, 0, rnd=rnd)
+            assert fp16.f2i_final(value, guard, round_bit, sticky, fp16.sign(a), rnd) == expected, (hex(a), rnd)
+        if guard or round_bit or sticky:
+            assert abs(signed(value)) < 1024
+        if fp16.is_nan(a) or fp16.is_inf(a) or fp16.is_zero(fp16.flush(a)) or value in (0x7FFF, 0x8000):
+            assert (guard, round_bit, sticky) == (0, 0, 0)
+
+
+def test_f2i_no_negative_zero():
+    for a in (0xB400, 0xB800, 0xBA00, 0x8000, 0x83FF):
+        for rnd in (0, 1):
+            assert fp16.scalar_op(fp16.SOP_F2I, a, 0, 0, rnd=rnd) != 0x8000
+
+
+def test_rnd_leaves_other_operations_alone():
+    for sop in (fp16.SOP_MAD, fp16.SOP_I2F, fp16.SOP_RCP, fp16.SOP_RSQ, fp16.SOP_EX2, fp16.SOP_LG2, fp16.SOP_MOV):
+        for a in (0x3800, 0x4100, 0xC300, 0x63FF, 0x7BFF):
+            assert fp16.scalar_op(sop, a, 0x4000, 0x3C00, rnd=1) == fp16.scalar_op(sop, a, 0x4000, 0x3C00, rnd=0)
+
+
+# the overflow flag in the core
+
+def make_core(text, window=4, revision="B0", uniforms=()):
+    unit = Core(window=window, revision=revision)
+    unit.load_program(0, isa.assemble(text))
+    unit.load_uniforms(0, list(uniforms))
+    return unit
+
+
+def run_one(unit, attr0, attr1, pc=0):
+    return unit.run([Fragment(attr0=pack(attr0), attr1=pack(attr1), pc=pc)], no_texture)
+
+
+def flag(unit):
+    return bool(unit.status_word() & core.STATUS_FP16_OVERFLOW)
+
+
+@pytest.mark.parametrize("lane", range(4))
+@pytest.mark.parametrize("negative", (False, True))
+def test_flag_set_in_each_lane(lane, negative):
+    mask = "xyzw"[lane]
+    unit = make_core(f"mul r2.{mask}, r0, r1.x\n emit r2, 0")
+    operands = [0x3C00] * 4
+    operands[lane] = 0xFBFF if negative else 0x7BFF
+    colors = run_one(unit, operands, [0x4000, 0])
+    assert component(colors[0].color, lane) == (fp16.NEG_INF if negative else fp16.POS_INF)
+    assert unit.status_word() == core.STATUS_FP16_OVERFLOW
+    assert [(e.unit, e.lane, e.written, e.issue) for e in unit.overflows] == [("vector", lane, True, 1)]
+
+
+@pytest.mark.parametrize("program, inputs", [
+    ("smad r2.x, r0.x, r1.x, r0.y", ([0x7BFF, 0x0000, 0, 0], [0x4000, 0])),   # 65504 x 2 + 0
+    ("smad r2.x, r0.x, r1.x, r0.y", ([0xFBFF, 0x8000, 0, 0], [0x4000, 0])),
+    ("ex2 r2.x, r0.x", ([0x4C00, 0, 0, 0], [0, 0])),                          # EX2(16)
+])
+def test_flag_set_by_scalar_unit(program, inputs):
+    unit = make_core(program + "\n emit r2, 0")
+    colors = run_one(unit, *inputs)
+    assert fp16.is_inf(component(colors[0].color, 0))
+    assert flag(unit)
+
+
+@pytest.mark.parametrize("program, inputs, status", [
+    # infinite operands, RCP of zero and EX2 of +inf leave infinities without an overflow
+    ("mul r2, r0, r1.x ; smad r2.x, r0.x, r1.x, r1.y", ([0x7C00, 0xFC00, 0x7C00, 0x7C00], [0x3C00, 0]), 0),
+    ("rcp r2.x, r0.z\n ex2 r2.y, r0.x", ([0x7C00, 0, 0x0000, 0], [0, 0]), 0),
+    # a masked lane, a scalar with swe clear, and writes beyond the window
+    ("mul r2.xyz, r0, r1.x", ([0x3C00, 0x3C00, 0x3C00, 0x7BFF], [0x4000, 0]), 0),
+    ("smad r2.x, r0.x, r1.x, r0.y ; set swe=0", ([0x7BFF, 0, 0, 0], [0x4000, 0]), 0),
+    ("mul r20, r0, r1.x", ([0x7BFF] * 4, [0x4000, 0]), core.STATUS_WINDOW_FAULT),
+    ("smad r20.x, r0.x, r1.x, r0.y", ([0x7BFF, 0, 0, 0], [0x4000, 0]), core.STATUS_WINDOW_FAULT),
+])
+def test_flag_not_set(program, inputs, status):
+    unit = make_core(program + "\n emit r2, 0")
+    run_one(unit, *inputs)
+    assert unit.status_word() == status
+
+
+def test_flag_held_until_cleared():
+    unit = make_core("mul r2, r0, r1.x\n emit r2, 0\n add r2, r0, r1.x\n emit r2, 0")
+    run_one(unit, [0x7BFF, 0, 0, 0], [0x4000, 0])
+    for _ in range(3):
+        run_one(unit, [0x3C00] * 4, [0x4000, 0], pc=2)
+        assert flag(unit)
+    unit.clear_status(0x7FFF)
+    assert flag(unit)
+    unit.clear_status(core.STATUS_FP16_OVERFLOW)
+    assert unit.status_word() == 0
+
+
+def test_clear_in_the_cycle_of_a_set():
+    unit = make_core("mul r2, r0, r1.x\n emit r2, 0")
+    run_one(unit, [0x7BFF, 0, 0, 0], [0x4000, 0])
+    unit.clear_status(0xFFFF, setting=core.STATUS_FP16_OVERFLOW)
+    assert unit.status_word() == core.STATUS_FP16_OVERFLOW
+    unit.clear_status(0xFFFF, setting=core.STATUS_WINDOW_FAULT)
+    assert unit.status_word() == core.STATUS_WINDOW_FAULT
+
+
+def test_reset_clears_flag_and_keeps_registers():
+    unit = make_core("mul r2, r0, r1.x\n emit r2, 0", uniforms=[7])
+    run_one(unit, [0x7BFF, 0, 0, 0], [0x4000, 0])
+    bank_word = unit.read_register(0, 2)
+    program = list(unit.program)
+    unit.reset()
+    assert unit.status_word() == 0
+    assert unit.read_register(0, 2) == bank_word
+    assert unit.program == program and unit.uniforms[0] == 7
+
+
+def test_revision_a0_never_sets_the_flag():
+    unit = make_core("mul r2, r0, r1.x ; ex2 r2.w, r0.x\n f2i r2.y, r1.y ; rnd\n emit r2, 0", revision="A0")
+    colors = run_one(unit, [0x7BFF, 0, 0, 0], [0x4000, 0x4300])
+    assert unit.status_word() == 0
+    assert component(colors[0].color, 1) == 3
+    assert [e.written for e in unit.overflows] == [True, True]
+
+
+# the cluster's status registers and resets
+
+def overflowing_cluster():
+    loads = cluster.program_load(0xFF, 0, isa.assemble("mul r2, r0, r1.x\n emit r2, 0"))
+    model = cluster.Cluster()
+    model.load(loads)
+    fragments = [Fragment(attr0=pack([0x7BFF, 0, 0, 0]), attr1=pack([0x4000, 0]), x=n & 3, y=n >> 2)
+                 for n in range(8)]
+    model.run(fragments, no_texture)
+    return model
+
+
+def test_status_registers_clear_one_core_each():
+    model = overflowing_cluster()
+    assert [model.read_status(n) for n in range(8)] == [core.STATUS_FP16_OVERFLOW] * 8
+    model.write_status(3, 0x7FFF)
+    assert model.read_status(3) == core.STATUS_FP16_OVERFLOW
+    for n in range(8):
+        model.write_status(n, 0xFFFF_8000)
+        assert model.read_status(n) == 0
+        assert all(model.read_status(m) == core.STATUS_FP16_OVERFLOW for m in range(n + 1, 8))
+    model = overflowing_cluster()
+    model.write_status(5, 0x8000, setting=core.STATUS_FP16_OVERFLOW)
+    assert model.read_status(5) == core.STATUS_FP16_OVERFLOW
+
+
+def test_resets_of_the_cluster():
+    model = overflowing_cluster()
+    model.steer = cluster.steer_table([1] * 8)
+    model.reset("pclk")
+    assert [model.read_status(n) for n in range(8)] == [core.STATUS_FP16_OVERFLOW] * 8
+    assert model.steer != cluster.STEER_RESET
+    model.reset("clk")
+    assert [model.read_status(n) for n in range(8)] == [0] * 8
+    assert (model.steer, model.window) == (cluster.STEER_RESET, cluster.WINDOW_RESET)
+    with pytest.raises(ValueError):
+        model.reset("presetn")
+
+
+def test_overflow_cases_of_the_specification():
+    # 65504 x 2 overflows and infinity x 1 does not, though both give +inf
+    assert fp16.mul(0x7BFF, 0x4000) == fp16.mul(0x7C00, 0x3C00) == fp16.POS_INF
+    assert fp16.vector_overflow(fp16.VOP_MUL, 0x7BFF, 0x4000)
+    assert not fp16.vector_overflow(fp16.VOP_MUL, 0x7C00, 0x3C00)
+    assert not fp16.scalar_overflow(fp16.SOP_RCP, 0x0000)
+    assert not fp16.scalar_overflow(fp16.SOP_EX2, 0x7C00)
diff --git a/tests/model/test_model_fp16.py b/tests/model/test_model_fp16.py
index 5237261..ec90310 100644
--- a/tests/model/test_model_fp16.py
+++ b/tests/model/test_model_fp16.py
@@ -406,8 +406,8 @@ def test_vector_and_scalar_dispatch():
     assert fp16.vector_op(fp16.VOP_SEL, 0xBC00, 1, 2) == 2
     assert fp16.scalar_op(fp16.SOP_NOP, 1, 2, 3) is None
     assert fp16.scalar_op(9, 1, 2, 3) is None
-    assert fp16.scalar_op(fp16.SOP_F2I, 0x4100, 0, 0, rnd=1) == 2
-    assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=1) == 3
+    assert fp16.scalar_op(fp16.SOP_F2I, 0x4100, 0, 0, rnd=1, revision="A0") == 2
+    assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=1, revision="A0") == 3
     assert fp16.scalar_op(fp16.SOP_F2I, 0x4100, 0, 0, rnd=1, revision="B0") == 2
     assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=1, revision="B0") == 4
     assert fp16.scalar_op(fp16.SOP_F2I, 0x4300, 0, 0, rnd=0, revision="B0") == 3
