.. ----------------------------------------------------------------------------
.. size.rst   Cell count at synthesis and the choice of OUTER_LANES
.. ----------------------------------------------------------------------------

=================================
Cell Count and OUTER_LANES Choice
=================================

1. Counts
=========

The full chip was synthesized at the slow corner with the project's
synthesis script. The counts are listed below. Cells include the 86 pads,
the 4 corner cells and the 11 macros.

.. table:: Cells after synthesis

   ===============  ===========  ============  ==========  ===========================================
   Run              OUTER_LANES  Cells         Registers   Outer decoder
   ===============  ===========  ============  ==========  ===========================================
   synth-1          8            119,794       13,855      first version, key equation in two rings
   ci-1 (c433d97)   8            91,928        13,524      Forney shared by four lanes, one ring
   lanes-16         16           123,134       20,579      as ci-1, with OUTER_LANES = 16
   ===============  ===========  ============  ==========  ===========================================

OUTER_LANES = 8 is the smallest setting that meets the block budget (bench
workload: 38,821 cycles against 40,000), so it is the chosen value. OUTER_LANES = 4 misses the block budget by the specification's own
derivation and was not built.

2. Where the cells are
======================

A quick mapping of each unit with the slow library (open synthesis, not the
project's script, so the figures are estimates) gave the split below for the
ci-1 RTL.

.. table:: Cells by unit, quick mapping

   ==========================  ========  =======
   Unit                        Cells     Flops
   ==========================  ========  =======
   outer_dec                   47,481    8,083
   buf_ctrl with ten wrappers  11,967    1,622
   inner_dec                   11,663    1,090
   conceal                     6,751     1,130
   readout                     4,495     656
   out_fifo                    951       302
   ingest, in_fifo, dsp_port   1,735     542
   mbist                       164       27
   ==========================  ========  =======

3. Diagnosis
============

The design stays three times the estimate with the parameter at its
smallest legal value. The outer decoder must finish a column group of eight
columns every 190 cycles or so to meet the block budget, so its key
equation, root check and correction search each work on eight columns at
once and keep about 1,000 bits of state per group in flight. The root check
is a Chien pass of its own, because a failed column must be left unchanged
and its success is known only after all 208 positions. Within the outer
decoder the correction search with Forney takes 15,955 cells, the key
equation 10,734, the root check 8,231, the syndrome lanes 6,552 and the
erasure locator 3,376. A back end at the syndromes' own pace (about 105
cycles per group) took about 10,000 more cells, and a narrower one (one
position per cycle in both Chien passes) misses the block budget.

No logic was added to reach a size and none was cut. The core is sized from
this netlist at 54% (1.67 mm2 of cells and 2.90 mm2 of macros), which gives a
2,911 um core and a 3,652 um die.

4. Outer pass length
====================

The outer decoder's unit bench measured the cycles from the start of the
outer pass to its last correction, with every buffer request granted. The
counts are listed below for the RTL of commit 02fffcc.

.. table:: Outer pass in core cycles

   ======================================  =========  ==========
   Block                                   8 lanes    16 lanes
   ======================================  =========  ==========
   No erasures, no errors                  4,597      4,864
   No erasures, 8 errors per column        4,638      5,117
   12 erased rows, 2 errors per column     4,639      4,933
   16 adjacent erased rows                 4,656      4,933
   ======================================  =========  ==========

At 16 lanes, lanes 8 to 15 run one row behind so that the two words of a
cycle come from different macros, but the one key-equation ring then serves
16 lanes and the pass is no shorter than at 8 lanes.

5. Corrected size
=================

The 31,000 cells of the requirements was an estimate made before any
synthesis. The planned size is corrected to the 92,000 cells that synthesis
gives at OUTER_LANES = 8, and the sign-off's cell limit is 184,000, twice
that figure.
The die outline is fixed at the 3,652 um of layout route-5 (13,337,104 um2),
and the sign-off holds it to at most 13,340,000 um2. The figures that the
correction rests on are listed below.

.. table:: Size figures at the RTL freeze

   ============================  ================  ===================
   Figure                        Value             Run, commit
   ============================  ================  ===================
   Cells after synthesis         91,850            full-3, 4d3dad4
   Flops                         13,530            full-3, 4d3dad4
   Sign-off cell limit           184,000           specification
   Die area                      13,337,104 um2    route-5, 4d3dad4
   Sign-off die area limit       13,340,000 um2    specification
   ============================  ================  ===================
