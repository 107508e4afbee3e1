diff --git a/model/core.py b/model/core.py
index d17e6f6..32b8c6d 100644
--- a/model/core.py
+++ b/model/core.py
@@ -32,6 +32,8 @@ Readings of the interface that the text leaves open:
 - The B0 overflow flag counts vector lanes enabled by vmask and the scalar
   result, when their write is not dropped by the window check.
 - Revision B0 is the default; revision="A0" keeps bit 15 at 0 and ignores rnd.
+- Revision D0 behaves as B0. Revision D1 also sets bit 15 for an F2I whose
+  finite input clips, and records it as an overflow of the scalar unit.
 - A texture request takes the lowest free slot.
 - On the core's load port, a program word is written when its upper half
   arrives, at the address of that beat.
@@ -162,8 +164,8 @@ class Core:
     def __init__(self, threads=32, window=4, index=0, revision="B0"):
         if threads % 4 or not 24 <= threads <= 40:
             raise ValueError("THREADS is 24 to 40 in steps of four")
-        if revision not in ("A0", "B0"):
-            raise ValueError("revision is A0 or B0")
+        if revision not in ("A0", "B0", "D0", "D1"):
+            raise ValueError("revision is A0, B0, D0 or D1")
         self.threads = threads
         self.index = index
         self.revision = revision
@@ -338,7 +340,7 @@ class Core:
             self.overflows.append(overflow)
         if writable:
             self._write(thread, instr.vdst, pack(result), instr.vmask, defined)
-            if any(overflow.written for overflow in overflows) and self.revision == "B0":
+            if any(overflow.written for overflow in overflows) and self.revision != "A0":
                 self.sticky |= STATUS_FP16_OVERFLOW
 
     def _scalar(self, thread, instr, operands):
@@ -357,12 +359,12 @@ class Core:
         result = fp16.scalar_op(instr.sop, *inputs, rnd=instr.rnd, revision=self.revision)
         defined = 0xF if all(flags[:isa.SCALAR_OPERANDS[instr.sop]]) else 0
         writable = self._writable(instr.sdst)
-        overflow = fp16.scalar_overflow(instr.sop, *inputs)
+        overflow = fp16.scalar_overflow(instr.sop, *inputs, revision=self.revision)
         if overflow:
             self.overflows.append(Overflow("scalar", 0, instr.sop, tuple(inputs), writable, self.issued))
         if writable:
             self._write(thread, instr.sdst, result << (16 * instr.scomp), 1 << instr.scomp, defined)
-            if self.revision == "B0" and overflow:
+            if self.revision != "A0" and overflow:
                 self.sticky |= STATUS_FP16_OVERFLOW
 
     def _send_register(self, thread, instr):
diff --git a/model/fp16.py b/model/fp16.py
index d421a10..514e888 100644
--- a/model/fp16.py
+++ b/model/fp16.py
@@ -15,7 +15,8 @@ Readings of the specification that the text leaves open:
   condition selects c.
 - F2I of an infinity saturates (+inf gives 32767, -inf gives -32768), with
   guard, round and sticky 0. NaN gives 0 with all three bits 0.
-- Revision B0 is the default, and revision="A0" ignores rnd.
+- Revision B0 is the default, and revision="A0" ignores rnd. D0 computes as
+  B0, and D1 differs from it only in the overflow flag.
 - The B0 overflow flag counts a finite-operand operation whose result is an
   infinity, for MAD, MUL, ADD, the scalar MAD and EX2. RCP, RSQ and LG2 of
   zero are divisions by zero in IEEE terms and are not counted.
@@ -518,7 +519,7 @@ def scalar_op(sop, a, b, c, rnd=0, revision="B0"):
     if sop == SOP_MAD:
         return mad(a, b, c)
     if sop == SOP_F2I:
-        if revision == "B0" and rnd:
+        if revision != "A0" and rnd:
             return f2i_rne(a)
         return f2i(a)[0]
     if sop == SOP_I2F:
@@ -561,10 +562,17 @@ def vector_overflow(vop, a, b, c=0):
     return False
 
 
-def scalar_overflow(sop, a, b=0, c=0):
-    """True when a finite-operand scalar MAD or EX2 gives an infinity."""
+def f2i_clips(a):
+    """True when F2I clips a finite input: magnitude 32768 or more, other than exactly -32768."""
+    return exponent_field(a) == 30 and a != 0xF800
+
+
+def scalar_overflow(sop, a, b=0, c=0, revision="B0"):
+    """True when a finite-operand scalar MAD or EX2 gives an infinity, or in D1 an F2I clips."""
     if sop == SOP_MAD:
         return _all_finite(a, b, c) and is_inf(mad(a, b, c))
     if sop == SOP_EX2:
         return _all_finite(a) and is_inf(ex2(a))
+    if sop == SOP_F2I and revision == "D1":
+        return f2i_clips(a)
     return False
diff --git a/tests/gen_d1_cases.py b/tests/gen_d1_cases.py
new file mode 100644
index 0000000..4ad63b7
--- /dev/null
+++ b/tests/gen_d1_cases.py
@@ -0,0 +1,148 @@
+#!/usr/bin/env python3
+"""Inputs and expected outputs of the revision D1 runs, in the layout of tests/gen_cases.py.
+
+    python3 tests/gen_d1_cases.py [--seed N] [--out tests/cases]
+
+The B0 cases are written again with the D1 model, so that their expected status
+words carry the flag that a clipping F2I sets in D1.
+"""
+
+import argparse
+import random
+import sys
+import zlib
+from pathlib import Path
+
+import gen_b0_cases
+import gen_cases
+from gen_b0_cases import FlagCase
+from gen_cases import CORES, TEX_HELD, THREADS, Phase, pixel, pixel_of_core, program_beats
+
+from model import cluster as cluster_model
+from model import core as core_model
+from model import fp16, isa
+
+REVISION = "D1"
+CLIP_TARGET = 0x60
+OVERRUN_TARGET = 0x70
+
+ONE = 0x3C00
+
+# F2I inputs with their result and flag in D1, for rnd 0 and 1 alike: the FP16
+# neighbours of +-32767 (which has no FP16 encoding), the limits, the clip classes
+# and the inputs that must leave the flag alone
+CLIP_INPUTS = (
+    (0x77FF, 32752, False),
+    (0xF7FF, -32752, False),
+    (0x7800, 32767, True),
+    (0xF800, -32768, False),
+    (0xF801, -32768, True),
+    (0x7BFF, 32767, True),
+    (0xFBFF, -32768, True),
+    (fp16.POS_INF, 32767, False),
+    (fp16.NEG_INF, -32768, False),
+    (fp16.NAN, 0, False),
+)
+
+CLIP_PROGRAMS = {
+    "truncate": "mov r2, r1.x\nf2i r2.x, r0.x",
+    "round": "mov r2, r1.x\nf2i r2.x, r0.x ; rnd",
+    "swe_clear": "mov r2, r1.x\nf2i r2.x, r0.x ; set swe=0",
+    "sdst_dropped": "mov r2, r1.x\nf2i r20.x, r0.x",
+}
+
+# every thread of these cores sleeps on a held texture while the return buffer fills
+OVERRUN_CORES = (0, 1, 2)
+
+
+class RevisionCase(FlagCase):
+    def header(self, what):
+        return f"// generated by tests/gen_d1_cases.py (seed {self.seed}, revision {REVISION}): {self.level} {self.name}, {what}"
+
+
+def clip_fragment(programs, name, value, x, y):
+    return core_model.Fragment(attr0=core_model.pack([value, ONE, ONE, ONE]), attr1=core_model.pack([ONE, 0]),
+                               x=x, y=y, pc=programs[name][0])
+
+
+def check_clip_table():
+    for value, result, clips in CLIP_INPUTS:
+        for rnd in (0, 1):
+            if fp16.scalar_op(fp16.SOP_F2I, value, 0, 0, rnd=rnd, revision=REVISION) != result & 0xFFFF:
+                raise SystemExit(f"model gives F2I {value:04x} rnd={rnd} other than {result}")
+            if fp16.scalar_overflow(fp16.SOP_F2I, value, revision=REVISION) != clips:
+                raise SystemExit(f"model {'leaves' if clips else 'sets'} the flag for F2I {value:04x}")
+            if fp16.scalar_overflow(fp16.SOP_F2I, value, revision="B0"):
+                raise SystemExit(f"model sets the B0 flag for F2I {value:04x}")
+
+
+def clip_phases(programs, place):
+    check_clip_table()
+    phases = []
+    for name in ("truncate", "round"):
+        for value, _, _ in CLIP_INPUTS:
+            phase = Phase()
+            phase.fragments = [clip_fragment(programs, name, value, *place(len(phases)))]
+            phase.flag = True
+            phases.append(phase)
+    for name in ("swe_clear", "sdst_dropped"):
+        phase = Phase()
+        phase.fragments = [clip_fragment(programs, name, 0x7BFF, *place(len(phases)))]
+        phase.flag = True
+        phases.append(phase)
+    phases[0].loads = program_beats(sorted(programs.values()))
+    return phases
+
+
+def core_case_clip(seed):
+    case = RevisionCase("d1_clip", seed, "core")
+    programs, _ = gen_b0_cases.assemble_programs(CLIP_PROGRAMS, 0x20, CLIP_TARGET)
+    case.phases += clip_phases(programs, lambda serial: pixel(serial))
+    return case
+
+
+def overrun_phase(rng, address, row):
+    phase = Phase()
+    words = isa.assemble(f"tex r2, r0, {TEX_HELD}\nemit r2, {OVERRUN_TARGET}")
+    phase.loads = program_beats([(address, words)])
+    for core in OVERRUN_CORES:
+        for serial in range(THREADS):
+            x, y = pixel_of_core(core, serial, row=row)
+            phase.fragments.append(gen_cases.fragment(rng, x, y, address))
+    return phase
+
+
+def case_d1(seed):
+    rng = random.Random(seed)
+    case = RevisionCase("d1", seed)
+    case.phases.append(overrun_phase(rng, 0x60, 40))
+    case.phases.append(overrun_phase(rng, 0x60, 48))
+    return case
+
+
+CORE_CASES = (core_case_clip,)
+CASES = (case_d1,)
+
+
+def write(case, out):
+    case.__class__ = RevisionCase
+    if case.level == "top":
+        state = cluster_model.Cluster(threads=THREADS, revision=REVISION)
+    else:
+        state = core_model.Core(threads=THREADS, revision=REVISION)
+    case.write(out, state)
+    print(f"{case.level}/{case.name}: {len(case.phases)} phases, {sum(len(p.fragments) for p in case.phases)} fragments")
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--out", type=Path, default=gen_cases.ROOT / "tests" / "cases")
+    arguments = parser.parse_args()
+    for make in CASES + CORE_CASES + gen_b0_cases.CASES + gen_b0_cases.CORE_CASES:
+        seed = arguments.seed * 1000003 + zlib.crc32(make.__name__.encode()) % 1000003
+        write(make(seed), arguments.out)
+
+
+if __name__ == "__main__":
+    sys.exit(main())
