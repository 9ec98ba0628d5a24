Mutants of the top's bench
==========================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench's nine runs on each. It was run at the top
with ``signoff run signoff/ciu_top.toml --only mutants -j 4``.

First run
---------

With the first complete bench, 26 of 30 general mutants were caught, exactly
at the bar of 85%, and 17 of 20 control mutants. Two survivors sat in the
origin subtraction of the alignment unit:

::

    survivor 2 (all): rtl/tile/ciu_align.sv:128: exponent_gap[3] inverted in 'exponent_gap > 8'd27'
    survivor 23 (all): rtl/tile/ciu_align.sv:172: normalised[1] stuck at 0 in '|normalised[2:0]'

No case had an exponent gap of 20 to 23 between a control point and the
origin, and only one directed record and three workload records rounded on
the sticky bit alone, none of them in both subtractor lanes.

Fix
---

The case generator gained 36 directed subtraction corners: gaps of 20 to 31
with one operand just above the alignment's rounding boundary, and
differences whose rounding rests on bit 1 of the normalised remainder, each
in both lanes, with the end radius set so that one step of error in a
difference changes a record.

======================  ==========  ==========
Bar                     before      after
======================  ==========  ==========
all, at least 85%       26 of 30    29 of 30
control, at least 70%   17 of 20    17 of 20
======================  ==========  ==========

Survivors
---------

These remain, and are listed here as the bench's known weaknesses:

- ``ciu_regs``, bit 29 of a 32-bit counter, which no short run reaches.
- ``ciu_mac``, the reset term of an accumulator's clock gate inverted. The
  accumulator is read only after a run of operations whose first discards
  the old value, so the mutant changes clock activity and nothing at the
  ports. All nine runs pass with it in simulation.
- ``ciu_tile``, the reset term of the root clock gate stuck at 1. The gate is
  then always open, which again changes only clock activity.
- ``ciu_root_out``, the ``waiting`` term at line 101, not yet analysed.

The mutant check ran in 18.5 minutes on four jobs.
