..
   --------------------------------------------------------------------------
   dsp_drive.rst   DSP output pad drive and simultaneous switching
   --------------------------------------------------------------------------

======================================
DSP Output Drive and Switching Noise
======================================

1. Design
=========

The DSP port has 35 outputs (``dsp_data[31:0]``, ``dsp_valid`` and
``dsp_tag[1:0]``), each launched by a flop beside its pad on the rising
``dsp_clk`` edge and driven into a 10 pF board load by a sg13g2_IOPadOut30mA
pad. All 35 can change on the same edge. The ring has two IOVDD and two IOVSS
pads, one pair on the east side and one on the north side, and the sign-off
does not see the current they carry. The board leaves the chip 14 ns of the
40 ns period, from the ``dsp_clk`` pad to the loaded output pad (the
specification's 26 ns output delay).

Run dsp-1 asked which drive the outputs need. Its answer, the 16 mA pad, is
in the RTL since commit c9c9a8d. It read the pad tables at
10 pF, timed the output paths of the routed layout with each pad, and
estimated the I/O supply current and the bounce with all 35 outputs
switching together.

2. Run dsp-1
============

The timing read is ``checks/dsp_drive.tcl``, run with the router's binary,
``$(ROUTER)`` of the make include, on the final database of layout route-5
(commit 4d3dad4) with the sign-off extraction of each corner. One session
reads one corner, swaps the 35 pads to the pad under test in the session
only, sets 10 pF on the ports and times ``constraints/func.sdc`` with
propagated clocks on 2 threads. The database is never written. A run for
the 16 mA pad at the slow corner is shown below, with ``LAYOUT`` the build
folder of route-5.

.. code-block:: sh

   CHECK_CORNER=slow DSP_PAD=sg13g2_IOPadOut16mA \
   DSP_DB=$LAYOUT/flow/results/ihp-sg13g2/mantis_chip/base/6_final.odb \
   DSP_SPEF=$LAYOUT/signoff/full/parasitics/slow_1p08V_125C.spef \
     $(ROUTER) -exit checks/dsp_drive.tcl

Nine sessions were run, the three pads (30, 16 and 4 mA) at the slow,
typical and fast corners, each in about 5 s. The script reports the worst
setup and hold paths to the 35 ports and the switching estimate of
section 5.1, and fails on the margins of section 6.

The script fails on a bad input, as seen with these cases: a corner name it
does not know, a pad master that is not in the database, a missing SPEF, a
SPEF without the register-to-pad wires (``no parasitics on
u_core.u_dsp_port.dsp_data[31]$_DFFE_PN0P_/Q``), and a session that read the
kit's placeholder pad library after the corner's (``pad slew 0.200 ns at
10.0 pF against 0.200 ns at a tenth``). With the placeholder, every pad is
timed at a fixed 1.0 ns and 0.2 ns, so the script checks that the pad slew
changes with the load.

3. Pad tables at 10 pF
======================

The pads' Liberty tables at 10 pF and a 0.1 ns input slew are listed below
(c2p to pad, 10-90 transition, read from the kit's tables by linear
interpolation and without derate). The 4 mA table ends at 10 pF, and the 16 mA
and 30 mA tables reach 15 and 30 pF. The pads' own ``max_capacitance``,
which 10 pF exceeds for every pad at every corner, stands in the last
column.

.. table:: Pad delay and transition into 10 pF

   ======  ======  ==========  ==========  ===========  ===========  ==========
   Corner  Pad     Rise (ns)   Fall (ns)   Rise tr.     Fall tr.     Limit (pF)
   ======  ======  ==========  ==========  ===========  ===========  ==========
   slow    30 mA   4.11        3.91        2.44         2.54         2.63
   slow    16 mA   4.27        4.05        3.75         3.55         2.10
   slow    4 mA    8.63        8.60        14.17        13.33        0.66
   typ     30 mA   2.54        2.19        1.62         1.67         4.53
   typ     16 mA   2.60        2.26        2.45         2.27         4.21
   typ     4 mA    5.41        5.19        9.18         8.48         1.11
   fast    30 mA   1.83        1.46        1.18         1.22         9.69
   fast    16 mA   1.84        1.50        1.73         1.61         6.50
   fast    4 mA    3.76        3.60        6.43         6.01         1.69
   ======  ======  ==========  ==========  ===========  ===========  ==========

The 16 mA pad is only 0.1 to 0.2 ns slower than the 30 mA pad, because the
level shifter and pre-driver take most of the delay, but its edge is 50%
longer. The 4 mA pad doubles the delay and gives edges of 13 to 14 ns at the
slow corner.

4. Timing with each pad
=======================

STA measures each output at the pad's 50% point, while the DSP decides at
its own input thresholds. The DSP is taken as a 3.3 V LVTTL input (V_IL
0.8 V, V_IH 2.0 V). On a 10-90 slew s, the crossing of a threshold V_T lies
(V_T/V - 0.5)/0.8 times s from the 50% point. The script subtracts that
distance from the slack of each edge, later for setup and earlier for hold,
at the corner's I/O supply (3.0, 3.3 and 3.6 V). The worst slack of the 35
paths is listed below. Setup is read at the slow corner and hold at the fast
corner, and the arrival is the latest at the loaded pad.

.. table:: DSP output timing, run dsp-1

   ======  ===========  ==========  ==========  ==========  ==========
   Pad     Arrival at   Setup at    Setup at    Hold at     Hold at
           slow (ns)    50%         threshold   50%         threshold
   ======  ===========  ==========  ==========  ==========  ==========
   30 mA   7.694        +5.106      +4.598      +2.261      +2.176
   16 mA   7.859        +4.941      +4.160      +2.300      +2.027
   4 mA    12.445       +0.355      -2.987      +4.293      +2.213
   ======  ===========  ==========  ==========  ==========  ==========

The worst setup path is ``dsp_data[19]`` with every pad. Its flop drives
0.25 pF of wire to the pad, so the pad input sees a 0.81 ns slew. The path
with the 16 mA pad at the slow corner is shown below.

.. code-block:: text

   0.034    0.001    1.954 ^ u_core.u_dsp_port.dsp_data[19]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   0.809    0.918    2.872 ^ u_core.u_dsp_port.dsp_data[19]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   3.749    4.987    7.859 ^ u_pad_dsp_data_19.u_pad/pad (sg13g2_IOPadOut16mA)
                    12.800   data required time
                     4.941   slack (MET)

5. Simultaneous switching
=========================

All 35 outputs are taken to change on the same edge and in the same
direction. Falling edges return their load current through the two IOVSS
pads and rising edges draw it from the two IOVDD pads. Each supply pin is
taken as 5 nH and 0.3 ohm, a 2.5 mm bond wire at 1 nH per mm plus a 2.5 nH
lead, which is typical of a 100-lead quad flat package. The package is not
yet chosen, so the inductance is an assumption. Mutual inductance between
pins, the on-die capacitance of the I/O ring and the 0.6 ns spread of pad
arrival times are left out, which makes the figures pessimistic.

5.1 Linear estimate
-------------------

The script takes each edge as a triangular current pulse that moves the
load charge C*V over the full swing T = s/0.8. The pulse peaks at 2CV/T and
rises at 4CV/T^2, and the bounce is L di/dt for the sum of the 35 pulses
shared by the two pins. The driver's feedback is left out, so figures above
about 1 V only show that a limit is missed by far. The estimate is listed
below (current and di/dt on one IOVSS pad, bounce on the IOVSS and IOVDD
side).

.. table:: Linear switching estimate, run dsp-1

   ======  ======  ===========  ===========  ==============  ==============
   Pad     Corner  Peak, all    Peak on one  di/dt on one    Bounce IOVSS /
                   35 (A)       pad (mA)     pad (mA/ns)     IOVDD (V)
   ======  ======  ===========  ===========  ==============  ==============
   30 mA   fast    1.65         826          1084            5.42 / 5.79
   30 mA   typ     1.11         553          530             2.65 / 2.80
   16 mA   fast    1.25         625          619             3.10 / 2.69
   16 mA   typ     0.82         408          288             1.44 / 1.24
   4 mA    fast    0.34         168          45              0.22 / 0.20
   4 mA    typ     0.22         109          21              0.10 / 0.09
   ======  ======  ===========  ===========  ==============  ==============

The estimate counts the load charge only. The pads' internal energy on the
I/O supply, read from the same tables at 10 pF, adds 41% (30 mA), 9% (16 mA)
and 2% (4 mA) to the charge of a falling edge at the fast corner.

5.2 Circuit simulation
----------------------

The linear figures were checked with ngspice on the kit's netlist of each
pad, with the kit's models at the corner (ff at -40 C, tt at 25 C, ss at
125 C). Because the 35 pads are alike and switch together, one pad with
17.5 times the pin inductance and resistance (87.5 nH and 5.25 ohm) sees the
same bounce as 35 pads on two pins, and the driver's feedback is included.
A quiet output held low and one held high, each into 10 pF, share the
ring, and their pad voltage is what the DSP sees on a line that does not
change. The clamp-gate antenna diodes and the pad's two ESD diodes were left
out of a copy of the netlist, because their models stopped the simulator at
zero bias, and they change the pad load by well under 1%. The deck is not
in the repository. The results with two pairs are listed below (quiet low
line rise and quiet high line droop, and the peak current of one output).

.. table:: Simulated quiet-line noise, two IOVDD and IOVSS pairs

   ======  ================  ================  ================  ============
   Pad     Fast (V)          Typical (V)       Slow (V)          Peak at fast
   ======  ================  ================  ================  ============
   30 mA   1.22 / 1.14       0.88 / 0.82       0.54 / 0.49       26 mA
   16 mA   0.91 / 0.80       0.60 / 0.53       0.33 / 0.29       19 mA
   4 mA    0.20 / 0.18       0.11 / 0.10       0.05 / 0.04       6.5 mA
   ======  ================  ================  ================  ============

On the die the IOVSS ring swings from +1.00 to -0.92 V with the 16 mA pad and
from +1.30 to -1.20 V with the 30 mA pad at the fast corner. With the 4 mA pad
it shows a 0.63 V spike of about 0.2 ns from the pre-driver current, which
the ring's own capacitance, left out here, would mostly supply. The bounce
also slows the pads. At the slow corner it adds about 0.47 ns to the 16 mA
pad and 0.46 to 0.72 ns to the 30 mA pad.

The quiet low line with 16 mA pads at the fast corner is listed below for
more supply pairs, with the pairs spread so that each carries an equal share.

.. table:: Quiet low line with 16 mA pads against supply pairs

   ======  ==========  ==========
   Pairs   Fast (V)    Typ (V)
   ======  ==========  ==========
   2       0.91        0.60
   4       0.67        not run
   6       0.54        0.32
   8       0.46        0.27
   12      0.36        0.20
   18      0.27        0.15
   ======  ==========  ==========

The linear estimate agrees with the simulation for the 4 mA pad (0.22 against
0.20 V at the fast corner) and is two to four times too high for the strong
pads, where the bounce throttles the driver.

6. Choice and margins
=====================

The margins that a drive must keep are listed below.

.. table:: Margins of the DSP outputs

   ============  ==========  ==================================================
   Item          Margin      Reason
   ============  ==========  ==================================================
   Setup, slow   1.4 ns      10% of the 14 ns window at the DSP threshold, on
                             top of the SDC's 1.2 ns uncertainty and 5% derate,
                             and it covers the bounce push-out of section 5.2
   Hold, fast    1.0 ns      the board's 0 ns minimum output delay leaves no
                             room for the skew of its own dsp_clk between the
                             chip and the DSP
   Bounce        0.33 V      10% of 3.3 V, inside the 0.4 V low-level margin of
                             an LVTTL input (V_IL 0.8 V against V_OL 0.4 V)
   ============  ==========  ==================================================

The 4 mA pad misses the setup margin by 4.4 ns, and its edge of 13.3 ns
crosses the DSP's V_IL 3.0 ns after the window closes. The 16 mA pad is the
weakest that keeps the timing margins, with setup at +4.160 ns (2.76 ns above
the margin, about 2.3 ns after the bounce push-out) and hold at +2.027 ns. It
is chosen for the DSP outputs.

No drive that keeps the timing margin keeps the bounce margin on two supply
pairs. The 16 mA pad lowers the quiet-line noise at the fast corner from 1.22
to 0.91 V, but the limit needs between 12 pairs (0.36 V) and 18 pairs (0.27 V)
at 5 nH a pin at the fast corner, or 6 pairs at the typical corner. A package with far
less inductance per pin lowers the count, since the bounce scales with the inductance that
each pair carries. The bounce therefore stays open after the change of pad,
and ``checks/dsp_drive.tcl`` fails on it at every corner with the 16 mA pad.

The DSP samples all 35 lines on ``dsp_clk``, 40 ns after launch, and the
simulated quiet-line noise stays above 0.33 V for at most 11 ns after the
edge, so a data word is not corrupted at the DSP. The exposure is the chip's own
inputs on the same ring, above all ``core_clk``, ``fe_clk``, ``rst_n`` and
``dsp_rst_n``, which are asynchronous to ``dsp_clk`` and can see the ring
bounce at any phase.

The closure layout route-7, built with the 16 mA pads, was timed by the own
port-timing check in run own-2 on the parasitics of full-4. Its DSP outputs
use 7.809 ns of the 14 ns window at the slow corner (setup +4.991 ns, at the
pad's 50% level), and hold is +2.297 ns at the fast corner, within 0.05 ns
of this run's figures for the 16 mA pad on route-5.

7. Not checked
==============

The items that this run did not cover are listed below.

* The package and its inductance are assumed, and so are the DSP's input
  levels.
* The circuit simulation is one pad scaled to 35 and leaves out the ESD and
  antenna diodes, the ring's own capacitance, the ring resistance between a
  pad and its supply pair, and mutual inductance. Its deck was run outside
  the repository.
* The arrival spread of the 35 outputs (0.6 ns at the fast corner) was not
  used to lower the estimate.
* The effect of the ring bounce on the input pads' thresholds was not
  simulated.
* The pads still run above their Liberty ``max_capacitance`` at 10 pF, as
  finding R2 of the design review lists for the 30 mA pad.
