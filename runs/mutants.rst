.. ----------------------------------------------------------------------------
.. mutants.rst   Mutation draws and their survivors
.. ----------------------------------------------------------------------------

===================
Mutation Check Runs
===================

1. Scores
=========

The sign-off mutation check draws 30 mutants over all modules (26 must be
caught) and 20 in control logic (14 must be caught). CI runs the default
draw. Two further draws were run to find classes of faults that the bench
missed. The scores are listed below.

.. table:: Mutants caught

   ========  ======================  ======================  ======================  ======================  ======================  ======================
   Draw      First bench             After reset checks      After FIFO, window      After fragment and      After stale-word        After capture with
                                     and conceal case        and decoder cases       erasure rows            marches                 scan clocks apart
   ========  ======================  ======================  ======================  ======================  ======================  ======================
   default   25 of 30, 17 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 20 of 20
   seed 2    not run                 25 of 30, 20 of 20      29 of 30, 20 of 20      29 of 30, 20 of 20      30 of 30, 20 of 20      30 of 30, 20 of 20
   seed 3    not run                 24 of 30, 19 of 20      24 of 30, 19 of 20      25 of 30, 20 of 20      26 of 30, 20 of 20      26 of 30, 20 of 20
   ========  ======================  ======================  ======================  ======================  ======================  ======================

The last column comes from runs mut-9 (default), mut-10 (seed 2) and mut-11
(seed 3), listed in section 5. The column before it comes from runs mut-6,
mut-5 and mut-4.

2. Equivalent survivors
=======================

The check counts an output in every cycle, valid or not, and under any input,
including ``scan_en`` or ``test_mode`` high outside their modes. The survivors
below change no output under that rule. Their proofs did not finish in the
check's time, so they are reasoned here.

.. list-table:: Equivalent survivors
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - lost reset of inner_p2_syndrome job_buf (default)
     - written when the reader leaves idle. Before that it reaches the buffer
       controller only as the buffer of client 1, whose request, grant and
       read return are all low, and the inner decoder takes it only from a
       ready job.
   * - lost reset of inner_p1_syndrome pending_locators (default)
     - slots above the row's erasure count hold values of earlier rows in
       the design as well, and the Berlekamp-Massey unit uses a slot only
       below that count. Slot 0 is loaded into its scale register at every
       start, but a row without erasures overwrites the scale before any
       update. With ``scan_en`` high the bank loads the accumulator, which
       is reset in both.
   * - lost reset of outer_check term (seed 3)
     - loaded at every check load. A search clocked under ``scan_en`` before
       that changes the root counts, which the next load clears before the
       Chien stage can take the lane results.
   * - lost reset of readout_phase residue (seed 3)
     - cleared at the start of every sector's division, which the sector's
       ID word starts before its EDC can finish and take the channel and
       offset
   * - lost reset of outer_dec fold_group (seed 3)
     - cleared at the start of every block, before any read returns
   * - buf_ctrl macro enable stuck at 1 (default)
     - an idle macro reads word 0 into its read register. A client takes
       that register only two cycles after its own grant. The BIST compare
       can run up to two cycles after ``bist_en`` falls, but the functional
       read lands one cycle after the compared word.
   * - conceal_interp difference valid stuck at 1 (seed 3)
     - the difference, weight and previous registers load only when a
       sample enters, which also sets the valid, so the extra product and
       value loads repeat what is held. Under ``scan_en`` every stage loads
       in both designs, and a flagged sample is taken after the three
       advances that carry it, at which both designs have loaded it.

3. Survivors that are not equivalent
====================================

Two survivors of the default draw changed an output only under inputs that
no bench run applied. Both are now caught by the mbist run. After its
marches it runs two parts in capture, each on a reset chip, with the
scan_enable case, whose first block fails 17 rows in both inner passes and
ten columns in the outer pass. Both parts rely on the scan groups of the
RTL, in which ingest and the inner decoder run on ``scan_clk_a`` and the
buffers and the outer decoder on ``scan_clk_b``, so they are left out where
the chain probe finds chains. ``+test=capture_stall`` and
``+test=scan_enable`` run each part alone. The design check allows twelve
bench runs and all twelve are in use, so neither part has a run of its own.

The inner_p2_syndrome read valid stuck at 1 lets the pass-2 reader count a
word two cycles after it issued the read, whether or not the buffer
controller returns one. The first part sends the block at one byte per pulse
of all three scan clocks. From 4,200 pulses after the last byte, inside the
outer pass, every such pulse is followed by 26 pulses of ``scan_clk_a``
alone, one row read. The first pass-2 row is then read at edges that the
buffers never see, no read data returns, and the design waits in pass 2.
The run expects busy, no release and no word for 50 us in the functional
mode, and then resets the chip. With the mutant the reader counts the
missing words, pass 2 goes on and the block is read out (run mut-9, mutant
97).

.. code-block:: text

   ERROR 2232905.425 ns  capture stall: a word left after pass-2 reads that the buffers missed

The ingest block_buf inverted makes the buffer bit toggle at every byte after
the first of a block, so even byte positions carry the other buffer. Word
writes and row ends fall on odd positions, so the functional modes show
nothing. With ``scan_en`` high every clock gate of the pass-1 feed opens, and
a pass-1 job that waits for the decoder is reloaded from the row being
received, with the buffer bit of its last byte. A job waits only while the
decoder works on a pass-2 row. The rows of the case's first block hold the
syndromes of one error beyond the row, so pass 2 searches every position
and finds no root. During that search the locator bank loads at every cycle
anyway, so ``scan_en`` does not disturb it. The second part sends the block
in capture and then row 0 and seven bytes of row 1 of a second block, so
that row 0 waits while pass 2 searches row 31. One ``scan_clk_a`` pulse
with ``scan_en`` high then reloads the waiting job from row 1 of the second
block. In the design that job fails and marks row 1 of the second block,
which a configuration packet then cuts short, and the first block is read
out as the model gives it. With the mutant the mark goes to row 1 of the
first block, where its failed columns flag bytes of sector 0, and the first
header already differs (run mut-9, mutant 107).

.. code-block:: text

   ERROR 2378177.942 ns  header 11_60030900 matches no block sent

The second part is aligned to the pulse at which pass 2 takes row 31, 4,672
pulses after the block's last byte. A change in the decoders' timing moves
that pulse, and the ``scan_en`` pulse then misses the search without failing
the run, so the alignment must be measured again after such a change. The
Mantis-ECC Design Specification, section 6.1, states both behaviours that
the parts expect: the stall until reset, and that a reloaded job reaches
only the buffer being filled.

4. Stale-word marches
=====================

The seed 2 survivor holds the value that sets buffer macro 8's BIST fail flag
at 0. A march over fault-free memory never sets a flag, so the bench could not
see it. A stuck cell forced into the macro's simulation model through a
``bind`` on the kit's model was tried first (run mut-2). The design check
refuses a bench that reaches into the design that way.

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design: tb/macro_fault.sv:86 bind RM_IHPSG13_1P_1024x64_c2_bm_bist, tb/macro_fault.sv:87 bind RM_IHPSG13_2P_1024x32_c2_bm_bist

The faulty word is now made at the pins. The wrappers gate every macro
enable with ``scan_en``, so a march write skipped under it leaves the word
that was there. After the first march of the mbist run every macro holds
zeros. The DSP side is then held in reset, so that no readout writes the
window, and a block of zeros is sent. It is still decoding in buffer 0 when
the next block arrives, which therefore goes to buffer 1. That block stops
after its row 3, and only row 3 carries data. Row 3 of buffer 1 lies in
macro 8 at words 0 to 22. A march started with ``scan_en`` high skips its
first 40 writes, so only macro 8 reads back a word other than zero. The run
expects ``scan_out[1:0]`` at 00 before the first read of element 1 and at 10
after the read of word 22. The RTL has no chains, so the flag of macro 8 is
not read at the pins. A local simulation that printed the eleven flags showed
only that of macro 8 set.

The seed 2 draw of run mut-5 no longer holds this mutant. The output pad
wrapper changed with the 16 mA pads, and the mutant drawn to replace a
set-aside one is now a pad bit. The mutant's effect was therefore simulated
outside the sign-off, with a copy of buf_ctrl that masks flag 8, and the
mbist run fails as below.

.. code-block:: text

   ERROR 907619.084 ns  stale word in macro 8: scan_out[1:0] = 00 after the stale words are read, expected 10

The seed 3 survivor removes ``scan_en`` from the window's BIST write enable.
``scan_en`` is low in every mode that runs the BIST, but the check applies
any input. After the functional block of the mbist run the window holds
samples at every word, while buffer words above 965 (row 207, word 22 is the
last that a block uses) still hold the zeros of a march. A march with
``scan_en`` high over the writes to words 975 to 1015 fails only in the
window. With the mutant the window writes anyway and the run fails (run
mut-4, mutant 11).

.. code-block:: text

   ERROR 2090099.517 ns  stale words in the window: scan_out[1:0] = 00 after the stale words are read, expected 10

On the layout's netlist ``scan_en`` makes every flop shift, so neither march
can run there. The mbist run therefore starts by shifting ones in through
the chains in ``test_mode``, which shows at ``scan_out`` only where chains
exist, and leaves both marches out when it finds any. This was simulated
outside the sign-off on the final and the synthesized netlists of route-5,
taken from the gatesim folders of full-3. On the final netlist the run
reported ``scan chains found (scan_out 101111)`` and passed. Chain 4 starts in
the DSP domain, which is held in reset during the probe. On the synthesized
netlist both marches ran and passed, from all ones and from a random start.

The march with the zero block cuts into its decoding. Without a reset after
that march, the workload block that followed came out with 13 wrong words in
its first sectors, so the run resets the chip there.

.. code-block:: text

   ERROR 1703981.942 ns  block 1 (packet 0) word 22: expected 00_2e3ce6c0, observed 00_863ce6c0

5. Runs
=======

The runs of this round are listed below. Runs mut-1 to mut-7 were run with
``-j 4`` from the working tree, with the out folder given. The draws of seeds 2 and 3 were
not run again before the change, so their earlier scores are those of the
record in section 1.

.. table:: Runs

   ======  ==========================  ================================  =========================================
   Run     Checks                      Out folder                        Result
   ======  ==========================  ================================  =========================================
   mut-1   lock design bench mutants   /var/cache/mantis/mut/m1-before   default draw before the change: 27 of 30,
                                                                         18 of 20, bench runs 53 s in all
   mut-2   lock design bench           /var/cache/mantis/mut/bench       bench with the bound macro model, design
                                                                         fails on bench/inside (folder reused)
   mut-3   lock design bench           /var/cache/mantis/mut/bench       final bench passes, runs 64 s in all
   mut-4   lock design bench mutants   /var/cache/mantis/mut/m3          seed 3: 26 of 30, 20 of 20
   mut-5   lock design bench mutants   /var/cache/mantis/mut/m2          seed 2: 30 of 30, 20 of 20
   mut-6   lock design bench mutants   /var/cache/mantis/mut/m1          default draw: 27 of 30, 18 of 20
   mut-7   lock design bench coverage  /var/cache/mantis/mut/cov         lines 99.8%, branches 98.8% (pass)
   mut-8   lock design bench           /var/cache/mantis/surv/bench      bench with the capture parts passes, runs
                                                                         62 s in all
   mut-9   lock design bench mutants   /var/cache/mantis/surv/m1         default draw: 27 of 30, 20 of 20
   mut-10  lock design bench mutants   /var/cache/mantis/surv/m2         seed 2: 30 of 30, 20 of 20
   mut-11  lock design bench mutants   /var/cache/mantis/surv/m3         seed 3: 26 of 30, 20 of 20
   mut-12  lock design bench coverage  /var/cache/mantis/surv/cov        lines 99.8%, branches 98.9% (pass)
   ======  ==========================  ================================  =========================================

mut-1 read the sources before commit c9c9a8d (16 mA output pads), the other
runs after it. The bench runs took 53 s in mut-1 and 54 to 64 s in the later
runs, with a load average of 11 to 17 on the machine. The mbist run grew
from 1.8 s to 2.0 to 4.1 s of that.

Runs mut-8 to mut-12 were run with ``-j 3`` after the capture parts of
section 3 were added. Their bench runs took 47 to 63 s in all, with a load
average of 2 to 8, and the mbist run 3.2 to 5.4 s of that. Run alone on the
same machine, the mbist run took 3.9 s against 3.6 s before the change, and
the two parts 0.5 s each with ``+test=capture_stall`` and
``+test=scan_enable``.

The release run full-6 (commit 6b1fb7b) drew the default mutants again and
caught 27 of 30 and 20 of 20. Its gatesim passed the mbist run with both
capture parts on the synthesized netlist from all four starts.

6. Not checked
==============

The sign-off gatesim was not run on the new bench. Only the mbist run was
simulated on the netlists of route-5, as section 4 describes, and these
netlists predate the 16 mA pads. On the layout's netlist the mbist run leaves
both stale-word marches out, so neither fault is looked for there. The
per-macro fail flags are read at the pins only after the layout has stitched
the chains, and no bench run reads them there. A march entered while a block
decodes leaves the next block wrong unless the chip is reset. This is
finding F1 of the Mantis-ECC Design Review (run bist-1), and the
specification now requires an idle decoder when a march starts.

The capture parts of section 3 ran in the sign-off gatesim of full-6 on
the synthesized netlist only. On the layout's netlist the chain probe finds chains and both parts are left out.
Its scan groups are drawn by location, and the chain table of route-7 ends
chain 1 of group a at a read register of buffer macro 0, which the RTL clocks
from the group b mux. Whether the layout's capture clocks follow the RTL's
groups was not checked.

7. Fragment and erasure rows
============================

Three survivors of the seed 3 draw were thought visible and had no test. Two
of them were caught by the formats run, and the third was shown to change
no pin (section 2).

Merged class bit 9 of conceal_packer is the class of the second byte of an
output word. Stuck at 0, it drops the replaced tag when that byte is the only
replaced one of its word. A sample of two or three bytes never covers the
second byte alone, so only a fragment can. In the six-channel 24-bit block of
the formats case, sector 8 now follows a gap of three sector numbers and
starts at phase 16, so its first two bytes form a fragment. The sector's first
data row fails only on inner parity columns, which keeps the EDC good and the
phase break in place, and failed column 13 flags the fragment's second byte.
The bench then sees the word below, expected against observed.

.. code-block:: text

   ERROR 1655801.942 ns  block 1 (packet 2) word 4105: expected 10_8a004a2b, observed 00_8a004a2b

The inner_correct mutant corrupts the tenth entry of the correction list with
the read data of the other entries that return after it is listed. A row
needs ten corrections to use that entry, and a wrong byte from pass 1 is
normally removed again by the outer pass, which is why the capacity and
workload rows at ten erasures did not show it. The same block now holds two
data rows with ten erasures on wrong bytes in adjacent columns, one starting
and one ending at a failed column. The wrong byte stays, the EDC of its
sector fails and the whole sector is flagged.

.. code-block:: text

   ERROR 1725353.942 ns  block 1 (packet 2) word 7695: expected 11_00030132, observed 11_80030132
   ERROR 1727165.942 ns  block 1 (packet 2) word 7696: expected 00_f4f3063b, observed 10_00000000

8. Release 1.2 draws
====================

Release 1.2 changed the text of the decoders, the buffer controller and the
DSP port, so the draws moved and include mutants of the march clear. The
three draws were run on the testbench with the march parts (commit
d226ed6). Every score meets the bars, and the survivors are listed below.

.. table:: Release 1.2 draws (testbench of commit d226ed6)

   ========  ==================  ====================  =============================================
   Draw      Run                 Caught                Survivors
   ========  ==================  ====================  =============================================
   default   mut-13 (CI)         27 of 30, 18 of 20    14, 16, 22, 93 (new), 104 (moved)
   seed 2    mut-14              30 of 30, 19 of 20    111 (moved)
   seed 3    mut-15              26 of 30, 20 of 20    10, 20, 22, 24 (as in mut-11)
   ========  ==================  ====================  =============================================

Mutant 93 holds the inner decoder's clear at 0 where it clears a waiting
pass-1 row job. The job then runs after the march on its old row of a freed
buffer, and the later block of every march part overwrote that row before
anything read it. The early march part (commit 42457ad) sends the block
again 10 cycles after ``bist_en`` falls, with errors in row 0 and columns 0
to 9 at the outer code's capacity, so the stale job's corrections land in
the new copy and push those columns past capacity. Run mut-16 (the default
draw on that bench) caught mutant 93 with a garbled header. That run shared
a loaded machine, and its mutants 19 to 30 and 90 to 92 ended as time-outs,
so its score is not used. The whole sign-off of release 1.2 repeats the
default draw.

Mutant 104 inverts bit 5 of the next value of the outer ring's cycle count,
both on load and on increment. The count then runs 32, 1, 34, 3 and so on,
and it reaches the ring's last cycle (183, which inverts to 151) on the
same cycle as the true count, so ``finished`` rises on time. The two counts
differ only when the ring's clock runs with ``scan_en`` high before any
load, and then ``finished`` is cleared by the next load before it is read.
Mutant 111 (seed 2) inverts the condition of ``readout``'s sector index
update under its clear. The index only selects a bit of ``sector_fail``,
which the buffer controller reads only as an OR into the block's
uncorrectable status, so the OR is unchanged. Both are reasoned, not
proved, and no test was added for them. Mutants 14, 16 and 22 (default) and
the four of seed 3 are those of sections 2 and 3, in new places of the same
code.
