Tests for the surviving mutants
===============================

The mutant draws of the block and the array left 12 survivors between them.
Four survivors now have a test that catches them, six are equivalent in
functional mode or change no output data, and two remain open. The RTL is
unchanged. The new stimulus is two case files (``single`` and ``booth``), a
second frame in the ``lateral`` case, a status test and a commit sweep in the
array bench, and four runs added to the array's run list. The block's run
list was already at the limit of 12 runs and is unchanged.

The runs before were made on commit 3da7c59 with the committed bench. The
array's first run after was made on the same commit with the new bench, cases
and run list in the working tree except the commit sweep. The last array run
and the block's run after were made on commit d7c73da, whose RTL, bench and
cases equal those of 3da7c59, with all the uncommitted changes::

    signoff run signoff/ldc.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_ldc
    signoff run signoff/ldc_array.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_array
    signoff run signoff/ldc_array.toml --only lock,design,bench,mutants -j 3 --out build/signoff/mut2_array
    signoff run signoff/ldc.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut2_ldc

=================================== ============== ============== ==============
Mutants caught (all, control)       Before         After, first   After, last
=================================== ============== ============== ==============
Block                               29/30, 16/20   not run        29/30, 17/20
Array                               27/30, 16/20   29/30, 17/20   29/30, 17/20
=================================== ============== ============== ==============

The control draw of the array counts one mutant that the proof step found
equivalent (``ldc_coord.sv:355``). The commit sweep changed neither array
figure, and the survivors of the last array run are ``ldc_regs.sv:157``,
``ldc_sched.sv:369``, ``ldc_coord.sv:274`` and ``ldc_sched.sv:381``.

In the block's run after, ``+test=lateral`` caught ``ldc_sched.sv:536``, and
the control draw set aside one mutant (``ldc_writer.sv:234``, a constant bit
of ``row_seq``'s reset value). The survivors are ``ldc_writer.sv:318``,
``:186`` and ``:392`` and ``ldc_coord.sv:274``. The block's bench passes all
12 runs with the new case, and the array's bench passes all 10 runs.


Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - array ``ldc_writer.sv:381``
     - ``row_start`` inverted, so a row's first pixel no longer marks its slot
     - caught by ``+test=array +case=single``
   * - array ``ldc_sync.sv:13``
     - the status request synchronizer's output inverted
     - caught by ``+test=status +case=single``
   * - array ``ldc_mult.sv:101``
     - bit 1 of the doubled multiple dropped in digit 2 of green's K2 product
     - caught by ``+test=array +case=booth``
   * - block ``ldc_sched.sv:536``
     - grant order inverted between blue's top-row and bottom-row reads
     - caught by ``+test=lateral`` (frame 1)
   * - block and array ``ldc_coord.sv:274``
     - ``dx_last`` or ``last_column`` reloaded from the slot outside ``LOAD``
     - equivalent in functional mode
   * - block ``ldc_writer.sv:392``
     - slot 10's sequence number not cleared by ``rst_n``
     - equivalent
   * - array ``ldc_regs.sv:157``
     - staging words cleared one ``pclk`` cycle early after ``presetn``
     - equivalent at the specified clocks
   * - block ``ldc_writer.sv:186``
     - a pixel is written while both words of the writer are complete
     - same data, a source beat taken one cycle earlier
   * - array ``ldc_sched.sv:369``
     - ``last_pair`` of blue's bottom row never updated
     - same data, extra reads
   * - block ``ldc_writer.sv:318``
     - entry 0's lane 6 also written while entry 1 is assembled
     - open
   * - array ``ldc_sched.sv:381``
     - ``last_word`` of blue's top row never updated
     - open

The ``single`` case sends row 5 of an identity frame with its first pixel
alone, so the only pixel write of that row is at column 0. With the mutant
the row is never marked as present, and the output pixels that read source
row 5 come out black from output row 4 on.

The status test asserts a copy's ``presetn`` while a frame is output, holds
it until 20 ``pclk`` cycles after the frame's last pixel, and then reads
``FRAME_COUNT`` back to back. The specification allows a lag of about 16
``pclk`` cycles, so every read must show 0 or the full count. The inverted
synchronizer still refreshes the copies, but its first refresh after the
reset carries a value sampled before the reset, and each copy read 1 where 2
frames were complete.

The ``booth`` case is the worst case's map with K2 = 24, whose multiplier
digits 1 and 2 are -2 and +2. A dropped bit of that product moved 3 of the
19,200 pixels in each copy by one code.

Frame 1 of the ``lateral`` case places red and blue 16 source pixels either
side of green, with K1 = 4000 and blue's centre one row lower. A monitor in a
scratch copy saw blue's top-row and bottom-row reads pending together in one
bank on 4 cycles of that frame, both for the same word of one row and the
top-row read the older. The mutant lets each of the two block the other, and
the scheduler stops.

The frame came from a search over 144 variants of the lateral case, with a
monitor on every pair of reads valid in one bank. The colors sat 8, 16 or 24
source pixels apart, so that their word boundaries line up, with K1 of 4000,
8000, 16000 or -8000, ``RSQ_SHIFT`` 3 or 4, the lens centre 0 or 4 rows lower,
and blue's centre 0, 1 or 2 rows lower. Only the variants with blue one row
lower and K1 > 0 had blue's two reads in one bank (1 to 4 cycles each), and
the added frame is one with 4.

Each new check was seen to fail once. Every mutant was applied to a copy of
the RTL under build/mutwork (to every copy of the block, for the multiplier
only to green's K2 product, and for the scheduler only to the pair of blue's
reads) and run with the simulator as tests/run_bench.sh builds it. The
scheduler's copy was also built without assertions, as the sign-off's
mutated netlist has none, so that the bench's own check is the one that
fails.

=============================== ========================== ==============================
Run                             Real RTL                   Mutated copy
=============================== ========================== ==============================
``+test=array +case=single``    pass, 768 pixels per copy  fail, row 4 black
``+test=status +case=single``   pass, count 2 at read 2    fail, read 1 shows 1 of 2
``+test=array +case=booth``     pass, 7.6 s                fail, 3 pixels per copy
``+test=lateral``               pass, 0.2 s                fail, no transfer for 20,000
                                                           cycles at frame 1, pixel 147
=============================== ========================== ==============================

With assertions kept, the scheduler's mutant stops the same run earlier at
the assertion ``a_fill_bound`` of blue's top row.


Commit sweep in the array
-------------------------

``+test=commit`` gives copy 0 the block's commit sweep with the two
configurations of the ``commit`` case, while the other copies run the case
named by ``+case``. Copy 0 stages and commits the other configuration, asserts
``presetn`` with ``STATUS`` read back to back, and offers a frame start at
each of 13 ``clk`` edges after the synchronized reset falls. Every frame must
show one of the two configurations whole, a frame start by edge 3 must take
the commit, and none may take it after one has missed it. On the real RTL the
first six frame starts took the commit and the other seven did not, as in the
block.

The sweep does not catch ``ldc_regs.sv:157``. On a copy with the mutant it
gave the same outcomes and passed, and so did the block's ``reset_apb`` run
with the mutant applied to the block. It was seen to fail with the staging
words cleared behind ``prst_n`` alone (no delay): the frame starts at offsets
4 to 7 took the cleared words, with ``ENABLE`` = 0, and gave no output.

The reason is the size of the window. The synchronized ``presetn`` withdraws
the request at the next ``pclk`` edge, and the request reaches the frame
start through two ``clk`` flip-flops, so the last frame start that can take
the commit comes about three ``clk`` edges after the request falls. The
real design clears the staging words at the second ``pclk`` edge after that,
the mutant at the first. At 1.0 ns for ``clk`` and 5.0 ns for ``pclk`` both
edges come after the last possible take, and the staging words are not
readable while the reset holds the register port. A scratch run with
``+period_ns=4`` showed the difference (the mutant's frame at offset 1 had no
output), but that clock is outside the specification and the sweep's own
window check fails there on the real RTL too. A reset shorter than the four
cycles the specification asks for would also separate them. No formal proof
was made.


Equivalent mutants
------------------

``ldc_coord.sv:274`` (block, ``dx_last`` reloaded every cycle, and array,
``last_column`` loaded in every state but ``LOAD``). Both registers are
computed only from the slot that the generator's frame uses. That slot is
loaded only at a frame start, which the writer allows only while fewer than
two frames are in flight, and the generator's frame counts as in flight from
its own start until its last pixel request. The slot therefore holds still
from ``LOAD`` until after the last probe and the last pixel, where the two
registers are read. Outside functional mode, ``scan_en`` clocks the slots
every cycle, and scan mode is not a case for this check.

``ldc_writer.sv:392`` (block). The scheduler reads ``slot_seq[s]`` only
together with ``slot_done[s]``. ``slot_done`` is cleared by the reset, and it
is set only by the grant of a row's last word. Every row starts with a pixel
write at column 0, which marks its slot and loads the sequence number. So slot
10's number differs from the real design only between the reset and the
first mark of slot 10, while ``slot_done[10]`` is 0 in both.

The sign-off's own proof step tried both block mutants with a property
directed reachability run and stopped at its 22 s CPU limit, undecided. No
other proof was made.


Mutants that keep the output data
---------------------------------

``ldc_writer.sv:186`` (block). ``write_full`` means both words are complete,
so the head word requests a write, and the scheduler always grants a write
when ``write_full`` is 1. The mutant's pixel lands in the head entry at the
same edge at which that entry is copied to the bank write data, so the old
word is written. If the pixel ends a word, the entry stays complete and the
word order is kept. The output data are the same, and a source beat is
accepted one cycle earlier. A simulation of the writer showed that no block
run ever has a pixel waiting while ``write_full`` is 1. The specification
gives no cycle on which a beat must be accepted, so a test could only pin
this design's own timing.

``ldc_sched.sv:369`` (array). Without ``last_pair`` for blue's bottom row, a
straddle that repeats the last one is treated as a miss. Both words are then
read again, and the same data arrive with extra reads.


Open
----

``ldc_writer.sv:318`` (block). Entry 0's lane 6 is corrupted only if entry 0
waits for its write grant while lane 6 of the next word is written. A grant
waits only while a read uses the written bank, and it must wait seven pixel
writes or meet a fill. A monitor in the writer counted no such cycle in any
block run, in about 100 earlier variants of the lateral case, or in the 144
variants of the search above, although these put many reads of two colors in
one bank.

``ldc_sched.sv:381`` (array). ``last_word`` of blue's top row keeps its
power-up value. Data can only go wrong when a lookup that does not use the
allocation stage finds, by chance, the same word as that value. Which word
this is depends on the simulator's random initial value, so a test would have
to read every word index of a row after a pause. It was not worked on further.
