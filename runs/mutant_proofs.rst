Proofs of the surviving mutants 11, 13 and 14
==============================================

Run 9's mutant check leaves 3 of 30 mutants alive on the bench. We rebuilt
each one from the RTL with a patch in ``tests/cases/mutants/`` and proved it
against the original module with the open tools (Yosys 0.69, SBY 0.68, Yices
2.7.0). ``tests/mutants/run.sh`` runs the three proofs and fails on any proof
that is disproven or left undecided. ``tests/mutants/run.sh bad`` runs an
observable variant of each and fails if any of them passes. No bench test was
added, so the sign-off bench and mutant checks were not run again.

How each proof works
--------------------

Mutants 11 and 14 are checked by register correspondence (``equiv_make``,
``equiv_simple``, ``equiv_induct``, ``equiv_status -assert``). Every net and
register of the original is paired with the mutant's net of the same name.
The mutated net itself is left unpaired (``-blacklist``), because a pair that
is assumed equal would hide the mutation from everything after it. Gated
clocks are paired like any other net, so each pair of registers has proven
equal data, clock and reset. The two histogram SRAMs are black boxes. The
mutant's SRAM output is tied to the original's, which is sound because every
SRAM input pair is proven as well.

Mutant 13 is checked with SBY (``multiclock on``, k-induction, depth 16 steps).
A miter (``tests/mutants/result_tx_miter.sv``) drives ``result_tx`` and its
mutant from the same registered inputs, starts both in reset, and asserts that
the outputs and all 21 registers and clock gate latches agree. A lemma bounds
how long a range packet waits: the cycles since the range result plus the
words ahead of it (the packet on the port, and an older marker packet's 11
words) stay below 22. The only assumption is that range results come at least
64 cycles apart.

Results
-------

=====================  =================================  ==================  ======
mutant                 check                              result              time
=====================  =================================  ==================  ======
11 flush residual      ``range_hist`` with its mean seen  1,464 of 1,464      4 s
                       only under ``range_valid``         pairs proven
13 range waiting       ``result_tx`` miter, results 64    PASS, k-induction   8 s
                       cycles apart
14 error bit 0         ``dr_loop``, all outputs and       414 of 414 pairs    1 s
                       registers                          proven
=====================  =================================  ==================  ======

Observable variants, from ``run.sh bad``:

=====================================  ==========================================  ======
variant                                result                                      time
=====================================  ==========================================  ======
mean bit 1 set in REPORT               1,463 of 1,464 pairs proven,                4 s
                                       ``range_mean_sampled[1]`` unproven
``range_older`` set on a range packet  basecase FAIL at step 11, trace written     5 s
bit 9 of the magnitude cleared         413 of 414 pairs proven, ``error_small``    2 s
                                       unproven
=====================================  ==========================================  ======

What is not proven
------------------

Mutant 11 is proven at the outputs of ``range_hist``, where the mean counts
only in a cycle with ``range_valid`` high. That ``result_tx`` loads the mean
only in such a cycle is read from its RTL (``slot_mean`` is on the clock gated
by ``range_form``, which contains ``range_valid``) and was not proven.

Mutant 13's proof rests on the 64-cycle spacing of range results. This is not
an input rule of the specification but a property of the histogram readout:
each result needs a scan of all 1,024 bins, and a flush goes through the
1,024-cycle clear. The spacing was argued from the readout states and was not
proven.

Draft for the README's open items
---------------------------------

Three of the 30 mutants survive the bench, and each has been shown harmless by
a proof in ``tests/mutants`` (``tests/mutants/run.sh``). A residual bit stuck
at 1 in the histogram's flush branch gives the same outputs as the original
wherever the mean is read with ``range_valid``. A range packet's waiting flag
stuck at 0 gives the same result port as long as range results come at least
64 cycles apart, because a waiting range packet leaves within 22 cycles. The
readout is not proven to give that spacing, but each result needs a scan of
all 1,024 bins. Clearing bit 0 of the loop's error magnitude leaves every
register and output of the loop unchanged, because the magnitude is compared
only with 512 and 1,024.

With the memory test RTL the same three mutants survive the bench (mutants
13, 16 and 17 of that draw), and the proofs hold again once the histogram's
harness takes the wrappers' new ports and the fold's two kit cells
(``tests/mutants/fold_cells.v``) and pairs each read bit's copy of the
array output as it pairs the array output itself. The fourth survivor of
that draw, the fold's data bit 32 of bank 0 inverted at its read
multiplexer, acts only in the test modes, where no bench run can predict a
result from it; the scan patterns observe that bit.
