.. ---------------------------------------------------------------------------
.. mutants_top.rst
.. Mutant score of the top and its survivors
.. ---------------------------------------------------------------------------

=======================================
Mutant Score of the Top and Survivors
=======================================

1. Runs
=======

The sign-off command's mutant group was run on the top twice, with the
bench before and after the checks of commit cf2cf28, on the RTL of commit
2cf744b (``signoff run signoff/ruo_top.toml --only mutants``).

.. table:: Mutants caught

   ============  ==============  ==============
   Bench         all             control
   ============  ==============  ==============
   before        26 of 30        16 of 20
   after         29 of 30        18 of 20
   ============  ==============  ==============

The first whole run of the top (``signoff_top``) had 25 of 30. Its survivor
on the AXI pending flag is caught by the cycle checks of ``axi_reset``.

2. Survivors killed
===================

- Bucket ageing (three mutants): the ``aged`` run now puts one update in
  every bucket under an age limit of 6, where none may drain within 5
  ticks, and lets every bucket's age saturate at 255.
- One bucket's near-full lookup: a full bucket of paired updates goes to
  every bucket in ``aged``, and each must drain after the same 31 cycles.
  The mutant gave 39 in bucket 0xEE.
- MBIST_FAIL bit 28: the ``mbist_fault`` run faults sixteen SRAMs, four in
  each bank and two at each SRAM index, bank 3 SRAM 4 among them.

3. Survivors left
=================

Each of the four survivors changes nothing that a port or register can
show, so none gets a test, and the design is not changed for them. The
fourth (the clock gate) joined the draw with the patched sources of
release 1.4, and was first listed in release 1.5's record.

- ``ruo_bank.sv`` line 100, bank 1 never receives ``bist_clear``. The
  sequencer starts MBIST only when every bucket count is 0, so head equals
  tail in every bucket. Every eligibility term needs a non-empty bucket,
  and March C- leaves its pattern only in slots that no count covers.
  Skipping the clear leaves the same state.
- ``ruo_bank_pointers.sv`` line 146, the reset age of bank 3 bucket 60 is 4
  instead of 0. The bucket is empty after reset or clear, and an age is
  used only while its bucket is not empty. The first enqueue, or the next
  age tick, sets it before it can be judged.
- ``ruo_clock_gate.sv`` line 13, the enable of bank 0 bucket 20's pointer
  clock gate is stuck at 1, so its registers are clocked in every cycle.
  In a cycle without a change, tail and count add 0, head and age hold,
  and only the age of an empty bucket is cleared, which the gated design
  does at the next tick. An age is judged only while its bucket is not
  empty, and the enqueue into an empty bucket clears it in both designs.
  The mutant costs clock power only.
- ``ruo_ingress.sv`` line 199, the issue registers load in every cycle.
  ``enq_valid`` still rises only at an issue, the value loaded at an issue
  is the same, and the bank takes port data only while ``enq_valid`` is
  set.

4. Not checked
==============

The mutants run on the RTL only. Each survivor's reason was worked from the
RTL and a bench build of the mutated design, not proven.
