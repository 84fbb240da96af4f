.. ----------------------------------------------------------------------------
.. spec.rst   Mantis-ECC design specification
.. ----------------------------------------------------------------------------

===============================
Mantis-ECC Design Specification
===============================

1. Design
=========

Mantis-ECC is a standalone DVD-Audio and SACD error-correction and concealment
decoder in IHP SG13G2 (1.2 V core, 3.3 V I/O). A disc front end delivers
Reed-Solomon product blocks of 208 rows by 182 bytes at up to 50 MB/s, with an
erasure hint on every byte. The chip corrects each block with an inner and an
outer code, restores sector order, descrambles the main data, checks each
sector's EDC, conceals flagged linear-PCM samples and streams the payload to
the audio DSP over a 32-bit valid/ready port. DSD and compressed payloads pass
through with their flags. Configuration arrives as in-band packets on the
input stream.

The chip is one flat level (``mantis_chip``) holding the 86-pad ring, the core
``mantis_core`` of about 92,000 standard cells, ten 1024x64 single-port SRAM
macros for two block buffers and one 1024x32 two-port macro for the
concealment window. Ports, packets, words and status are specified in the
Mantis-ECC Interface Specification. This document gives the
architecture, its budgets and the physical plan.

The main figures are listed below.

.. table:: Main figures

   =============================  =============================================
   Item                           Value
   =============================  =============================================
   core_clk                       105 MHz (9.523 ns)
   fe_clk                         50 MHz, forwarded with the input bus
   dsp_clk                        25 MHz, the DSP's board clock
   Block                          208 x 182 = 37,856 bytes, 16 sectors
   Inner code                     RS(182,172), 2e + f <= 10 per row
   Outer code                     RS(208,192), 2e + f <= 16 per column
   Block budget                   40,000 core cycles, last byte to release
   Block buffers                  2 x 5 macros RM_IHPSG13_1P_1024x64_c2_bm_bist
   Concealment window             1 macro RM_IHPSG13_2P_1024x32_c2_bm_bist
   OUTER_LANES                    8 (columns decoded at once; 16 also built)
   Pads                           70 signal, 12 core supply, 4 I/O supply
   =============================  =============================================

2. Data path
============

2.1 Units
---------

The units are listed below in data-flow order. All units except the first and
the last two run on core_clk.

.. table:: Units

   ============  ==========  =====================================================
   Unit          Clock       Function
   ============  ==========  =====================================================
   fe_capture    fe_clk      input registers beside the pads, drop detection
   in_fifo       both        asynchronous FIFO, 16 x 10 bits, Gray pointers
   ingest        core_clk    packet parser, configuration, buffer writes, pass 1 feed
   inner_dec     core_clk    RS(182,172) decoder, pass 1 (bytes) and pass 2 (words)
   outer_dec     core_clk    RS(208,192) decoder on OUTER_LANES columns at once
   buf_ctrl      core_clk    buffers, descriptors, per-macro arbitration
   readout       core_clk    EDC pass, descrambling, flags, sample assembly
   conceal       core_clk    interpolation, muting, packing, tags
   out_fifo      both        asynchronous FIFO, 8 x 34 bits, Gray pointers
   dsp_port      dsp_clk     output registers, two-entry skid stage
   mbist         core_clk    March C- on all eleven macros
   ============  ==========  =====================================================

2.2 Block flow
--------------

A block packet acquires a free buffer at its first byte and copies the active
configuration into that buffer's descriptor. ``ingest`` packs bytes into
64-bit words and writes them through the buffer controller, and hands every
byte with its erasure hint to inner pass 1. Pass 1 accumulates the row's ten
syndromes as the bytes land and decodes the row while the next one arrives.
A row that pass 1 cannot correct is marked in the descriptor and becomes an
erasure for the outer code. A block that follows at once acquires its buffer
only after the previous block has passed to ``outer_dec`` (below). Until then
its bytes go on to pass 1 and its first words wait in a four-word store in
``ingest``. With the word being packed, the input register and ``in_fifo``
this covers about 110 core cycles at 50 MB/s, longer than pass 1 of the last
row (section 4).

When the last row's pass 1 has finished the buffer passes to ``outer_dec``.
The outer pass decodes the 182 columns in 23 groups of eight. The erasure
locator is built once per block from the failed rows, one erased row per cycle
in a single-cycle loop, multiplying the locator by (1 + X x) with X prepared a
stage earlier. For each group the syndromes of eight columns accumulate two
rows per cycle (rows r and r+1 lie in different macros), then
Berlekamp-Massey, Chien search over the 208 positions and Forney run per lane
while the next group's syndromes accumulate. Corrections are written by
read-modify-write with a byte mask. A column that cannot be corrected is marked
in the descriptor.

When the outer pass ends, ``readout`` takes the buffer, and inner pass 2 runs
beside it. Pass 2 decodes every row that failed pass 1 in row order, one 64-bit
word per cycle, and clears the row's mark on success. ``outer_dec`` counts the
sectors whose 13 rows pass 2 has finished, and readout starts a sector only
when pass 2 is past it, so the sector's bytes and row marks are final when they
are read. The next block's outer pass waits for the end of pass 2. A buffer
whose readout is cleared by a DSP-side reset while pass 2 still works in it is
not acquired again until pass 2 has finished.

For every sector ``readout`` first runs an EDC pass (read, descramble, CRC) and
then an output pass that writes the header and the 2,048 main-data bytes into
the window, so that the sector's EDC result is known before its first byte
enters the window. The buffer is released when the block's last window entry
is written. Sector 15 holds the block's last row, so the release always follows
the end of pass 2. ``conceal`` reads the window, replaces flagged samples and
packs four bytes per DSP word into ``out_fifo``.

2.3 Decoders
------------

Both codes are over GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 and
first consecutive root alpha^0. The decoders use Berlekamp-Massey initialized
with the erasure locator, Chien search over the valid positions only and
Forney's formula. A codeword is corrected only when the locator's degree
equals the register length, the number of roots found equals that degree and
2e + f is within the capacity.
Otherwise it is left as read and marked failed. A row with more than ten
hints, and a block with more than 16 failed rows, is decoded for errors only.

2.4 Fixed latencies
-------------------

Two latencies are fixed by the architecture. The erasure-locator update takes
one erased row per cycle in a single-cycle loop. Interpolation, from the entry
at the head of the prefetch buffer (section 3.5) to the word entering
``out_fifo``, takes 6 core cycles. A window read reaches the head 4 cycles
after its address at the earliest, so an entry read into an empty prefetch
buffer enters ``out_fifo`` at most 10 core cycles after its read. The first
entry after a block's START is the exception, since it waits at the head for
the prefetch buffer to fill (section 3.5).

3. Memories
===========

3.1 Buffer address map
----------------------

Row r of a block is stored in macro (r mod 5) of its buffer, at address
(r div 5) x 23 + w for word w (0 to 22). Byte k of word w holds column
8w + k in bits [63-8k:56-8k]. Word 22 holds columns 176 to 181 in bytes 0 to 5.
The highest address is 41 x 23 + 22 = 965. Consecutive rows lie in different
macros, so the outer pass can read two rows per cycle.

3.2 Descriptors
---------------

Each buffer has a descriptor that travels with buffer ownership. It holds the
fields listed below.

.. table:: Descriptor fields

   ================  ======  ===================================================
   Field             Bits    Meaning
   ================  ======  ===================================================
   state             2       FREE, FILL, DECODE or READ
   config            13      configuration in force at the block's first byte
   row_fail          208     row failed pass 1, cleared by a successful pass 2
   col_fail          182     column failed the outer pass
   sector_fail       16      sector failed its EDC check
   discontinuity     1       blocks were lost before this one
   age               1       which buffer holds the older block
   ================  ======  ===================================================

3.3 Arbitration
---------------

Each macro serves five clients with fixed priority: ``ingest``, ``inner_dec``,
the two row ports of ``outer_dec`` and ``readout``. A grant is given in the
cycle of the request and read data returns exactly two cycles later. The read
register inside each SRAM wrapper is the only load of the macro's data output.

3.4 Read path
-------------

Clock to A_DOUT is 7.27 to 7.44 ns at the slow corner. After 3% uncertainty
(0.286 ns), a 5% derate on the macro (0.37 ns) and the capture flop's setup
(about 0.5 ns), about 1.0 ns of the 9.523 ns period is left for the wire to the
read register. Every macro is therefore clocked about 0.7 ns ahead of the
flops around it. This gives the read path about 1.7 ns and covers the macro's
input hold of about 1.0 ns at the slow corner, which would otherwise need about
1,400 delay cells.

3.5 Window
----------

The two-port window macro is written by ``readout`` through port A and read by
``conceal`` through port B. The window is also the elastic store between
readout and the DSP port. Each entry is written once and read once in order
into a prefetch buffer of 48 entries in flops, whose head is decided and
packed. As an entry returns, ``conceal`` applies the head's rule for the start
of a run (a flagged sample after an unflagged one of its channel in the block,
with L not 0) and hands the run to one of eight searches for its next sample
N. The search runs while the entry waits in the buffer, and the head takes the
results in order. An entry's place in the window is freed only when the head
takes the entry. A search reads the samples of the run's channel one stride
apart and steps entry by entry across a sector header or a fragment, so an
entry there can be read again by the search of every channel whose run spans
it. Search reads come before in-order reads, the oldest search first, and each
search reads one entry every 3 cycles.

The load on port B is highest with 16-bit samples, since a sector then holds
1,026 entries that leave as 513 words in 2,155 core cycles. A run of n samples
costs n search reads, so runs of 15 parted by single unflagged samples in
every channel take 1,026 + 960 reads a sector, 92% of the port. The buffer's
depth covers the longest burst of searches. A sector flagged whole after
unflagged data starts a run in each of six channels within one frame, and
with L = 15 the six searches read 90 entries, which takes about 95 cycles of
the port. The head takes a 16-bit entry every 2.1 cycles at the DSP rate, so
the 48 entries buffered ahead of the first run last about 100 cycles. The
eight searches hold the six runs of that frame and one more for each of the
two in-order reads in flight.

At a block's start the prefetch buffer is empty and ``readout`` writes the
block's entries at most one a cycle, so a run that starts among the first
entries would reach the head long before its search ends. The head therefore
holds the first entry after START until T = 44 entries are buffered behind
it. The entry goes earlier when a block end has been fetched, because no more
entries of the block follow, or when all eight searches are taken, because
the fetch stops then. The hold delays a block's first header by at least 44
core cycles, and by more while searches share the port with the fetch.

T follows from the earliest run start of a 16-bit block, the fourth entry
after START, which follows the two header entries and an unflagged sample.
Its search ends at most 3L + 1 = 46 cycles after its fetch (L = 15), and the
run's first word enters ``out_fifo`` 6 cycles later. The T − 3 entries
fetched after it take at least as many cycles, so that word enters
``out_fifo`` at most 54 − T cycles after the hold ends. The first header
enters ``out_fifo`` 6 cycles after the hold ends and leaves the DSP port one
dsp_clk period (4.2 core cycles) ahead of that word, which gives
T ≥ 43.8. With three or more channels, the next sample of a long run can lie
beyond the buffered entries, and its search then also waits for ``readout``.

4. Throughput budget
====================

A block leaves as 16 x 513 = 8,208 DSP words. At one word per dsp_clk cycle
these take 8,208 x 40 / 9.523 = 34,474 core cycles. The block budget runs
from the block's last byte written to its buffer released, and is derived
below.

.. table:: Block budget at OUTER_LANES = 8

   ==========================================  =============
   Step                                        Core cycles
   ==========================================  =============
   Pass 1 of the last row                      100
   Outer pass, 23 groups, two rows per cycle   4,650
   Pass 2 of sector 0, 13 rows                 1,000
   EDC pass of sector 0                        270
   Output of 8,208 words at the DSP rate       34,474
   Less the window's depth (512 words)         -2,150
   Release after the last byte                 38,350
   ==========================================  =============

The budget is 40,000 cycles, half the block's arrival time at 50 MB/s
(39,749 cycles). The syndromes of a column group fold two rows per cycle
(104 cycles), and the key equation, root check and correction of the eight
lanes run behind them at about 190 cycles per group, which sets the outer pass
at about 4,650 cycles. A back end at the syndromes' pace (about 105 cycles per
group) took 2,700 to 3,600 cycles but needed about 10,000 more cells, so the
slower back end was chosen.

Pass 2 takes about 77 cycles for a failed row and one cycle for a row that
passed. Only the rows of sector 0 are ahead of the readout, which gives the
table's 1,000 cycles when all 13 of them failed. Every later sector takes pass
2 at most about 1,000 cycles as well. While the next block arrives at the full
input rate, pass 1 keeps its priority on the inner decoder and holds it for up
to 100 of every 382 cycles, which stretches a sector to at most about 1,400
cycles. The DSP drains a sector in about 2,155 cycles, so pass 2 stays ahead
of the readout. The margin is about 4% by this estimate. OUTER_LANES = 4
misses the budget. The bench measures the figure as ``block_cycles``, which
includes the input path and the DSP clock's phase.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are listed below. All three functional clocks are asynchronous to
each other and each enters on its own pad.

.. table:: Clocks

   ============  ========  =========  ====================================================
   Clock         Period    Tolerance  Registers
   ============  ========  =========  ====================================================
   core_clk      9.523 ns  0.2%       core, all SRAM macros
   fe_clk        20 ns     0.2%       fe_capture, write side of in_fifo
   dsp_clk       40 ns     0.2%       dsp_port, read side of out_fifo
   scan_clk_a    50 ns                group a in capture and shift
   scan_clk_b    50 ns                group b in capture and shift, rising at 16.667 ns
   scan_clk_c    50 ns                group c in capture and shift, rising at 33.333 ns
   ============  ========  =========  ====================================================

Each scan group has its own clock mux per functional clock it contains: the
core clock for groups a, b and c, fe_clk in group a and dsp_clk in group c.
The three core muxes sit together at the core_clk entry, and the tree below
them is balanced as one clock in the functional mode.

5.2 Modes
---------

The modes are timed with the case analysis listed below.

.. table:: Modes

   =========  ==========================================  =====================
   Mode       Case analysis                               Clocks
   =========  ==========================================  =====================
   func       test_mode 0, bist_en 0, scan_en 0           functional
   mbist      test_mode 0, bist_en 1, scan_en 0           functional
   capture    test_mode 1, bist_en 0                      scan, 50 ns
   shift      test_mode 1, bist_en 0, scan_en 1           scan, 50 ns
   =========  ==========================================  =====================

5.3 Resets
----------

``rst_n`` resets the front-end, core and DSP domains. ``dsp_rst_n`` resets the
DSP domain alone. Each reset is asserted asynchronously in the domains it
resets and released through a two-stage synchronizer in each.

The core never sees ``dsp_rst_n`` asynchronously, because an asynchronous
clear of the window writer's state would change buffer requests and
addresses that running logic samples. Instead the DSP domain exports a
registered ``dsp_side_up`` flag, which the core synchronizes and registers
as ``core_side_up``. While ``core_side_up`` is low, the core clears the write
side of ``out_fifo``, the readout and the concealment engine synchronously.
The clear lasts 20 to 30 core cycles for a 120 ns reset. In its first cycle
``buf_ctrl`` releases the buffer being read out and counts the block as lost.

``buf_ctrl`` hands no buffer to the readout while ``core_side_up`` is low, so
a block waiting in the other buffer, or decoded during the clear, is read out
whole once the link is up. A hand-over that meets the first cycle of the
clear is ignored by the readout and taken back by ``buf_ctrl``, and the
buffer stays ready.

The clear also drops the words that the window still holds, which can
belong to a block already released. ``buf_ctrl`` then reports a loss as well,
so block lost is set and the next block handed to the readout carries the
discontinuity bit. Words that have left the window (in ``out_fifo`` or the
DSP port's skid stage) are dropped without a report. The core cannot tell
whether the DSP took them, because ``dsp_rst_n`` clears the read side of
``out_fifo`` and the skid stage before the core sees the flag fall. A clear
that finds no block being read out and an empty window reports nothing.

The DSP side likewise waits for a synchronized ``core_side_up`` flag before it
reads ``out_fifo``, so ``dsp_valid`` is low while the core is in reset, and the
front end drops every byte until it sees the core accepting.

Each reset must stay low for at least three dsp_clk periods (120 ns). The
DSP domain's reset synchronizer then holds the domain in reset for at least two
further dsp_clk edges, which is 8 core_clk cycles, so the core always sees
``dsp_side_up`` low and completes its synchronous clear. All three clocks must
run while a reset is released. In capture and shift the synchronized resets
are taken straight from the pads.

6. Test
=======

6.1 Scan
--------

Every flop is a scan flop, and the design holds six chains, two per group. The
chains are stitched by location after the first global placement. Groups are
drawn by location from the west, centre and east of the core and then balanced
by flop count, because units differ in size and ``outer_dec`` grows with
OUTER_LANES. Group a holds the whole front-end domain, the fe_clk side of
``in_fifo`` included, and group c the whole DSP domain. Groups are balanced to
within 5% of their mean flop count and chains to within 2% of the longest.
A lockup latch (sg13g2_dllrq_1) sits where a chain passes between two trees of
the same scan clock, and no chain ends on a synchronizer's first stage. Clock
gates are sg13g2_slgcp_1 behind a wrapper, with test enable from ``scan_en``.

In capture a register changes only at a rising edge of its group's scan
clock, and while ``scan_en`` is high every clock gate passes that edge. The
tester pulses scan_clk_a, scan_clk_b and scan_clk_c in that order in every
50 ns cycle, so a handshake between units of two groups completes as it
does on core_clk. A sequence that pulses one group's clock alone can leave
such a handshake half done. A pass-2 read that the inner decoder issues
with no following group b edge is never returned, for example, and pass 2
then waits for its data until ``rst_n``. No block is released meanwhile, and
busy (``scan_out[4]``) stays set when the functional mode returns. The chip
must therefore be reset with ``rst_n`` after scan test and before functional
use.

In the RTL, ``ingest`` and ``inner_dec`` take their core clock from the
group a mux, ``buf_ctrl``, ``outer_dec`` and the MBIST from the group b mux,
and ``readout``, ``conceal`` and the write side of ``out_fifo`` from the
group c mux. The layout moves whole units between the three core muxes by
location, so the chain table gives each flop's group on the final netlist.

A scan_clk_a pulse with ``scan_en`` high reloads a pass-1 row job that waits
for the inner decoder from the row being received, with that row's number
and buffer. The job's result, a mark or corrections, goes to that row of the
buffer being filled and never to the other buffer.

6.2 MBIST
---------

The MBIST controller runs March C- on all eleven macros in parallel through
their BIST ports at 105 MHz, about 10,300 cycles. Each wrapper makes its own
BIST data and mask from a few pattern nets and compares its own read data, so
only about 20 BIST nets leave a macro's channel. The per-macro fail bits are
registers on the chains.

A march may start at any time. The march flag (``bist_active``) is loaded
from the synchronized ``bist_en``, and each decoder has its own copy of it, a
clear register loaded from the same synchronizer output and placed beside the
decoder, so the flag's tree to the macros gains no loads. The clear rises on
the same edge as the march flag and holds both decoders idle from the second
march cycle on. In ``inner_dec`` it clears the job, the pass-1 row hand-over,
the pass-2 reader, the solver, the search and the correction. In
``outer_dec`` it clears the phase, the read issue, the folds, the
key-equation ring, the root check, the search, the failed-column state and
the patch engines. No buffer request, launch or row or column strobe is then
active. In the first march cycle the grants and macro enables of
``buf_ctrl`` already carry the inverted march flag, so no decoder access
reaches a macro, and the macros' functional inputs are not gated further.

The march frees both buffers and, like a DSP-side reset, clears the readout,
the concealment engine and the write side of ``out_fifo``. The blocks in
flight are dropped whole. When the march flag rises while a buffer is not
free or the window still holds words, ``buf_ctrl`` sets its lost-block
state, as after a discarded block, so the block is reported by the status
and by the next block's first header. ``dsp_port`` keeps a word that it
shows until the DSP takes it and only then stops the stream. When
``bist_en`` falls, the clear falls with the march flag and the next block is
decoded as after a reset, under the configuration in force before the
march. The clear changes neither the two-stage synchronizer on ``bist_en``
nor the cycle on which the march starts, and the march keeps its length.

7. Floorplan
============

7.1 Core size
-------------

The core is sized at 54% utilization, counted as standard-cell and macro area
over core area. The planning estimate, made before any synthesis, is listed
below.

.. table:: Area estimate

   ======================================  ===============
   Item                                    Area
   ======================================  ===============
   9,000 scan flops at 69 um2              0.62 mm2
   22,000 other cells at 11 um2            0.24 mm2
   Ten 1024x64 macros                      2.64 mm2
   One 1024x32 two-port macro              0.26 mm2
   Total                                   3.76 mm2
   Core at 54%                             7.0 mm2, 2.64 mm square
   ======================================  ===============

With pads, bond pads, rings and the seal ring the die was estimated at about
3.3 mm square.

The estimate of 31,000 cells was low by a factor of three. Synthesis at
OUTER_LANES = 8, the smallest setting that meets the block budget, gives
about 92,000 cells, most of them in the outer decoder. The planned size is
corrected to that figure, and the core is sized from the synthesized
netlist. The sizes that the layout uses are listed below (run full-3, commit
4d3dad4).

.. table:: Core and die from the synthesized netlist

   ======================================  ===============
   Item                                    Value
   ======================================  ===============
   Cells after synthesis                   91,850 (13,530 flops)
   Standard-cell area after synthesis      1.67 mm2 (1.87 mm2 after layout)
   Macro area                              2.90 mm2
   Core at 54%                             8.47 mm2, 2,911 um square
   Die with the pad ring and seal ring     13.34 mm2, 3,652 um square
   ======================================  ===============

The die outline is fixed at this size from the RTL freeze on, and the
sign-off holds it to at most 13,340,000 um2. The netlist of release 1.3,
about 101,000 cells after synthesis, fills the same core to 56.5%.

7.2 Bands and channels
----------------------

Buffer 0 fills a north band and buffer 1 a south band. Each band holds five
1024x64 macros turned R90 or R270 (336 um wide, 784 um tall), so that their pin
edges are vertical. Macros 0 and 1 face one channel, macros 2 and 3 another,
and macro 4 its own, and every channel opens onto the middle band. A macro
carries about 207 functional pins on Metal2 along its 784 um edge, so a shared
channel carries about 420 nets on the vertical layers Metal2 and Metal4 and
starts at 180 um, a single one at 100 um. A band is then
5 x 336.5 + 2 x 180 + 100 = 2,142 um wide. The middle band, about 900 um tall,
holds the logic in data-flow order from west to east: front-end capture at
the west pads, ``ingest`` and ``inner_dec``, ``outer_dec`` at the centre,
``readout``, then ``conceal`` with the window macro, ``out_fifo`` and
``dsp_port`` at the east. An east strip of about 350 um holds no buffer macro,
so the DSP logic reaches the pads at the east ends of the north and south
edges. Channel widths are confirmed from the congestion map at global route.

7.3 Power grid
--------------

The core ring is on TopMetal1 and TopMetal2, fed from the six VDD and six VSS
pads. The grid keeps the kit's directions: Metal5 horizontal, TopMetal1
vertical, TopMetal2 horizontal. Turned a quarter, the macros' Metal4 supply
pins (VDD!, VDDARRAY!, VSS!) run east to west, so vertical TopMetal1 straps
cross them over the bands with via stacks through Metal5. Metal5 straps run at
a sparse pitch over the logic only. TopMetal2 lines wider than 5 um keep 5 um
apart where they run side by side for over 50 um (TM2.bR). Signals use Metal1
to Metal5.

8. Timing budgets
=================

The budgets that shape the implementation are listed below.

.. table:: Timing budgets at the slow corner

   ==================  ==========================================  =====================================
   Path                Budget                                      Implementation
   ==================  ==========================================  =====================================
   SRAM read           about 1.0 ns, 1.7 ns with the early clock   read register at the macro pin edge
   SRAM inputs         about 1.0 ns hold                           macros clocked 0.7 ns early
   Core logic          about 8.0 ns of logic                       GF multiply and sum trees pipelined
   DSP outputs         14 ns from the dsp_clk pad to a 10 pF pad   flop at each pad, 16 mA pads
   dsp_ready           arrives 26 ns after the edge, held 2 ns     pad straight to load enables
   Front end           9 ns of 20, minimum 0 ns                    capture flops beside the pads
   Shift               50 ns, groups 16.667 ns apart               stagger covers hold across groups
   ==================  ==========================================  =====================================

The DSP output path is estimated at 0.5 ns pad input, 1.0 ns tree, 0.5 ns
clock to output, 0.3 ns wire and 5.0 ns for a 16 mA pad into 10 pF, about
7.6 ns with derate, against the 14 ns that the board leaves. The 16 mA pad is
the weakest that keeps the setup margin, and it draws about half the
switching current of the 30 mA pad (Mantis-ECC Design Review, finding L2). No output pad's Liberty limit admits 10 pF (2.1 pF for the 16 mA
pad at the slow corner), although its tables reach 15 pF, so each loaded pad
pin is a listed board load held to the tables' range.
