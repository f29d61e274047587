r06: RTL freeze
===============

The RTL is frozen as it stands at commit 6785c43. Every later change to a file in ``rtl/`` goes in as an ECO:
a patch in ``eco/`` that make applies to a copy, a script on the frozen design's database and a sign-off
configuration of its own, so that make still rebuilds the frozen database.

Last RTL changes
----------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 6785c43
     - ``mbist`` holds the compare results one cycle before they reach the fail flags, and the drain waits one
       more cycle before ``BIST_EN`` falls
     - the trial route (r04) missed setup by 0.730 ns on ``bist_pass``, where 64-bit words from eight
       memories across the die were reduced in one cycle
   * - 2f8f2b2
     - a LEARN write during a learn capture forces another learn
     - second review, case C6
   * - dfe3e06
     - post-processing read words and deltas registered
     - placed slack -1.20 ns on the delta path (r03)

The scan chain ends were gated with ``test_mode`` in the chain stage (fd5eccb), not in the RTL.

State at the freeze
-------------------

- Bench: all 11 runs pass (``tests/bench/run_bench.sh``, 5c90c9a); ``capture_cycles`` 5,872.
- Coverage (signoff, ``--only bench,coverage``, 52d0744): 99.49% of lines and 98.65% of branches. It runs in CI
  from this commit on.
- Mutants (signoff, 52d0744): 27 of 30 over all modules, 16 of 20 in control logic.
- Equivalence of the first routed netlist with the synthesized one: ``equiv`` passes (r05).
- Gate-level bench on the synthesized and the first routed netlist from three random starts and all ones:
  ``gatesim`` passes 22 items (r05).

Known at the freeze and not changed in the RTL
----------------------------------------------

- The enable of the decode unit's clock gate comes from a counter compare of about 2.5 ns; the gate sits at
  the unit's tap, about 1.9 ns ahead of the decode registers, and with sign-off's corner parasitics its gating
  check missed by 0.689 ns after the tree (r07). The clock tree stage now pads such a gate ahead instead of
  behind, which moves its clock pin later by the padding (-0.302 ns after the tree on the same placement).
- The ``idle`` run ends at cycle 53,553, over the requirements' 50,000: the learn capture takes about 12,560
  cycles before its 40,000-cycle window can start. A later count with monitors in a copy of the bench placed the
  time in post-processing: the learn strobe at cycle 553, the last link value at 5,506, the first frame half at
  7,599 and 64 rows at 86 cycles each until the baseline is valid at 13,108. A build with 64 decode columns
  reached the same cycle, so only shorter learn rows in the RTL would bring the run under 50,000.
