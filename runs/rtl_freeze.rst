RTL freeze
==========

The RTL is frozen at commit dd6e339. That commit moved the radix-4 Booth rows, the 3:2 tree and
the rounding and saturation helpers, written out in three units until then, into
``rtl/pimc_product_pkg.sv``. Synthesis of the frozen RTL gave 106,184 cells against 106,241
before, and every bench run passed unchanged. The runs of the first full pass called for no
other RTL change: the misses that they showed lie in the flow and the constraints.

The outline that 54% starting utilization gave is fixed with the RTL:

============================ ========================================
Item                         Value
============================ ========================================
die                          280.26 x 140.13 um (2:1)
core                         273.78 x 133.65 um, 3.24 um margin
core area                    36,590.7 um2
``CORR_LAGS``                4
============================ ========================================

Coverage and mutants, from sign-off's function checks on the frozen RTL (``make function``,
after commit be582c1):

============================ ============ ============
Check                        Bar          Measured
============================ ============ ============
lines                        90%          98.58%
branches                     90%          97.04%
mutants, all modules         26 of 30     28 of 30
mutants, control logic       14 of 20     19 of 20
============================ ============ ============

No coverage exclusion is configured. The uncovered lines are listed in ``doc/verification.rst``.
From here on an RTL change needs a reason from a report, a review or a failing test, and CI runs
the coverage check with the other function checks.
