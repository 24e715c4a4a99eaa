Dwina-MUD interface
===================

``dwina_mud`` receives chip-rate samples and one tap set per block on two AXI4-Stream slaves and sends
soft symbols on an AXI4-Stream master, all on the core clock ``clk``. Software configures the block and
reads its counts through an APB3 slave on ``pclk``, which is asynchronous to ``clk``. Every port other
than the clocks, resets and scan controls is registered at the boundary, and no path runs
combinationally from an input port to an output port. The processing behind the streams is defined in
the Dwina-MUD specification.

Ports
-----

Widths are in bits. The edge is the side of the outline on which the pin is placed.

==========================  =====  =====  =====  =====  ==================================================
Port                        Dir    Width  Clock  Edge   Description
==========================  =====  =====  =====  =====  ==================================================
``clk``                     in     1             north  Core clock, 76.8 MHz
``rst_n``                   in     1      clk    north  Core reset, active low, asserted asynchronously
``s_axis_sample_tdata``     in     32     clk    north  One chip (two complex samples)
``s_axis_sample_tvalid``    in     1      clk    north  Sample word valid
``s_axis_sample_tready``    out    1      clk    north  Sample word accepted
``s_axis_sample_tlast``     in     1      clk    north  Last chip of a block (chip 511)
``s_axis_sample_tuser``     in     1      clk    north  First chip of a frame
``s_axis_tap_tdata``        in     32     clk    north  One complex tap
``s_axis_tap_tvalid``       in     1      clk    north  Tap word valid
``s_axis_tap_tready``       out    1      clk    north  Tap word accepted
``s_axis_tap_tlast``        in     1      clk    north  Last word of a tap set (word 47)
``s_axis_tap_tuser``        in     1      clk    north  Tap set of a frame's first block
``m_axis_symbol_tdata``     out    32     clk    south  One soft symbol
``m_axis_symbol_tvalid``    out    1      clk    south  Symbol word valid
``m_axis_symbol_tready``    in     1      clk    south  Symbol word accepted by the demapper
``m_axis_symbol_tlast``     out    1      clk    south  Last symbol word of a block
``m_axis_symbol_tuser``     out    6      clk    south  Modulation in [5:4], code index in [3:0]
``pclk``                    in     1             west   APB clock, 40 MHz, asynchronous to ``clk``
``presetn``                 in     1      pclk   west   APB reset, active low, asserted asynchronously
``paddr``                   in     12     pclk   west   Byte address
``psel``                    in     1      pclk   west   Select
``penable``                 in     1      pclk   west   Access phase
``pwrite``                  in     1      pclk   west   Write access
``pwdata``                  in     32     pclk   west   Write data
``prdata``                  out    32     pclk   west   Read data
``pready``                  out    1      pclk   west   Access complete
``pslverr``                 out    1      pclk   west   Access error
``irq``                     out    1      pclk   west   Interrupt, active high level
``scan_en``                 in     1             west   Scan shift enable, 0 in functional operation
``test_mode``               in     1             west   Test mode, 0 in functional operation
``scan_in``                 in     8      both   west   Scan chain inputs
``scan_out``                out    8      both   west   Scan chain outputs
``VPWR``                    inout  1             west,  Power, met5 straps at the west and east ends
                                                 east
``VGND``                    inout  1             west,  Ground, met5 straps at the west and east ends
                                                 east
==========================  =====  =====  =====  =====  ==================================================

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. In shift mode (``scan_en`` and
``test_mode`` both 1) the tester drives both clock ports at 25 MHz. In test mode each reset port acts
on its flops directly, because the reset synchronizers are bypassed.

Pin order
---------

Signal pins on the north and south edges are placed on met2 at a pitch of 10 um. Each group below is
centred on the macro or channel named, and its pins follow from west to east in the order listed.
Vector bits are placed in ascending order, bit 0 to the west.

.. table:: North edge, from west to east

   ======================  ====================================  ===================================
   Group                   Centred on                            Pins from west to east
   ======================  ====================================  ===================================
   Sample stream           the channel between IN1 and IN2       ``s_axis_sample_tvalid``,
                                                                 ``s_axis_sample_tready``,
                                                                 ``s_axis_sample_tlast``,
                                                                 ``s_axis_sample_tuser[0]``,
                                                                 ``s_axis_sample_tdata[0]`` to
                                                                 ``s_axis_sample_tdata[31]``
   Core clock and reset    the channel between IN3 and TAP       ``rst_n``, ``clk`` (``clk`` at the
                                                                 channel's centre line)
   Tap stream              TAP                                   ``s_axis_tap_tvalid``,
                                                                 ``s_axis_tap_tready``,
                                                                 ``s_axis_tap_tlast``,
                                                                 ``s_axis_tap_tuser[0]``,
                                                                 ``s_axis_tap_tdata[0]`` to
                                                                 ``s_axis_tap_tdata[31]``
   ======================  ====================================  ===================================

.. table:: South edge, from west to east

   ======================  ====================================  ===================================
   Group                   Centred on                            Pins from west to east
   ======================  ====================================  ===================================
   Symbol stream           SYM0                                  ``m_axis_symbol_tvalid``,
                                                                 ``m_axis_symbol_tready``,
                                                                 ``m_axis_symbol_tlast``,
                                                                 ``m_axis_symbol_tuser[0]`` to
                                                                 ``m_axis_symbol_tuser[5]``,
                                                                 ``m_axis_symbol_tdata[0]`` to
                                                                 ``m_axis_symbol_tdata[31]``
   ======================  ====================================  ===================================

The clock pin is placed on the channel nearest the middle of the north edge, where the clock trunk
runs down beside TAP. The west edge carries the APB and scan pins on met3, spread at an even pitch from
north to south in this order: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
``paddr[0]`` to ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``,
``pready``, ``pslverr``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
``scan_out[0]`` to ``scan_out[7]``.

Stream words
------------

All stream fields are signed two's complement.

.. table:: Sample word (chip n of a block)

   ======  =====================================================
   Bits    Field
   ======  =====================================================
   7:0     I of the on-time sample (sample 2n)
   15:8    Q of the on-time sample
   23:16   I of the sample half a chip later (sample 2n + 1)
   31:24   Q of the sample half a chip later
   ======  =====================================================

.. table:: Tap word

   ======  =====================================================
   Bits    Field
   ======  =====================================================
   11:0    I, 12 bits
   15:12   ignored
   27:16   Q, 12 bits
   31:28   ignored
   ======  =====================================================

.. table:: Symbol word

   ======================  =====================================================
   Bits                    Field
   ======================  =====================================================
   ``tdata[15:0]``         I, 16 bits
   ``tdata[31:16]``        Q, 16 bits
   ``tuser[3:0]``          code index, 0 to 15
   ``tuser[5:4]``          modulation of the code (0 QPSK, 1 16QAM, 2 64QAM, 3 no active code)
   ======================  =====================================================

A block is 512 chips, numbered 0 to 511, and a frame is 75 blocks (38,400 chips). On the sample stream
``tlast`` is set on chip 511 of every block and ``tuser[0]`` on chip 0 of the first block of a frame.
A tap set is 48 words. Words 0 to 31 are the equalizer taps w[0] to w[31] and words 32 to 47 are the
channel estimate g[0] to g[15]. ``tlast`` is set on word 47, and ``tuser[0]`` is set on word 0 of the
set that belongs to the first block of a frame. ``tuser[0]`` on any other tap word is ignored.

A block produces one symbol word for each symbol and active code, 32 times the number of active codes
in all. Words leave in symbol order (symbol 0 to 31), and within a symbol in ascending order of the
active codes. ``m_axis_symbol_tlast`` is set on the last word, so every block ends with exactly one
``tlast``. A block with no active code sends a single word with ``tdata`` 0, ``tuser`` 0x30 and
``tlast`` set.

Stream handshakes
-----------------

A word is transferred on a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both high. The
block follows AXI4-Stream. A source may raise ``tvalid`` without waiting for ``tready``, and must then
hold ``tdata``, ``tlast`` and ``tuser`` until the transfer. The symbol stream keeps the same rule, and
its ``tvalid`` never falls before the transfer. ``tkeep``, ``tstrb``, ``tid`` and ``tdest`` are not
used.

Each slave port holds up to two words in its boundary register, and outside a core reset ``tready`` is
low only while that register is full, so up to two words are taken in the cases below and written in
order when room appears. A short set held there is counted when it is written.

``s_axis_sample_tready`` is low in five cases only:

* The core is in reset. ``tready`` rises at most four rising edges of ``clk`` after ``rst_n`` rises.
* No half of the input buffer is free for the arriving block, because one half holds the block in
  progress and the other a complete block waiting to start. This happens only when samples arrive
  faster than real time or the symbol stream is stalled.
* The arriving block has reached chip 496 in its half, and the kept block before it has not yet read
  that half's words 496 to 511 in its first pass. This holds also while that block waits for its start
  and no block is in progress, as before the configuration lands after a core reset (Dwina-MUD
  specification, section Input buffer halves).
* The arriving chip would restart at chip 0 the half that holds the chips taken as the next edge by the
  block in progress, and that block has not yet ended RG. The chip is chip 0 after a discard of the
  block in that half, or a frame mark in mid-block, whose partial block is discarded and counted only
  when the mark is written (Dwina-MUD specification, section Block edges).
* A block waits for its start with the engine idle, the block arriving in the other half has just been
  cut by a short end or a frame mark in mid-block, and the arriving chip would restart that half at chip
  0. The chip waits until the cut has reached the half's count, at most two cycles, so that a start in
  those cycles still takes the cut block's chips as its next edge. A frame mark in mid-block that meets
  such a waiting block, with 16 or more chips in the half or the waiting block's limit at most three
  cycles away, clears the count first and waits one cycle more (Dwina-MUD specification, section Block
  edges).

``s_axis_tap_tready`` is low while the core is in reset, with the same bound, and while both halves of
the tap buffer are occupied. A half is freed when its set is discarded (Dwina-MUD specification,
section Start of a block), and a set that a block uses is kept until a later block starts with a set
of its own, for a block whose set is missing. A set of the sample stream's current frame or an earlier
one is used or discarded no later than the start of its own block or of any block after it, however
late the set or its frame mark comes (Dwina-MUD specification, section Indices and pairing). A set of a
tap frame that leads the sample stream waits for the sample stream's next frame start, or is discarded
when the next tap mark replaces its frame, which counts also on word 0 of a set that waits for a half.
With the set last used in the other half, a spurious mark on one tap set therefore holds ``tready`` low
until one of these, which can be up to a frame later, and a sample frame start that ends the wait pairs
with the spurious frame.

``m_axis_symbol_tready`` may be low in any cycle. The block holds up to 32 words in its output FIFO,
and a stall that fills it holds the second pass of the block in progress. No word is lost. While the
core is in reset ``m_axis_symbol_tvalid`` is low, and words not yet transferred when the reset is
asserted are lost.

Block timing
------------

Blocks start, pair with their tap sets and take their neighbours' chips by the rules of the Dwina-MUD
specification (section Block rules), and the cycle budget of a block is derived there (section
Schedule). The last word of a block leaves in a fixed cycle after the second pass, whatever the number
of active codes, so two figures describe the timing seen at the ports. Both are counted in ``clk``
cycles with ``m_axis_symbol_tready`` held high:

* ``block_cycles`` runs from the handshake that completes the block's start condition (under real-time
  input, the next block's chip 15) to the handshake of the block's last symbol word. It is one cycle
  longer for each block index by which the scrambling code is moved on at the start, which is the
  block's index for the first block started in a frame and otherwise the number of indices skipped
  since the block started before it, at most 74.
* ``block_latency_cycles`` runs from the handshake of the block's last chip to that of its last symbol
  word, with chips arriving one every 20 cycles and the tap set on time. It is ``block_cycles`` plus
  320, so it is the same for every block that skips no index.

A block that starts at the 1,000-cycle limit, such as the last block before the stream stops, has a
latency of ``block_cycles`` plus 1,000. The figures depend on the number of lanes (``LANES``, with
G = ceil(512 / LANES)) and are set from the RTL for the chosen value. The table gives them for a block
that skips no index.

.. table:: Block figures

   =======  ====  ========  ================  ========================  ==========
   LANES    G     80 G      ``block_cycles``  ``block_latency_cycles``  Chosen
   =======  ====  ========  ================  ========================  ==========
   5        103   8,240     8,705             9,025                     yes
   6        86    6,880     7,349             7,669
   7        74    5,920     6,391             6,711
   =======  ====  ========  ================  ========================  ==========

The five-lane figures are the ones the testbench checks on every block (run ``+test=workload``). The
six- and seven-lane figures were measured on the same RTL with ``LANES`` set in a simulation of the
workload case outside the testbench, which never overrides the parameter.

Registers
---------

The register file is an APB3 slave with 32-bit registers at word-aligned byte addresses. ``pready``
is high in every access phase, so accesses take no wait states, except while the register file is in
reset. From the assertion of ``presetn`` until at most four rising edges of ``pclk`` after its release
``pready`` is low, and an access started in that time waits and then completes normally.

``pslverr`` is high in the access phase of an access to an address that is not in the table below,
including any address with ``paddr[1:0]`` not zero, and of a write to a read-only register. Such a
write has no effect and such a read returns 0. Bits outside the listed fields read as 0 and ignore
writes. A read of a read-write register returns the value last written, which may not yet be in use
by the core.

=======  =====================  ======  ==========  ===================================================
Address  Name                   Access  Reset       Fields
=======  =====================  ======  ==========  ===================================================
0x000    ID                     RO      0x4D554431  [31:0] identifier
0x004    CONFIG_STATUS          RO      0x00000001  [0] SEND_PENDING, [1] CORE_CONFIGURED
0x010    SCRAMBLE_INIT          RW      0x00000001  [17:0] X register of the scrambling code at chip 0
                                                    of block 0
0x014    SCALE                  RW      0x000A0608  [3:0] EQ_SHIFT (8), [11:8] CHIP_SHIFT (6),
                                                    [19:16] RG_SHIFT (10)
0x018    ACTIVE_THRESHOLD       RW      0x00000200  [23:0] energy at or above which a code is active
0x01C    MOD_THRESHOLD          RW      0x015D011A  [8:0] MOD_LOW (282), [24:16] MOD_HIGH (349)
0x020    FORCE_ENABLE           RW      0x00000000  [15:0] bit k overrides the decisions of code k
0x024    FORCE_ACTIVE           RW      0x00000000  [15:0] bit k is the forced activity of code k
0x028    FORCE_MOD              RW      0x00000000  [2k+1:2k] forced modulation of code k
0x040    BLOCK_COUNT            RO      0x00000000  [15:0] blocks output since the core's reset
0x044    INPUT_ERROR_COUNT      RO      0x00000000  [15:0] input errors, listed under Error handling
0x048    TAP_ERROR_COUNT        RO      0x00000000  [15:0] tap errors, listed under Error handling
0x04C    LAST_ACTIVE            RO      0x00000000  [15:0] bit k set when code k was active
0x050    LAST_MOD               RO      0x00000000  [2k+1:2k] modulation of code k
0x060    IRQ_STATUS             W1C     0x00000000  [0] BLOCK_DONE, [1] INPUT_ERROR, [2] TAP_ERROR
0x064    IRQ_ENABLE             RW      0x00000000  [2:0] enable of the IRQ_STATUS bit in the same place
=======  =====================  ======  ==========  ===================================================

The meaning of the configuration fields is given in the Dwina-MUD specification. A forced modulation
of 3 acts as 64QAM. The counts are 16 bits wide and wrap. LAST_ACTIVE and LAST_MOD describe the block
last counted in BLOCK_COUNT. LAST_MOD holds the decided modulation of all 16 codes, active or not,
after the override, with 0 for QPSK, 1 for 16QAM and 2 for 64QAM. A block with no active code reads as
0 in LAST_ACTIVE.

Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it unchanged. ``irq`` is driven from a
flop and is high one ``pclk`` cycle after any bit of IRQ_STATUS and the same bit of IRQ_ENABLE are both
set. It stays high until software clears the bit or its enable.

Configuration and status
------------------------

The configuration registers (0x010 to 0x028) are sent to the core as a set through a request and
acknowledge handshake. Every write to one of them sets SEND_PENDING, and so does a reset of either
domain. When no transfer is in flight and the core is out of reset, the whole register set is loaded
into a held copy, SEND_PENDING clears, and the copy is sent. The core takes the set into its own
registers when it lands, and copies those at each block start, so a block runs on one set from start
to end. A write therefore takes effect at the first block that starts after the transfer carrying it
has landed.

A write is in force for every block that starts 1 µs (40 ``pclk`` cycles) or more after the write's
access phase, and SCRAMBLE_INIT from the first block started in a frame after that (Dwina-MUD
specification, section Scrambling code). Writes to several registers can land in separate transfers,
and a block that starts between them uses the values landed so far. Software that changes several
registers together writes them within one interval between two block starts, at least 1 µs before the
second.

CORE_CONFIGURED is set when a transfer is acknowledged and cleared while the core is in reset, so it
reads 1 once the core holds the current configuration after its last reset. SEND_PENDING reads 1 from
a write or a reset until the set carrying it is loaded.

The counts live in the core. BLOCK_COUNT is incremented at the handshake of each block's last symbol
word, and the error counts as listed under `Error handling`_. The core sends a snapshot of the counts,
LAST_ACTIVE and LAST_MOD when any of them changes, when a configuration transfer lands and after the
release of either reset. The status registers are loaded from a snapshot on one ``pclk`` edge, within
1 µs of the change. Changes that occur while a snapshot is in flight arrive together in the next one,
and the counts remain exact.

Each snapshot that carries a new block, a new input error or a new tap error sets BLOCK_DONE,
INPUT_ERROR or TAP_ERROR in IRQ_STATUS. A reset sets no bit, and events that occur while the register
file is in reset set none.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a
two-flop synchronizer on its own clock. The logic of a domain is out of reset from the second or third
rising edge of its clock after the reset port rises. Both clocks must run while a reset is asserted.

.. table:: Minimum reset length

   ===========  =====================  ======================
   Reset        Cycles of ``clk``      Cycles of ``pclk``
   ===========  =====================  ======================
   ``rst_n``    4                      4
   ``presetn``  4                      4
   ===========  =====================  ======================

Each reset must be low for both counts, alone or together. At 76.8 MHz and 40 MHz the ``pclk`` count
sets the length, 100 ns.

.. list-table:: Reset of one domain or both
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core (``clk``)
     - Register file (``pclk``)
   * - ``rst_n`` alone
     - The block in progress, both input halves, both tap halves and the output FIFO are emptied. The
       counts, LAST_ACTIVE and LAST_MOD clear, the configuration is invalid, and both streams search for a frame mark again.
       Stream ``tready`` and ``tvalid`` outputs are low. No block starts before the set sent after the
       release has landed.
     - Registers keep their values and CORE_CONFIGURED clears. The reset sets SEND_PENDING, so the
       set is sent again after the release. The counts read their old values until the first snapshot after the reset
       lands.
   * - ``presetn`` alone
     - Processing continues with the configuration that the core holds, and events are counted as
       usual.
     - Registers and IRQ_STATUS return to their reset values, and ``irq`` and ``pready`` are low. The
       reset sets SEND_PENDING, so the reset values are sent after the release, and the counts are
       restored by the snapshot that the core sends after the release.
   * - both
     - As ``rst_n`` alone.
     - As ``presetn`` alone. The reset values reach the core before its first block.

A reset of either domain in any cycle of a transfer between the clocks neither loses nor repeats the
transfer, and the core never takes a set that is partly old. The held copy has no reset and only the
request and acknowledge flags are reset, each by its own domain, so an interrupted transfer is
completed or sent again after the release.

The two resets can be released in either order at power-up:

* With ``presetn`` released first, software can write the configuration while the core is still held.
  The writes are sent once the core leaves reset, and the first block uses them.
* With ``rst_n`` released first, the reset values are sent once ``presetn`` is released. No block
  starts before that transfer lands, so the sample stream takes the first block and the next block up
  to its chip 495 and is then refused (section `Stream handshakes`_). Blocks use the reset values until
  software's writes land. Software that needs its own values from the first block writes them before
  the first frame mark on the sample stream.

A transfer offered in the first cycle after a reset ends waits for ``tready`` or ``pready``, which
rise within four rising edges of the domain's clock as stated above, and then completes normally. An
APB access during a core reset completes normally.

Error handling
--------------

Each stream error has the outcome and count below. The rules behind them, and the way a frame mark
starts each stream after a core reset, are those of the Dwina-MUD specification (section Block rules).

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Condition
     - Outcome
     - Count
   * - ``tlast`` on chip n, n < 511 (short block)
     - The block is discarded and the block index advances by one.
     - INPUT_ERROR_COUNT
   * - No ``tlast`` on chip 511 (long block)
     - The block is kept. Later chips are dropped up to and including the next ``tlast``.
     - INPUT_ERROR_COUNT, at chip 511
   * - ``tuser[0]`` on a chip other than chip 0 (frame mark in mid-block)
     - The partial block is discarded, and the marked chip becomes chip 0 of block 0.
     - INPUT_ERROR_COUNT
   * - ``tuser[0]`` on a chip of the dropped overrun of a long block
     - The marked chip becomes chip 0 of block 0.
     - none
   * - ``tuser[0]`` on chip 0 of a block
     - The block becomes block 0 of a new frame.
     - none
   * - Chips while the sample stream searches for its frame mark (after a core reset, or after a block
       discarded for want of a set)
     - Dropped, with ``tready`` high.
     - none
   * - ``tlast`` on tap word n, n < 47 (short set)
     - The set is discarded and the set index advances by one.
     - TAP_ERROR_COUNT
   * - No ``tlast`` on tap word 47 (long set)
     - The set is discarded, its words are dropped up to and including the next ``tlast``, and the set
       index advances by one.
     - TAP_ERROR_COUNT, at the ``tlast`` that ends the overrun
   * - Set not stored when its block starts at the 1,000-cycle limit (missing set)
     - The block uses the previous block's set.
     - TAP_ERROR_COUNT
   * - Missing set while no block has started since the core reset (no previous set)
     - The block is discarded and the sample stream searches for a frame mark again, unless the block
       belongs to an earlier frame than the sample stream's latest.
     - TAP_ERROR_COUNT
   * - Set completed after its block started (late set, also a marked set that completes after block 0
       has started, however long after the sample frame mark), of an earlier frame than the next block
       to start, or of its frame with a lower index
     - The set is discarded. The later sets of its frame pair with their blocks.
     - TAP_ERROR_COUNT
   * - Frame mark on a set while the tap stream leads by a frame that no sample frame start has paired
       (such as a second marked set before the sample stream's mark), or while the sample stream's
       latest frame has started no block and begun none after block 0 (a second marked set for the same
       block 0)
     - The sets of the earlier tap frame pair with no block and are discarded.
     - TAP_ERROR_COUNT, for each set discarded
   * - Sets while the tap stream searches for its frame mark (after a core reset, or after the discard
       of a marked set in the row below)
     - Dropped, with ``tready`` high.
     - none
   * - Unmarked set completed while a marked set is held and the sample stream searches for its frame
       mark
     - The marked set is discarded and the tap stream searches for a frame mark again.
     - TAP_ERROR_COUNT
   * - Next block's first chips not stored at the 1,000-cycle limit
     - Taken as zero.
     - none

Coinciding requests
-------------------

Where two requests meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Configuration write while a transfer is in flight
     - The transfer carries the values loaded at its start. The write sets SEND_PENDING again and its
       value follows in the next transfer. The register reads back the new value at once.
   * - Write of 1 to an IRQ_STATUS bit in the cycle a snapshot sets the same bit
     - The bit stays set, so no event is lost. Other bits clear as written.
   * - Read of a count or other status register in the cycle a snapshot lands
     - The read returns the whole old value or the whole new value, and either order is allowed. All
       status registers of one snapshot change on the same ``pclk`` edge.
   * - Frame marks of one frame boundary on both streams, in the same cycle or in either order any
       number of cycles apart
     - The two frames pair, so the marked set is used by block 0 if it is stored when block 0 starts,
       and is otherwise a late set (Dwina-MUD specification, section Indices and pairing). When a short
       block 0 of the sample stream ends between the two marks, as after a spurious ``tlast`` in block
       74, the set pairs with that block's frame and is discarded when that block ends, and the marked
       block 0 uses the set last used. The discarded set and the missing set of block 0 each count one
       tap error.
   * - Tap set completed in the cycle its block starts
     - The set is late (Dwina-MUD specification, section Start of a block).
   * - Output stall while the next block waits for its successor's chips
     - The stall holds the block in progress and the half it uses. The next block's 1,000 cycles count
       from the end of that block (Dwina-MUD specification, section Start of a block), so no chip that
       the block refused is taken as zero. The stall adds its length to the latency.
   * - Sample and tap words transferred in the same cycle
     - Both are accepted. The streams are independent.
   * - Reset asserted in the cycle of a stream transfer
     - The word is not accepted, since ``tready`` falls with the reset.
