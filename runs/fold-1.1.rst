==========================================
Release 1.1 sources folded into the head
==========================================

Release 1.1 added alpha coring as an ECO: its RTL, model, testbench and case changes
lived in one patch that make applied to a copy of the 1.0 sources. Release 1.2 is a
new layout of the 1.1 function, so we applied that patch to ``rtl/``, ``model/``,
``tb/`` and ``tests/cases/`` and dropped the copy. This is an RTL change after the
freeze, and its reason is release 1.1 itself (specification, *Alpha coring*).

What changed in the RTL is exactly the patch of release 1.1: the ``ALPHA_CORE``
register at 0x0B with its clamp, committed set, send register and received set in the
register file, the frame copy ``alpha_core_q`` beside ``threshold_q`` in the
line-buffer control, the coring at the alpha stage of the output unit, and the ID and
IDCODE versions. The testbench reads its cases from ``tests/cases`` again, and the
testbench and cases equal those of release 1.1.

Two planted faults of the 1.0 review (DR3, R4) touched lines the patch had changed and
were rewritten on the new lines with the same fault. The faults of the 1.1 review that
change the RTL (ER1 twice, ER3, ER4) moved to level ``mar``. ER2 and the removed-gate
fault belonged to the ECO's chain plan and its own sign-off level, and stay with
release 1.1.

==========================================  =======================================
check on the folded sources                 result
==========================================  =======================================
case generator ``--check``                  60 files match
model tests                                 21 of 21 pass
sign-off ``--only lock,design,bench``       pass (17 of 17 bench items)
throughput, bench workload                  8.0234 cycles a pixel
BIST cycles, bench                          2,715
==========================================  =======================================
