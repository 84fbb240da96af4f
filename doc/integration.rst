.. ----------------------------------------------------------------------------
.. integration.rst   Mantis-ECC integration and test notes
.. ----------------------------------------------------------------------------

============================
Mantis-ECC Integration Notes
============================

1. Package and pads
===================

Mantis-ECC is delivered as one flat die, 3,652 um square, complete with pad
ring, seal ring and fill. The ring holds 86 pads: 70 signal pads, 6 VDD and
6 VSS core supply pads and 2 IOVDD and 2 IOVSS pads, with a corner cell at
each corner and a 70 um bond pad outside every pad. The core runs at 1.2 V
and the pads at 3.3 V. Inputs use sg13g2_IOPadIn, the DSP outputs
sg13g2_IOPadOut16mA and ``scan_out`` sg13g2_IOPadOut4mA.

.. figure:: layout.png
   :width: 700px

   Layout route-13. Signal pads are dark grey and supply pads dark red,
   with pad fillers and corner cells in light grey and the bond pads in
   yellow. The SRAM macros are tan, the standard cells blue (fill and decap
   cells left out) and the power grid on Metal5, TopMetal1 and TopMetal2
   light red.

The pads are placed from the order that the floorplan script holds, and the
table below is read back from the final layout.

.. include:: pinout.rst

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed below. The three functional clocks are asynchronous to
each other, and each enters on its own pad. The scan clocks replace them
while ``test_mode`` is high.

.. table:: Clocks

   ============  =========  ========  =========  ===============================================
   Clock         Frequency  Period    Tolerance  Registers
   ============  =========  ========  =========  ===============================================
   core_clk      105 MHz    9.523 ns  0.2%       the core and all eleven SRAM macros
   fe_clk        50 MHz     20 ns     0.2%       the input registers, forwarded with fe_data
   dsp_clk       25 MHz     40 ns     0.2%       the DSP port, the DSP's board clock
   scan_clk_a    20 MHz     50 ns                scan group a in capture and shift
   scan_clk_b    20 MHz     50 ns                scan group b, rising 16.667 ns after group a
   scan_clk_c    20 MHz     50 ns                scan group c, rising 33.333 ns after group a
   ============  =========  ========  =========  ===============================================

2.2 Resets
----------

Both resets are active low and asserted asynchronously. Every domain
releases them through a two-stage synchronizer. The resets are listed
below.

.. table:: Resets

   ==========  ===========  ==================================================================
   Reset       Minimum low  Effect
   ==========  ===========  ==================================================================
   rst_n       120 ns       clears the front-end, core and DSP domains, returns configuration
                            and status to their reset values and loses every buffered block
   dsp_rst_n   120 ns       clears the DSP domain, while the core abandons the block being read
                            out, releases its buffer and counts it lost, and decoding continues
   ==========  ===========  ==================================================================

At power-up ``rst_n``, which clears all three domains, is held low for at
least 120 ns (three dsp_clk periods). The testbenches hold ``dsp_rst_n`` low
with it and release both together. All three functional clocks must run
while a reset is released. The DSP domain then stays in reset for at least
two further dsp_clk edges, so that the core always completes the
synchronous clear of its output path. Each side waits for the other's
synchronized up flag, so the two resets may be released in either order.
Link up (``scan_out[5]``) rises once both sides are out of reset, and no
word is offered on the DSP port before it.

``dsp_rst_n`` can be asserted alone at any time. The block being read out is
then lost, and the next block starts at its first header with the
discontinuity bit set when the reset dropped words of a block. A block
waiting in the other buffer is sent whole once both sides are up. Words that
have already left the concealment window are dropped without a report, as
the interface specification states in section 7.

In capture and shift the resets reach the flops straight from the pads,
without the synchronizers. The tester must change them only while the scan
clocks are stopped. The reset is timed to settle within 25 ns, half the
scan period.

3. Board conditions
===================

The board conditions that the timing assumes are listed below. They are the
port budgets of the functional mode.

.. table:: Board conditions

   ===========================  ===================================================
   Item                         Requirement
   ===========================  ===================================================
   fe_data, fe_valid,           change no earlier than the rising fe_clk edge at
   fe_erase, fe_start           the pin and are stable 9 ns after it
   dsp_ready                    changes no earlier than 2 ns after the rising
                                dsp_clk edge and is stable 26 ns after it
   DSP outputs                  at most 10 pF each, with 26 ns of the 40 ns
                                period taken by the board and the DSP
   scan_out                     at most 0.5 pF each, as a short trace to the host
                                or the tester channel
   Input drive                  at least that of a sg13g2_buf_4
   ===========================  ===================================================

The 10 pF of the DSP outputs lies beyond the output pads' Liberty limit
(2.1 pF for the 16 mA pad at the slow corner) but within the range of their
delay tables, which reach 15 pF. The 0.5 pF on ``scan_out`` keeps inside the
0.66 pF limit of the 4 mA pad.

4. Status word
==============

With ``test_mode`` and ``bist_en`` low, ``scan_out`` shows the status bits
listed below. They are core_clk registers placed beside the ``scan_out``
pads. Bits 0 and 1 change only at a block release. The host samples the pins
on its own copy of core_clk, keeping 2 ns of the period for its trace and
setup.

.. table:: Status on scan_out

   ======  ==================  =======================================================
   Bit     Name                Behaviour
   ======  ==================  =======================================================
   0       block done          toggles when a block's last entry is written to the
                               concealment window. A block abandoned at
                               ``dsp_rst_n`` or dropped by a march does not toggle it.
   1       uncorrectable       the last released block had a marked column or a
                               failed sector
   2       block lost          set by a dropped byte, a discarded block, a readout
                               abandoned at ``dsp_rst_n``, window words dropped at
                               ``dsp_rst_n`` or a block dropped by a march
                               (section 9), cleared when a block packet
                               completes whole into a buffer
   3       config error        set by an invalid configuration packet or an unknown
                               type, cleared by a valid configuration packet
   4       busy                a buffer is not free
   5       link up             both sides of the DSP port are out of reset
   ======  ==================  =======================================================

Bits 1 to 5 clear asynchronously while ``rst_n`` is low.

5. DSP port timing
==================

The DSP port is timed from the ``dsp_clk`` pad to the loaded output pad,
against the 14 ns of the 40 ns period that the board leaves, and from the
``dsp_ready`` pad to the load enables, which must settle by the next edge.
The figures of layout route-13 are listed below (own check
check-port-timing in run own-9, on the sign-off's parasitics of run full-12;
setup at the slow corner, hold at the fast corner).

.. table:: DSP port timing on route-13

   ===========  ===============  ==========  ==========================================
   Path         Check            Slack       Worst path
   ===========  ===============  ==========  ==========================================
   DSP outputs  setup, slow      +5.266 ns   dsp_clk pad to dsp_data[12], 7.534 ns of 14
   DSP outputs  hold, fast       +2.121 ns   dsp_clk pad to dsp_data[25]
   dsp_ready    setup, slow      +6.064 ns   to the skid register
   dsp_ready    hold, fast       +2.917 ns   to the skid counter
   ===========  ===============  ==========  ==========================================

Of the 7.5 ns used at the slow corner, 1.4 ns is the clock from the pad
through its tree to the output register, 1.0 ns the register and 5.1 ns
the 16 mA pad into 10 pF. The typical corner was not tabled apart. The
sign-off's slack check passes it in every mode.

6. Board conditions of the output drive
=======================================

The 35 DSP outputs (``dsp_data``, ``dsp_valid`` and ``dsp_tag``) can all
change on one rising ``dsp_clk`` edge, and the ring carries their current
on two IOVDD and two IOVSS pads. They use the 16 mA pad, the weakest that
keeps the timing margins of the 14 ns window (run dsp-1, Mantis-ECC Design
Review, finding L2). The conditions that the board and package must meet
are listed below.

.. table:: Output drive and I/O supply

   =======================  ====================================================
   Item                     Requirement
   =======================  ====================================================
   DSP outputs              sg13g2_IOPadOut16mA, at most 10 pF each, edges of
                            1.6 to 3.7 ns (10 to 90%) over the corners; the
                            board and the DSP take 26 ns of the 40 ns period,
                            counted at the DSP's 0.8 V and 2.0 V levels
   I/O supply decoupling    at each IOVDD and IOVSS lead pair a 100 nF and a
                            1 nF ceramic capacitor within 2 mm of the leads,
                            each with its own vias to the planes, and 10 uF
                            bulk on each side of the package
   Package inductance       as low as the package allows on the IOVDD and
                            IOVSS leads (double bonds where the pads take
                            them); 5 nH a lead is assumed below
   DSP sampling             the 35 lines are sampled on ``dsp_clk`` only, and
                            none serves as a clock or asynchronous input
   =======================  ====================================================

Each supply pair delivers up to 0.63 nC on an edge (17.5 outputs at 36 pC),
so 100 nF keeps the board side within about 10 mV. The bounce on the die is
set by the package inductance, not by the board's decoupling. With two pairs
at 5 nH a lead, the circuit simulation of run dsp-1 gives a quiet DSP line
up to 0.91 V at the fast corner and 0.60 V at the typical corner, which dies
out within 11 ns of the rising ``dsp_clk`` edge, long before the DSP
samples. The same swing reaches the chip's own inputs on the ring
(``core_clk``, ``fe_clk``, ``rst_n`` and ``dsp_rst_n``), which are
asynchronous to ``dsp_clk``. Their noise margin under it was not simulated,
and the item stays open in signoff/pending (``dsp_bounce``). A bounce within
0.33 V at the fast corner needs about 12 pairs at 5 nH a lead, or about
0.8 nH a lead on the two pairs that the 86-pad ring holds. These figures are
estimates from an assumed package.

7. Constraints
==============

One SDC file set per mode is delivered in constraints/. The files are listed
below. Each mode's top file sets the case analysis and sources the shared
clock and port files, and func and mbist also source the crossing file.

.. table:: Constraint files

   ==========  ===================  =======================================================
   Mode        File                 Use
   ==========  ===================  =======================================================
   func        func.sdc             normal operation
   mbist       mbist.sdc            memory BIST at 105 MHz
   capture     capture.sdc          scan capture, three scan clocks staggered by 16.667 ns
   shift       shift.sdc            scan shift at 20 MHz
   all four    flow.sdc             layout repair of all modes at once, test pins free
   ==========  ===================  =======================================================

Crossings between the three functional clocks are bounded with
``set_max_delay -ignore_clock_latency`` and have no hold relation, each with
its reason in constraints/crossings.tcl.

8. Scan test
============

8.1 Chains
----------

Every flop is a scan flop on one of six chains, two per scan group. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. Group a holds the front-end
domain and the west part of the core, group c the DSP domain and the east
part, and group b the centre. The chains of layout route-13 are listed below.
The Scan Chains document, generated from the same layout, gives each
chain's first and last flop.

.. table:: Chains of layout route-13

   =====  =====  ==========  =====  ==============
   Chain  Group  Scan clock  Flops  Lockup latches
   =====  =====  ==========  =====  ==============
   0      a      scan_clk_a  2,649  one
   1      a      scan_clk_a  2,648  none
   2      b      scan_clk_b  2,649  none
   3      b      scan_clk_b  2,648  none
   4      c      scan_clk_c  2,648  one
   5      c      scan_clk_c  2,648  none
   =====  =====  ==========  =====  ==============

A lockup latch sits where a chain passes between two clock trees of its
scan clock and adds no shift cycle. A full load or unload therefore takes
2,649 shift cycles, 132.45 us at 20 MHz.

8.2 Pins and clocks
-------------------

The test pins are held as listed below in the two scan modes.

.. table:: Scan modes

   =========  =========  =======  =======  ==================================
   Mode       test_mode  bist_en  scan_en  Clocks
   =========  =========  =======  =======  ==================================
   shift      1          0        1        scan_clk_a, scan_clk_b, scan_clk_c
   capture    1          0        0        scan_clk_a, scan_clk_b, scan_clk_c
   =========  =========  =======  =======  ==================================

Capture can leave a transfer between two groups half done, for example a
buffer read of the inner decoder, which then waits until reset. ``rst_n``
must therefore be pulsed after scan test and before functional use.

The three scan clocks run at 20 MHz with the same waveform in shift and in
capture. They are staggered by a third of the period to spread the shift
current, and the offset also covers hold between groups. The waveforms are
listed below (ns within each 50 ns cycle).

.. table:: Scan clock waveforms

   ============  ======  =======
   Clock         Rises   Falls
   ============  ======  =======
   scan_clk_a    0       25
   scan_clk_b    16.667  41.667
   scan_clk_c    33.333  8.333
   ============  ======  =======

8.3 Tester timing
-----------------

The tester's port timing in shift and capture is listed below. Each time is
taken from the rising edge of the pin's own scan clock.

.. table:: Tester timing

   ======================  ===========  ==========================================
   Pins                    Clock        Timing
   ======================  ===========  ==========================================
   scan_in[0], scan_in[1]  scan_clk_a   changes from 0 ns, stable by 10 ns
   scan_in[2], scan_in[3]  scan_clk_b   changes from 0 ns, stable by 10 ns
   scan_in[4], scan_in[5]  scan_clk_c   changes from 0 ns, stable by 10 ns
   scan_out[i]             its group's  valid from 40 ns to the next rising edge
   scan_en                 scan_clk_a   changes from 0 ns, stable by 5 ns
   fe_data, fe_valid,      scan_clk_a   changes from 0 ns, stable by 10 ns
   fe_erase, fe_start
   dsp_ready               scan_clk_c   changes from 0 ns, stable by 10 ns
   DSP outputs             scan_clk_c   valid from 40 ns to the next rising edge
   ======================  ===========  ==========================================

``scan_en`` changes only after a rising scan_clk_a edge, so the buffer tree has
11.7 ns to reach every group b flop before the next group b edge. In run
full-12 on layout route-13 the worst setup slack was +2.958 ns in capture (the
scan_en path to a buffer macro's enable) and +6.681 ns in shift, and the
worst hold slack +0.161 ns in both.

8.4 Shift check
---------------

The shift was simulated on the final netlist of layout route-13 (run own-9),
with the kit's cell models at zero delay, so it shows chain order and length
but not the timing above. Both resets were pulsed for 100 ns with the scan
clocks stopped, and the clocks then started. Each chain received a 32-bit
marker and a PRBS-23 stream, 2,949 bits in all, 300 more than the longest
chain. Every ``scan_out[i]`` repeated its stream after exactly its chain's
length, 2,649 cycles on chains 0 and 2 and 2,648 on the others, with no
mismatch and no unknown bit. Capture was timed in sign-off but was not
simulated on the final netlist. The testbench's mbist run simulates capture
with the scan clocks pulsed apart on the RTL only, where the scan groups
follow the units and not the layout's locations.

9. Memory BIST
==============

The memory BIST runs March C- on all eleven macros in parallel at 105 MHz,
on core_clk. The pins are held as listed below while the three functional
clocks run.

.. table:: BIST pins

   =============  ===========================================================
   Pin            Use
   =============  ===========================================================
   test_mode      0
   scan_en        0
   bist_en        1 for the run, held until the result is read
   scan_out[0]    BIST done
   scan_out[1]    BIST fail, valid once done is high
   scan_out[5:2]  0 while ``bist_en`` is high
   =============  ===========================================================

In the BIST check both resets are pulsed low for 120 ns, and ``bist_en``
rises 20 core cycles after their release. ``bist_en`` passes a synchronizer
and a register before ``scan_out`` shows the BIST. ``scan_out[0]`` rises 10,248
core_clk cycles (97.6 us) after ``bist_en``, in run full-12 both in the
testbench on the RTL and on the final netlist of layout route-13, and again
in the BIST check of run own-9. The check accepts done between 10,240 and
11,500 cycles, and the result stays on the pins for as long as ``bist_en``
is high. The results are listed below.

.. table:: BIST result

   ===========  ===========  ==========================================
   scan_out[0]  scan_out[1]  Result
   ===========  ===========  ==========================================
   0            any          running
   1            0            done, every macro passed
   1            1            done, at least one macro failed
   ===========  ===========  ==========================================

A netlist with one read-data bit of a macro tied low ended with
``scan_out`` = 000011, the failing case of the BIST check. The per-macro
fail bits are registers on the scan chains, but reading them out after a
failing run was not simulated. While ``bist_en`` is high input bytes are
dropped and the buffers take no functional access, and when it falls both
buffers are free.

A march may start at any time, also in the middle of traffic, and needs no
reset before or after it. The march clears both decoders and drops every
block in flight. Such a block is reported by block lost (``scan_out[2]``)
once ``bist_en`` has fallen and by the discontinuity bit of the next block's
first header. Words that have already left the concealment window when the
march starts are dropped without this report, so the end of the last block
can be cut unreported (Mantis-ECC Interface Specification, section 6.2). A
word shown on the DSP port when the march starts stays there until the DSP
takes it, and the stream then stops. The first block that arrives after
``bist_en`` falls is decoded under the configuration of the last valid
configuration packet before the march, or the reset configuration if none
came since ``rst_n``. The configuration need not be sent again.

10. Hand-off views
==================

The views for integration are written from the final layout by
``make handoff`` into the folder ``handoff`` of the build. The chip GDS is a
copy of the file that sign-off judges. The abstract, the netlist and the
constraints of each mode are written once. The timing view and the parasitics
are written for each corner, each in a session of its own, because a session
that holds several corners gives the fast view the slow delays.

Each view is listed below with its file, the target that builds it and what
read it back. Every view was read back by ``make check-handoff`` with tools
other than the router that wrote it, in run handoff-9 on layout route-13,
from the clean checkout of run full-12.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 28 10 50

   * - View
     - File in ``handoff/``
     - Target
     - Read back in handoff-9
   * - Chip GDS
     - mantis_chip.gds
     - handoff
     - Same SHA-256 as sign-off's GDS. KLayout finds the single top cell
       mantis_chip and a die of 3652 x 3652 um, as in the final DEF.
   * - Abstract
     - mantis_chip.lef
     - handoff
     - KLayout finds an outline equal to the die of the GDS and 86 pin shapes
       on TopMetal2, each equal in place and name to a pin shape and label of
       the GDS. The pins are the 70 ports of the netlist and VDD, VSS, IOVDD
       and IOVSS.
   * - Timing view
     - mantis_chip_slow.lib, mantis_chip_typ.lib, mantis_chip_fast.lib
     - handoff
     - Synthesis reads each view beside the final netlist and finds 70 pins
       with the names and directions of its ports. OpenSTA times each view
       against the flat layout, as given below.
   * - Netlist
     - mantis_chip.v
     - handoff
     - Read and linked by synthesis and by OpenSTA with the kit's views.
   * - Parasitics
     - mantis_chip_slow.spef, mantis_chip_typ.spef, mantis_chip_fast.spef
     - handoff
     - Read by OpenSTA on the final netlist with every node found.
   * - Constraints
     - mantis_chip_func.sdc, mantis_chip_mbist.sdc, mantis_chip_capture.sdc,
       mantis_chip_shift.sdc
     - handoff
     - Read by OpenSTA on the final netlist, from a folder outside the
       project, without a message.

Each mode's SDC holds the mode file of constraints/ with the files that it
sources written in at their place, and propagates the clocks through the
built trees. The netlist holds every cell that has a signal pin, so that the
SPEF finds all of its nodes. Bond pads and antenna diodes are therefore
included, while fill and decap cells, the ring's corner and filler cells and
the bond pads of the supply pads are left out. The kit has no model of the
bond pad, so a simulation of the netlist needs an empty module
``bondpad_70x70`` with the inout pin ``pad``.

The parasitics are the final extraction of the layout. The kit's extraction
rules hold one RC model, so the slow and fast files take its capacitance 12%
up and down, as the RC corners of sign-off do. The port nets include the
metal of the bond pads, which the timing view gives as the capacitance of
each output pin.

The timing view is written in mode func without the board's driving cells,
so its arcs are tables over the input transition and the output load that
the board gives. Its delays carry no on-chip variation, and the integrator's
derates apply to them. Its setup and hold values already hold the 5% derates
of the constraints.

In the read-back, OpenSTA times each view as one cell on a board with the
func constraints and compares it with flat timing of the final netlist, with
the same constraints and the SPEF of the corner. The values compared at the
three corners are listed below.

.. table:: Timing view arcs compared with flat timing

   ==================================================  ======
   Arcs                                                Values
   ==================================================  ======
   Clock to output of the 41 outputs, rise and fall,   492
   late and early, at the board loads
   Setup of 16 data inputs, rise and fall              96
   Hold of the same inputs                             96
   Insertion delay of core_clk, fe_clk and dsp_clk     36
   ==================================================  ======

In handoff-9 the 720 values differed from flat timing by at most 0.574%
(core_clk to ``scan_out[3]``, rising, late, at the typical corner), and
every other read-back passed.

The minimum period and pulse width arcs were not compared. The view cannot
express a bound set by ``set_max_delay -ignore_clock_latency``, because each
of its arcs holds the clock's insertion delay. The paths from rst_n,
dsp_rst_n, scan_in[0] and scan_in[4] are bounded so in flat timing and were
not compared. On these paths the view showed 0.5 to 1.5 ns more slack than
flat timing in run handoff-1 (layout route-5), and it has no arc for the
falling reset inputs. The view also
leaves out the bounds of the clock crossings. These paths are timed on the
flat layout by sign-off.

11. Releases and their layouts
==============================

Release 1.3 is a new layout from the sources. Its pads, pin order, die,
core outline, macro places and power grid are those of releases 1.0 to
1.2, so a board or package made for them takes it unchanged. Its cells,
wires and clock trees are new, and so are the scan chains: their order and
lengths are listed in the scan chain table.

Release 1.2 was a functional ECO of release 1.1's routed layout, with the
cells and wires of the march clear added. Its rules and scripts stay in the
tree and run at commit d91beb3.

The table below names the target of each release's layout.

.. table:: Layouts by release

   =========  ============================  ==========================================
   Release    Chip GDS                      Target
   =========  ============================  ==========================================
   1.1        ``build/flow/.../base``       ``make gds`` at commit 6b1fb7b
   1.2        ``build/eco/flow/.../base``   ``make eco-gds`` at commit d91beb3
   1.3        ``build/flow/.../base``       ``make gds``
   =========  ============================  ==========================================
