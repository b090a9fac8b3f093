=============================================
Run bench-02: tests of the four RTL mends
=============================================

Each of the four mends of release 1.2 (Specification, section 16) has a
test that fails on the RTL before it. Run bench-02 ran the bench of commit
4720b0d, ``signoff run signoff/ohp.toml --only bench -j 4``, on three older
states of ``rtl/`` checked out into clones of that commit. The fourth test
is the dwell bench at ``POSITIONS`` = 32 (``make dwell-check``), whose bad
input holds the dwell as the RTL did before the mend.

=================================  ===========================  ===========
RTL                                Bench                        Failing runs
=================================  ===========================  ===========
45629d5, before any mend           0 of 12 runs                 all twelve
b7b8024, descrambler mended        15 of 17 items               acquire, low_rate
3cf7f70, acceptance window too     16 of 17 items               acquire
4720b0d, all four mended           17 of 17 items               none
=================================  ===========================  ===========

The lines that each test printed on the RTL before its mend are given
below.

Descrambler (every run, 45629d5)::

  MISMATCH realignment to a word that starts no generated frame:
  f6f6f6282828520f8398259422816d43

The word is the FAS followed by the MFAS byte descrambled with the
reciprocal keystream (0F 09 where 4E 91 belongs). Every run scrambles its
frames with the model's table, which each run first compares with the 20
bytes of ITU-T G.709 clause 11.2 given in the Specification, section 2.2.

Acceptance window (low_rate, b7b8024)::

  MISMATCH tx_data at egress row 3 word 31: dfc956c3f04a5931...,
  expected dfc95624f04a5931...

A decoder that answers 3 cycles after a row's word 254 at 5% valid cycles
had its corrections dropped, so the line error reached the egress.

dLOF persistence (acquire, b7b8024 and 3cf7f70)::

  MISMATCH dLOF rose at the slip, but STATUS[1] reads 0 135 cycles after
  the realignment, before 10 frames in frame

The dLOM twin of this case kills mutant 104 of the sign-off draw, the
inverted compare of the cut multiframe, with ``STATUS[2] reads 1 23 cycles
after the realignment, before 5 frames in OOM``.

Resumed dwell (``make dwell-check-bad``)::

  DWELL FAIL real FAS at q + 2041, IF at q + 4081, expected q + 3061, wrong word

Three of the five cases fail on the held dwell (FAS at *q* + 2041 to
*q* + 2043), and the two boundary cases pass on both.

On commit 4720b0d, ``signoff run signoff/ohp.toml --only
lock,design,bench,mutants,coverage -j 4`` passed all five groups. The mutant
draw caught 29 of 30 and 19 of 20, with the two survivors of run bench-01,
and coverage was 99.4% of lines and 98.3% of branches. The twelve runs took
25.7 s of simulation together.
