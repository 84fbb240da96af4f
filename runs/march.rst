.. ----------------------------------------------------------------------------
.. march.rst   March parts of the testbench on releases 1.1 and 1.2
.. ----------------------------------------------------------------------------

===========
March Runs
===========

The testbench's mbist run holds seven march parts. Six start a march with a
block in flight: in the outer pass of buffer 0 (the case of finding F1), in
ingest, with a block arriving during the march, in a pass-1 correction, in
pass 2, and in readout with the DSP holding a shown word. The seventh starts
a march on an idle chip. Every part sends a block 200 core cycles after
``bist_en`` falls and checks it word for word, with block lost and the
discontinuity bit as the part expects. The assertions of
``rtl/march_check.sv`` check both decoders' idle flags and every request,
strobe and launch one cycle after ``bist_active`` rises, through the march
and one cycle after it falls.

Run march-1 is ``tests/march_1_1/run.sh`` at commit d226ed6, which runs each
part alone on release 1.1's RTL (with the idle flags of release 1.2 added
for the assertions) and on the current RTL. It ended ``MARCH_1_1 PASS`` in
4 min 12 s. Its results are listed below.

.. table:: March parts on release 1.1 and release 1.2 (run march-1)

   =========  ================================================  ==============  =========================
   Part       Release 1.1, bench                                Release 1.1,    Release 1.2
                                                                assertions
   =========  ================================================  ==============  =========================
   outer      fail: block lost not shown, a garbled header, a   fail (20,494)   pass, aimed state reached
              word outside a block, the next block never
              delivered, watchdog
   ingest     pass (the input path reports the cut block)       fail (20,504)   pass, aimed state reached
   arrival    pass                                              pass            pass
   pass1      pass (the input path reports the cut block)       fail (20,494)   pass, aimed state reached
   pass2      fail: block lost not shown, no discontinuity bit  fail (30,756)   pass, aimed state reached
   readout    fail: the held word withdrawn during the march    fail (20,504)   pass, aimed state reached
   idle       pass                                              pass            pass
   =========  ================================================  ==============  =========================

The figure in brackets counts failed assertion checks, about one for each
march cycle. On release 1.1 every part with a block in flight fails by its
assertions, and the outer-pass part also fails by its output, as planned.
The arrival and idle parts start their march with both decoders idle, so
they cannot fail by assertion on either release. The arrival part checks
the input path's report, and the idle part checks that a march on an idle
chip reports no lost block (with ``window_held`` forced to 1 in a scratch
copy of the RTL it failed, as it should). The aimed states are checked by
cover properties that count only in this script. Inside the sign-off's
bench run the aims rest on the measured time from a block's last byte to
its first header (6,515 cycles within 12), which each part checks.
