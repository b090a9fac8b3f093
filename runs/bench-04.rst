==========================================================
Run bench-04: MFAS jump and PN-11 check at 255 and 256
==========================================================

Two one-line faults in the RTL passed every run of the bench of commit
72065b0, and commit 13f2049 adds the case that shows each at the ports.
The RTL is unchanged. Commit 4088472 keeps both faults as patches in
``tests/cases`` and checks in ``make ci`` that the bench still catches
them (``make bench-faults``).

Faults
======

``tests/cases/mfas_match_count_set.patch``, ``rtl/ohp_align_defects.sv``:
the MFAS match count is set to 3 instead of 0 when OOM ends. OOM entered
after an OOF restarts the count, so the fault shows only when OOM is
entered again by five mismatches in IM. The first of the two matches
that should end it then wraps the count to 0, and OOM ends one frame late.

``tests/cases/pn11_group_slice.patch``, ``rtl/ohp_pn11_check.sv``: the
second adder stage of the PN-11 check takes the fourth count of each sum
from bits 13*g + 9 instead of 12*g + 9. The first sum is right. Sums 1 to
6 add the wrong three bits, and sum 7 selects beyond the 96-bit vector.

Why the bench missed them
=========================

* The ``acquire`` run's MFAS errors are random values, so the first frame
  after them also mismatches the expected value and restarts the count.
  Its dLOM checks allow OOM to move by a frame either way. Nothing else
  in the block reads OOM.
* The ``defects`` run sent clean PN-11, which has no check ones, and
  frames, which have thousands in an interval. No count lay near the
  limit of 256 (Specification, section 3.2).

Cases
=====

``acquire``: after the MFAS errors, LOM_PERSIST is set to one frame each
way, and the line's MFAS jumps by 64. The jump keeps MFAS[5:0], so the TTI
multiframe and its model are untouched. The fifth jumped frame declares
OOM, and its MFAS plus one is matched by the next two frames, so IM
returns at the second (Specification, section 3.1). dLOM is high for
exactly two frames, and the case fails unless exactly 2,040 egress words,
eight rows, are AIS. The run has a valid word in every cycle.

``defects``: the line model generates PN-11 with chosen check ones as
a[n] = a[n-9] ^ a[n-11] ^ e[n], so the check finds e[n]. Each word has its
ones on check bits 4k to 4k+3, with k its number in the stream modulo 32,
and with 255 the first word of every 64 leaves out bit 4k. The pattern
repeats every 64 words, so every interval inside the stream holds exactly
255 or 256 ones, and every check bit takes two an interval. The model
counts the 255 stream as AIS and the 256 stream as not AIS, and the case
also checks that the dAIS edge of IRQ_STATUS is set after 255 and not
after 256.

Results
=======

``scripts/bench_faults.sh`` builds the bench with Verilator on ``rtl/``
and on a patched copy for each row of ``tests/cases/bench_faults.txt``,
and runs the named run with seed 1.

=================================  ======================  ===========================================
RTL                                Bench of 72065b0        Bench of 13f2049
=================================  ======================  ===========================================
``rtl/`` as it is                  acquire, defects pass   acquire, defects pass
``mfas_match_count_set.patch``     acquire passes          acquire fails: 3,060 words of AIS for 2,040
``pn11_group_slice.patch``         defects passes          defects fails: no AIS at egress in the 255
                                                           case
``pn11_group_slice_zero.patch``    defects passes          defects fails: AIS at egress in the 256
                                                           case
=================================  ======================  ===========================================

In Verilator the second fault counts 256 or more ones on the 255 stream,
so the 255 case shows it. With the 255 case taken out of a copy of the
bench, the 256 case alone passed on it, and the whole bench also passed
``signoff run --only design,bench``. A simulator that reads zero beyond a
vector would count fewer ones instead. The third row takes the selection
beyond the vector as zero, and the 256 case shows it. So the pair of cases
shows the fault whichever way the out-of-range selection is read. The
third row is a variant of the second fault, and was not reported on its
own.

On commit 13f2049, ``signoff run signoff/ohp.toml --only
lock,design,bench,mutants,coverage -j 8`` passed all five groups. The mutant
draw caught 29 of 30 and 19 of 20, with the two survivors of run bench-01,
and coverage was 99.4% of lines and 98.3% of branches. The twelve runs took
20.2 s of simulation together, against 16.9 s on the bench of 72065b0.

``make bench-faults-bad`` runs the check with
``tests/cases/bench_faults_bad.txt``, whose one patch changes only a
comment. The check fails with ``FAIL  comment_only: run defects does not
fail``, as it must.

Not covered
===========

* The MFAS jump runs at full rate only. With gaps, an egress row start
  that falls within the cycles between a frame start and the dLOM update
  could move by a row, and the exact count of eight rows is not claimed
  there.
* The 255 and 256 streams run in the ``defects`` run only, at 85% valid
  cycles and DEFECT_PERSIST[31:24] = 3. The first word of each stream
  starts from eleven ones, not from the line before it, so its top eleven
  check bits, which the pattern leaves at zero there, may add ones. An
  interval that holds that word may count more than 255, and the model
  leaves its outcome open, so dAIS may rise one interval later than on
  clean PN-11. The 256 stream can only gain ones there.
* The faults were run with seed 1 only.
