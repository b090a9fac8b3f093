=====================================================
Run bench-03: hunt after OOF with a held search hit
=====================================================

The FAS search runs on a clock that is gated in frame, and its hit
registers keep the compare of the word after the confirmed FAS word until
the clock runs again. Before commit c7599f7 the state machine could take
that compare as a hunt hit in the first cycle of OOF, before the registered
flush cleared it (Specification, section 16). Commit c7599f7 masks the hunt
in that cycle. Commit e0aeb0e adds the case that shows the defect to the
``acquire`` run of the bench.

Case
====

The line model can now slip the frame by whole words as well as bits, and
can write a copy of the FAS bytes into the payload under the keystream, so
that the copy appears on the line at a chosen offset of the word after each
FAS word. BIP-8, the descrambled data and the counters stay consistent with
it. Each instance slips to offset *k* with the copy at *k2* > *k*, checks
that realignment, turns the copy off, waits three frames, and then slips by
some words and bits. The bench computes the expected realignment from what
the line sent (Specification, section 3.1): it finds the five errored FAS
words at the flywheel position and the line word that completes the fifth,
takes the first word driven 7 or more cycles later, and expects IF on the
first FAS sent from there, one frame later. A case with a FAS within 16
words of the first hunted word fails, so that the expectation never depends
on a one-word choice.

=====  =====  =====  ===================  ====================
Case   *k*    *k2*   First slip           Second slip
=====  =====  =====  ===================  ====================
1      20     90     150 words, 115 bits  300 words, 45 bits
2      101    117    500 words, 81 bits   613 words, 100 bits
=====  =====  =====  ===================  ====================

Result
======

``signoff run signoff/ohp.toml --only lock,design,bench -j 4`` was run on
commit e0aeb0e with ``rtl/ohp_align_fsm.sv`` of commit 9b5e20c checked out
into a clone, and on commit e0aeb0e as it is.

===========================  ================  ===========================
RTL                          Bench             Failing runs
===========================  ================  ===========================
9b5e20c, hit held into OOF   16 of 17 items    acquire, 2 mismatches
c7599f7, hunt masked         17 of 17 items    none
===========================  ================  ===========================

The lines of the ``acquire`` run on the RTL of 9b5e20c::

  MISMATCH slip of 300 words and 45 bits after the FAS copy at 90:
  realignment at line word 167737 offset 65, expected line word 166717 offset 65
  MISMATCH slip of 613 words and 100 bits after the FAS copy at 117:
  realignment at line word 186191 offset 73, expected line word 185171 offset 73

Both come 1,020 words, one frame, late. On c7599f7::

  acquire: slip of 300 words and 45 bits after the FAS copy at 90:
  realignment at line word 166717 offset 65 as expected
  acquire: slip of 613 words and 100 bits after the FAS copy at 117:
  realignment at line word 184151 offset 73 as expected

The first slips of both cases realign as expected on both RTLs. With the
copy left out, the old RTL passes every run, so the copy is what shows the
defect. Seeds 2 to 9 of the simulator's random state gave the same two
mismatches on the old RTL and none on the new.

On commit e0aeb0e, ``signoff run signoff/ohp.toml --only
lock,design,bench,mutants,coverage -j 4`` passed all five groups. The
mutant draw caught 29 of 30 and 19 of 20, with the two survivors of run
bench-01, and coverage was 99.4% of lines and 98.3% of branches. The twelve
runs took 15.9 s of simulation together, the ``acquire`` run 1.2 s.

Not covered
===========

* The expectation assumes one offset group, the block as built
  (``POSITIONS`` = 128). The dwell bench at ``POSITIONS`` = 32 does not
  have this case.
* The bench takes the line word that holds the last bit of the fifth
  errored FAS word as the word that completes it. The search window also
  holds the word before, so the first hunted FAS could lie one word earlier
  than the bench counts. The 16-word margin keeps both cases clear of that
  question, and it is not tested.
* The case runs with a valid word in every cycle, so the 7-cycle boundary
  is not tried with gaps.
* The copy is turned off when the bench sees the realignment of the first
  slip, about a frame after the confirming FAS, not at the confirming FAS
  itself. The search is gated by then, so the extra frame with the copy
  changes nothing that the case checks.
