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

   ========  ======================  ======================  ======================
   Draw      First bench             After reset checks      After FIFO, window
                                     and conceal case        and decoder cases
   ========  ======================  ======================  ======================
   default   25 of 30, 17 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20
   seed 2    not run                 25 of 30, 20 of 20      29 of 30, 20 of 20
   seed 3    not run                 24 of 30, 19 of 20      24 of 30, 19 of 20
   ========  ======================  ======================  ======================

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
   * - BIST fail flag of one buffer macro stuck at 1, and the window's BIST
       write enable with scan_en stuck off
     - scan_out[1] is the OR of all eleven fail bits and no fault-free macro
       mismatches; the per-macro bits are visible only on the scan chains

3. Open
=======

Three survivors of the seed 3 draw are believed to be visible and have no
test yet: conceal_packer's merged class bit 9 stuck at 0 (a one-byte muted
fragment at a phase break), conceal_interp's difference valid stuck at 1 and
one correction-list entry of inner_correct.
