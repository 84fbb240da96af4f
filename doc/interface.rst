.. ----------------------------------------------------------------------------
.. interface.rst   Mantis-ECC ports, packets, words and status
.. ----------------------------------------------------------------------------

==================================
Mantis-ECC Interface Specification
==================================

1. Overview
===========

Mantis-ECC takes a byte stream from a disc front end on fe_clk and delivers
corrected, descrambled and concealed payload to an audio DSP on dsp_clk. This
document specifies everything that is visible at the pins, fully enough to
verify the chip from. The reference model (model/mantis_model.py) implements
the same rules bit for bit.

2. Ports
========

The signal ports are listed below. Every port passes through a pad. Inputs
use sg13g2_IOPadIn, the DSP outputs sg13g2_IOPadOut16mA and ``scan_out``
sg13g2_IOPadOut4mA.

.. table:: Signal ports

   ===========  ====  =====  ========  ===============================================
   Port         Dir   Width  Side      Function
   ===========  ====  =====  ========  ===============================================
   core_clk     in    1      west      core clock, 105 MHz
   rst_n        in    1      west      chip reset, active low
   fe_clk       in    1      west      front-end clock, 50 MHz, forwarded with the bus
   fe_data      in    8      west      input byte
   fe_valid     in    1      west      byte valid
   fe_erase     in    1      west      erasure hint of the byte
   fe_start     in    1      west      first byte of a packet
   dsp_clk      in    1      east      DSP clock, 25 MHz
   dsp_rst_n    in    1      east      DSP port reset, active low
   dsp_data     out   32     east      output word, first stream byte in [31:24]
   dsp_valid    out   1      east      word valid
   dsp_ready    in    1      east      DSP takes the word
   dsp_tag      out   2      east      word tag (section 5.2)
   test_mode    in    1      south     scan test mode
   scan_en      in    1      south     scan shift enable
   scan_clk_a   in    1      south     scan clock of group a
   scan_clk_b   in    1      south     scan clock of group b
   scan_clk_c   in    1      south     scan clock of group c
   bist_en      in    1      south     memory BIST enable
   scan_in      in    6      south     scan chain inputs
   scan_out     out   6      south     status, BIST result or scan chain outputs
   ===========  ====  =====  ========  ===============================================

Each functional clock runs within 0.2% of its nominal frequency.

The DSP port pads sit on the east edge and at the east ends of the north and
south edges. The ring also holds six VDD, six VSS, two IOVDD and two IOVSS
pads: one VDD and VSS pair at mid-edge on every side, a second pair on the west
and east edges, and the I/O supplies on the east and north edges.

3. Input port
=============

3.1 Transfer
------------

A byte is taken at every rising fe_clk edge with ``fe_valid`` high. The input
is timed against the forwarded fe_clk with 9 ns maximum and 0 ns minimum
input delay. ``fe_erase`` is the erasure hint of the byte, and ``fe_start`` is
high on the first byte of a packet. Gaps with ``fe_valid`` low are allowed
anywhere. The port has no backpressure.

3.2 Packets
-----------

The first byte of a packet gives its type. The packet types are listed below.

.. table:: Packet types

   ======  ==============  =====================================================
   Type    Name            Body
   ======  ==============  =====================================================
   0xB5    block           37,856 bytes, the ECC block in recording order
   0xC3    configuration   4 bytes C1 to C4
   ======  ==============  =====================================================

The block body is row 0 byte 0 to row 207 byte 181. The erasure hint of the
type byte is ignored. The configuration bytes are listed below.

.. table:: Configuration packet

   =====  =====  ================  =========================================  ========
   Byte   Bits   Field             Values                                     Reset
   =====  =====  ================  =========================================  ========
   C1     1:0    payload kind      0 LPCM, 1 DSD, 2 compressed (3 invalid)    0
   C1     4:2    channels - 1      0 to 5 (6, 7 invalid)                      1
   C1     6:5    sample width      0 16 bit, 1 20 bit, 2 24 bit (3 invalid)   0
   C1     7      reserved          must be 0                                  0
   C2     7:0    interpolation     longest run interpolated, 0 to 15          4
                 limit L           (0 never interpolates, 16 to 255 invalid)
   C3     0      descramble        1 descrambles the main data                1
   C3     7:1    reserved          must be 0                                  0
   C4     7:0    reserved          must be 0x00                               0
   =====  =====  ================  =========================================  ========

A valid configuration packet clears the configuration-error status when its
last byte is taken, and takes effect at the first byte of the next block
packet. The configuration is copied into the block's descriptor there, so a
block is always processed under the configuration it arrived under, however
many configuration packets follow it.

4. Block processing
===================

4.1 Block layout
----------------

Recording row r (0 to 207) belongs to sector r div 13. Rows with r mod 13 < 12
are data rows, and the row with r mod 13 = 12 is the sector's outer parity
row. In the outer codeword, data row 12s + k (k < 12) of sector s has position
12s + k, and the outer parity row of sector s has position 192 + s. Columns 0
to 171 are data and columns 172 to 181 inner parity. The byte at column c of a
row is the coefficient of x^(181 - c), and the byte at outer position j the
coefficient of x^(207 - j).

4.2 Codes and decoding
----------------------

Both codes are over GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1,
alpha = 0x02 and generator roots alpha^0 upwards: ten for RS(182,172), sixteen
for RS(208,192). The decoding rules are listed below.

.. table:: Decoding passes

   ========  ==============================  ======================================
   Pass      Erasures                        On failure
   ========  ==============================  ======================================
   Pass 1    bytes with fe_erase high;       row left as received, row marked
             none if a row has more than 10
   Outer     rows marked by pass 1;          column left as read, column marked
             none if more than 16 rows
   Pass 2    none                            row left as read, mark kept
   ========  ==============================  ======================================

A decode succeeds when the degree of the locator, erasures included, equals
the Berlekamp-Massey register length, the Chien search finds exactly that many
roots among the valid positions, and 2e + f is within the capacity (10 inner,
16 outer). On success every
correction is written. Pass 2 runs on every row still marked after pass 1 and
clears its mark on success.

4.3 Sectors
-----------

Each sector is a DVD data sector as in ECMA-267 (DVD-ROM), sections on the
data frame, the scrambled frame and the ECC block. Its 2,064 bytes are data
rows 12s to 12s + 11, columns 0 to 171, in order: ID (4 bytes, a sector
information byte and the 24-bit sector number, most significant byte first),
IED (2), CPR_MAI (6), main data (2,048) and EDC (4). The chip does not check
the IED.

The main data is descrambled when the configuration asks for it. A 15-bit
register r starts at the preset chosen by bits 7 to 4 of the sector number.
Each main-data byte is XORed with r[7:0], and the register then advances eight
times, each step shifting in r[14] XOR r[10]. The presets are listed below.

.. table:: Descrambler presets (hexadecimal)

   ======  ======  ======  ======  ======  ======  ======  ======
   0       1       2       3       4       5       6       7
   ======  ======  ======  ======  ======  ======  ======  ======
   0001    5500    0002    2A00    0004    5400    0008    2800
   ======  ======  ======  ======  ======  ======  ======  ======

.. table:: Descrambler presets, continued (hexadecimal)

   ======  ======  ======  ======  ======  ======  ======  ======
   8       9       10      11      12      13      14      15
   ======  ======  ======  ======  ======  ======  ======  ======
   0010    5000    0020    2001    0040    4002    0080    0005
   ======  ======  ======  ======  ======  ======  ======  ======

The EDC is the CRC with generator x^32 + x^31 + x^4 + 1, no preset and no
inversion, most significant bit first, over the 2,060 descrambled bytes before
it. A sector passes when the CRC over all 2,064 descrambled bytes is zero.

4.4 Byte flags
--------------

A byte of row r and column c is flagged when row r is still marked after
pass 2 and column c is marked by the outer pass. When a sector fails its EDC
check and this rule flags none of its bytes, every byte of the sector is
flagged. Otherwise an EDC failure only sets the header's status bit, because
the bytes that the row and column rule leaves unflagged are then almost
certainly correct, and whole-sector flagging would mute samples that can be
interpolated.

5. Output port
==============

5.1 Transfer
------------

A word moves at a rising dsp_clk edge with ``dsp_valid`` and ``dsp_ready``
both high. ``dsp_valid``, ``dsp_data`` and ``dsp_tag`` change only after an
edge at which the word moved or no word was valid. ``dsp_ready`` may change
in any cycle. The outputs are driven from registers at the pads, timed with
26 ns output delay and 10 pF load. ``dsp_ready`` is timed with 26 ns input
delay and 2 ns hold. The port sends one word per dsp_clk cycle while
``dsp_ready`` stays high.

5.2 Words and tags
------------------

Each block leaves as 16 sectors of one header word followed by 512 payload
words, 8,208 words in all. Payload bytes are packed four per word in stream
order, the first in ``dsp_data[31:24]``. The tags are listed below.

.. table:: dsp_tag codes

   =====  ========================================================================
   Tag    Word
   =====  ========================================================================
   00     payload, no flagged byte
   01     payload, at least one flagged byte passed unchanged (DSD, compressed)
   10     payload of an LPCM block, at least one flagged byte (a byte of an
          interpolated or muted sample, or a flagged fragment byte)
   11     header
   =====  ========================================================================

Flags reach the DSP per word, not per byte, because all 70 signal pads are in
use. A payload word is tagged when any of its bytes is flagged.

The header word is {status[7:0], sector number[23:0]}, with the status bits
listed below.

.. table:: Header status bits

   =====  ===========================================================================
   Bit    Meaning
   =====  ===========================================================================
   7      the sector failed its EDC check
   6      the row and column rule flags bytes of this sector
   5      first sector of a block
   4      discontinuity: first sector of the first block, in arrival order, that
          follows one or more lost blocks, including blocks dropped by a memory
          BIST march (section 6.2)
   3:2    payload kind of the block
   1:0    0
   =====  ===========================================================================

5.3 Samples
-----------

LPCM payload is channel-interleaved, one frame holding one sample of each
channel, each sample most significant byte first. Samples of 16 bits take two
bytes, 20- and 24-bit samples three. A 20-bit sample is the top 20 bits of
its three bytes.

Samples are aligned to the disc stream, not to the sector. The byte offset of
a sector's first main-data byte within its frame is
(sector number x 2048) mod (frame bytes), recomputed at every sector from the
sector number, so a lost block cannot shift later samples. A sector whose EDC
failed continues the phase of the previous sector of its block, and the first
sector of a block with a failed EDC starts at phase 0. A sample whose bytes lie
in one block and whose phase continues is assembled across sector boundaries.
The bytes of a sample cut by a block boundary or by a phase discontinuity form
a fragment. A fragment's bytes are sent in their stream positions, unchanged
when unflagged and as 0x00 when flagged.

5.4 Concealment
---------------

Concealment applies to LPCM blocks only. A run is a sequence of consecutive
flagged samples of one channel within one block. A phase discontinuity inside
a block does not end a run. Samples of a channel on both sides of it are
consecutive, and fragments belong to no run and are never P or N. For a run
of n samples, with P the last unflagged sample of that channel before it and
N the first after it, both in the same block, sample k of the run (1 to n)
becomes

   P + ((N - P) x k x R[n + 1]) >> 16

when n is at most the interpolation limit L and both P and N exist. P, N and
the result are signed 24-bit values (16- and 20-bit samples left-justified).
N - P and the product are formed without overflow, so the result lies between
P and N. The shift is arithmetic and the result is cut to the sample width.
An interpolated or muted 20-bit sample is sent with the low four bits of its
third byte at 0. R[m] is 65536 / m rounded to the nearest integer, for
m = 2 to 16. Every other run is muted (all its samples 0). Unflagged samples
pass unchanged. DSD and compressed payloads pass unchanged with their flags.

6. Status and test pins
=======================

6.1 Status in the functional mode
---------------------------------

With ``test_mode`` and ``bist_en`` low, ``scan_out`` shows the status bits
listed below. They are core_clk registers.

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
                               ``dsp_rst_n`` (section 7) or a block dropped by a
                               march (section 6.2), cleared when a block packet
                               completes whole into a buffer
   3       config error        set by an invalid configuration packet or an unknown
                               type, cleared by a valid configuration packet
   4       busy                a buffer is not free
   5       link up             both sides of the DSP port are out of reset
   ======  ==================  =======================================================

Words of a block can still follow its block-done toggle at the DSP port,
522 to 525 of them for 16-bit LPCM and 778 to 781 for 20- and 24-bit LPCM,
DSD and compressed payloads.
A ``dsp_rst_n`` or a march after the toggle drops them.

6.2 Memory BIST
---------------

Raising ``bist_en`` (with ``test_mode`` low) starts March C- on all eleven
macros, about 10,300 core cycles. A march may start at any time. While
``bist_en`` is high no functional read or write reaches a macro and input
bytes are dropped. ``scan_out[0]`` shows BIST done, ``scan_out[1]`` BIST fail and
``scan_out[5:2]`` are 0.

The march clears both decoders and drops every block in flight whole. A
block is reported when a buffer is not free or the concealment window still
holds words as the march starts. Block lost (status bit 2) then reads 1 once
``bist_en`` has fallen, and the first header of the next block read out has
the discontinuity bit (bit 4) set, as after a discarded block. A block that
arrives during the march is dropped and reported by the input path. Words
of a block that have already left the window (in ``out_fifo`` or the DSP
port's skid stage) are dropped without a report of their own, so a march
that starts with both buffers free and the window empty can drop the last
words of a block without setting these bits.

The DSP port never withdraws a word that it shows. After a march starts, the
shown word and ``dsp_valid`` stay until the DSP takes the word, and the
stream then stops. Words of a dropped block that reached the DSP stand as
sent.

When ``bist_en`` falls both buffers are free, and busy (``scan_out[4]``)
reads 0 until a new block is accepted. The first block that arrives after
that is decoded as after a reset, under the configuration of the last valid
configuration packet before the march, or the reset configuration if none came
since ``rst_n``.

6.3 Scan
--------

With ``test_mode`` high the three scan clocks replace the functional clocks,
the reset synchronizers are bypassed, and ``scan_out[i]`` is the output of
chain i. The chain table (chain, group, scan clock, length, first and last
flop) is generated by the layout flow. ``rst_n`` must be pulsed after scan
test and before functional use, because capture can leave the decoder
waiting for a read that never returns.

7. Resets
=========

The resets and their effects are listed below.

.. table:: Resets

   ==========  =============  ==================================================================
   Reset       Minimum low    Effect
   ==========  =============  ==================================================================
   rst_n       120 ns         clears the front-end, core and DSP domains; configuration and
                              status return to their reset values; buffered blocks are lost
   dsp_rst_n   120 ns         clears the DSP domain; the core abandons the block being read out,
                              releases its buffer and counts it lost; decoding continues
   ==========  =============  ==================================================================

While the core is in reset the front end drops every byte and ``dsp_valid``
is low. After ``rst_n`` rises, the front end takes every byte from the fifth
rising fe_clk edge on. A packet that starts earlier may be lost, and block
lost (bit 2) may then be set. After ``dsp_rst_n`` alone, the next block that
is read out starts at its first header, with the discontinuity bit set when
the reset dropped words of a block. A block waiting in the other buffer, or
decoded while ``dsp_rst_n`` is low, is sent whole once both sides are up.

A ``dsp_rst_n`` drops the block being read out and the words of a released
block that the concealment window still holds. Either loss sets block lost
(status bit 2) and the discontinuity bit (bit 4) in the first header of the
next block read out. Words of a block that have already left the window (in
``out_fifo`` or the DSP port's skid stage) are dropped without a report of
their own, as for a march (section 6.2). A ``dsp_rst_n`` that comes after
the window has emptied can therefore cut the last words of a block without
setting these bits, and one that drops nothing sets neither.

8. Requests that meet
=====================

The outcome where requests meet on one resource is listed below.

.. table:: Outcomes

   =============================================  ================================================================
   Case                                           Outcome
   =============================================  ================================================================
   configuration packet during a block's          the block keeps the configuration of its first byte; the new one
   processing                                     applies from the next block packet
   block cut short by fe_start                    the partial block is discarded, block lost is set, the new
                                                  packet is parsed normally
   configuration packet cut short by fe_start     it has no effect, config error is set, and the new packet is
                                                  parsed normally
   block packet while both buffers are busy       every byte of the block is dropped, and block lost is set as
                                                  its first bytes arrive
   byte dropped at the front end                  its block is discarded, block lost is set
   bytes outside any packet                       discarded without status
   DSP holds dsp_ready low                        words wait in the window and out_fifo; the buffers fill, and
                                                  blocks arriving with both buffers busy are dropped
   rst_n in mid-traffic                           all blocks in flight are lost; no word is sent until both sides
                                                  are up
   dsp_rst_n in mid-traffic                       the block being read out is lost; blocks in other buffers
                                                  continue; the next block sent has the discontinuity bit when
                                                  the reset dropped words of a block (section 7)
   bist_en raised in mid-traffic                  every block in flight is lost, block lost is set, the next
                                                  block sent has the discontinuity bit and a shown word stays
                                                  until the DSP takes it (section 6.2)
   two readers of one macro in a cycle            fixed priority: ingest, inner decoder, outer decoder, readout;
                                                  the order of results is not visible at the pins
   =============================================  ================================================================
