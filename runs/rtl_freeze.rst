RTL freeze
==========

The RTL was first frozen at commit dd6e339. That commit moved the radix-4 Booth rows, the 3:2 tree and
the rounding and saturation helpers, written out in three units until then, into
``rtl/pimc_product_pkg.sv``. Synthesis of the frozen RTL gave 106,184 cells against 106,241
before, and every bench run passed unchanged. The runs of the first full pass called for no
other RTL change: the misses that they showed lie in the flow and the constraints.

The RTL changed once after the freeze, for three defects, each with a bench scenario that fails
on the RTL before the change and passes after it (commit c156b9f for the vectors):

============================== ============================================== ================
Defect                         Change                                         Scenario
============================== ============================================== ================
picker on the raw source kept  a held tap in the span of a raw sweep competes ``raw_pick``
a held tap on its old score    on its energy in the sweep's map (spec, model)
snapshot showed the waiting    held lag, term, valid, score and age load at   end of
tap set beside the old         sample ``s_end + 256``, the datapath reads the ``picker``
coefficients                   waiting set through a select until then
core took a stale ring request the ring side parses into registers of its own end of
with a later packet's address  and loads the payload only when it raises a    ``resets``
                               request
============================== ============================================== ================

Synthesis of the changed RTL (commit 39bcd77, run r29) gave 106,674 cells.

The RTL changed a second time, at commit a3c2bc0, for two more defects, each with a bench
scenario that fails on the RTL of 2552d5b and passes after the change (vectors of commit 495bfd4):

============================== ============================================== ================
Defect                         Change                                         Scenario
============================== ============================================== ================
after a ring reset with        the core drives a ready line (READY with the   end of
``clk`` stopped or slow, the   request seen low) through a new ``pimc_sync``; ``resets``
late acknowledge of the        the ring side raises a request only while it   (``ring_reset_``
abandoned request answered the sees ready high and acknowledge low            ``late``)
next one
a snapshot in the slot of      the snapshot source reads a changed position's end of
sample ``s_end + 256`` showed  coefficient as zero from the held-set load     ``picker``
the new pair beside the old    until the position's restart write             (``read_tuple``)
coefficient
============================== ============================================== ================

Before the change the resets run failed with 17 mismatches (a read answered with the abandoned
read's data ``00000008``, a write answered 0x82 with nonzero data and not performed) and the
picker run with 20 (the old coefficient beside a changed position). Synthesis of the changed RTL
(run r30) gave 107,030 cells.

The RTL changed a third time, at commit a5e1886, for one more defect, with a bench scenario that
fails on the RTL of a3c2bc0 and passes after the change (vectors of commit a5e1886):

============================== ============================================== ================
Defect                         Change                                         Scenario
============================== ============================================== ================
a map read taken late after a  the access sequence acknowledges only if the   end of
ring reset acknowledged the    request was still high at the take edge (seen  ``resets``
next request, which rose just  at the second edge after it) and is still high (``ring_reset_``
after the take, with the map   when the access finishes; otherwise it ends in ``take``)
word; a write so answered was  ``READY`` and takes the next request
never performed
============================== ============================================== ================

Before the change the resets run failed with 20 mismatches (reads of ``PICK_THRESHOLD`` answered
with the dropped map read's word, writes answered and not performed). Synthesis of the changed RTL
(run r31) gave 107,257 cells. The frozen RTL is now that of commit a5e1886; later commits change
documents, records and the flow only.

The outline that 54% starting utilization gave is fixed with the RTL:

============================ ========================================
Item                         Value
============================ ========================================
die                          280.26 x 140.13 um (2:1)
core                         273.78 x 133.65 um, 3.24 um margin
core area                    36,590.7 um2
``CORR_LAGS``                4
============================ ========================================

Coverage and mutants, from sign-off's function checks on the changed RTL (``signoff run
signoff/pimc.toml --only lock,design,bench,coverage,mutants`` at commit a5e1886):

============================ ============ ============
Check                        Bar          Measured
============================ ============ ============
lines                        90%          99.02%
branches                     90%          97.81%
mutants, all modules         26 of 30     28 of 30
mutants, control logic       14 of 20     20 of 20
============================ ============ ============

The same checks at commit a3c2bc0 left a third survivor, ``map_read_acknowledge`` stuck at 0 in
the logic of ``u_regs.ready`` (the ready line rises one core edge late after a map read). The
response-time limit of ``ring_reset_late`` (commit 495bfd4) catches it.

No coverage exclusion is configured. The uncovered lines are listed in ``doc/verification.rst``.
From here on an RTL change needs a reason from a report, a review or a failing test, and CI runs
the coverage check with the other function checks.
