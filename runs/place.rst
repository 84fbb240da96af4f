.. ----------------------------------------------------------------------------
.. place.rst   Trial placement runs at 105 MHz
.. ----------------------------------------------------------------------------

==============================
Trial Placement at 105 MHz
==============================

1. Runs
=======

The runs took the full netlist through the floorplan, scan swap, global
placement, scan stitching, repair and legal placement at the slow corner,
with 5% derate, 3% setup uncertainty and ideal clocks. Both modes (func and
mbist) give the same core_clk figures, because the BIST controller adds no
path that the functional mode lacks.

The worst core_clk figures are listed below.

.. table:: core_clk at the slow corner

   ========  ==========================  ==========  ============  ==========
   Run       Stage                       WNS (ns)    TNS (ns)      Hold (ns)
   ========  ==========================  ==========  ============  ==========
   place-1   after global placement      -13.688     large         +0.404
   place-1   after placement repair      -4.269      -926.4        -0.030
   place-2   after global placement      -12.26      large         +0.42
   place-2   after placement repair      +0.82       0             +0.03
   ========  ==========================  ==========  ============  ==========

2. Diagnosis
============

In place-1 the worst paths ran from the read queue's count in ``readout``
through the combinational grant to a macro enable (14.9 ns before repair) and
through the outer decoder's key-equation ring (13.1 ns). The SRAM read path
came to -0.69 ns because the read registers had been placed with their loads
rather than beside their macros. Right after global placement the figures
are dominated by unbuffered nets such as the 8,790-load reset net, which
repair buffers.

3. Fix
======

The 672 read registers on the macros' data outputs are moved beside their
pins after global placement, setup repair runs before legal placement, and
the core width beyond the 350 um east strip goes into the macro channels
(344 um and 191 um). The outer decoder was rewritten with one key-equation
ring. In place-2 the worst paths are ``outer_dec`` issue registers to the
address pins of buffer macro 4 (+0.82 ns) and the correction search's pair
register to the Forney denominator (+0.84 ns).

4. Not checked
==============

No clock tree existed, so the plan's early macro clock and the hold figures
with real clock arrivals are not judged by these runs.
