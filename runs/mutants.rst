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

   ========  ======================  ======================  ======================  ======================
   Draw      First bench             After reset checks      After FIFO, window      After fragment and
                                     and conceal case        and decoder cases       erasure rows
   ========  ======================  ======================  ======================  ======================
   default   25 of 30, 17 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20
   seed 2    not run                 25 of 30, 20 of 20      29 of 30, 20 of 20      29 of 30, 20 of 20
   seed 3    not run                 24 of 30, 19 of 20      24 of 30, 19 of 20      25 of 30, 20 of 20
   ========  ======================  ======================  ======================  ======================

2. Survivors that no pin can show
=================================

These survivors were reasoned about and not tested, because they change no
behaviour at the chip's pins in any specified mode.

.. list-table:: Survivors with no visible effect
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - lost reset of inner_p2_syndrome job_buf, inner_p1_syndrome
       pending_locators, outer_check term, readout_phase residue,
       outer_dec fold_group
     - each register is written before any use after reset
   * - buf_ctrl macro enable stuck at 1
     - an idle macro reads address 0, and no client takes read data that it
       did not request
   * - ingest block_buf inverted
     - wrong only on even byte positions of a block, where no word write or
       row end falls
   * - inner_p2_syndrome read valid stuck at 1
     - a granted read always returns two cycles later in the functional and
       BIST modes
   * - conceal_interp difference valid stuck at 1
     - the difference, weight and previous registers change only when a
       sample enters, which also sets the valid, so the extra loads repeat the
       product and value already held. A sample takes its value after the
       three advances that carry it, when both designs load every stage.
   * - the window's BIST write enable with scan_en stuck off
     - scan_en is low in every mode that runs the BIST

3. Fragment and erasure rows
============================

Three survivors of the seed 3 draw were thought visible and had no test. Two
of them are now caught by the formats run, and the third was shown to change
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

The draws were run again after the change, as listed below. Between the seed
3 runs the status register added at the pads in mantis_core replaced one
drawn mutant (an out_fifo synchronizer bit, caught before) with a status
constant that the bench also catches.

.. table:: Draws after the fragment and erasure rows

   ========  ======================  ===============================================
   Draw      Score                   Survivors
   ========  ======================  ===============================================
   default   27 of 30, 18 of 20      buf_ctrl macro enable, two lost resets, inner
                                     read valid and ingest block_buf (section 2)
   seed 2    29 of 30, 20 of 20      the BIST fail flag of buffer macro 8 (section 4)
   seed 3    25 of 30, 20 of 20      conceal_interp difference valid, three lost
                                     resets and the window's BIST write enable
                                     (section 2)
   ========  ======================  ===============================================

4. Open
=======

The seed 2 survivor holds the value that sets buffer macro 8's BIST fail
flag at 0, so that macro can never report a failure. It is visible on
``scan_out[1]`` after a march over a faulty macro, but every bench run uses
fault-free memory models, so no run shows it. It needs a run that corrupts
one word of a macro model during the march and expects the fail bit. The
other survivors of the three draws are not believed to be visible at the
pins.
